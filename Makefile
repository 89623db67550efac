# ============================================================================
# Makefile : Wigtown-GCR synthesis, layout stages and checks
# ============================================================================

PROJECT_ROOT := $(CURDIR)
BUILD        := build
FLOW_HOME    ?= /opt/orfs/flow

# OpenROAD runs on 8 threads and Yosys on one, beside other runs on the host
NUM_CORES := 8
export YOSYS_MAX_THREADS := 1

.PHONY: all
all: place-gcr_part

include flow/common/synth.mk
include flow/common/stages.mk

# ---------------------------------------------------------------- partition
gcr_part_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist

$(eval $(call synth_rules,gcr_part,$(BUILD)/gcr_part,designs/gcr_part.json))
include flow/gcr_part/part.mk
$(eval $(call stage_rules,gcr_part,$(BUILD)/gcr_part))

# ---------------------------------------------------------------- top
$(eval $(call synth_rules,gcr_top,$(BUILD)/synth_top,design.json))

include flow/gcr_top/top.mk
include flow/handoff.mk
include eco/eco.mk
include eco/top.mk

# ---------------------------------------------------------------- own checks
# Each prints one PASS or FAIL line and fails on a miss. The results are
# in build/checks.
CHECKS := $(BUILD)/checks

.PHONY: checks four_state_sim latency gate_bench scan_shift_sim flat_timing idle_power strict_antenna placed_cells
.PHONY: frontend_check netlist_replay
checks: four_state_sim latency gate_bench scan_shift_sim flat_timing idle_power strict_antenna placed_cells \
        frontend_check netlist_replay check-gcr_part check-gcr_top

four_state_sim:
	scripts/four_state_sim.sh $(CHECKS)/four_state_sim

latency:
	scripts/latency.sh $(CHECKS)/latency

gate_bench:
	scripts/gate_bench.sh $(CHECKS)/gate_bench

# Every module as the synthesis front end reads it, against the same RTL
# in Verilator, for the present RTL and the ECO's
frontend_check: eco-src
	scripts/frontend_check.sh design.json $(CHECKS)/frontend_check
	scripts/frontend_check.sh designs/gcr_part_eco.json $(CHECKS)/frontend_check_eco

# The partition's fixed step files on its RTL and netlists
netlist_replay: synth_base-gcr_part final-gcr_part eco-final-gcr_part
	scripts/netlist_replay.sh $(CHECKS)/netlist_replay

scan_shift_sim: final-gcr_part final-gcr_top
	scripts/scan_shift_sim.sh gcr_part $(CHECKS)/scan_shift_sim/gcr_part
	scripts/scan_shift_sim.sh gcr_top $(CHECKS)/scan_shift_sim/gcr_top

flat_timing: final-gcr_part final-gcr_top
	scripts/flat_timing.sh $(CHECKS)/flat_timing

idle_power: final-gcr_part final-gcr_top
	scripts/idle_power.sh $(CHECKS)/idle_power

# Cells as placed in the final databases, by level and kind, and the chip
# total against the size of the requirements
placed_cells: final-gcr_part final-gcr_top
	@mkdir -p $(CHECKS)/placed_cells
	env PART_DB=$(BUILD)/gcr_part/final.odb TOP_DB=$(BUILD)/gcr_top/final.odb REPORT=$(CHECKS)/placed_cells/report.txt \
	  openroad -no_init -no_splash -exit scripts/placed_cells.tcl

# The top's GDS holds the partition's, whose gates the report gives in the
# partition's own frame. The partition's GDS alone is read too, as the
# layout that chip integration takes.
strict_antenna: final-gcr_top final-gcr_part
	scripts/strict_antenna.sh $(BUILD)/gcr_top/final.gds gcr_top $(CHECKS)/strict_antenna
	scripts/strict_antenna.sh $(BUILD)/gcr_part/final.gds gcr_part $(CHECKS)/strict_antenna_gcr_part

