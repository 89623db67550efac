# ============================================================================
# part.mk : gcr_part layout netlist and threshold ECO stage
# ============================================================================

# ---------------------------------------------------------------- layout netlist
# synth-gcr_part synthesizes the present RTL, which sign-off reads. The
# layout stages read the same sources with release 1.3's threshold compare
# (flow/gcr_part/threshold_base.patch on a copy of rtl/gcr_detect.sv), so
# that they lay out release 1.3's partition again, and the threshold stage
# brings the routed layout to the present RTL by ECO.
PART_BASE      := $(BUILD)/gcr_part_base
PART_BASE_SRC  := $(PART_BASE)/src
PART_BASE_SYNTH := $(PART_BASE)/synth
PART_BASE_FILES := $(patsubst rtl/gcr_detect.sv,$(PART_BASE_SRC)/rtl/gcr_detect.sv,\
                     $(shell python3 scripts/design_files.py designs/gcr_part.json))
PART_BASE_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/gcr_part/config.mk \
                  VERILOG_FILES="$(addprefix $(PROJECT_ROOT)/,$(PART_BASE_FILES))" \
                  PROJECT_ROOT=$(PROJECT_ROOT) \
                  WORK_HOME=$(PROJECT_ROOT)/$(PART_BASE) \
                  RESULTS_DIR=$(PROJECT_ROOT)/$(PART_BASE_SYNTH) \
                  LOG_DIR=$(PROJECT_ROOT)/$(PART_BASE_SYNTH)/logs \
                  REPORTS_DIR=$(PROJECT_ROOT)/$(PART_BASE_SYNTH)/reports \
                  OBJECTS_DIR=$(PROJECT_ROOT)/$(PART_BASE_SYNTH)/objects \
                  NUM_CORES=$(NUM_CORES)

gcr_part_LAYOUT_SYNTH   := synth_base-gcr_part
gcr_part_LAYOUT_NETLIST := $(PART_BASE_SYNTH)/1_2_yosys.v

.PHONY: synth_base-gcr_part
synth_base-gcr_part:
	scripts/stamp.sh $(PART_BASE)/stamps/synth.stamp \
	  -i $(shell python3 scripts/design_files.py designs/gcr_part.json) designs/gcr_part.json \
	     flow/gcr_part/config.mk flow/gcr_part/func.sdc flow/gcr_part/threshold_base.patch \
	  -o $(PART_BASE_SYNTH)/1_2_yosys.v \
	  -- sh -c 'rm -rf $(PART_BASE_SRC) && mkdir -p $(PART_BASE_SRC)/rtl && cp rtl/gcr_detect.sv $(PART_BASE_SRC)/rtl/ && \
	            patch -p1 -s -N -r - --no-backup-if-mismatch -d $(PART_BASE_SRC) < flow/gcr_part/threshold_base.patch && \
	            $(PART_BASE_ORFS) clean_synth && $(PART_BASE_ORFS) $(PROJECT_ROOT)/$(PART_BASE_SYNTH)/1_2_yosys.v'
	python3 scripts/synth_count.py $(PART_BASE_SYNTH)/reports/synth_stat.txt \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  | tee $(PART_BASE)/synth_count.txt

# ---------------------------------------------------------------- threshold stage
# The present threshold compare, added to the routed partition by ECO
# (flow/gcr_part/threshold.tcl), on four threads whatever NUM_CORES the
# rest of the build takes
PART_THRESHOLD_CORES := 4

gcr_part_FINAL_FROM  := threshold
gcr_part_FINAL_STAGE := threshold-gcr_part

.PHONY: threshold-gcr_part
threshold-gcr_part: detail_route-gcr_part
	scripts/stamp.sh $(BUILD)/gcr_part/stamps/threshold.stamp \
	  -i $(BUILD)/gcr_part/routed.odb flow/gcr_part/threshold.tcl flow/gcr_top/routed_procs.tcl flow/common/extract.tcl \
	     $(gcr_part_SHARED) \
	  -o $(BUILD)/gcr_part/threshold.odb \
	  -- env NUM_CORES=$(PART_THRESHOLD_CORES) scripts/run_stage.sh gcr_part $(BUILD)/gcr_part flow/gcr_part/threshold.tcl

# ---------------------------------------------------------------- routed netlist
# The routed partition before the threshold stage, which the ECO build
# starts from (eco/eco.mk)
.PHONY: routed_netlist-gcr_part
routed_netlist-gcr_part: detail_route-gcr_part
	scripts/stamp.sh $(BUILD)/gcr_part/stamps/routed_netlist.stamp \
	  -i $(BUILD)/gcr_part/routed.odb flow/gcr_part/routed_netlist.tcl $(gcr_part_SHARED) \
	  -o $(BUILD)/gcr_part/routed.v \
	  -- $(gcr_part_STAGE) flow/gcr_part/routed_netlist.tcl
