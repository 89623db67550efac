# ============================================================================
# config.mk : gcr_top synthesis settings for OpenROAD-flow-scripts
# ============================================================================

# ---------------------------------------------------------------- design
export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = gcr_top
export DESIGN_NICKNAME = gcr_top

TOP_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell cd $(PROJECT_ROOT) && python3 scripts/design_files.py design.json --drop rtl/gcr_part.sv))
export SDC_FILE      = $(PROJECT_ROOT)/flow/gcr_top/func.sdc

# ---------------------------------------------------------------- macros
# The estimator's SRAMs, and the partition: a black box until its views
# are built, then its abstract and timing views from PART_VIEWS
SRAM_NAME = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_LIBS      = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM_NAME).gds

# The black box is the partition's port list alone, written at each run,
# because the elaborated RTL would carry its generate indices as parameters
ifeq ($(PART_VIEWS),)
PART_STUB := $(WORK_HOME)/gcr_part_stub.sv
$(shell mkdir -p $(WORK_HOME) && python3 $(PROJECT_ROOT)/scripts/port_stub.py $(PROJECT_ROOT)/rtl/gcr_part.sv > $(PART_STUB))
export VERILOG_FILES    = $(TOP_FILES) $(PART_STUB)
export SYNTH_BLACKBOXES = gcr_part
else
export VERILOG_FILES         = $(TOP_FILES)
export ADDITIONAL_LEFS      += $(PART_VIEWS)/gcr_part.lef
export ADDITIONAL_LIBS      += $(PART_VIEWS)/gcr_part_typ.lib
export ADDITIONAL_TYP_LIBS  += $(PART_VIEWS)/gcr_part_typ.lib
export ADDITIONAL_SLOW_LIBS += $(PART_VIEWS)/gcr_part_slow.lib
export ADDITIONAL_FAST_LIBS += $(PART_VIEWS)/gcr_part_fast.lib
export ADDITIONAL_GDS       += $(PART_VIEWS)/gcr_part.gds
endif

# ---------------------------------------------------------------- synthesis
export SYNTH_HDL_FRONTEND      = slang
export ABC_AREA                = 1
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

export LIB_FILES              = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export ABC_CLOCK_PERIOD_IN_PS = 7500
