# ============================================================================
# check_floorplan.tcl : hold a placed level to its floorplan and scan targets
# ============================================================================
#
# usage: LEVEL=NAME BUILD_DIR=FOLDER CHECK_DB=FILE NUM_CORES=N \
#          openroad -exit scripts/check_floorplan.tcl
#
# Compares the flow's settings (flow/NAME/settings.tcl) and the database with
# the specification's targets (flow/NAME/targets.tcl).

set stage_input $::env(CHECK_DB)
source flow/common/open.tcl
source flow/$level/targets.tcl

set failures 0
proc judge {ok message} {
  global failures
  if {$ok} {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc within {value range} {
  expr {$value >= [lindex $range 0] && $value <= [lindex $range 1]}
}

set dbu  [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set die  [$block getDieArea]
set core [$block getCoreArea]
set core_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Instance name without the escapes of the database
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# Row and column of a box in the core
proc place_of {box} {
  global core_x core_y
  set row    [expr {[$box yMin] + [$box yMax] > 2 * $core_y ? "north" : "south"}]
  set column [expr {[$box xMin] + [$box xMax] < 2 * $core_x ? "west" : "east"}]
  list $row $column
}

# ---------------------------------------------------------------- settings
judge [expr {abs(100 * $utilization - $target_utilization) < 0.01}] \
  "utilization setting [expr {100 * $utilization}]% (target $target_utilization%)"
judge [within $halo $target_halo] \
  "halo setting $halo um (target $target_halo)"
judge [within $halo_pin_edge $target_halo_pin_edge] \
  "pin-edge halo setting $halo_pin_edge um (target $target_halo_pin_edge)"
if {[info exists target_pin_edge]} {
  judge [expr {$pin_edge eq $target_pin_edge}] \
    "pin edge setting $pin_edge (target $target_pin_edge)"
}
if {[info exists target_part_halo]} {
  judge [within $part_halo $target_part_halo] \
    "partition pin-edge halo setting $part_halo um (target $target_part_halo)"
  judge [expr {$channel <= $target_channel}] \
    "channel setting $channel um (target at most $target_channel)"
}
set setting_top [lindex [split $signal_layers -] end]
judge [expr {$setting_top eq $target_top_signal_layer && $top_layer eq $target_top_signal_layer}] \
  "top signal layer setting $setting_top (target $target_top_signal_layer)"
judge [expr {$supply_layer eq $target_supply_pin_layer}] \
  "supply pin layer setting $supply_layer (target $target_supply_pin_layer)"

# ---------------------------------------------------------------- outline
if {[info exists target_aspect_ratio]} {
  set ratio [expr {double(max([$die dx], [$die dy])) / min([$die dx], [$die dy])}]
  judge [expr {$ratio <= $target_aspect_ratio}] \
    [format "aspect ratio %.3f, die %.2f x %.2f um (target at most %.1f)" \
       $ratio [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $target_aspect_ratio]
}

# ---------------------------------------------------------------- keep-outs
# Each SRAM's keep-out is its outline joined with the hard placement
# blockages that overlap it, within the core. A blockage that only touches
# it belongs to a neighbour, such as the SRAM back to back with it.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft] ||
        [$area xMin] >= [$box xMax] || [$area xMax] <= [$box xMin] ||
        [$area yMin] >= [$box yMax] || [$area yMax] <= [$box yMin]} {
      continue
    }
    set x0 [expr {min($x0, [$area xMin])}]
    set y0 [expr {min($y0, [$area yMin])}]
    set x1 [expr {max($x1, [$area xMax])}]
    set y1 [expr {max($y1, [$area yMax])}]
  }
  set keepout($inst) [list \
    [expr {max($x0, [$core xMin])}] [expr {max($y0, [$core yMin])}] \
    [expr {min($x1, [$core xMax])}] [expr {min($y1, [$core yMax])}]]
}

# Halo on each side, in um; a side flush with the core edge needs none
foreach inst $macros {
  set box [$inst getBBox]
  lassign $keepout($inst) x0 y0 x1 y1
  set sides [dict create \
    west  [list [expr {([$box xMin] - $x0) / double($dbu)}] [expr {[$box xMin] == [$core xMin]}]] \
    east  [list [expr {($x1 - [$box xMax]) / double($dbu)}] [expr {[$box xMax] == [$core xMax]}]] \
    south [list [expr {([$box yMin] - $y0) / double($dbu)}] [expr {[$box yMin] == [$core yMin]}]] \
    north [list [expr {($y1 - [$box yMax]) / double($dbu)}] [expr {[$box yMax] == [$core yMax]}]]]
  # Pins face south in R0 and north in MX
  set pin_side [expr {[$inst getOrient] eq "MX" ? "north" : "south"}]
  dict for {side value} $sides {
    lassign $value distance flush
    set range [expr {$side eq $pin_side ? $target_halo_pin_edge : $target_halo}]
    judge [expr {$flush || [within $distance $range]}] \
      [format "%s %s halo %.2f um%s (target %s)" [$inst getName] $side $distance [expr {$flush ? ", flush with the core" : ""}] $range]
  }
}

# No standard cell inside a keep-out
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    lassign $keepout($macro) x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
    }
  }
}
judge [expr {$intruders == 0}] "standard cells inside SRAM keep-outs: $intruders"

