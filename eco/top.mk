# ============================================================================
# top.mk : gcr_top build for the ghost-suppression ECO
# ============================================================================

# The top's RTL is unchanged, and the partition keeps its outline and pins,
# so the frozen top's layout stands. Only the partition's abstract, timing
# views, layout and netlist change under it.
ECO_TOP := $(BUILD)/eco/gcr_top

# ---------------------------------------------------------------- synthesis
# The frozen top's settings, with the patched copy's file list in place of
# the frozen one. The black box is the port stub that the configuration
# writes from the frozen rtl/gcr_part.sv, because the ECO keeps the
# partition's ports. The netlist equals the frozen top's apart from the
# source paths in its attributes.
ECO_TOP_SYNTH        := $(ECO_TOP)/synth
ECO_TOP_DESIGN       := design_eco.json
ECO_TOP_FILES        := $(shell python3 scripts/design_files.py $(ECO_TOP_DESIGN) --drop $(ECO_SRC)/rtl/gcr_part.sv)
ECO_TOP_SYNTH_INPUTS := $(shell python3 scripts/design_files.py $(ECO_TOP_DESIGN)) \
                        $(ECO_TOP_DESIGN) flow/gcr_top/config.mk $(wildcard flow/gcr_top/*.sdc) \
                        rtl/gcr_part.sv scripts/port_stub.py flow/common/synth.mk
ECO_TOP_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(PROJECT_ROOT)/flow/gcr_top/config.mk \
                VERILOG_FILES="$(addprefix $(PROJECT_ROOT)/,$(ECO_TOP_FILES)) $(PROJECT_ROOT)/$(ECO_TOP)/gcr_part_stub.sv" \
                PROJECT_ROOT=$(PROJECT_ROOT) \
                WORK_HOME=$(PROJECT_ROOT)/$(ECO_TOP) \
                RESULTS_DIR=$(PROJECT_ROOT)/$(ECO_TOP_SYNTH) \
                LOG_DIR=$(PROJECT_ROOT)/$(ECO_TOP_SYNTH)/logs \
                REPORTS_DIR=$(PROJECT_ROOT)/$(ECO_TOP_SYNTH)/reports \
                OBJECTS_DIR=$(PROJECT_ROOT)/$(ECO_TOP_SYNTH)/objects \
                NUM_CORES=$(NUM_CORES)

.PHONY: eco-synth-gcr_top
eco-synth-gcr_top: eco-src
	scripts/stamp.sh $(ECO_TOP)/stamps/synth.stamp \
	  -i $(ECO_TOP_SYNTH_INPUTS) \
	  -o $(ECO_TOP_SYNTH)/1_2_yosys.v \
	  -- sh -c '$(ECO_TOP_ORFS) clean_synth && $(ECO_TOP_ORFS) $(PROJECT_ROOT)/$(ECO_TOP_SYNTH)/1_2_yosys.v'
	python3 scripts/synth_count.py $(ECO_TOP_SYNTH)/reports/synth_stat.txt \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  | tee $(ECO_TOP)/synth_count.txt

# ---------------------------------------------------------------- final stage
# The frozen top's final DEF is read again over the ECO partition's
# abstract, with the frozen database's core area. Diodes go beside the ECO
# partition's new gates, two scan outputs get stronger drivers
# (eco/gcr_top_ports.tcl), and the frozen final stage and GDS stream run on
# the result.
# ECO_TOP_FROZEN names the target that builds the frozen start, and may be
# emptied where that build stands.
ECO_TOP_FROZEN ?= final-gcr_top
ECO_TOP_START  := $(TOP_BUILD)/final.odb
ECO_TOP_VIEWS  := $(ECO_PART)/views
ECO_TOP_SHARED := flow/gcr_top/settings.tcl flow/gcr_top/func.sdc flow/common/open.tcl \
                  flow/common/routing.tcl scripts/run_stage.sh \
                  $(ECO_TOP_VIEWS)/gcr_part.lef $(ECO_TOP_VIEWS)/gcr_part_slow.lib $(ECO_TOP_VIEWS)/gcr_part_fast.lib
ECO_TOP_STAGE  := env NUM_CORES=$(NUM_CORES) ECO_START=$(ECO_TOP_START) scripts/run_stage.sh gcr_top $(ECO_TOP)

ECO_TOP_MACRO_LEFS = $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(ECO_TOP_VIEWS)/gcr_part.lef
ECO_TOP_MACRO_GDS  = $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds $(ECO_PART)/final.gds

.PHONY: eco-final-gcr_top
eco-final-gcr_top: eco-gcr_part $(ECO_TOP_FROZEN)
	scripts/stamp.sh $(ECO_TOP)/stamps/final.stamp \
	  -i $(ECO_TOP_START) $(TOP_BUILD)/final.def $(ECO_PART)/final.gds $(ECO_PART)/final.odb eco/gcr_top_relink.tcl \
	     eco/gcr_top_antenna.tcl eco/gcr_top_ports.tcl flow/gcr_top/part_gates.tcl flow/gcr_part/antenna_table.tcl flow/gcr_top/routed_procs.tcl \
	     flow/common/extract.tcl flow/gcr_top/final.tcl flow/common/corner_rc.tcl scripts/stream_gds.py $(ECO_TOP_SHARED) \
	  -o $(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.gds \
	     $(foreach corner,slow typ fast,$(ECO_TOP)/final_$(corner).spef) \
	  -- sh -c '$(ECO_TOP_STAGE) eco/gcr_top_relink.tcl && \
	            env PART_DB=$(ECO_PART)/final.odb $(ECO_TOP_STAGE) eco/gcr_top_antenna.tcl && \
	            $(ECO_TOP_STAGE) eco/gcr_top_ports.tcl && \
	            env FINAL_FROM=ports $(ECO_TOP_STAGE) flow/gcr_top/final.tcl && \
	            $$PYTHON_EXE scripts/stream_gds.py $(ECO_TOP)/final.def $(ECO_TOP)/final.gds \
	              --lef $(KIT_LEFS) $(ECO_TOP_MACRO_LEFS) --gds $(KIT_GDS) $(ECO_TOP_MACRO_GDS) \
	              > $(ECO_TOP)/logs/stream_gds.log 2>&1'

# ---------------------------------------------------------------- both levels
.PHONY: eco
eco: eco-gcr_part eco-synth-gcr_top eco-final-gcr_top

# ---------------------------------------------------------------- own checks
# The frozen checks on the ECO's netlists and parasitics. The top's scan
# chains are the frozen ones, since its layout is kept.
ECO_CHECKS   := $(BUILD)/eco/checks
ECO_NETLISTS := TOP_NETLIST=$(ECO_TOP)/final.v TOP_SPEF=$(ECO_TOP)/final \
                PART_NETLIST=$(ECO_PART)/final.v PART_SPEF=$(ECO_PART)/final

.PHONY: eco-flat_timing eco-scan_shift_sim eco-scan_shift_sim-gcr_top eco-idle_power eco-four_state_sim
.PHONY: eco-strict_antenna eco-placed_cells
eco-four_state_sim: eco-src
	scripts/four_state_sim.sh --design $(ECO_TOP_DESIGN) $(ECO_CHECKS)/four_state_sim

eco-flat_timing: eco-final-gcr_top
	env $(ECO_NETLISTS) scripts/flat_timing.sh $(ECO_CHECKS)/flat_timing

eco-scan_shift_sim: eco-scan_shift_sim-gcr_part eco-scan_shift_sim-gcr_top

eco-scan_shift_sim-gcr_top: eco-final-gcr_top
	scripts/scan_shift_sim.sh --netlist $(ECO_TOP)/final.v --chains $(TOP_BUILD)/scan_chains.txt \
	  --part-netlist $(ECO_PART)/final.v --part-chains $(ECO_PART)/scan_chains.txt \
	  gcr_top $(ECO_CHECKS)/scan_shift_sim/gcr_top

# The frozen testbench drives the ECO netlists here. Its workload leaves
# GHOST_WIN at 0, so no peak is suppressed, and it fails on any ghost flag.
eco-idle_power: eco-final-gcr_top
	env $(ECO_NETLISTS) scripts/idle_power.sh $(ECO_CHECKS)/idle_power

eco-strict_antenna: eco-final-gcr_top eco-final-gcr_part
	scripts/strict_antenna.sh $(ECO_TOP)/final.gds gcr_top $(ECO_CHECKS)/strict_antenna
	scripts/strict_antenna.sh $(ECO_PART)/final.gds gcr_part $(ECO_CHECKS)/strict_antenna_gcr_part

eco-placed_cells: eco-final-gcr_top eco-final-gcr_part
	@mkdir -p $(ECO_CHECKS)/placed_cells
	env PART_DB=$(ECO_PART)/final.odb TOP_DB=$(ECO_TOP)/final.odb REPORT=$(ECO_CHECKS)/placed_cells/report.txt \
	  openroad -no_init -no_splash -exit scripts/placed_cells.tcl

# ---------------------------------------------------------------- sign-off
.PHONY: signoff-gcr_top_eco
signoff-gcr_top_eco: eco-synth-gcr_top eco-final-gcr_top
	signoff run signoff/gcr_top_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
