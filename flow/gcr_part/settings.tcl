# ============================================================================
# settings.tcl : gcr_part floorplan, pin and routing settings
# ============================================================================

# ---------------------------------------------------------------- macros
# LEF, slow and fast Liberty of each macro
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_views [list [list \
  $sram_dir/lef/$sram_master.lef \
  $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib \
  $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]]

# ---------------------------------------------------------------- floorplan
set utilization    0.52
set side_channel  60.00
set halo          10.00
set halo_pin_edge  4.00
set die_margin_x   4.80
set die_margin_y   3.78

# ---------------------------------------------------------------- pins
set pin_edge   south
set pin_layer  Metal2
set pin_pitch  4.32
set pin_width  0.20
set pin_length 0.80

# Pin order, west to east. Samples run lane by lane, as the store's data
# bits do along the SRAM edge, with both lines' samples of a lane side by
# side. Shot control and configuration lead up to the clock at the centre,
# offsets follow it, and the credit link and status leave at the east end
# towards the merger. Scan inputs and outputs take the two ends.
proc pin_order {block} {
  set sample_bits [llength [lsearch -all -glob [pin_names $block] {smp_data*}]]
  set lines [expr {$sample_bits / 32}]

  set lanes_west {}
  set lanes_east {}
  for {set lane 0} {$lane < 4} {incr lane} {
    for {set line 0} {$line < $lines} {incr line} {
      for {set bit 0} {$bit < 8} {incr bit} {
        set index [expr {32 * $line + 8 * $lane + $bit}]
        if {$lane < 2} {
          lappend lanes_west "smp_data\[$index\]"
        } else {
          lappend lanes_east "smp_data\[$index\]"
        }
      }
    }
  }

  set order {}
  lappend order {*}[bus_bits $block scan_in]
  lappend order {*}$lanes_west
  lappend order smp_valid seq_start seq_shot_b
  lappend order {*}[bus_bits $block seq_pair]
  lappend order {*}[bus_bits $block seq_step]
  lappend order {*}[bus_bits $block cfg_phase]
  lappend order {*}[bus_bits $block cfg_threshold]
  lappend order {*}[bus_bits $block cfg_ghost_win]
  lappend order rst_smp_n test_mode scan_en
  lappend order clk_smp
  lappend order {*}[bus_bits $block rr_offset]
  lappend order {*}$lanes_east
  lappend order lnk_credit lnk_valid
  lappend order {*}[bus_bits $block lnk_data]
  lappend order sts_busy sts_drop
  lappend order {*}[bus_bits $block scan_out]
  return $order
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
# Signals use Metal1 to Metal5, with Metal1 for pin access only. Metal2
# is kept lightly loaded, because crowding it slows detailed routing.
set signal_layers  Metal2-Metal5
set top_layer      Metal5
set supply_layer   TopMetal1
set layer_adjustments {
  Metal2 0.50
  Metal3 0.50
  Metal4 0.15
  Metal5 0.15
}
