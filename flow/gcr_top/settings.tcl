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

# Estimator SRAMs: SRAM p holds the lines of partition p. The SRAMs stand
# in two stacks of two at the spine's ends, the north one of a stack in MX
# and the south one in R0, both with pins on their strip.
set sram_places {
  0 {north west}
  1 {north east}
  2 {south west}
  3 {south east}
}

# ---------------------------------------------------------------- centre column
# Units shared by both rows. Their port and boundary registers, the
# estimator's read registers, the link receivers and tie cells stay free,
# so that they sit at their pins and loads. The shared units take less of
# the column's rows than the spine's average, because at the spine's
# density their own nets filled the strips' horizontal tracks.
set column_utilization 0.45
set column_units {u_seq u_merge u_cfg_send u_cfg_take u_rate u_regs u_status_cdc u_status_count u_reset_sync u_gates}
set column_free  {u_merge/g_link* u_rate/u_mem* u_rate/holding*}

proc column_insts {block} {
  global column_units column_free
  set insts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match sg13g2_tie* [$master getName]]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[lindex [split $name /] 0] ni $column_units} {
      continue
    }
    set free 0
    foreach pattern $column_free {
      if {[string match $pattern $name]} {
        set free 1
      }
    }
    if {!$free && [$master isSequential] && [at_boundary $inst]} {
      set free 1
    }
    if {!$free && ![$master isSequential] && [feeds_free_register $inst]} {
      set free 1
    }
    if {!$free} {
      lappend insts $inst
    }
  }
  return $insts
}

# A gate whose output goes only to the data pins of free registers, such as
# the load-enable gate in front of an SRAM's holding register, stays with
# its register at the pin edge
proc feeds_free_register {inst} {
  global column_free
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} {
        continue
      }
      set name [string map {\\ {}} [[$load getInst] getName]]
      set matched 0
      foreach pattern $column_free {
        if {[string match $pattern $name]} {
          set matched 1
        }
      }
      if {!$matched || [[$load getMTerm] getName] ne "D"} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}

