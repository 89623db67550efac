# ============================================================================
# stages.mk : a level's OpenROAD stages after synthesis
# ============================================================================

# Cell views for streaming: the flow's LEFs, which the databases are made
# with, and the kit's layouts
KIT_REF  = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
KIT_GDS  = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds

# stage_rules LEVEL BUILD_FOLDER
#
# LEVEL_MACROS names the kit's SRAMs that the level holds. The floorplan
# reads LEVEL_LAYOUT_NETLIST, which LEVEL_LAYOUT_SYNTH makes, and the final
# stage reads the database that LEVEL_FINAL_FROM names, which the stage
# LEVEL_FINAL_STAGE writes. They default to the level's own synthesis and
# the routed database.
#
# Each stage reads the database of the one before and writes its own. The
# stamp covers the stage's script, the level's settings and constraints, the
# shared Tcl and the content of the database that it reads.
define stage_rules

$(1)_LAYOUT_SYNTH   ?= synth-$(1)
$(1)_LAYOUT_NETLIST ?= $(2)/synth/1_2_yosys.v
$(1)_FINAL_FROM     ?= routed
$(1)_FINAL_STAGE    ?= detail_route-$(1)

$(1)_SHARED := flow/$(1)/settings.tcl flow/$(1)/func.sdc flow/common/open.tcl flow/common/routing.tcl \
               scripts/run_stage.sh
$(1)_STAGE  := env NUM_CORES=$$(NUM_CORES) scripts/run_stage.sh $(1) $(2)

.PHONY: floorplan-$(1) pdn-$(1) global-$(1) scan-$(1) place-$(1) check-$(1) report-$(1)
.PHONY: cts-$(1) global_route-$(1) detail_route-$(1) final-$(1) views-$(1)

floorplan-$(1): $$($(1)_LAYOUT_SYNTH)
	scripts/stamp.sh $(2)/stamps/floorplan.stamp \
	  -i $$($(1)_LAYOUT_NETLIST) flow/$(1)/floorplan.tcl $$($(1)_SHARED) \
	  -o $(2)/floorplan.odb \
	  -- env LAYOUT_NETLIST=$$($(1)_LAYOUT_NETLIST) $$($(1)_STAGE) flow/$(1)/floorplan.tcl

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

# Chains stitched after global placement, so that they follow the cells
scan-$(1): global-$(1)
	scripts/stamp.sh $(2)/stamps/scan.stamp \
	  -i $(2)/global.odb flow/$(1)/scan.tcl $$($(1)_SHARED) \
	  -o $(2)/scan.odb $(2)/scan_chains.txt \
	  -- $$($(1)_STAGE) flow/$(1)/scan.tcl

place-$(1): scan-$(1)
	scripts/stamp.sh $(2)/stamps/place.stamp \
	  -i $(2)/scan.odb flow/$(1)/place.tcl $$($(1)_SHARED) \
	  -o $(2)/placed.odb \
	  -- $$($(1)_STAGE) flow/$(1)/place.tcl

cts-$(1): place-$(1)
	scripts/stamp.sh $(2)/stamps/cts.stamp \
	  -i $(2)/placed.odb flow/$(1)/cts.tcl $$($(1)_SHARED) \
	  -o $(2)/cts.odb \
	  -- $$($(1)_STAGE) flow/$(1)/cts.tcl

# Global route, its timing repair, antenna diodes and fill cells
global_route-$(1): cts-$(1)
	scripts/stamp.sh $(2)/stamps/global_route.stamp \
	  -i $(2)/cts.odb flow/$(1)/global_route.tcl $$($(1)_SHARED) \
	  -o $(2)/global_routed.odb \
	  -- $$($(1)_STAGE) flow/$(1)/global_route.tcl

detail_route-$(1): global_route-$(1)
	scripts/stamp.sh $(2)/stamps/detail_route.stamp \
	  -i $(2)/global_routed.odb flow/$(1)/detail_route.tcl $$($(1)_SHARED) \
	  -o $(2)/routed.odb \
	  -- $$($(1)_STAGE) flow/$(1)/detail_route.tcl

# Final database, netlist, DEF and GDS, with extracted timing
final-$(1): $$($(1)_FINAL_STAGE)
	scripts/stamp.sh $(2)/stamps/final.stamp \
	  -i $(2)/$$($(1)_FINAL_FROM).odb flow/$(1)/final.tcl flow/common/corner_rc.tcl scripts/stream_gds.py $$($(1)_SHARED) \
	  -o $(2)/final.odb $(2)/final.v $(2)/final.gds $(2)/final_slow.spef $(2)/final_typ.spef $(2)/final_fast.spef \
	  -- sh -c 'QT_QPA_PLATFORM=offscreen env FINAL_FROM=$$($(1)_FINAL_FROM) $$($(1)_STAGE) flow/$(1)/final.tcl && \
	            $$$$PYTHON_EXE scripts/stream_gds.py $(2)/final.def $(2)/final.gds \
	              --lef $$(KIT_LEFS) $$(foreach macro,$$($(1)_MACROS),$$(KIT_REF)/sg13g2_sram/lef/$$(macro).lef) \
	              --gds $$(KIT_GDS) $$(foreach macro,$$($(1)_MACROS),$$(KIT_REF)/sg13g2_sram/gds/$$(macro).gds) \
	              > $(2)/logs/stream_gds.log 2>&1'

# LEF and Liberty for the level above, from the database that VIEWS_FROM
# names (final by default, placed or cts while the layout is unfinished),
# each corner in a session of its own
$(1)_VIEWS_FROM  = $$(or $$(VIEWS_FROM),final)
$(1)_VIEWS_STAGE = $$(subst placed,place,$$($(1)_VIEWS_FROM))-$(1)
$(1)_VIEWS       = $(2)/views/$(1).lef $(2)/views/$(1)_slow.lib $(2)/views/$(1)_typ.lib $(2)/views/$(1)_fast.lib

views-$(1): $$($(1)_VIEWS_STAGE)
	scripts/stamp.sh $(2)/stamps/views.stamp \
	  -i $(2)/$$($(1)_VIEWS_FROM).odb flow/$(1)/views.tcl flow/$(1)/views.sdc flow/common/corner_rc.tcl scripts/run_stage.sh \
	  -o $$($(1)_VIEWS) \
	  -- sh -c 'for corner in slow typ fast; do \
	              env NUM_CORES=$$(NUM_CORES) VIEWS_CORNER=$$$$corner VIEWS_DB=$(2)/$$($(1)_VIEWS_FROM).odb \
	                scripts/run_stage.sh $(1) $(2) flow/$(1)/views.tcl || exit 1; \
	              cp $(2)/logs/views.log $(2)/logs/views_$$$$corner.log; \
	            done'

# Constraints, macros, supplies, floorplan and scan targets of the
# placed database
check-$(1): place-$(1)
	env NUM_CORES=$$(NUM_CORES) CHECK_DB=$(2)/placed.odb scripts/run_stage.sh $(1) $(2) flow/common/check_stage.tcl
	env NUM_CORES=$$(NUM_CORES) CHECK_DB=$(2)/placed.odb scripts/run_stage.sh $(1) $(2) scripts/check_floorplan.tcl

# Timing paths, congestion and a picture of the placed database
report-$(1): place-$(1)
	env NUM_CORES=$$(NUM_CORES) QT_QPA_PLATFORM=offscreen scripts/run_stage.sh $(1) $(2) flow/common/report_place.tcl

endef
