# ============================================================================
# config.mk : gcr_part synthesis settings for OpenROAD-flow-scripts
# ============================================================================

# ---------------------------------------------------------------- design
export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = gcr_part
export DESIGN_NICKNAME = gcr_part

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell cd $(PROJECT_ROOT) && python3 scripts/design_files.py designs/gcr_part.json))
export SDC_FILE      = $(PROJECT_ROOT)/flow/gcr_part/func.sdc

# ---------------------------------------------------------------- profile store SRAM
SRAM_NAME = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_LIBS      = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM_NAME).gds

# ---------------------------------------------------------------- synthesis
export SYNTH_HDL_FRONTEND = slang

# The area script maps for delay on this kit and gives the faster netlist.
export ABC_AREA = 1

# Module names stay on the cells, so that the floorplan can size each
# line's band from its own logic.
export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Slow-corner mapping, with the period of clk_smp
export LIB_FILES              = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export ABC_CLOCK_PERIOD_IN_PS = 7500
