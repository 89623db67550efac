# ============================================================================
# gcr_part_route.tcl : ECO timing repair, antennas and detailed route
# ============================================================================

set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/threshold.odb
source flow/common/open.tcl

set reports $build/reports

# ---------------------------------------------------------------- kept cells
# Frozen cells outside the units that the change replaces keep their
# sites. A repair may resize one only where the larger cell overlaps no
# other, and is undone elsewhere. The frozen cells are named by the frozen
# netlist, since the patch stage's own repair buffers may move.
set replaced_units {u_line*.u_detect/* u_link/* u_control/*}
proc replaced {name} {
  global replaced_units
  set plain [string map {\\ {}} $name]
  foreach pattern $replaced_units {
    if {[string match $pattern $plain]} {
      return 1
    }
  }
  return 0
}

set netlist [open [file rootname $::env(ECO_START)].v]
array set frozen_cell {}
foreach {line name} [regexp -all -inline -line {^\s*sg13g2_\w+\s+\\?(\S+)} [read $netlist]] {
  set frozen_cell($name) 1
}
close $netlist

# The frozen partition's threshold stage adds its cells after the routed
# netlist above. The ECO's own threshold stage puts them at their frozen
# places before this stage, so they are kept too: the cells of the frozen
# final netlist (ECO_FROZEN_FINAL) that the routed one lacks, fill aside.
set netlist [open $::env(ECO_FROZEN_FINAL)]
set threshold_cells 0
foreach {line master name} [regexp -all -inline -line {^\s*(sg13g2_\w+)\s+\\?(\S+)} [read $netlist]] {
  if {![info exists frozen_cell($name)] && ![regexp {^sg13g2_(fill|decap)} $master]} {
    set frozen_cell($name) 1
    incr threshold_cells
  }
}
close $netlist
puts "Cells of the frozen threshold stage kept: $threshold_cells"

array set kept_master {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists frozen_cell([string map {\\ {}} $name])] &&
      ![replaced $name]} {
    set kept_master($name) [[$inst getMaster] getName]
  }
}
puts "Frozen cells kept in place: [array size kept_master]"

proc lock_kept {status} {
  global block kept_master
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists kept_master($name)] && [[$inst getMaster] getName] eq $kept_master($name)} {
      $inst setPlacementStatus [expr {$status ? "LOCKED" : "PLACED"}]
    }
  }
}

proc legalize {} {
  lock_kept 1
  if {[catch {detailed_placement}]} {
    detailed_placement -max_displacement {2000 200}
  }
  lock_kept 0
}

proc restore_kept {} {
  global block kept_master
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists kept_master($name)] || [[$inst getMaster] getName] eq $kept_master($name)} {
      continue
    }
    set box [$inst getBBox]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
          [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        $inst swapMaster [[ord::get_db] findMaster $kept_master($name)]
        incr restored
        break
      }
    }
  }
  puts "Kept cells given their own size again: $restored"
}

# ---------------------------------------------------------------- loads on frozen repeater trees
# The patch stage connects each copied gate to a net that carries the
# signal it needs, and a frozen repeater tree carries the same signal on
# each of its nets. The copied gates stand where the patch placed them,
# so a gate may hang on a branch of the tree on the far side of an SRAM.
# Line 0's detector, below its SRAM, took threshold bits from buffers
# above it (place5332, place5334), with routes round the SRAM's end.
# Each load of the ECO's own (a cell that the patch added, or one in the
# units that it replaces; scan pins aside) on a net that a buffer drives
# is moved to the net of the same tree, this one or one up its chain of
# buffers, that has a pin nearest to it, where that saves 100 um or
# more; a way past an SRAM counts the way round its nearer end. No net
# gets more than eight loads or loses its last one (a frozen buffer stays
# in place, and the router stops on a net without loads), and clock nets
# are left alone. Buffers carry their input's value, so the logic is
# unchanged; hold is repaired below. The moves are listed in
# reports/eco_route_tree_loads.rpt.
set blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc way {x1 y1 x2 y2} {
  global blockages
  set length [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
  foreach box $blockages {
    lassign $box x_low y_low x_high y_high
    set x_min [expr {min($x1, $x2)}]
    set x_max [expr {max($x1, $x2)}]
    if {min($y1, $y2) <= $y_low && max($y1, $y2) >= $y_high && $x_min > $x_low && $x_max < $x_high} {
      set length [expr {$length + 2 * min($x_min - $x_low, $x_high - $x_max)}]
    }
  }
  return $length
}

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc buffer_driven {net} {
  set driver [net_driver $net]
  return [expr {$driver ne "NULL" && [regexp {^sg13g2_buf_\d+$} [[[$driver getInst] getMaster] getName]]}]
}

proc clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc nearest {net x y skip} {
  set best 1e18
  foreach iterm [$net getITerms] {
    if {$iterm ne $skip} {
      lassign [pin_point $iterm] px py
      set best [expr {min($best, [way $x $y $px $py])}]
    }
  }
  return $best
}

set dbu [$block getDbUnitsPerMicron]
set saving_limit [expr {100 * $dbu}]
set moves {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || ![buffer_driven $net] || [clock_net $net]} {
    continue
  }
  # The chain of buffers up from this net, each net with its load count
  set chain {}
  set up $net
  for {set level 0} {$level < 8 && [buffer_driven $up]} {incr level} {
    set up [[[net_driver $up] getInst] findITerm A]
    set up [$up getNet]
    if {$up eq "NULL" || [clock_net $up]} {
      break
    }
    lappend chain $up
  }
  if {[llength $chain] == 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] in {SCD SCE} ||
        ([info exists frozen_cell([string map {\\ {}} $name])] && ![replaced $name])} {
      continue
    }
    lassign [pin_point $iterm] x y
    set here [nearest $net $x $y $iterm]
    set best_net  NULL
    set best_way  $here
    foreach candidate $chain {
      set candidate_way [nearest $candidate $x $y NULL]
      if {$candidate_way < $best_way} {
        set best_net $candidate
        set best_way $candidate_way
      }
    }
    if {$best_net ne "NULL" && $here - $best_way >= $saving_limit} {
      lappend moves [list $iterm $net $best_net $here $best_way]
    }
  }
}

array set loads_added {}
set moved 0
set move_report [open $reports/eco_route_tree_loads.rpt w]
puts $move_report "Loads moved up their repeater tree: pin, from net, to net, way before and after (um)"
foreach move [lsort -real -decreasing -index 3 $moves] {
  lassign $move iterm from to here there
  set loads [expr {[llength [$to getITerms]] - 1}]
  set left  [expr {[llength [$from getITerms]] - 2}]
  if {$loads >= 8 || $left < 1} {
    continue
  }
  $iterm disconnect
  $iterm connect $to
  incr moved
  puts $move_report [format "%s/%s %s %s %.1f %.1f" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$from getName] [$to getName] [expr {$here / double($dbu)}] [expr {$there / double($dbu)}]]
}
close $move_report
puts "Loads moved up their repeater tree: $moved of [llength $moves] found"

# ---------------------------------------------------------------- repair on the global route
# The patch stage's own session read setup about 0.5 ns better than a new
# session on the database that it wrote, and the extracted layout agreed
# with the new session. The last repair rounds are therefore made here, on
# a new global route. Setup gets a margin of 0.60 ns, twice the frozen
# flow's, because sign-off read the ECO's 300 worst endpoints 0.44 ns
# worse on average than this global route's wires. Hold keeps the frozen
# flow's 0.08 ns.
set_global_routing_layer_adjustment Metal4 0.00
pin_access
global_route -congestion_report_file $reports/eco_route_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Setup is repaired with the test pins at their functional values, as
# sign-off times it. The scan enable's paths meet the shift mode's 40 ns
# easily, and otherwise took most of the repair's effort. Hold is repaired
# with the test pins free, as in the frozen flow, so that shift paths are
# covered.
#
# A second round starts from the routes of the first one's changes.
for {set round 1} {$round <= 2} {incr round} {
  global_route -start_incremental
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin 0.60 -repair_tns 100 -skip_buffer_removal
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_timing -hold  -hold_margin  0.08
  restore_kept
  legalize
  global_route -end_incremental -congestion_report_file $reports/eco_route_congestion_timing.rpt

  estimate_parasitics -global_routing
  puts "Global route after repair round $round"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  puts "Functional mode"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  unset_case_analysis [get_ports {scan_en test_mode}]
}

# ---------------------------------------------------------------- antennas and fill
lock_kept 1
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
lock_kept 0
check_antennas -report_file $reports/eco_route_global_antennas.rpt

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
filler_placement $fill_cells
global_connect
check_placement -verbose

# ---------------------------------------------------------------- detailed route
# Every signal net is routed from the global route above
proc route {} {
  global reports build
  detailed_route \
    -output_drc           $reports/eco_route_drc.rpt \
    -output_maze          $build/logs/eco_route_maze.log \
    -drc_report_iter_step 5 \
    -droute_end_iter      30 \
    -verbose              1
}
route

# ---------------------------------------------------------------- antennas
# Each repair moves wires, so the router runs again after it. The fill
# cells make room for the diodes and are placed again. Every placed cell
# is locked meanwhile, so that only the diodes are placed.
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
  remove_fillers
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $fill_cells
  global_connect
  route
  incr rounds
}
check_antennas -report_file $reports/eco_route_antennas.rpt

# ---------------------------------------------------------------- violations
set left [detailed_route_num_drvs]
puts "Violations after the route: $left"
if {$left > 0} {
  error "detailed route left $left violations"
}

# ---------------------------------------------------------------- results
global_connect
write_db $build/routed.odb
