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

# ---------------------------------------------------------------- settings
judge [expr {abs(100 * $utilization - $target_utilization) < 0.01}] \
  "utilization setting [expr {100 * $utilization}]% (target $target_utilization%)"
judge [within $halo $target_halo] \
  "halo setting $halo um (target $target_halo)"
judge [within $halo_pin_edge $target_halo_pin_edge] \
  "pin-edge halo setting $halo_pin_edge um (target $target_halo_pin_edge)"
judge [expr {$pin_edge eq $target_pin_edge}] \
  "pin edge setting $pin_edge (target $target_pin_edge)"
set setting_top [lindex [split $signal_layers -] end]
judge [expr {$setting_top eq $target_top_signal_layer && $top_layer eq $target_top_signal_layer}] \
  "top signal layer setting $setting_top (target $target_top_signal_layer)"
judge [expr {$supply_layer eq $target_supply_pin_layer}] \
  "supply pin layer setting $supply_layer (target $target_supply_pin_layer)"

# ---------------------------------------------------------------- keep-outs
# Each macro's keep-out is its outline joined with the hard placement
# blockages that touch it, within the core
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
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
        [$area xMin] > [$box xMax] || [$area xMax] < [$box xMin] ||
        [$area yMin] > [$box yMax] || [$area yMax] < [$box yMin]} {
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

# ---------------------------------------------------------------- utilization
# Standard-cell area of the synthesized netlist, from the synthesis report
# less its macros, over the row area outside hard placement blockages
set report [open $build/synth/reports/synth_stat.txt]
set text [read $report]
close $report
regexp {Chip area for top module '[^']*': ([0-9.]+)} $text -> synth_area
foreach inst $macros {
  set master [$inst getMaster]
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
foreach inst $macros {
  judge [expr {[$inst getOrient] eq $target_macro_orientation}] \
    "[$inst getName] orientation [$inst getOrient] (target $target_macro_orientation)"
}

# ---------------------------------------------------------------- pins
# Signal pins on the target edge and layer, west to east in the fixed
# order; supply pins on the supply layer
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

# Each chain runs from scan_in to scan_out through scan inputs alone, past
# buffers and lockup latches, and the chains share the flops evenly
proc passes_scan {cell} {
  foreach pattern {sg13g2_buf_* sg13g2_dlygate* sg13g2_dllrq_1} {
    if {[string match $pattern $cell]} {
      return 1
    }
  }
  return 0
}

if {[info exists target_scan_chains]} {
  set chained 0
  set lengths {}
  set broken {}
  for {set chain 0} {$chain < $target_scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ended 0
    while {!$ended} {
      # Scan inputs and the scan_out port reached from this net
      set next {}
      set reached_port 0
      set nets [list $net]
      while {[llength $nets] > 0} {
        set nets [lassign $nets current]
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
          set cell [[$inst getMaster] getName]
          if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend next $inst
          } elseif {[passes_scan $cell] && [[$iterm getMTerm] getName] in {A D}} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
              }
            }
          }
        }
      }
      if {[llength $next] == 1 && !$reached_port} {
        incr length
        set net [[[lindex $next 0] findITerm Q] getNet]
      } else {
        set ended 1
        if {!$reached_port || [llength $next] > 0} {
          lappend broken "chain $chain after $length flops"
        }
      }
    }
    lappend lengths $length
    incr chained $length
  }
  judge [expr {[llength $broken] == 0 && $chained == $scan &&
               [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
    "scan chains [llength $lengths] of $lengths flops, $chained of $scan chained (target $target_scan_chains) $broken"
}

# ---------------------------------------------------------------- layers
# Signal routing ends at the target layer, and the grid uses no layer above
# the supply pin layer
set top_level [[$tech findLayer $target_top_signal_layer] getRoutingLevel]
judge [expr {[$block getMaxRoutingLayer] == $top_level}] \
  "signal routing up to level [$block getMaxRoutingLayer] (target $target_top_signal_layer, level $top_level)"
set supply_level [[$tech findLayer $target_supply_pin_layer] getRoutingLevel]
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getRoutingLevel] > $supply_level} {
        incr high_shapes
      }
    }
  }
}
judge [expr {$high_shapes == 0}] "grid shapes above $target_supply_pin_layer: $high_shapes"

# ---------------------------------------------------------------- verdict
if {$failures > 0} {
  error "$failures floorplan target(s) missed"
}
puts "Floorplan targets met"
