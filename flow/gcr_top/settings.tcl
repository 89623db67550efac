# ============================================================================
# settings.tcl : gcr_top floorplan, grid and placement settings
# ============================================================================

# ---------------------------------------------------------------- macros
# Estimator SRAMs from the kit, and the partition by its own views: LEF,
# slow and fast Liberty. PART_VIEWS_DIR names another folder of views (the
# frozen top's layout stages read those without wires, flow/gcr_top/top.mk).
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set part_master gcr_part
if {[info exists ::env(PART_VIEWS_DIR)]} {
  set part_views $::env(PART_VIEWS_DIR)
} else {
  set part_views [file dirname $build]/gcr_part/views
}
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
# The outline was fixed at RTL freeze from the synthesized area at 54%
# utilization. The channel between the partitions of a row is 62 Metal2
# tracks wide.
set die_width     1881.60
set die_height    2268.00
set utilization    0.54
set channel       29.76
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
# band on its partition's side and column, the north row in MX and the
# south row in R0, both with pins on their strip.
set sram_places {
  0 {north west}
  1 {north east}
  2 {south west}
  3 {south east}
}

# ---------------------------------------------------------------- spine
# The SRAM rows leave a gap with rows at each end of the band and the
# corridor at its centre. Each net between the strips crosses the band
# through a buffer in one gap. Placement keeps a share of the rows free at
# the input bank's end and round the corridor.
set end_gap        70.0
set reserve_west  400.0
set reserve_links 240.0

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
    west_clock {smp_valid clk_smp rst_smp_n} \
    west_south $south_lines \
    east_north $detections \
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
set top_layer      Metal5
set supply_layer   TopMetal2
set signal_layers  Metal2-Metal5
set layer_adjustments {
  Metal2 0.30
  Metal3 0.40
  Metal4 0.10
  Metal5 0.15
}

# ---------------------------------------------------------------- band crossings
# The placer's wire model does not see the SRAM band, and the router takes
# a net between the strips round an SRAM through whichever gap it finds,
# so that a repair sized on one route misses on the next. Each net whose
# loads lie across the band from its driver therefore reaches those loads
# through a buffer in one gap: the gap that adds the least way between the
# driver and the far loads' centre. The buffers take free sites of the
# gap's rows nearest the band's middle. Returns the new buffers.
proc band_gaps {block} {
  global sram_master halo
  set dbu  [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set taken {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      set box [$inst getBBox]
      lappend taken [list [expr {[$box xMin] - round($halo * $dbu)}] [expr {[$box xMax] + round($halo * $dbu)}]]
    }
  }
  set gaps {}
  set x [$core xMin]
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span x0 x1
    if {$x0 > $x} {
      lappend gaps [list $x $x0]
    }
    set x [expr {max($x, $x1)}]
  }
  if {$x < [$core xMax]} {
    lappend gaps [list $x [$core xMax]]
  }
  return $gaps
}

