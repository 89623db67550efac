# ============================================================================
# eco.mk : ghost-suppression ECO sources, patched into a copy
# ============================================================================

# The frozen rtl/ and tb/ stay as they are, so that make still rebuilds the
# frozen design. The ECO's design files name this copy instead.
ECO_SRC     := $(BUILD)/eco/src
ECO_PATCHES := eco/ghost_rtl.patch eco/ghost_tb.patch

.PHONY: eco-src
eco-src:
	scripts/stamp.sh $(BUILD)/eco/stamps/src.stamp \
	  -i $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.svh) eco/eco.mk \
	  -o $(ECO_SRC)/rtl/gcr_clip.sv $(ECO_SRC)/tb/gcr_ghost_tb.svh \
	  -- sh -c 'rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/ \
	            && for patch in $(ECO_PATCHES); do patch -p1 -s -N -r - --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done'

# ============================================================================
# Partition
# ============================================================================

ECO_PART := $(BUILD)/eco/gcr_part

# The ECO's partition stages run on four threads, whatever NUM_CORES the
# rest of the build takes: the router and the repairs give the same result
# only at the same thread count, and runs J and K were made on four. With
# NUM_CORES in its place, a plain make rebuilt them on eight threads.
ECO_PART_CORES := 4

# ---------------------------------------------------------------- synthesis
# The frozen partition's settings, with the patched copy's file list in
# place of the frozen one
ECO_PART_SYNTH        := $(ECO_PART)/synth
ECO_PART_DESIGN       := designs/gcr_part_eco.json
ECO_PART_SYNTH_INPUTS := $(shell python3 scripts/design_files.py $(ECO_PART_DESIGN)) \
                         $(ECO_PART_DESIGN) flow/gcr_part/config.mk $(wildcard flow/gcr_part/*.sdc) \
                         flow/common/synth.mk
ECO_PART_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                 DESIGN_CONFIG=$(PROJECT_ROOT)/flow/gcr_part/config.mk \
                 VERILOG_FILES="$(addprefix $(PROJECT_ROOT)/,$(shell python3 scripts/design_files.py $(ECO_PART_DESIGN)))" \
                 PROJECT_ROOT=$(PROJECT_ROOT) \
                 WORK_HOME=$(PROJECT_ROOT)/$(ECO_PART) \
                 RESULTS_DIR=$(PROJECT_ROOT)/$(ECO_PART_SYNTH) \
                 LOG_DIR=$(PROJECT_ROOT)/$(ECO_PART_SYNTH)/logs \
                 REPORTS_DIR=$(PROJECT_ROOT)/$(ECO_PART_SYNTH)/reports \
                 OBJECTS_DIR=$(PROJECT_ROOT)/$(ECO_PART_SYNTH)/objects \
                 NUM_CORES=$(ECO_PART_CORES)

.PHONY: eco-synth-gcr_part
eco-synth-gcr_part: eco-src
	scripts/stamp.sh $(ECO_PART)/stamps/synth.stamp \
	  -i $(ECO_PART_SYNTH_INPUTS) \
	  -o $(ECO_PART_SYNTH)/1_2_yosys.v \
	  -- sh -c '$(ECO_PART_ORFS) clean_synth && $(ECO_PART_ORFS) $(PROJECT_ROOT)/$(ECO_PART_SYNTH)/1_2_yosys.v'
	python3 scripts/synth_count.py $(ECO_PART_SYNTH)/reports/synth_stat.txt \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  | tee $(ECO_PART)/synth_count.txt

# The ECO's layout netlist: the same sources with release 1.3's threshold
# compare (eco/threshold_base.patch on a copy of the ECO's gcr_detect.sv),
# against which the cones are found, as against the frozen partition
# before its threshold stage. The ECO's threshold stage then brings the
# patched database to the present RTL, before its route stage.
ECO_PART_BASE       := $(BUILD)/eco/gcr_part_base
ECO_PART_BASE_SRC   := $(ECO_PART_BASE)/src
ECO_PART_BASE_SYNTH := $(ECO_PART_BASE)/synth
ECO_PART_BASE_FILES := $(patsubst $(ECO_SRC)/rtl/gcr_detect.sv,$(ECO_PART_BASE_SRC)/rtl/gcr_detect.sv,\
                         $(shell python3 scripts/design_files.py $(ECO_PART_DESIGN)))
ECO_PART_BASE_ORFS  := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                       DESIGN_CONFIG=$(PROJECT_ROOT)/flow/gcr_part/config.mk \
                       VERILOG_FILES="$(addprefix $(PROJECT_ROOT)/,$(ECO_PART_BASE_FILES))" \
                       PROJECT_ROOT=$(PROJECT_ROOT) \
                       WORK_HOME=$(PROJECT_ROOT)/$(ECO_PART_BASE) \
                       RESULTS_DIR=$(PROJECT_ROOT)/$(ECO_PART_BASE_SYNTH) \
                       LOG_DIR=$(PROJECT_ROOT)/$(ECO_PART_BASE_SYNTH)/logs \
                       REPORTS_DIR=$(PROJECT_ROOT)/$(ECO_PART_BASE_SYNTH)/reports \
                       OBJECTS_DIR=$(PROJECT_ROOT)/$(ECO_PART_BASE_SYNTH)/objects \
                       NUM_CORES=$(ECO_PART_CORES)

.PHONY: eco-synth_base-gcr_part
eco-synth_base-gcr_part: eco-src
	scripts/stamp.sh $(ECO_PART_BASE)/stamps/synth.stamp \
	  -i $(ECO_PART_SYNTH_INPUTS) eco/threshold_base.patch \
	  -o $(ECO_PART_BASE_SYNTH)/1_2_yosys.v \
	  -- sh -c 'rm -rf $(ECO_PART_BASE_SRC) && mkdir -p $(ECO_PART_BASE_SRC)/rtl && \
	            cp $(ECO_SRC)/rtl/gcr_detect.sv $(ECO_PART_BASE_SRC)/rtl/ && \
	            patch -p1 -s -N -r - --no-backup-if-mismatch -d $(ECO_PART_BASE_SRC) < eco/threshold_base.patch && \
	            $(ECO_PART_BASE_ORFS) clean_synth && $(ECO_PART_BASE_ORFS) $(PROJECT_ROOT)/$(ECO_PART_BASE_SYNTH)/1_2_yosys.v'

# ---------------------------------------------------------------- layout stages
# The stages start from the frozen partition's routed database, before its
# threshold stage, and its scan chains, and write everything under the
# ECO's own build folder. Each stamp
# covers the stage's script, the frozen settings and constraints, and the
# content of the files that it reads. ECO_PART_FROZEN names the target that
# builds the frozen start, and may be emptied where that build stands.
ECO_PART_FROZEN ?= routed_netlist-gcr_part
ECO_PART_START  := $(BUILD)/gcr_part/routed.odb
ECO_PART_CHAINS := $(BUILD)/gcr_part/scan_chains.txt
ECO_PART_SHARED := flow/gcr_part/settings.tcl flow/gcr_part/func.sdc flow/common/open.tcl \
                   flow/common/routing.tcl scripts/run_stage.sh
ECO_PART_FROZEN_FINAL := $(BUILD)/gcr_part/final.v
ECO_PART_STAGE  := env NUM_CORES=$(ECO_PART_CORES) ECO_START=$(ECO_PART_START) ECO_CHAINS=$(ECO_PART_CHAINS) \
                   ECO_FROZEN_FINAL=$(ECO_PART_FROZEN_FINAL) \
                   scripts/run_stage.sh gcr_part $(ECO_PART)
ECO_PART_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_PART_VIEWS   := $(ECO_PART)/views/gcr_part.lef $(ECO_PART)/views/gcr_part_slow.lib \
                    $(ECO_PART)/views/gcr_part_typ.lib $(ECO_PART)/views/gcr_part_fast.lib

.PHONY: eco-gcr_part eco-cones-gcr_part eco-patch-gcr_part eco-route-gcr_part eco-size-gcr_part
.PHONY: eco-diodes-gcr_part eco-threshold-gcr_part
.PHONY: eco-final-gcr_part eco-views-gcr_part eco-scan_shift_sim-gcr_part

eco-gcr_part: eco-views-gcr_part

# Changed cones: the frozen final netlist against the ECO netlist, flattened
# with the database's names
eco-cones-gcr_part: eco-synth_base-gcr_part $(ECO_PART_FROZEN)
	scripts/stamp.sh $(ECO_PART)/stamps/cones.stamp \
	  -i $(ECO_PART_BASE_SYNTH)/1_2_yosys.v $(BUILD)/gcr_part/routed.v eco/gcr_part_netlist.tcl \
	     eco/gcr_part_cones.py $(ECO_PART_SHARED) \
	  -o $(ECO_PART)/cones.tcl $(ECO_PART)/cones.txt \
	  -- sh -c 'env ECO_NETLIST=$(ECO_PART_BASE_SYNTH)/1_2_yosys.v $(ECO_PART_STAGE) eco/gcr_part_netlist.tcl && \
	            python3 eco/gcr_part_cones.py $(BUILD)/gcr_part/routed.v $(ECO_PART)/synth_flat.v \
	              --liberty $(ECO_PART_LIBERTY) \
	              --macro-lef $(foreach macro,$(gcr_part_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef) \
	              --patch $(ECO_PART)/cones.tcl --report $(ECO_PART)/cones.txt'

# Netlist patch, placement, scan, repair, global route, antennas and fill
eco-patch-gcr_part: eco-cones-gcr_part
	scripts/stamp.sh $(ECO_PART)/stamps/patch.stamp \
	  -i $(ECO_PART_START) $(ECO_PART_CHAINS) $(ECO_PART)/cones.tcl eco/gcr_part_patch.tcl $(ECO_PART_SHARED) \
	  -o $(ECO_PART)/patched.odb $(ECO_PART)/scan_chains.txt \
	  -- $(ECO_PART_STAGE) eco/gcr_part_patch.tcl

# The present threshold compare, by the frozen threshold stage on the
# patched database, each new cell where the frozen partition has it. The
# route stage's timing repair and the sizing rounds then see the new
# gates, and keep them in place with the other frozen cells.
eco-threshold-gcr_part: eco-patch-gcr_part final-gcr_part
	scripts/stamp.sh $(ECO_PART)/stamps/threshold.stamp \
	  -i $(ECO_PART)/patched.odb $(BUILD)/gcr_part/final.def flow/gcr_part/threshold.tcl flow/gcr_part/threshold_eco.tcl \
	     flow/gcr_top/routed_procs.tcl flow/common/extract.tcl $(ECO_PART_SHARED) \
	  -o $(ECO_PART)/threshold.odb \
	  -- env THRESHOLD_FROM=patched THRESHOLD_PLACES=$(BUILD)/gcr_part/final.def THRESHOLD_METAL4_ADJUSTMENT=0.00 \
	     THRESHOLD_BEFORE_ROUTE=1 $(ECO_PART_STAGE) flow/gcr_part/threshold.tcl

eco-route-gcr_part: eco-threshold-gcr_part
	scripts/stamp.sh $(ECO_PART)/stamps/route.stamp \
	  -i $(ECO_PART)/threshold.odb eco/gcr_part_route.tcl $(ECO_PART_FROZEN_FINAL) $(ECO_PART_SHARED) \
	  -o $(ECO_PART)/routed.odb \
	  -- $(ECO_PART_STAGE) eco/gcr_part_route.tcl

# Sizing rounds on extracted wires, with the frozen abstract's extent as
# the routes' keep-out
eco-size-gcr_part: eco-route-gcr_part
	scripts/stamp.sh $(ECO_PART)/stamps/size.stamp \
	  -i $(ECO_PART)/routed.odb eco/gcr_part_size.tcl eco/gcr_part_extract.tcl $(BUILD)/gcr_part/routed.v \
	     $(ECO_PART_FROZEN_FINAL) \
	     $(BUILD)/gcr_part/views/gcr_part.lef $(ECO_PART_SHARED) \
	  -o $(ECO_PART)/sized.odb \
	  -- $(ECO_PART_STAGE) eco/gcr_part_size.tcl

# Diodes beside the listed SRAM pins, with every other cell held
eco-diodes-gcr_part: eco-size-gcr_part
	scripts/stamp.sh $(ECO_PART)/stamps/diodes.stamp \
	  -i $(ECO_PART)/sized.odb eco/gcr_part_diodes.tcl eco/gcr_part_diodes.txt flow/common/pin_diodes.tcl \
	     $(BUILD)/gcr_part/views/gcr_part.lef $(ECO_PART_SHARED) \
	  -o $(ECO_PART)/diodes.odb \
	  -- $(ECO_PART_STAGE) eco/gcr_part_diodes.tcl

# The frozen final stage and GDS stream, on the diodes stage's database. The
# frozen script reads routed.odb from its build folder, so it runs in a
# folder of its own where that name links to that database, and its
# results are moved up.
ECO_PART_FINAL := $(ECO_PART)/final_stage

eco-final-gcr_part: eco-diodes-gcr_part
	scripts/stamp.sh $(ECO_PART)/stamps/final.stamp \
	  -i $(ECO_PART)/diodes.odb flow/gcr_part/final.tcl flow/common/corner_rc.tcl scripts/stream_gds.py \
	     $(ECO_PART_SHARED) \
	  -o $(ECO_PART)/final.odb $(ECO_PART)/final.v $(ECO_PART)/final.gds \
	     $(foreach corner,slow typ fast,$(ECO_PART)/final_$(corner).spef) \
	  -- sh -c 'mkdir -p $(ECO_PART_FINAL) && ln -sfn ../diodes.odb $(ECO_PART_FINAL)/routed.odb && \
	            QT_QPA_PLATFORM=offscreen env NUM_CORES=$(ECO_PART_CORES) \
	              scripts/run_stage.sh gcr_part $(ECO_PART_FINAL) flow/gcr_part/final.tcl && \
	            mv $(foreach file,.odb .def .v _slow.spef _typ.spef _fast.spef .png,$(ECO_PART_FINAL)/final$(file)) $(ECO_PART)/ && \
	            $$PYTHON_EXE scripts/stream_gds.py $(ECO_PART)/final.def $(ECO_PART)/final.gds \
	              --lef $(KIT_LEFS) $(foreach macro,$(gcr_part_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef) \
	              --gds $(KIT_GDS) $(foreach macro,$(gcr_part_MACROS),$(KIT_REF)/sg13g2_sram/gds/$(macro).gds) \
	              > $(ECO_PART)/logs/stream_gds.log 2>&1'

# The frozen views script, each corner in a session of its own
eco-views-gcr_part: eco-final-gcr_part
	scripts/stamp.sh $(ECO_PART)/stamps/views.stamp \
	  -i $(ECO_PART)/final.odb flow/gcr_part/views.tcl flow/gcr_part/views.sdc flow/common/corner_rc.tcl scripts/run_stage.sh \
	  -o $(ECO_PART_VIEWS) \
	  -- sh -c 'for corner in slow typ fast; do \
	              env NUM_CORES=$(ECO_PART_CORES) VIEWS_CORNER=$$corner VIEWS_DB=$(ECO_PART)/final.odb \
	                scripts/run_stage.sh gcr_part $(ECO_PART) flow/gcr_part/views.tcl || exit 1; \
	              cp $(ECO_PART)/logs/views.log $(ECO_PART)/logs/views_$$corner.log; \
	            done'

# Scan shift through every chain of the ECO's final netlist
eco-scan_shift_sim-gcr_part: eco-final-gcr_part
	scripts/scan_shift_sim.sh --netlist $(ECO_PART)/final.v --chains $(ECO_PART)/scan_chains.txt \
	  gcr_part $(BUILD)/eco/checks/scan_shift_sim/gcr_part

# ---------------------------------------------------------------- sign-off
.PHONY: signoff-gcr_part_eco
signoff-gcr_part_eco: eco-views-gcr_part
	signoff run signoff/gcr_part_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