# ---------------------------------------------------------------- partitions
# Depth in um of the hard blockage that covers one side of a box whole,
# outward from the box
proc side_keepout {box side} {
  global block dbu
  set depth 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set area [$blockage getBBox]
    set spans_x [expr {[$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax]}]
    set spans_y [expr {[$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]}]
    switch $side {
      west  { set reach [expr {$spans_y && [$area xMax] >= [$box xMin] ? [$box xMin] - [$area xMin] : 0}] }
      east  { set reach [expr {$spans_y && [$area xMin] <= [$box xMax] ? [$area xMax] - [$box xMax] : 0}] }
      south { set reach [expr {$spans_x && [$area yMax] >= [$box yMin] ? [$box yMin] - [$area yMin] : 0}] }
      north { set reach [expr {$spans_x && [$area yMin] <= [$box yMax] ? [$area yMax] - [$box yMax] : 0}] }
    }
    set depth [expr {max($depth, $reach)}]
  }
  expr {$depth / double($dbu)}
}

# Each copy fills its corner of the core in its row's orientation, with its
# pin edge facing the spine behind a keep-out, and a plain channel between
# the two copies of a row
if {[info exists target_part_name]} {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $part_master} {
      dict set partitions [plain_name $inst] $inst
    }
  }
  judge [expr {[dict size $partitions] == $target_parts}] \
    "partitions placed: [dict size $partitions] (target $target_parts)"

  set part_at {}
  dict for {index setting} $part_places {
    set name [format $target_part_name $index]
    if {![dict exists $partitions $name]} {
      judge 0 "partition $name not found"
      continue
    }
    set inst [dict get $partitions $name]
    set box  [$inst getBBox]
    lassign [place_of $box] row column
    dict set part_at $index [list $row $column]

    set corner [expr {($column eq "west" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]) &&
                      ($row eq "south" ? [$box yMin] == [$core yMin] : [$box yMax] == [$core yMax])}]
    judge [expr {$corner && [list $row $column] eq $setting}] \
      "$name in the $row $column corner of the core: [expr {$corner ? "yes" : "no"}] (setting $setting)"

    set target_orient [dict get $target_part_orientation [lindex $setting 0]]
    judge [expr {[$inst getOrient] eq $target_orient}] \
      "$name orientation [$inst getOrient] (target $target_orient)"

    # The side that holds every signal pin of the copy
    set pin_sides {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      foreach {side touches} [list \
          west  [expr {[$pin xMin] == [$box xMin]}] east  [expr {[$pin xMax] == [$box xMax]}] \
          south [expr {[$pin yMin] == [$box yMin]}] north [expr {[$pin yMax] == [$box yMax]}]] {
        if {$touches} {
          lappend pin_sides $side
        }
      }
    }
    set pin_sides [lsort -unique $pin_sides]
    set spine_side [expr {[lindex $setting 0] eq "north" ? "south" : "north"}]
    set depth [side_keepout $box $spine_side]
    judge [expr {$pin_sides eq $spine_side && [within $depth $target_part_halo]}] \
      [format "%s pin edge %s, spine side %s, keep-out %.2f um (target %s)" \
         $name [join $pin_sides " and "] $spine_side $depth $target_part_halo]
  }

  # Channels between the copies of each row, measured between the placed
  # instances: blocked across their whole width and free of rows
  foreach row {north south} {
    set west ""
    set east ""
    dict for {index at} $part_at {
      set inst [dict get $partitions [format $target_part_name $index]]
      if {$at eq [list $row west]} {
        set west $inst
      } elseif {$at eq [list $row east]} {
        set east $inst
      }
    }
    if {$west eq "" || $east eq ""} {
      judge 0 "$row channel: no partition pair in the $row row"
      continue
    }
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set gap [expr {([$east_box xMin] - [$west_box xMax]) / double($dbu)}]
    set blocked [side_keepout $west_box east]
    set x0 [$west_box xMax]
    set x1 [$east_box xMin]
    set y0 [expr {max([$west_box yMin], [$east_box yMin])}]
    set y1 [expr {min([$west_box yMax], [$east_box yMax])}]
    set channel_rows 0
    foreach chip_row [$block getRows] {
      set box [$chip_row getBBox]
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        incr channel_rows
      }
    }
    judge [expr {$gap > 0 && $gap <= $target_channel && $blocked >= $gap && $channel_rows == 0}] \
      [format "%s channel between %s and %s %.2f um, blocked %.2f um, rows %d (target at most %.1f um, plain)" \
         $row [plain_name $west] [plain_name $east] $gap $blocked $channel_rows $target_channel]
  }

  # No standard cell on a partition or in the blockages along it
  set regions {}
  dict for {name inst} $partitions {
    set box [$inst getBBox]
    lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {![$blockage isSoft] &&
          [$area xMin] <= [$box xMax] && [$area xMax] >= [$box xMin] &&
          [$area yMin] <= [$box yMax] && [$area yMax] >= [$box yMin]} {
        lappend regions [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
      }
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach region $regions {
      lassign $region x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        incr intruders
        break
      }
    }
  }
  judge [expr {$intruders == 0}] "standard cells on partitions, channels or partition keep-outs: $intruders"
}

