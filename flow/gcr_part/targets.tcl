# ============================================================================
# targets.tcl : gcr_part floorplan and scan targets of the specification
# ============================================================================

# ---------------------------------------------------------------- utilization
# Synthesized standard-cell area over the core area free of macros and halos
set target_utilization  52.0
set utilization_margin   1.0

# ---------------------------------------------------------------- SRAM keep-outs
set target_halo          {8.0 12.0}
set target_halo_pin_edge {1.0  5.0}

# ---------------------------------------------------------------- pins and macros
set target_pin_edge           south
set target_macro_orientation  R0

# ---------------------------------------------------------------- layers
set target_top_signal_layer  Metal5
set target_supply_pin_layer  TopMetal1

# ---------------------------------------------------------------- scan
# Every flip-flop is a scan flop, in four balanced chains
set target_scan_flop_pattern sg13g2_sdf*
set target_scan_chains       4
