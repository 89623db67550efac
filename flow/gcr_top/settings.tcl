# ============================================================================
# settings.tcl : gcr_top floorplan, grid and placement settings
# ============================================================================

# ---------------------------------------------------------------- macros
# Estimator SRAMs from the kit, and the partition by its own views: LEF,
# slow and fast Liberty
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set part_master gcr_part
set part_views  [file dirname $build]/gcr_part/views
set macro_views [list \
  [list \
    $sram_dir/lef/$sram_master.lef \
    $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib \
    $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib] \
  [list \
    $part_views/$part_master.lef \
    $part_views/${part_master}_slow.lib \
    $part_views/${part_master}_fast.lib]]

# ---------------------------------------------------------------- floorplan
# The channel between the partitions of a row is 62 Metal2 tracks wide.
# The centre gap between the two SRAMs of a spine row holds the clock root
# and the partition clock gates.
set utilization    0.54
set channel       29.76
set centre_gap    40.32
set halo          10.00
set halo_pin_edge  3.78
set part_halo      3.78
# The die margin holds the core ring of the power grid
set die_margin_x  11.52
set die_margin_y  11.34

# Partition places: row and column of each copy of the partition
set part_places {
  0 {north west}
  1 {north east}
  2 {south west}
  3 {south east}
}

# Estimator SRAMs: SRAM p holds the lines of partition p and sits in the
# spine row on the partition's side, in the same column
set sram_places {
  0 {north west}
  1 {north east}
  2 {south west}
  3 {south east}
}

# ---------------------------------------------------------------- pins
# West and east edges on Metal3 across the spine, north and south edges on
# Metal2 and Metal4 at the channel mouths
set pin_layer_side  Metal3
set pin_layers_end  {Metal2 Metal4}
set pin_width       0.20
set pin_length      0.80

# Each edge's ports in order: west and east from north to south, north and
# south from west to east
proc pin_groups {block} {
  set north_lines {}
  set south_lines {}
  set sample_bits [llength [lsearch -all -glob [pin_names $block] {smp_data*}]]
  for {set bit 0} {$bit < $sample_bits} {incr bit} {
    if {$bit < $sample_bits / 2} {
      lappend north_lines "smp_data\[$bit\]"
    } else {
      lappend south_lines "smp_data\[$bit\]"
    }
  }

  set bus {}
  lappend bus hclk hresetn hsel hwrite hready
  lappend bus {*}[bus_bits $block htrans] {*}[bus_bits $block hsize]
  lappend bus {*}[bus_bits $block haddr] {*}[bus_bits $block hwdata]
  lappend bus hreadyout hresp {*}[bus_bits $block hrdata]

  set scan {}
  lappend scan scan_en test_mode
  foreach in [bus_bits $block scan_in] out [bus_bits $block scan_out] {
    lappend scan $in $out
  }

  set detections {}
  lappend detections det_ready det_valid {*}[lreverse [bus_bits $block det_data]]
  lappend detections las_code_sel las_trigger

  return [list \
    west_north $north_lines \
    west_centre {smp_valid clk_smp rst_smp_n} \
    west_south $south_lines \
    east_centre $detections \
    north $bus \
    south $scan]
}

# Port names of the block
proc pin_names {block} {
  set names {}
  foreach bterm [$block getBTerms] {
    lappend names [$bterm getName]
  }
  return $names
}

# Bits of one bus, lowest first
proc bus_bits {block bus} {
  set bits {}
  set index 0
  while {[$block findBTerm "$bus\[$index\]"] ne "NULL"} {
    lappend bits "$bus\[$index\]"
    incr index
  }
  return $bits
}

# ---------------------------------------------------------------- routing
# Signals use Metal1 to Metal5, with Metal1 for pin access only, as in the
# partition. The channels carry the bus and the scan pins on Metal2 and
# Metal4 alone, so those layers keep more of their capacity than in the
# partition. A region adjustment can only lower capacity here, so the
# layers' own adjustments are set for the channels.
set signal_layers  Metal2-Metal5
set top_layer      Metal5
set supply_layer   TopMetal2
set layer_adjustments {
  Metal2 0.30
  Metal3 0.50
  Metal4 0.10
  Metal5 0.15
}
