# ============================================================================
# targets.tcl : gcr_top floorplan and scan targets of the specification
# ============================================================================

# ---------------------------------------------------------------- outline
# Longer die side over the shorter, at most
set target_aspect_ratio  1.5

# ---------------------------------------------------------------- utilization
# Synthesized standard-cell area over the spine's rows
set target_utilization  54.0
set utilization_margin   1.0

# ---------------------------------------------------------------- partitions
# The north row in R0 and the south row in MX, so that every pin edge faces
# the spine behind a keep-out of one row. Channels are at most as wide as
# given, with no rows.
set target_parts             4
set target_part_name         {g_part[%d].u_part}
set target_part_orientation  {north R0 south MX}
set target_part_halo         {1.0 5.0}
set target_channel           30.0

# ---------------------------------------------------------------- SRAM keep-outs
# The back gap between the two SRAM rows counts as a halo of each
set target_halo           {10.0 12.0}
set target_halo_pin_edge  {1.0   5.0}

# ---------------------------------------------------------------- SRAMs
# SRAM p in the row and column of partition p, the north row in MX with its
# pins up and the south row in R0 with its pins down
set target_sram_name         {u_rate/u_mem[%d].u_sram/u_macro}
set target_sram_orientation  {north MX south R0}

# ---------------------------------------------------------------- pins
# Port groups by die edge, and the layers of each edge
set target_pin_sides {
  west  {smp_* clk_smp rst_smp_n}
  east  {det_* las_*}
  north {h*}
  south {scan_* test_mode}
}
set target_pin_layers {
  west  Metal3
  east  Metal3
  north {Metal2 Metal4}
  south {Metal2 Metal4}
}

# ---------------------------------------------------------------- clock gates
# Partition clock gates in the corridor across the SRAM band, each with its
# enable register beside it (Manhattan distance between centres, in um)
set target_gate_cell        sg13g2_slgcp_1
set target_enable_distance  50.0

# ---------------------------------------------------------------- layers
set target_top_signal_layer      Metal5
set target_bottom_signal_layers  {Metal1 Metal2}
set target_supply_pin_layer      TopMetal2
set target_grid_top_layer        TopMetal2

# ---------------------------------------------------------------- scan
# Every flip-flop is a scan flop. Chains 0 to 15 pass through the
# partitions, four in each, and the top's own chains hold its flops by
# clock.
set target_scan_flop_pattern  sg13g2_sdf*
set target_part_chains        4
set target_top_chains {
  16 clk_smp
  17 clk_smp
  18 clk_smp
  19 hclk
}

# A synchronizer's first stage is followed in its chain by its own second
# stage, so that no chain ends on it
set target_sync_first_stage  *stage1*
