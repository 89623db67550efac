# ============================================================================
# synth.mk : synthesis of one level by OpenROAD-flow-scripts
# ============================================================================

# synth_rules LEVEL BUILD_FOLDER DESIGN_DESCRIPTION
#
# Runs the flow's synthesis stage with flow/LEVEL/config.mk into
# BUILD_FOLDER/synth, for the RTL that the design description lists. It
# stops at the netlist, which a level with black boxes can't link further.
# The stamp holds the content of the RTL, the level's settings and
# constraints, so an edit that changes nothing reruns nothing.
define synth_rules

$(1)_SYNTH_DIR    := $(2)/synth
$(1)_SYNTH_INPUTS := $$(if $$(wildcard $(3)),$$(shell python3 scripts/design_files.py $(3))) \
                     $(3) \
                     $$(wildcard flow/$(1)/config.mk flow/$(1)/*.sdc) \
                     flow/common/synth.mk

$(1)_ORFS := $$(MAKE) --no-print-directory -C $$(FLOW_HOME) \
             DESIGN_CONFIG=$$(PROJECT_ROOT)/flow/$(1)/config.mk \
             PROJECT_ROOT=$$(PROJECT_ROOT) \
             WORK_HOME=$$(PROJECT_ROOT)/$(2) \
             RESULTS_DIR=$$(PROJECT_ROOT)/$$($(1)_SYNTH_DIR) \
             LOG_DIR=$$(PROJECT_ROOT)/$$($(1)_SYNTH_DIR)/logs \
             REPORTS_DIR=$$(PROJECT_ROOT)/$$($(1)_SYNTH_DIR)/reports \
             OBJECTS_DIR=$$(PROJECT_ROOT)/$$($(1)_SYNTH_DIR)/objects \
             NUM_CORES=$$(NUM_CORES)

.PHONY: synth-$(1)
synth-$(1):
	scripts/stamp.sh $(2)/stamps/synth.stamp \
	  -i $$($(1)_SYNTH_INPUTS) \
	  -o $$($(1)_SYNTH_DIR)/1_2_yosys.v \
	  -- sh -c '$$($(1)_ORFS) clean_synth && $$($(1)_ORFS) $$(PROJECT_ROOT)/$$($(1)_SYNTH_DIR)/1_2_yosys.v'
	python3 scripts/synth_count.py $$($(1)_SYNTH_DIR)/reports/synth_stat.txt \
	  $$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  | tee $(2)/synth_count.txt

endef
