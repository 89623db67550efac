# ============================================================================
# top.mk : gcr_top layout stages, reports and early sign-off
# ============================================================================

TOP_BUILD := $(BUILD)/gcr_top

# ---------------------------------------------------------------- netlists
# The netlist of synth-gcr_top: the present RTL, with the partition as a
# black box. Sign-off and the early run read it.
TOP_RTL_SYNTH := $(BUILD)/synth_top/synth

# The layout netlist, which the layout stages read up to the partition
# antennas: the same RTL with release 1.3's sequencer, before the restart
# clear (flow/gcr_top/restart_base.patch on a copy of rtl/gcr_seq.sv). The
# restart stage adds the clear to the routed top by ECO. The other sources
# are the present ones, so the two netlists differ only by that clear.
TOP_BASE       := $(BUILD)/synth_top_base
TOP_BASE_SRC   := $(TOP_BASE)/src
TOP_SYNTH      ?= $(TOP_BASE)/synth
TOP_BASE_FILES := $(patsubst rtl/gcr_seq.sv,$(TOP_BASE_SRC)/rtl/gcr_seq.sv,\
                    $(shell python3 scripts/design_files.py design.json --drop rtl/gcr_part.sv))
TOP_BASE_ORFS  := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/gcr_top/config.mk \
                  VERILOG_FILES="$(addprefix $(PROJECT_ROOT)/,$(TOP_BASE_FILES)) $(PROJECT_ROOT)/$(TOP_BASE)/gcr_part_stub.sv" \
                  PROJECT_ROOT=$(PROJECT_ROOT) \
                  WORK_HOME=$(PROJECT_ROOT)/$(TOP_BASE) \
                  RESULTS_DIR=$(PROJECT_ROOT)/$(TOP_SYNTH) \
                  LOG_DIR=$(PROJECT_ROOT)/$(TOP_SYNTH)/logs \
                  REPORTS_DIR=$(PROJECT_ROOT)/$(TOP_SYNTH)/reports \
                  OBJECTS_DIR=$(PROJECT_ROOT)/$(TOP_SYNTH)/objects \
                  NUM_CORES=$(NUM_CORES)

.PHONY: synth_base-gcr_top
synth_base-gcr_top:
	scripts/stamp.sh $(TOP_BASE)/stamps/synth.stamp \
	  -i $(gcr_top_SYNTH_INPUTS) flow/gcr_top/restart_base.patch rtl/gcr_part.sv scripts/port_stub.py \
	  -o $(TOP_SYNTH)/1_2_yosys.v \
	  -- sh -c 'rm -rf $(TOP_BASE_SRC) && mkdir -p $(TOP_BASE_SRC)/rtl && cp rtl/gcr_seq.sv $(TOP_BASE_SRC)/rtl/ && \
	            patch -p1 -s -N -r - --no-backup-if-mismatch -d $(TOP_BASE_SRC) < flow/gcr_top/restart_base.patch && \
	            $(TOP_BASE_ORFS) clean_synth && $(TOP_BASE_ORFS) $(PROJECT_ROOT)/$(TOP_SYNTH)/1_2_yosys.v'
	python3 scripts/synth_count.py $(TOP_SYNTH)/reports/synth_stat.txt \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  | tee $(TOP_BASE)/synth_count.txt

# ---------------------------------------------------------------- partition views
# LEF and Liberty of the partition, from views-gcr_part, on the extracted
# wires of each corner. Sign-off, the restart stage and the final stage
# read them.
TOP_PART_VIEWS := $(BUILD)/gcr_part/views

# The layout stages, up to the partition antennas, read the partition's
# slow and fast views without wire parasitics on the routed partition
# (estimated from placement before it is routed), as release 1.3's layout
# stages read them, so that they lay out release 1.3's top again. Those
# views give a latest clock path of 1.501 ns at the slow corner against
# 1.987 ns with wires, and the tree stage pads the top's root to it.
# runs/corners.rst, sections 3 and 9, gives the figures and the timing of
# the result on the views with wires.
TOP_LAYOUT_VIEWS := $(BUILD)/gcr_part/views_nowire