# A register with a port or a partition pin on one of its nets
proc at_boundary {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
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
# layers' own adjustments are set for the channels. Metal3 keeps more than
# in the partition too, because the shared units in the centre column need
# horizontal tracks across the strips' 132 um.
set top_layer      Metal5
set supply_layer   TopMetal2
set signal_layers  Metal2-Metal5
set layer_adjustments {
  Metal2 0.30
  Metal3 0.30
  Metal4 0.10
  Metal5 0.15
}

# ---------------------------------------------------------------- centre column hold
# Legalization can push a column cell at the column's edge a few um out,
# since the rows beside it are full. Such a cell trades places with the
# nearest other cell of its row inside the column, and the row is
# legalized again.
proc hold_column {block} {
  set dbu [$block getDbUnitsPerMicron]
  foreach name {column_x0 column_x1} {
    set $name [expr {round([[odb::dbDoubleProperty_find $block $name] getValue] * $dbu)}]
  }
  set outside {}
  set inside {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set within [expr {[$box xMin] >= $column_x0 && [$box xMax] <= $column_x1}]
    if {[odb::dbIntProperty_find $inst column_cell] ne "NULL"} {
      if {!$within} {
        lappend outside $inst
      }
    } elseif {$within} {
      dict lappend inside [$box yMin] $inst
    }
  }
  foreach inst $outside {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    dict for {row_y others} $inside {
      foreach other $others {
        set distance [expr {abs([lindex [$other getLocation] 0] - $x) + 4 * abs($row_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "no cell inside the centre column to trade with [$inst getName]"
    }
    lassign [$best getLocation] other_x other_y
    set other_orient [$best getOrient]
    $best setLocation $x $y
    $best setOrient [$inst getOrient]
    $inst setLocation $other_x $other_y
    $inst setOrient $other_orient
    dict set inside $other_y [lsearch -all -inline -not -exact [dict get $inside $other_y] $best]
  }
  puts "Centre column: [llength $outside] cells traded back into it"
  if {[llength $outside] > 0} {
    detailed_placement
  }
}

# ---------------------------------------------------------------- strip sides
# The placer's wire model does not see that a net between the two strips
# can cross the band only in the corridor, so it leaves connected cells on
# both sides of a stack. Each movable cell outside the band is moved to the
# other strip, at its mirror height, when that shortens its nets' detours.
# A crossing net costs the band's height plus its way to the corridor and
# back. Cells are taken by gain, and the area moved each way is held within
# a budget so that neither strip fills. Clock-tree cells stay put, and a
# cell that a repair placed over a stack starts on its nearer side.
proc strip_sides {block {pull 1} {budget_um2 15000.0} {passes 4}} {
  set dbu [$block getDbUnitsPerMicron]
  foreach name {band_y0 band_y1 corridor_x0 corridor_x1} {
    set $name [expr {round([[odb::dbDoubleProperty_find $block $name] getValue] * $dbu)}]
  }
  set band_height [expr {$band_y1 - $band_y0}]
  set budget [expr {$budget_um2 * $dbu * $dbu}]

  # Pins of every net on each side
  array set north {}
  array set south {}
  array set x_min {}
  array set x_max {}
  set movable {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set is_block [$master isBlock]
    set is_cell [expr {!$is_block && [$master getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"}]
    set drives_clock 0
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} {
          set drives_clock 1
        }
        continue
      }
      if {[$net getITermCount] + [$net getBTermCount] > 64} {
        continue
      }
      if {$is_block} {
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      } else {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set id [$net getId]
      if {![info exists x_min($id)]} {
        set north($id) 0
        set south($id) 0
        set x_min($id) $x
        set x_max($id) $x
      }
      if {$x < $x_min($id)} {set x_min($id) $x}
      if {$x > $x_max($id)} {set x_max($id) $x}
      set in_corridor [expr {$x >= $corridor_x0 && $x <= $corridor_x1}]
      if {$y >= $band_y1 || (!$in_corridor && $y > ($band_y0 + $band_y1) / 2 && $y > $band_y0)} {
        incr north($id)
        set side 1
      } elseif {$y <= $band_y0 || !$in_corridor} {
        incr south($id)
        set side -1
      } else {
        set side 0
      }
      dict incr nets $id
    }
    if {$is_cell && !$drives_clock && [dict size $nets] > 0 && $side != 0} {
      lappend movable [list $inst $side $nets [expr {double([$master getWidth]) * [$master getHeight]}]]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || ![info exists x_min([$net getId])]} {
      continue
    }
    set id [$net getId]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $x_min($id)} {set x_min($id) $x}
    if {$x > $x_max($id)} {set x_max($id) $x}
    if {$y >= $band_y1} {
      incr north($id)
    } elseif {$y <= $band_y0} {
      incr south($id)
    }
  }

  # Detour of a net with the given pin counts
  foreach id [array names x_min] {
    set reach($id) [expr {$band_height + 2 * max(0, $corridor_x0 - $x_max($id), $x_min($id) - $corridor_x1)}]
  }
  set moved 0
  set balance 0.0
  set before 0.0
  foreach id [array names x_min] {
    if {$north($id) > 0 && $south($id) > 0} {
      set before [expr {$before + $reach($id)}]
    }
  }
  for {set pass 0} {$pass < $passes} {incr pass} {
    set ranked {}
    foreach entry $movable {
      lassign $entry inst side nets area
      set gain 0
      dict for {id count} $nets {
        set n $north($id)
        set s $south($id)
        set was [expr {$n > 0 && $s > 0}]
        if {$side > 0} {
          set n [expr {$n - $count}]
          set s [expr {$s + $count}]
        } else {
          set n [expr {$n + $count}]
          set s [expr {$s - $count}]
        }
        set now [expr {$n > 0 && $s > 0}]
        set gain [expr {$gain + ($was - $now) * $reach($id)}]
      }
      if {$gain > 0} {
        lappend ranked [list $gain $entry]
      }
    }
    set pass_moves 0
    set kept {}
    array set flipped {}
    foreach item [lsort -integer -decreasing -index 0 $ranked] {
      lassign [lindex $item 1] inst side nets area
      set gain 0
      dict for {id count} $nets {
        set n $north($id)
        set s $south($id)
        set was [expr {$n > 0 && $s > 0}]
        if {$side > 0} {
          set n [expr {$n - $count}]
          set s [expr {$s + $count}]
        } else {
          set n [expr {$n + $count}]
          set s [expr {$s - $count}]
        }
        set now [expr {$n > 0 && $s > 0}]
        set gain [expr {$gain + ($was - $now) * $reach($id)}]
      }
      set shift [expr {-$side * $area}]
      if {$gain <= 0 || abs($balance + $shift) > $budget} {
        continue
      }
      set balance [expr {$balance + $shift}]
      dict for {id count} $nets {
        if {$side > 0} {
          incr north($id) -$count
          incr south($id) $count
        } else {
          incr north($id) $count
          incr south($id) -$count
        }
      }
      set flipped($inst) 1
      lassign [$inst getLocation] x y
      set height [[$inst getMaster] getHeight]
      if {$side > 0} {
        set y [expr {$band_y0 - max(0, $y - $band_y1) - $height}]
      } else {
        set y [expr {$band_y1 + max(0, $band_y0 - ($y + $height))}]
      }
      $inst setLocation $x $y
      incr pass_moves
    }
    set next {}
    foreach entry $movable {
      lassign $entry inst side nets area
      if {[info exists flipped($inst)]} {
        set side [expr {-$side}]
      }
      lappend next [list $inst $side $nets $area]
    }
    set movable $next
    array unset flipped
    incr moved $pass_moves
    if {$pass_moves == 0} {
      break
    }
  }
  set after 0.0
  foreach id [array names x_min] {
    if {$north($id) > 0 && $south($id) > 0} {
      set after [expr {$after + $reach($id)}]
    }
  }
  puts [format "Strip sides: %d cells moved, net area moved south %.0f um2, detour %.0f to %.0f mm" \
    $moved [expr {$balance / $dbu / $dbu}] [expr {$before / $dbu / 1000}] [expr {$after / $dbu / 1000}]]
  if {$pull} {
    corridor_pull $block
  }
}

# A cell that joins both strips, such as the merger's gate between the two
# east links, cannot be given a side. It moves along its strip into the
# corridor's width when the detours saved outweigh the wire added, its
# distance from the corridor scaled into the corridor's nearer half so
# that such cells keep their order and do not pile up at one edge.
proc corridor_pull {block {passes 4}} {
  set dbu [$block getDbUnitsPerMicron]
  foreach name {band_y0 band_y1 corridor_x0 corridor_x1} {
    set $name [expr {round([[odb::dbDoubleProperty_find $block $name] getValue] * $dbu)}]
  }
  set band_height [expr {$band_y1 - $band_y0}]
  set inner [expr {round(10 * $dbu)}]
  set core [$block getCoreArea]
  set total_moves 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set candidates {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] + [$net getBTermCount] > 64} {
        continue
      }
      set cost [net_detour $net "" 0 $band_y0 $band_y1 $corridor_x0 $corridor_x1]
      if {[lindex $cost 1] <= $band_height} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] eq "CORE"} {
          dict set candidates [$inst getId] $inst
        }
      }
    }
    set moves 0
    foreach inst [dict values $candidates] {
      set box [$inst getBBox]
      set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$centre_y > $band_y0 && $centre_y < $band_y1} {
        continue
      }
      set drives_clock 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} {
          set drives_clock 1
        }
      }
      if {$drives_clock} {
        continue
      }
      set width [$box getDX]
      lassign [$inst getLocation] x y
      set half [expr {($corridor_x1 - $corridor_x0) / 2 - $inner}]
      if {$x + $width / 2 > $corridor_x1} {
        set reach [expr {double($x - $corridor_x1) / ([$core xMax] - $corridor_x1)}]
        set target [expr {round($corridor_x1 - $inner - $width - $reach * $half)}]
      } elseif {$x + $width / 2 < $corridor_x0} {
        set reach [expr {double($corridor_x0 - $x) / ($corridor_x0 - [$core xMin])}]
        set target [expr {round($corridor_x0 + $inner + $reach * $half)}]
      } else {
        continue
      }
      set gain 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] + [$net getBTermCount] > 64} {
          continue
        }
        set before [net_detour $net "" 0 $band_y0 $band_y1 $corridor_x0 $corridor_x1]
        set after  [net_detour $net $inst [expr {$target + $width / 2}] $band_y0 $band_y1 $corridor_x0 $corridor_x1]
        set gain [expr {$gain + [lindex $before 0] + [lindex $before 1] - [lindex $after 0] - [lindex $after 1]}]
      }
      if {$gain > 0} {
        $inst setLocation $target $y
        incr moves
      }
    }
    incr total_moves $moves
    if {$moves == 0} {
      break
    }
  }
  puts "Corridor pull: $total_moves cells moved towards the corridor"
}

# Span in x and detour of a net, with one cell's centre moved to new_x
proc net_detour {net moved new_x band_y0 band_y1 corridor_x0 corridor_x1} {
  set north 0
  set south 0
  set x_min ""
  set x_max ""
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
    } else {
      set box [$inst getBBox]
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$inst eq $moved} {
      set x $new_x
    }
    lappend points $x [expr {([$box yMin] + [$box yMax]) / 2}] [expr {$x >= $corridor_x0 && $x <= $corridor_x1}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] 0
  }
  foreach {x y in_corridor} $points {
    if {$x_min eq "" || $x < $x_min} {set x_min $x}
    if {$x_max eq "" || $x > $x_max} {set x_max $x}
    if {$y >= $band_y1 || (!$in_corridor && $y > ($band_y0 + $band_y1) / 2)} {
      incr north
    } elseif {$y <= $band_y0 || !$in_corridor} {
      incr south
    }
  }
  if {$x_min eq ""} {
    return {0 0}
  }
  set detour 0
  if {$north > 0 && $south > 0} {
    set detour [expr {$band_y1 - $band_y0 + 2 * max(0, $corridor_x0 - $x_max, $x_min - $corridor_x1)}]
  }
  return [list [expr {$x_max - $x_min}] $detour]
}