# ---------------------------------------------------------------- sign-off
# Every level from its RTL to GDS, the partition's whole run before the
# top's, the ECO build of both levels after them, then the own checks of
# the frozen and the ECO build. A level that misses does not stop the
# others: make goes on with -k and fails at the end if any did. Not part of
# CI: it takes hours. SIGNOFF_FLAGS=--record writes each run's figures to
# runs/signoff.csv; make release applies the release bars to every level.
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= 8
SIGNOFF_LEVELS := signoff-gcr_part signoff-gcr_top signoff-gcr_part_eco signoff-gcr_top_eco
ECO_OWN_CHECKS := eco-four_state_sim eco-scan_shift_sim eco-flat_timing eco-idle_power eco-strict_antenna eco-placed_cells

.PHONY: signoff release $(SIGNOFF_LEVELS)
signoff:
	$(MAKE) -k $(SIGNOFF_LEVELS) checks $(ECO_OWN_CHECKS)

signoff-gcr_part: synth-gcr_part final-gcr_part views-gcr_part
	signoff run signoff/gcr_part.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-gcr_top: synth-gcr_top final-gcr_top views-gcr_part
	signoff run signoff/gcr_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The release bars on every level, each in a folder of its own, so that the
# sign-off runs' reports stay
release:
	$(MAKE) -k $(addprefix release-,gcr_part gcr_top gcr_part_eco gcr_top_eco)

release-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --release --out $(BUILD)/signoff/release/$*

# ---------------------------------------------------------------- continuous integration
# The test command. First the bench, mutants and coverage of the frozen RTL
# and the bench of the ECO RTL, beside the partition's flow through placement and the
# synthesis of the top (its netlist and its layout netlist) and of both ECO
# levels; then the partition's views from its placed database; then the
# top's early sign-off run on its netlist and its placement checks, the early runs of both ECO levels on
# their netlists, the clock gate bench and the front-end check.
.PHONY: ci ci-bench ci-flow ci-top ci-synth ci-eco-bench ci-eco-bench-top ci-eco-bench-part ci-eco-early
ci:
	$(MAKE) -j7 ci-bench ci-flow ci-synth ci-eco-bench
	$(MAKE) views-gcr_part VIEWS_FROM=placed
	$(MAKE) -j4 ci-top ci-eco-early gate_bench frontend_check

# Bench runs, mutants and coverage of the RTL, on six cores
ci-bench:
	signoff run signoff/gcr_top.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci-bench -j 6

# Partition through placement, its checks, and the early sign-off run,
# which reads the synthesized present RTL beside the placed layout netlist
ci-flow: check-gcr_part synth-gcr_part
	signoff run signoff/gcr_part.toml --early $(BUILD)/gcr_part/placed.odb

ci-synth: synth-gcr_top synth_base-gcr_top eco-synth-gcr_part eco-synth-gcr_top

ci-top:
	$(MAKE) early-gcr_top check-gcr_top VIEWS_FROM=placed

# The patches applied to a copy of the RTL and bench, and both ECO
# configurations' lock, design and bench checks on it. The ECO bench's
# model takes about seven minutes to compile, each configuration's in a
# job of its own, so its mutants and coverage are left to the whole runs.
ci-eco-bench: ci-eco-bench-top ci-eco-bench-part

ci-eco-bench-top: eco-src
	signoff run signoff/gcr_top_eco.toml --only lock,design,bench --out $(BUILD)/signoff/ci-bench-eco -j 3

ci-eco-bench-part: eco-src
	signoff run signoff/gcr_part_eco.toml --only lock,design,bench --out $(BUILD)/signoff/ci-bench-eco-part -j 3

# Early runs of both ECO levels on their synthesized netlists. The ECO
# partition keeps the frozen partition's outline and pins, so for the ECO
# top the frozen partition's views from placement stand in for the ECO
# partition's, as they do for the frozen top.
ci-eco-early:
	signoff run signoff/gcr_part_eco.toml --early $(ECO_PART_SYNTH)/1_2_yosys.v
	signoff run signoff/gcr_top_eco.toml --early $(ECO_TOP_SYNTH)/1_2_yosys.v -D part_views=$(BUILD)/gcr_part/views