.PHONY: views_nowire-gcr_part
views_nowire-gcr_part: $(gcr_part_VIEWS_STAGE) views-gcr_part
	scripts/stamp.sh $(BUILD)/gcr_part/stamps/views_nowire.stamp \
	  -i $(BUILD)/gcr_part/$(gcr_part_VIEWS_FROM).odb flow/gcr_part/views.tcl flow/gcr_part/views.sdc scripts/run_stage.sh \
	  -o $(TOP_LAYOUT_VIEWS)/gcr_part.lef $(TOP_LAYOUT_VIEWS)/gcr_part_slow.lib $(TOP_LAYOUT_VIEWS)/gcr_part_fast.lib \
	  -- sh -c 'for corner in slow fast; do \
	              env NUM_CORES=$(NUM_CORES) VIEWS_CORNER=$$corner VIEWS_DB=$(BUILD)/gcr_part/$(gcr_part_VIEWS_FROM).odb \
	                VIEWS_WIRES=none VIEWS_DIR=$(TOP_LAYOUT_VIEWS) \
	                scripts/run_stage.sh gcr_part $(BUILD)/gcr_part flow/gcr_part/views.tcl || exit 1; \
	              cp $(BUILD)/gcr_part/logs/views.log $(BUILD)/gcr_part/logs/views_nowire_$$corner.log; \
	            done'

# ---------------------------------------------------------------- layout stages
# Each stage reads the database of the one before and writes its own. The
# stamp covers the stage's script, the settings, the constraints, the
# partition's timing views and the content of the database that it reads.
TOP_SHARED        := flow/gcr_top/settings.tcl flow/gcr_top/func.sdc \
                     flow/common/open.tcl flow/common/routing.tcl scripts/run_stage.sh \
                     $(TOP_PART_VIEWS)/gcr_part_slow.lib $(TOP_PART_VIEWS)/gcr_part_fast.lib
TOP_LAYOUT_SHARED := flow/gcr_top/settings.tcl flow/gcr_top/func.sdc \
                     flow/common/open.tcl flow/common/routing.tcl scripts/run_stage.sh \
                     $(TOP_LAYOUT_VIEWS)/gcr_part_slow.lib $(TOP_LAYOUT_VIEWS)/gcr_part_fast.lib
TOP_STAGE         := env NUM_CORES=$(NUM_CORES) TOP_SYNTH=$(TOP_SYNTH) scripts/run_stage.sh gcr_top $(TOP_BUILD)
TOP_LAYOUT_STAGE  := env NUM_CORES=$(NUM_CORES) TOP_SYNTH=$(TOP_SYNTH) PART_VIEWS_DIR=$(TOP_LAYOUT_VIEWS) \
                     scripts/run_stage.sh gcr_top $(TOP_BUILD)

.PHONY: floorplan-gcr_top pdn-gcr_top global-gcr_top scan-gcr_top place-gcr_top report-gcr_top
.PHONY: cts-gcr_top global_route-gcr_top detail_route-gcr_top final-gcr_top

floorplan-gcr_top: synth_base-gcr_top views_nowire-gcr_part
	scripts/stamp.sh $(TOP_BUILD)/stamps/floorplan.stamp \
	  -i $(TOP_SYNTH)/1_2_yosys.v $(TOP_LAYOUT_VIEWS)/gcr_part.lef flow/gcr_top/floorplan.tcl $(TOP_LAYOUT_SHARED) \
	  -o $(TOP_BUILD)/floorplan.odb \
	  -- $(TOP_LAYOUT_STAGE) flow/gcr_top/floorplan.tcl

pdn-gcr_top: floorplan-gcr_top
	scripts/stamp.sh $(TOP_BUILD)/stamps/pdn.stamp \
	  -i $(TOP_BUILD)/floorplan.odb flow/gcr_top/pdn.tcl $(TOP_LAYOUT_SHARED) \
	  -o $(TOP_BUILD)/pdn.odb \
	  -- $(TOP_LAYOUT_STAGE) flow/gcr_top/pdn.tcl

global-gcr_top: pdn-gcr_top
	scripts/stamp.sh $(TOP_BUILD)/stamps/global.stamp \
	  -i $(TOP_BUILD)/pdn.odb flow/gcr_top/global.tcl $(TOP_LAYOUT_SHARED) \
	  -o $(TOP_BUILD)/global.odb \
	  -- $(TOP_LAYOUT_STAGE) flow/gcr_top/global.tcl

# Chains stitched after global placement, so that they follow the cells
scan-gcr_top: global-gcr_top
	scripts/stamp.sh $(TOP_BUILD)/stamps/scan.stamp \
	  -i $(TOP_BUILD)/global.odb flow/gcr_top/scan.tcl $(TOP_LAYOUT_SHARED) \
	  -o $(TOP_BUILD)/scan.odb $(TOP_BUILD)/scan_chains.txt \
	  -- $(TOP_LAYOUT_STAGE) flow/gcr_top/scan.tcl

