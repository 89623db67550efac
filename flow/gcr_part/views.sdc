# ============================================================================
# views.sdc : gcr_part clock for writing its timing views
# ============================================================================

# The views hold the partition's own arcs. The level above adds drive,
# load, uncertainty and derates, so none is set here, and a driving cell
# would be counted into every arc.
create_clock -name clk_smp -period 7.5 [get_ports clk_smp]