# ---------------------------------------------------------------- utilization
# Standard-cell area of the synthesized netlist, from the synthesis report
# less the macros that it counts, over the row area outside hard placement
# blockages. The top is synthesized in a folder of its own, TOP_SYNTH as in
# its stages, and its report leaves the partition's area out as unknown.
if {$level eq "gcr_top"} {
  set synth_dir [expr {[info exists ::env(TOP_SYNTH)] ? $::env(TOP_SYNTH) : "[file dirname $build]/synth_top/synth"}]
} else {
  set synth_dir $build/synth
}
set report [open $synth_dir/reports/synth_stat.txt]
set text [read $report]
close $report
if {![regexp {Chip area for top module '[^']*': ([0-9.]+)} $text -> synth_area]} {
  error "no chip area in $synth_dir/reports/synth_stat.txt"
}
set unknown {}
foreach {line name} [regexp -all -inline {Area for cell type \\(\S+) is unknown} $text] {
  lappend unknown $name
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [lsearch -exact $unknown [$master getName]] >= 0} {
    continue
  }
  set synth_area [expr {$synth_area - double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + double([$box dx]) * [$box dy]}]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set area [$blockage getBBox]
    set dx [expr {min([$box xMax], [$area xMax]) - max([$box xMin], [$area xMin])}]
    set dy [expr {min([$box yMax], [$area yMax]) - max([$box yMin], [$area yMin])}]
    if {$dx > 0 && $dy > 0} {
      set free_area [expr {$free_area - double($dx) * $dy}]
    }
  }
}
set free_area [expr {$free_area / $dbu / $dbu}]
set measured [expr {100 * $synth_area / $free_area}]
judge [expr {abs($measured - $target_utilization) <= $utilization_margin}] \
  [format "utilization %.1f%% = %.0f um2 synthesized over %.0f um2 of free rows (target %.1f%% +- %.1f)" \
     $measured $synth_area $free_area $target_utilization $utilization_margin]