place-gcr_top: scan-gcr_top
	scripts/stamp.sh $(TOP_BUILD)/stamps/place.stamp \
	  -i $(TOP_BUILD)/scan.odb flow/gcr_top/place.tcl $(TOP_LAYOUT_SHARED) \
	  -o $(TOP_BUILD)/placed.odb \
	  -- $(TOP_LAYOUT_STAGE) flow/gcr_top/place.tcl

cts-gcr_top: place-gcr_top
	scripts/stamp.sh $(TOP_BUILD)/stamps/cts.stamp \
	  -i $(TOP_BUILD)/placed.odb flow/gcr_top/cts.tcl $(TOP_LAYOUT_SHARED) \
	  -o $(TOP_BUILD)/cts.odb \
	  -- $(TOP_LAYOUT_STAGE) flow/gcr_top/cts.tcl

# Global route, its timing repair, antenna diodes and fill cells
global_route-gcr_top: cts-gcr_top
	scripts/stamp.sh $(TOP_BUILD)/stamps/global_route.stamp \
	  -i $(TOP_BUILD)/cts.odb flow/gcr_top/global_route.tcl $(TOP_LAYOUT_SHARED) \
	  -o $(TOP_BUILD)/global_routed.odb \
	  -- $(TOP_LAYOUT_STAGE) flow/gcr_top/global_route.tcl

detail_route-gcr_top: global_route-gcr_top
	scripts/stamp.sh $(TOP_BUILD)/stamps/detail_route.stamp \
	  -i $(TOP_BUILD)/global_routed.odb flow/gcr_top/detail_route.tcl $(TOP_LAYOUT_SHARED) \
	  -o $(TOP_BUILD)/routed.odb \
	  -- $(TOP_LAYOUT_STAGE) flow/gcr_top/detail_route.tcl

# Repair of slew, capacitance, fanout, setup and hold on the extracted
# wires of the routed top, and the changed nets routed again. OpenROAD
# writes the congestion report of global_route -end_incremental to a file
# with a garbled name in the working folder instead of the one given; the
# second line removes such files.
.PHONY: repair_route-gcr_top
repair_route-gcr_top: detail_route-gcr_top
	scripts/stamp.sh $(TOP_BUILD)/stamps/repair_route.stamp \
	  -i $(TOP_BUILD)/routed.odb flow/gcr_top/repair_route.tcl flow/gcr_top/routed_procs.tcl flow/common/extract.tcl $(TOP_LAYOUT_SHARED) \
	  -o $(TOP_BUILD)/repaired.odb \
	  -- $(TOP_LAYOUT_STAGE) flow/gcr_top/repair_route.tcl
	python3 -c "import os; [os.remove(f) for f in os.listdir('.') if os.path.isfile(f) and not f.isprintable()]"

# Antenna diodes on the partitions' inputs, with the gate areas of the
# routed partition behind them, and on the listed SRAM pins
.PHONY: part_antenna-gcr_top
part_antenna-gcr_top: repair_route-gcr_top final-gcr_part
	scripts/stamp.sh $(TOP_BUILD)/stamps/part_antenna.stamp \
	  -i $(TOP_BUILD)/repaired.odb $(BUILD)/gcr_part/final.odb flow/gcr_top/part_antenna.tcl \
	     flow/gcr_top/part_gates.tcl flow/gcr_part/antenna_table.tcl flow/gcr_top/routed_procs.tcl flow/common/extract.tcl \
	     flow/common/pin_diodes.tcl flow/gcr_top/pin_diodes.txt $(TOP_LAYOUT_SHARED) \
	  -o $(TOP_BUILD)/antenna.odb $(TOP_BUILD)/part_antenna.txt \
	  -- env PART_DB=$(BUILD)/gcr_part/final.odb $(TOP_LAYOUT_STAGE) flow/gcr_top/part_antenna.tcl

# The restart clear of the present RTL, added to the routed top by ECO
# (flow/gcr_top/restart.tcl), on four threads whatever NUM_CORES the rest
# of the build takes, as the ECO partition's stages
TOP_RESTART_CORES := 4