proc pin_side {object band_y0 band_y1 gaps} {
  if {[string match *dbBTerm* $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } elseif {[[[$object getInst] getMaster] isBlock]} {
    set box [$object getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set box [[$object getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y > $band_y0 && $y < $band_y1} {
      return [list gap $x]
    }
  }
  return [list [expr {$y > ($band_y0 + $band_y1) / 2 ? "north" : "south"}] $x]
}

proc band_crossings {block prefix status} {
  global band_slots
  set dbu [$block getDbUnitsPerMicron]
  foreach name {band_y0 band_y1} {
    set $name [expr {round([[odb::dbDoubleProperty_find $block $name] getValue] * $dbu)}]
  }
  set gaps [band_gaps $block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set width  [$master getWidth]

  # Free sites of each gap's rows, nearest the band's middle first
  if {![info exists band_slots]} {
    set middle [expr {($band_y0 + $band_y1) / 2}]
    set band_slots {}
    foreach gap $gaps {
      lassign $gap gap_x0 gap_x1
      set centre [expr {($gap_x0 + $gap_x1) / 2}]
      set slots {}
      foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $band_y0 || [$box yMax] > $band_y1 || [$box xMin] >= $gap_x1 || [$box xMax] <= $gap_x0} {
          continue
        }
        set site [[$row getSite] getWidth]
        for {set x [$box xMin]} {$x + $width <= [$box xMax]} {incr x $width} {
          lappend slots [list [expr {abs([$box yMin] - $middle) + abs($x + $width / 2 - $centre) / 4}] $x [$box yMin] [$row getOrient]]
        }
      }
      lappend band_slots [lsort -integer -index 0 $slots]
    }
  }
  set occupied {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "CORE" && [$box yMin] >= $band_y0 && [$box yMax] <= $band_y1 &&
        ([$inst getPlacementStatus] in {FIRM LOCKED} || [string match gap_cross* [$inst getName]])} {
      lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set buffers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK A_CLK clk_smp}} {
        set driver ""
        set loads {}
        break
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
      } else {
        lappend loads $bterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    lassign [pin_side $driver $band_y0 $band_y1 $gaps] driver_side driver_x
    if {$driver_side eq "gap"} {
      continue
    }
    set far {}
    set far_x 0.0
    foreach load $loads {
      lassign [pin_side $load $band_y0 $band_y1 $gaps] side x
      if {$side ne "gap" && $side ne $driver_side} {
        lappend far $load
        set far_x [expr {$far_x + $x}]
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set far_x [expr {$far_x / [llength $far]}]

    # The gap with the least way from the driver to the far loads' centre
    set best ""
    set best_cost 0
    set index -1
    foreach gap $gaps {
      incr index
      lassign $gap gap_x0 gap_x1
      set x [expr {min(max(($driver_x + $far_x) / 2, $gap_x0), $gap_x1)}]
      set cost [expr {abs($driver_x - $x) + abs($x - $far_x)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
    }

    # First free slot of that gap
    set slots [lindex $band_slots $best]
    set slot ""
    while {[llength $slots] > 0} {
      set slot [lindex $slots 0]
      set slots [lrange $slots 1 end]
      lassign $slot cost x y orient
      set clear 1
      foreach box $occupied {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y >= $y0} {
          set clear 0
          break
        }
      }
      if {$clear} {
        break
      }
      set slot ""
    }
    lset band_slots $best $slots
    if {$slot eq ""} {
      error "no free site left in band gap $best for [$net getName]"
    }
    lassign $slot cost x y orient

    set name "${prefix}_[llength $buffers]"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_x"]
    foreach load $far {
      $load disconnect
      $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output

    # An output port that moved keeps its net's name. Otherwise the net left
    # at the driver keeps the port's name without the port, and the written
    # netlist joins it to the port through the buffer: in run 78 nine
    # outputs (scan_out and hrdata[11]) so read as loops through their gap
    # buffers, and sign-off's structure and equivalence checks failed.
    if {[llength [$output getBTerms]] > 0} {
      set port_net [$net getName]
      $net rename "${name}_a"
      $output rename $port_net
    }
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus $status
    lappend buffers $buffer
  }
  global_connect
  puts "Band crossings: [llength $buffers] nets reach their far loads through a gap buffer ($prefix)"
  return $buffers
}

# ---------------------------------------------------------------- clock roots by strip
# A clock net whose loads lie in both strips, or across the band from its
# driver, would have its tree's trunks drawn over the SRAMs and routed
# round them, 0.8 ns later than the tree builder estimated. Such a net
# instead drives one root buffer for each strip at the mouths of the gap
# nearest its driver, and each root gets its own tree.
proc split_clock_nets {block} {
  set dbu [$block getDbUnitsPerMicron]
  foreach name {band_y0 band_y1} {
    set $name [expr {round([[odb::dbDoubleProperty_find $block $name] getValue] * $dbu)}]
  }
  set middle [expr {($band_y0 + $band_y1) / 2}]
  set gaps   [band_gaps $block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [$row_height dy]
  set roots 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver ""
    set loads {}
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
          incr registers
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
      }
    }
    if {$driver eq "" || $registers == 0} {
      continue
    }
    lassign [pin_side $driver $band_y0 $band_y1 $gaps] driver_side driver_x
    set sides {}
    foreach load $loads {
      lassign [pin_side $load $band_y0 $band_y1 $gaps] side x
      if {$side eq "gap"} {
        set box [[$load getInst] getBBox]
        set side [expr {([$box yMin] + [$box yMax]) / 2 > $middle ? "north" : "south"}]
      }
      dict lappend sides $side $load
    }
    if {[dict size $sides] < 2 && ([dict size $sides] == 0 || [lindex [dict keys $sides] 0] eq $driver_side)} {
      continue
    }

    set best ""
    foreach gap $gaps {
      lassign $gap gap_x0 gap_x1
      set x [expr {min(max($driver_x, $gap_x0 + 10 * $dbu), $gap_x1 - 10 * $dbu)}]
      if {$best eq "" || abs($x - $driver_x) < abs($best - $driver_x)} {
        set best $x
      }
    }
    dict for {side pins} $sides {
      set name "strip_root_${roots}_$side"
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block "${name}_clk"]
      $output setSigType CLOCK
      foreach pin $pins {
        $pin disconnect
        $pin connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      set y [expr {$side eq "north" ? $band_y1 + $row_height : $band_y0 - 2 * $row_height}]
      $buffer setLocation [expr {$best - [$master getWidth] / 2}] $y
      $buffer setPlacementStatus PLACED
    }
    puts [format "Clock net %s: %s, roots at x %.1f um" [$net getName] \
      [join [lmap side [dict keys $sides] {format "%d loads %s" [llength [dict get $sides $side]] $side}] ", "] \
      [expr {$best / double($dbu)}]]
    incr roots
  }
  global_connect
  detailed_placement
  return $roots
}