# ---------------------------------------------------------------- macros
if {[info exists target_macro_orientation]} {
  foreach inst $macros {
    judge [expr {[$inst getOrient] eq $target_macro_orientation}] \
      "[$inst getName] orientation [$inst getOrient] (target $target_macro_orientation)"
  }
}

# SRAM p in the row and column of partition p, oriented by its row in the
# settings
if {[info exists target_sram_name]} {
  judge [expr {[llength $macros] == [dict size $sram_places]}] \
    "SRAMs placed: [llength $macros] (setting [dict size $sram_places])"
  set srams {}
  foreach inst $macros {
    dict set srams [plain_name $inst] $inst
  }
  dict for {index setting} $sram_places {
    set name [format $target_sram_name $index]
    if {![dict exists $srams $name]} {
      judge 0 "SRAM $name not found"
      continue
    }
    set inst [dict get $srams $name]
    set at [place_of [$inst getBBox]]
    set partition [expr {[dict exists $part_at $index] ? [dict get $part_at $index] : "none"}]
    judge [expr {$at eq $setting && $at eq $partition}] \
      "$name at $at (setting $setting, partition $index at $partition)"
    set target_orient [dict get $target_sram_orientation [lindex $setting 0]]
    judge [expr {[$inst getOrient] eq $target_orient}] \
      "$name orientation [$inst getOrient] (target $target_orient)"
  }
}

# ---------------------------------------------------------------- pins
# Signal pins on the target edge and layer, west to east in the fixed
# order; supply pins on the supply layer
if {[info exists target_pin_edge]} {
  set edge_y [dict get {south yMin north yMax} $target_pin_edge]
  set placed {}
  set off_edge {}
  foreach bterm [$block getBTerms] {
    set kind [[$bterm getNet] getSigType]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$kind in {POWER GROUND}} {
          if {$layer ne $target_supply_pin_layer} {
            lappend off_edge "[$bterm getName] on $layer"
          }
          continue
        }
        if {[$box $edge_y] != [$die $edge_y] || $layer ne $pin_layer} {
          lappend off_edge "[$bterm getName] at [$box xMin] [$box yMin] on $layer"
        }
        lappend placed [list [$box xMin] [$bterm getName]]
      }
    }
  }
  judge [expr {[llength $off_edge] == 0}] \
    "pins off the $target_pin_edge edge or their layer: [llength $off_edge] [lrange $off_edge 0 4]"
  set order {}
  foreach pin [lsort -integer -index 0 $placed] {
    lappend order [lindex $pin 1]
  }
  judge [expr {$order eq [pin_order $block]}] \
    "signal pins in the fixed order, [llength $order] pins"
}