.PHONY: restart-gcr_top
restart-gcr_top: part_antenna-gcr_top
	scripts/stamp.sh $(TOP_BUILD)/stamps/restart.stamp \
	  -i $(TOP_BUILD)/antenna.odb flow/gcr_top/restart.tcl flow/gcr_top/routed_procs.tcl flow/common/extract.tcl \
	     $(TOP_SHARED) \
	  -o $(TOP_BUILD)/restart.odb \
	  -- env NUM_CORES=$(TOP_RESTART_CORES) scripts/run_stage.sh gcr_top $(TOP_BUILD) flow/gcr_top/restart.tcl

# Final database, netlist, DEF and GDS with the partitions' layouts, and
# extracted timing
TOP_MACRO_LEFS = $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(TOP_PART_VIEWS)/gcr_part.lef
TOP_MACRO_GDS  = $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds $(BUILD)/gcr_part/final.gds

final-gcr_top: restart-gcr_top
	scripts/stamp.sh $(TOP_BUILD)/stamps/final.stamp \
	  -i $(TOP_BUILD)/restart.odb flow/gcr_top/final.tcl flow/common/corner_rc.tcl scripts/stream_gds.py \
	     scripts/layout_picture.py $(BUILD)/gcr_part/final.gds $(TOP_SHARED) \
	  -o $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.v $(TOP_BUILD)/final.gds \
	     $(TOP_BUILD)/final_slow.spef $(TOP_BUILD)/final_typ.spef $(TOP_BUILD)/final_fast.spef \
	  -- sh -c 'env FINAL_FROM=restart $(TOP_STAGE) flow/gcr_top/final.tcl && \
	            $$PYTHON_EXE scripts/stream_gds.py $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds \
	              --lef $(KIT_LEFS) $(TOP_MACRO_LEFS) --gds $(KIT_GDS) $(TOP_MACRO_GDS) \
	              > $(TOP_BUILD)/logs/stream_gds.log 2>&1 && \
	            $$PYTHON_EXE scripts/layout_picture.py $(TOP_BUILD)/final.def $(TOP_BUILD)/final.png \
	              --lef $(KIT_LEFS) $(TOP_MACRO_LEFS) --width 800'

# Picture of the routed top from its GDS, with the partitions' cells and
# SRAMs
.PHONY: overview-gcr_top
overview-gcr_top: final-gcr_top
	$$PYTHON_EXE scripts/layout_overview.py $(TOP_BUILD)/final.gds gcr_top $(TOP_BUILD)/overview.png --width 800

# Timing, global-route congestion and a picture of the placed top
report-gcr_top: place-gcr_top
	scripts/stamp.sh $(TOP_BUILD)/stamps/report.stamp \
	  -i $(TOP_BUILD)/placed.odb flow/gcr_top/report.tcl scripts/layout_picture.py $(TOP_LAYOUT_SHARED) \
	  -o $(TOP_BUILD)/reports/congestion.rpt $(TOP_BUILD)/placed.png \
	  -- sh -c '$(TOP_LAYOUT_STAGE) flow/gcr_top/report.tcl && \
	            $$PYTHON_EXE scripts/layout_picture.py $(TOP_BUILD)/placed.def $(TOP_BUILD)/placed.png \
	              --lef $(KIT_LEFS) $(TOP_MACRO_LEFS) --width 800'

# Constraints, macros, supplies, floorplan and scan targets of the placed
# top
.PHONY: check-gcr_top
check-gcr_top: place-gcr_top
	env NUM_CORES=$(NUM_CORES) TOP_SYNTH=$(TOP_SYNTH) PART_VIEWS_DIR=$(TOP_LAYOUT_VIEWS) CHECK_DB=$(TOP_BUILD)/placed.odb \
	  scripts/run_stage.sh gcr_top $(TOP_BUILD) flow/common/check_stage.tcl
	env NUM_CORES=$(NUM_CORES) TOP_SYNTH=$(TOP_SYNTH) PART_VIEWS_DIR=$(TOP_LAYOUT_VIEWS) CHECK_DB=$(TOP_BUILD)/placed.odb \
	  scripts/run_stage.sh gcr_top $(TOP_BUILD) scripts/check_floorplan.tcl

# ---------------------------------------------------------------- early sign-off
# Constraints of both modes on the synthesized netlist, with the
# partition's views
.PHONY: early-gcr_top
early-gcr_top: synth-gcr_top views-gcr_part
	signoff run signoff/gcr_top.toml --early $(TOP_RTL_SYNTH)/1_2_yosys.v
