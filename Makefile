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
$(eval $(call stage_rules,gcr_part,$(BUILD)/gcr_part))

# ---------------------------------------------------------------- top
$(eval $(call synth_rules,gcr_top,$(BUILD)/synth_top,design.json))

include flow/gcr_top/top.mk

# ---------------------------------------------------------------- continuous integration
# The test command: bench and mutants beside the partition's flow, then the
# top's early sign-off run on its netlist with the placed partition's views
.PHONY: ci ci-bench ci-flow ci-top
ci:
	$(MAKE) -j2 ci-bench ci-flow
	$(MAKE) ci-top

# Bench runs and mutants of the RTL, on six cores
ci-bench:
	signoff run signoff/gcr_top.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci-bench -j 6

# Partition through placement, its checks, and the early sign-off run
ci-flow: check-gcr_part
	signoff run signoff/gcr_part.toml --early $(BUILD)/gcr_part/placed.odb

ci-top: ci-flow
	$(MAKE) early-gcr_top VIEWS_FROM=placed