# Each signal port on the edge of its group and on that edge's layers,
# supply pins on the supply layer
if {[info exists target_pin_sides]} {
  set edge_sides {west xMin east xMax south yMin north yMax}
  set on_side {}
  set off_side {}
  set ungrouped {}
  set off_supply {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne $target_supply_pin_layer} {
            lappend off_supply "$name on [[$box getTechLayer] getName]"
          }
        }
      }
      continue
    }
    set group ""
    dict for {side patterns} $target_pin_sides {
      foreach pattern $patterns {
        if {$group eq "" && [string match $pattern $name]} {
          set group $side
        }
      }
    }
    if {$group eq ""} {
      lappend ungrouped $name
      continue
    }
    set edge [dict get $edge_sides $group]
    set boxes 0
    set good 1
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr boxes
        if {[$box $edge] != [$die $edge] || [[$box getTechLayer] getName] ni [dict get $target_pin_layers $group]} {
          set good 0
        }
      }
    }
    if {$good && $boxes > 0} {
      dict lappend on_side $group $name
    } else {
      dict lappend off_side $group $name
    }
  }
  dict for {side patterns} $target_pin_sides {
    set good [expr {[dict exists $on_side $side] ? [llength [dict get $on_side $side]] : 0}]
    set bad  [expr {[dict exists $off_side $side] ? [dict get $off_side $side] : {}}]
    judge [expr {$good > 0 && [llength $bad] == 0}] \
      "$side pins ($patterns) on the $side edge on [dict get $target_pin_layers $side] $good, off it [llength $bad] [lrange $bad 0 4]"
  }
  judge [expr {[llength $ungrouped] == 0}] "signal pins of no group: [llength $ungrouped] [lrange $ungrouped 0 4]"
  judge [expr {[llength $off_supply] == 0}] \
    "supply pin shapes off $target_supply_pin_layer: [llength $off_supply] [lrange $off_supply 0 4]"
}

# ---------------------------------------------------------------- clock gates
# Buffers and delay cells pass a scan or clock signal unchanged
proc is_buffer {cell} {
  foreach pattern {sg13g2_buf_* sg13g2_dlygate*} {
    if {[string match $pattern $cell]} {
      return 1
    }
  }
  return 0
}

