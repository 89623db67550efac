# ============================================================================
# handoff.mk : hand-off views of both levels for chip integration
# ============================================================================

# ---------------------------------------------------------------- source build
# HANDOFF_FROM is eco, the build that the ECO stage writes under build/eco
# with the frozen build's file names, or frozen. The ECO stage defines the
# targets that ECO_TARGETS names.
HANDOFF_FROM ?= eco
ECO_TARGETS  ?= eco

HANDOFF_SOURCE_eco    := $(BUILD)/eco
HANDOFF_SOURCE_frozen := $(BUILD)
HANDOFF_TARGETS_eco    = $(ECO_TARGETS)
HANDOFF_TARGETS_frozen = final-gcr_part views-gcr_part final-gcr_top

HANDOFF := $(BUILD)/handoff

# ---------------------------------------------------------------- hand-off
# GDS, netlist and SPEF of both levels, the partition's LEF and Liberty,
# and the SDC of each mode, with a manifest. The prerequisites are expanded
# a second time, so that an ECO stage read after this file can still set
# ECO_TARGETS.
.SECONDEXPANSION:
.PHONY: handoff
handoff: $$(HANDOFF_TARGETS_$$(HANDOFF_FROM))
	$(if $(HANDOFF_SOURCE_$(HANDOFF_FROM)),,$(error HANDOFF_FROM is eco or frozen, not $(HANDOFF_FROM)))
	$(if $(filter-out final,$(gcr_part_VIEWS_FROM)),$(error the hand-off takes the partition's views from its final database, not from $(gcr_part_VIEWS_FROM)))
	scripts/handoff.sh $(HANDOFF_SOURCE_$(HANDOFF_FROM)) $(HANDOFF)
