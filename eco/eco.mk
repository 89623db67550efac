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