# The instance that drives a net, "" for a port or an undriven net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The instance that drives a net, back through buffers, and inverters where
# asked
proc source_inst {net {inverters 0}} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [[$driver getMaster] getName]
    if {![is_buffer $cell] && !($inverters && [string match sg13g2_inv_* $cell])} {
      return $driver
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# Centre of an instance in um
proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Each partition's clk_smp comes from a gate in the corridor across the
# SRAM band, between the keep-outs of the two SRAM columns, and the register
# that drives the gate's enable sits within the target distance of it
if {[info exists target_gate_cell]} {
  set gap_x0 [$core xMin]
  set gap_x1 [$core xMax]
  set gap_y0 [$core yMax]
  set gap_y1 [$core yMin]
  foreach inst $macros {
    lassign $keepout($inst) x0 y0 x1 y1
    if {[lindex [place_of [$inst getBBox]] 1] eq "west"} {
      set gap_x0 [expr {max($gap_x0, $x1)}]
    } else {
      set gap_x1 [expr {min($gap_x1, $x0)}]
    }
    set gap_y0 [expr {min($gap_y0, $y0)}]
    set gap_y1 [expr {max($gap_y1, $y1)}]
  }
  puts [format "Corridor %.2f to %.2f um across, %.2f to %.2f um up" \
    [expr {$gap_x0 / double($dbu)}] [expr {$gap_x1 / double($dbu)}] [expr {$gap_y0 / double($dbu)}] [expr {$gap_y1 / double($dbu)}]]

  dict for {index setting} $part_places {
    set name [format $target_part_name $index]
    if {![dict exists $partitions $name]} {
      continue
    }
    set clock_pin [[dict get $partitions $name] findITerm clk_smp]
    set gate [source_inst [$clock_pin getNet]]
    if {$gate eq "" || [[$gate getMaster] getName] ne $target_gate_cell} {
      judge 0 "$name clk_smp is not driven by a $target_gate_cell"
      continue
    }
    set box [$gate getBBox]
    set inside [expr {[$box xMin] >= $gap_x0 && [$box xMax] <= $gap_x1 && [$box yMin] >= $gap_y0 && [$box yMax] <= $gap_y1}]
    lassign [centre $gate] gate_x gate_y
    judge $inside [format "%s gate %s at %.2f %.2f, in the corridor: %s" \
                     $name [plain_name $gate] $gate_x $gate_y [expr {$inside ? "yes" : "no"}]]

    set register [source_inst [[$gate findITerm GATE] getNet] 1]
    if {$register eq "" || ![string match $target_scan_flop_pattern [[$register getMaster] getName]]} {
      judge 0 "$name gate enable is not driven by a register"
      continue
    }
    lassign [centre $register] register_x register_y
    set distance [expr {abs($register_x - $gate_x) + abs($register_y - $gate_y)}]
    judge [expr {$distance <= $target_enable_distance}] \
      [format "%s enable register %s %.2f um from its gate (target at most %.1f)" \
         $name [plain_name $register] $distance $target_enable_distance]
  }
}

# ---------------------------------------------------------------- scan
set plain {}
set scan 0
foreach register [all_registers -edge_triggered] {
  set cell [get_property $register ref_name]
  if {[string match $target_scan_flop_pattern $cell]} {
    incr scan
  } elseif {![[[ord::get_db] findMaster $cell] isBlock]} {
    lappend plain [get_full_name $register]
  }
}
judge [expr {$scan > 0 && [llength $plain] == 0}] \
  "scan flops $scan, plain flops [llength $plain] [lrange $plain 0 4]"

# A net and the nets that buffers drive from it
proc buffered_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal] || ![is_buffer [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Elements of one chain in order, each {flop|lockup instance}, from
# scan_in[N] through scan inputs and lockup latches, past buffers, with 1
# when the chain ends on scan_out[N] alone and 0 at a fork, a loop or a
# dead end
proc trace_chain {chain} {
  global block
  set elements {}
  set seen {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {$net ne "NULL"} {
    set next {}
    set reached_port 0
    foreach current [buffered_nets $net] {
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          set reached_port 1
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
          lappend next [list flop $inst]
        } elseif {$pin eq "D" && [string match sg13g2_dllrq* [[$inst getMaster] getName]]} {
          lappend next [list lockup $inst]
        }
      }
    }
    if {[llength $next] != 1 || $reached_port} {
      return [list $elements [expr {$reached_port && [llength $next] == 0}]]
    }
    set inst [lindex $next 0 1]
    if {[dict exists $seen $inst]} {
      return [list $elements 0]
    }
    dict set seen $inst 1
    lappend elements [lindex $next 0]
    set net [[$inst findITerm Q] getNet]
  }
  return [list $elements 0]
}

# Each chain runs from scan_in to scan_out through scan inputs alone, past
# buffers and lockup latches, and the chains share the flops evenly
if {[info exists target_scan_chains]} {
  set chained 0
  set lengths {}
  set broken {}
  for {set chain 0} {$chain < $target_scan_chains} {incr chain} {
    lassign [trace_chain $chain] elements complete
    set length 0
    foreach element $elements {
      if {[lindex $element 0] eq "flop"} {
        incr length
      }
    }
    if {!$complete} {
      lappend broken "chain $chain after $length flops"
    }
    lappend lengths $length
    incr chained $length
  }
  judge [expr {[llength $broken] == 0 && $chained == $scan &&
               [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
    "scan chains [llength $lengths] of $lengths flops, $chained of $scan chained (target $target_scan_chains) $broken"
}

# Chain N of the top runs from scan_in[N] into scan_in[N % 4] of partition
# N / 4 and from that partition's scan_out[N % 4] to scan_out[N], past
# buffers and nothing else
if {[info exists target_part_chains]} {
  set through 0
  set broken {}
  dict for {index setting} $part_places {
    set name [format $target_part_name $index]
    for {set local 0} {$local < $target_part_chains} {incr local} {
      set chain [expr {$index * $target_part_chains + $local}]
      set loads {}
      set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
      if {$net ne "NULL"} {
        foreach current [buffered_nets $net] {
          foreach iterm [$current getITerms] {
            if {[$iterm isInputSignal] && ![is_buffer [[[$iterm getInst] getMaster] getName]]} {
              lappend loads "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
            }
          }
          if {[llength [$current getBTerms]] > 1} {
            lappend loads "ports of [$current getName]"
          }
        }
      }
      set returned {}
      if {[dict exists $partitions $name]} {
        set net [[[dict get $partitions $name] findITerm "scan_out\[$local\]"] getNet]
        if {$net ne "NULL"} {
          foreach current [buffered_nets $net] {
            foreach bterm [$current getBTerms] {
              lappend returned [$bterm getName]
            }
            foreach iterm [$current getITerms] {
              if {[$iterm isInputSignal] && ![is_buffer [[[$iterm getInst] getMaster] getName]]} {
                lappend returned "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
              }
            }
          }
        }
      }
      if {$loads eq [list "$name/scan_in\[$local\]"] && $returned eq [list "scan_out\[$chain\]"]} {
        incr through
      } else {
        lappend broken "chain $chain: in to {[lrange $loads 0 2]}, out to {[lrange $returned 0 2]}"
      }
    }
  }
  set expected [expr {[dict size $part_places] * $target_part_chains}]
  judge [expr {$through == $expected}] \
    "chains 0 to [expr {$expected - 1}] through the partitions: $through of $expected [lrange $broken 0 3]"
}

# Branch and port behind a clock net, back through buffers and clock
# gates: the branch is the nearest gate, or the port for an ungated flop
proc clock_source {net} {
  global target_gate_cell
  set branch ""
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      set port [[lindex [$net getBTerms] 0] getName]
      return [list [expr {$branch eq "" ? $port : $branch}] $port]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set cell [[$driver getMaster] getName]
    if {$cell eq $target_gate_cell} {
      if {$branch eq ""} {
        set branch [plain_name $driver]
      }
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_buffer $cell]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return [list $branch ""]
}

# The top's own chains hold the elements that the stitching listed, in its
# order, each flop on the chain's clock, with a lockup latch wherever the
# chain changes clock branch
if {[info exists target_top_chains]} {
  set listed {}
  set unparsed {}
  set chain_file [open $build/scan_chains.txt]
  foreach line [split [read $chain_file] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0 || [string match "#*" $line]} {
      continue
    }
    lassign $fields chain position kind name clock
    if {[llength $fields] != 5 || ![string is integer -strict $chain] || $kind ni {flop lockup} ||
        !([string is integer -strict $position] || $position eq "-")} {
      lappend unparsed $line
      continue
    }
    dict lappend listed $chain [list $kind $name]
  }
  close $chain_file
  judge [expr {[llength $unparsed] == 0 && [lsort -integer [dict keys $listed]] eq [lsort -integer [dict keys $target_top_chains]]}] \
    "chain list of chains [lsort -integer [dict keys $listed]] (target [dict keys $target_top_chains]), unparsed lines [llength $unparsed] [lrange $unparsed 0 2]"

  set chained 0
  set chain_elements {}
  dict for {chain root} $target_top_chains {
    lassign [trace_chain $chain] elements complete
    set traced {}
    set flops 0
    set lockups 0
    set off_root {}
    set unlatched 0
    set previous_clock ""
    foreach element $elements {
      lassign $element kind inst
      lappend traced [list $kind [plain_name $inst]]
      if {$kind eq "lockup"} {
        incr lockups
        set previous_clock ""
        continue
      }
      incr flops
      lassign [clock_source [[$inst findITerm CLK] getNet]] clock port
      if {$port ne $root} {
        lappend off_root [plain_name $inst]
      }
      if {$previous_clock ne "" && $clock ne $previous_clock} {
        incr unlatched
      }
      set previous_clock $clock
    }
    incr chained $flops
    set as_listed [expr {[dict exists $listed $chain] && $traced eq [dict get $listed $chain]}]
    judge [expr {$complete && $as_listed && $flops > 0 && [llength $off_root] == 0 && $unlatched == 0}] \
      [format "chain %d: %d flops, %d lockup latches, %s, as listed %s, branch changes without a latch %d, flops off %s %d %s" \
         $chain $flops $lockups [expr {$complete ? "scan_in\[$chain\] to scan_out\[$chain\]" : "broken after $flops flops"}] \
         [expr {$as_listed ? "yes" : "no"}] $unlatched $root [llength $off_root] [lrange $off_root 0 2]]
    dict set chain_elements $chain $elements
  }
  judge [expr {$chained == $scan}] "top flops on chains [dict keys $target_top_chains]: $chained of $scan"

  # Synchronizers: the first stage is followed directly by the flop that
  # its output feeds, and no chain ends on it
  set stages 0
  set misplaced {}
  dict for {chain elements} $chain_elements {
    for {set index 0} {$index < [llength $elements]} {incr index} {
      lassign [lindex $elements $index] kind inst
      if {$kind ne "flop" || ![string match $target_sync_first_stage [plain_name $inst]]} {
        continue
      }
      incr stages
      set seconds {}
      foreach net [buffered_nets [[$inst findITerm Q] getNet]] {
        foreach iterm [$net getITerms] {
          if {[[$iterm getMTerm] getName] eq "D" && [string match $target_scan_flop_pattern [[[$iterm getInst] getMaster] getName]]} {
            lappend seconds [$iterm getInst]
          }
        }
      }
      set next [lindex $elements [expr {$index + 1}]]
      if {[llength $seconds] != 1 || $next ne [list flop [lindex $seconds 0]]} {
        lappend misplaced "[plain_name $inst] in chain $chain"
      }
    }
  }
  set first_stages 0
  foreach inst [$block getInsts] {
    if {[string match $target_scan_flop_pattern [[$inst getMaster] getName]] &&
        [string match $target_sync_first_stage [plain_name $inst]]} {
      incr first_stages
    }
  }
  judge [expr {$stages == $first_stages && $first_stages > 0 && [llength $misplaced] == 0}] \
    "synchronizer first stages chained $stages of $first_stages, not followed by their own second stage [llength $misplaced] [lrange $misplaced 0 2]"
}

# ---------------------------------------------------------------- layers
# Signal routing ends at the target layer, and the grid uses no layer above
# the supply pin layer
set top_level [[$tech findLayer $target_top_signal_layer] getRoutingLevel]
judge [expr {[$block getMaxRoutingLayer] == $top_level}] \
  "signal routing up to level [$block getMaxRoutingLayer] (target $target_top_signal_layer, level $top_level)"
if {[info exists target_bottom_signal_layers]} {
  set bottom_levels {}
  foreach layer $target_bottom_signal_layers {
    lappend bottom_levels [[$tech findLayer $layer] getRoutingLevel]
  }
  set setting_bottom [lindex [split $signal_layers -] 0]
  judge [expr {[$block getMinRoutingLayer] in $bottom_levels && $setting_bottom in $target_bottom_signal_layers}] \
    "signal routing from level [$block getMinRoutingLayer], setting $setting_bottom (target $target_bottom_signal_layers)"
}
set supply_level [[$tech findLayer $target_supply_pin_layer] getRoutingLevel]
set high_shapes 0
set grid_top 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set grid_top [expr {max($grid_top, [[$box getTechLayer] getRoutingLevel])}]
      if {[[$box getTechLayer] getRoutingLevel] > $supply_level} {
        incr high_shapes
      }
    }
  }
}
judge [expr {$high_shapes == 0}] "grid shapes above $target_supply_pin_layer: $high_shapes"
if {[info exists target_grid_top_layer]} {
  set grid_level [[$tech findLayer $target_grid_top_layer] getRoutingLevel]
  judge [expr {$grid_top == $grid_level}] \
    "grid top at level $grid_top (target $target_grid_top_layer, level $grid_level)"
}

# ---------------------------------------------------------------- verdict
if {$failures > 0} {
  error "$failures floorplan target(s) missed"
}
puts "Floorplan targets met"
