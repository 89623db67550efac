# ============================================================================
# top.mk : gcr_top layout stages, reports and early sign-off
# ============================================================================

TOP_BUILD := $(BUILD)/gcr_top

# The netlist of synth-gcr_top, with the partition as a black box
TOP_SYNTH ?= $(BUILD)/synth_top/synth

# ---------------------------------------------------------------- partition views
# LEF and Liberty of the partition, from views-gcr_part
TOP_PART_VIEWS := $(BUILD)/gcr_part/views

# ---------------------------------------------------------------- layout stages
# Each stage reads the database of the one before and writes its own. The
# stamp covers the stage's script, the settings, the constraints, the
# partition's timing views and the content of the database that it reads.
TOP_SHARED := flow/gcr_top/settings.tcl flow/gcr_top/func.sdc \
              flow/common/open.tcl flow/common/routing.tcl scripts/run_stage.sh \
              $(TOP_PART_VIEWS)/gcr_part_slow.lib $(TOP_PART_VIEWS)/gcr_part_fast.lib
TOP_STAGE  := env NUM_CORES=$(NUM_CORES) TOP_SYNTH=$(TOP_SYNTH) scripts/run_stage.sh gcr_top $(TOP_BUILD)

.PHONY: floorplan-gcr_top pdn-gcr_top global-gcr_top place-gcr_top report-gcr_top

floorplan-gcr_top: synth-gcr_top views-gcr_part
	scripts/stamp.sh $(TOP_BUILD)/stamps/floorplan.stamp \
	  -i $(TOP_SYNTH)/1_2_yosys.v $(TOP_PART_VIEWS)/gcr_part.lef flow/gcr_top/floorplan.tcl $(TOP_SHARED) \
	  -o $(TOP_BUILD)/floorplan.odb \
	  -- $(TOP_STAGE) flow/gcr_top/floorplan.tcl

pdn-gcr_top: floorplan-gcr_top
	scripts/stamp.sh $(TOP_BUILD)/stamps/pdn.stamp \
	  -i $(TOP_BUILD)/floorplan.odb flow/gcr_top/pdn.tcl $(TOP_SHARED) \
	  -o $(TOP_BUILD)/pdn.odb \
	  -- $(TOP_STAGE) flow/gcr_top/pdn.tcl

global-gcr_top: pdn-gcr_top
	scripts/stamp.sh $(TOP_BUILD)/stamps/global.stamp \
	  -i $(TOP_BUILD)/pdn.odb flow/gcr_top/global.tcl $(TOP_SHARED) \
	  -o $(TOP_BUILD)/global.odb \
	  -- $(TOP_STAGE) flow/gcr_top/global.tcl

place-gcr_top: global-gcr_top
	scripts/stamp.sh $(TOP_BUILD)/stamps/place.stamp \
	  -i $(TOP_BUILD)/global.odb flow/gcr_top/place.tcl $(TOP_SHARED) \
	  -o $(TOP_BUILD)/placed.odb \
	  -- $(TOP_STAGE) flow/gcr_top/place.tcl

# Timing, global-route congestion and a picture of the placed top
report-gcr_top: place-gcr_top
	scripts/stamp.sh $(TOP_BUILD)/stamps/report.stamp \
	  -i $(TOP_BUILD)/placed.odb flow/gcr_top/report.tcl $(TOP_SHARED) \
	  -o $(TOP_BUILD)/reports/congestion.rpt $(TOP_BUILD)/placed.png \
	  -- env QT_QPA_PLATFORM=offscreen $(TOP_STAGE) flow/gcr_top/report.tcl

# ---------------------------------------------------------------- early sign-off
# Constraints of both modes on the synthesized netlist, with the
# partition's views
.PHONY: early-gcr_top
early-gcr_top: synth-gcr_top views-gcr_part
	signoff run signoff/gcr_top.toml --early $(TOP_SYNTH)/1_2_yosys.v
