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
$(eval $(call synth_rules,gcr_part,$(BUILD)/gcr_part,designs/gcr_part.json))
$(eval $(call stage_rules,gcr_part,$(BUILD)/gcr_part))

# ---------------------------------------------------------------- top
$(eval $(call synth_rules,gcr_top,$(BUILD)/synth_top,design.json))

# ---------------------------------------------------------------- continuous integration
# Partition through placement, its checks, and the early sign-off run
.PHONY: ci-flow
ci-flow: check-gcr_part
	signoff run signoff/gcr_part.toml --early $(BUILD)/gcr_part/placed.odb
