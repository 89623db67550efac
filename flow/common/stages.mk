# ============================================================================
# stages.mk : a level's OpenROAD stages after synthesis
# ============================================================================

# stage_rules LEVEL BUILD_FOLDER
#
# Each stage reads the database of the one before and writes its own. The
# stamp covers the stage's script, the level's settings and constraints, the
# shared Tcl and the content of the database that it reads.
define stage_rules

$(1)_SHARED := flow/$(1)/settings.tcl flow/$(1)/func.sdc flow/common/open.tcl flow/common/routing.tcl \
               scripts/run_stage.sh
$(1)_STAGE  := env NUM_CORES=$$(NUM_CORES) scripts/run_stage.sh $(1) $(2)

.PHONY: floorplan-$(1) pdn-$(1) global-$(1) place-$(1) check-$(1) report-$(1)

floorplan-$(1): synth-$(1)
	scripts/stamp.sh $(2)/stamps/floorplan.stamp \
	  -i $(2)/synth/1_2_yosys.v flow/$(1)/floorplan.tcl $$($(1)_SHARED) \
	  -o $(2)/floorplan.odb \
	  -- $$($(1)_STAGE) flow/$(1)/floorplan.tcl

pdn-$(1): floorplan-$(1)
	scripts/stamp.sh $(2)/stamps/pdn.stamp \
	  -i $(2)/floorplan.odb flow/$(1)/pdn.tcl $$($(1)_SHARED) \
	  -o $(2)/pdn.odb \
	  -- $$($(1)_STAGE) flow/$(1)/pdn.tcl

global-$(1): pdn-$(1)
	scripts/stamp.sh $(2)/stamps/global.stamp \
	  -i $(2)/pdn.odb flow/$(1)/global.tcl $$($(1)_SHARED) \
	  -o $(2)/global.odb \
	  -- $$($(1)_STAGE) flow/$(1)/global.tcl

place-$(1): global-$(1)
	scripts/stamp.sh $(2)/stamps/place.stamp \
	  -i $(2)/global.odb flow/$(1)/place.tcl $$($(1)_SHARED) \
	  -o $(2)/placed.odb \
	  -- $$($(1)_STAGE) flow/$(1)/place.tcl

# Constraints, macros, supplies, floorplan and scan targets of the
# placed database
check-$(1): place-$(1)
	env NUM_CORES=$$(NUM_CORES) CHECK_DB=$(2)/placed.odb scripts/run_stage.sh $(1) $(2) flow/common/check_stage.tcl
	env NUM_CORES=$$(NUM_CORES) CHECK_DB=$(2)/placed.odb scripts/run_stage.sh $(1) $(2) scripts/check_floorplan.tcl

# Timing paths, congestion and a picture of the placed database
report-$(1): place-$(1)
	env NUM_CORES=$$(NUM_CORES) QT_QPA_PLATFORM=offscreen scripts/run_stage.sh $(1) $(2) flow/common/report_place.tcl

endef
