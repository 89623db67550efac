# ============================================================================
# restart.tcl : gcr_top restart clear, added to the routed top by ECO
# ============================================================================
#
# The layout stages lay the top out from the layout netlist, whose
# sequencer has no restart clear (flow/gcr_top/restart_base.patch). The
# present rtl/gcr_seq.sv clears the frame-valid flag and raises the
# estimator's sweep request in the cycle in which the sequencer starts from
# stopped (plan sections 3.2 and 5):
#
#   restart       = stopped && next_run
#   frame_valid   : if (az_change || restart) 0, else if (frame_end) 1
#   sweep_request : if (az_change || restart) 1, else if (sweep_start) 0
#
# Each of the two registers keeps its old next state unless restart is
# high, when it takes its cleared state. The sweep request's register is a
# reset flop that holds the request inverted, with an inverter behind its
# Q, since the kit's scan flop has no set; its cleared state is therefore 0
# too. In gates:
#
#   restart_clear      = and2 (stopped, next_run)
#   frame_valid's D    = nor2b (A restart_clear, B_N old D) = old D & !restart_clear
#   sweep_request's D  = nor2b (A restart_clear, B_N old D) = old D & !restart_clear
#
# The stage checks that the registers, their outputs and the two inputs
# are as this assumes, and stops otherwise. The three cells go beside the
# registers with every other cell held, and only the nets whose pins
# change are routed again. Sign-off's equiv and rtl checks compare the
# result with the netlist and RTL of the present sources.

set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/antenna.odb
source flow/common/open.tcl

set reports    $build/reports
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set dbu        [$block getDbUnitsPerMicron]

set_max_fanout 8 [current_design]

set route_name restart
source flow/gcr_top/routed_procs.tcl

# ---------------------------------------------------------------- the netlist as it stands
proc one_inst {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] cells match $pattern, one expected"
  }
  return [lindex $found 0]
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# The one driver of a net, as instance and pin
proc driver_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1 || [llength [$net getBTerms]] != 0} {
    error "[$net getName] has [llength $drivers] cell drivers and [llength [$net getBTerms]] ports, one cell driver expected"
  }
  set iterm [lindex $drivers 0]
  return [list [$iterm getInst] [[$iterm getMTerm] getName]]
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

set flop_master sg13g2_sdfrbpq_1
set frame_flop  [one_inst {u_seq/frame_valid$*}]
set sweep_flop  [one_inst {u_seq/sweep_request$*}]
set run_flop    [one_inst {u_seq/running$*}]
foreach flop [list $frame_flop $sweep_flop $run_flop] {
  if {[[$flop getMaster] getName] ne $flop_master} {
    error "[$flop getName] is a [[$flop getMaster] getName], a $flop_master expected"
  }
}

# frame_valid is the register's own output
lassign [driver_of [find_net frame_valid]] inst pin
if {$inst ne $frame_flop || $pin ne "Q"} {
  error "frame_valid is driven by [$inst getName]/$pin, not by [$frame_flop getName]/Q"
}

# sweep_request is the inverse of its register's output
lassign [driver_of [find_net sweep_request]] inst pin
if {[[$inst getMaster] getName] ni {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4}} {
  error "sweep_request is driven by [[$inst getMaster] getName] [$inst getName], an inverter expected"
}
if {[net_of $inst A] ne [net_of $sweep_flop Q]} {
  error "sweep_request's inverter [$inst getName] is not fed by [$sweep_flop getName]/Q"
}

# stopped is the inverse of running, which is its register's output
lassign [driver_of [find_net running]] inst pin
if {$inst ne $run_flop || $pin ne "Q"} {
  error "running is driven by [$inst getName]/$pin, not by [$run_flop getName]/Q"
}
lassign [driver_of [find_net stopped]] inst pin
if {[[$inst getMaster] getName] ni {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4} ||
    [net_of $inst A] ne [find_net running]} {
  error "stopped is driven by [$inst getName], not by an inverter of running"
}

# next_run is a net of its own, which the sequencer reads
set next_run [find_net next_run]
driver_of $next_run
set stopped  [find_net stopped]

# ---------------------------------------------------------------- timing before
# The change is judged in functional mode, with the test pins held as
# sign-off's functional mode holds them: the layout stages leave them free
# for the shift paths' hold repair, and the change touches no shift path.
# Free, test_mode into the reset synchronizers reads -0.030 ns on run 98's
# routed top, a path that neither of sign-off's modes times. The whole
# top's slack may not fall below zero, or below its figure before the
# change by more than 1 ps, and every path through the new cells must meet
# its timing. The 1 ps allows for the coupling of the rerouted nets to
# their neighbours, which moved the top's worst slack by a fraction of a
# picosecond on run 98's routed top (runs/corners.rst, section 9).
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
extract restart_before
lassign [report_extracted restart_before] setup_before hold_before electrical_before

# ---------------------------------------------------------------- edits
remove_fillers
set before [snapshot]
array set start_location {}
foreach inst [$block getInsts] {
  set start_location([$inst getName]) [$inst getLocation]
}

global_route -start_incremental

proc add_cell {master name near} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "could not make $master $name"
  }
  $inst setLocation {*}[$near getLocation]
  $inst setOrient [$near getOrient]
  $inst setPlacementStatus PLACED
  return $inst
}

set restart_net [odb::dbNet_create $block restart_clear]
set restart     [add_cell sg13g2_and2_1 restart_clear_and $run_flop]
[$restart findITerm A] connect $stopped
[$restart findITerm B] connect $next_run
[$restart findITerm X] connect $restart_net

set added [list $restart]
foreach {flop name} [list $frame_flop frame_valid $sweep_flop sweep_request] {
  set d_iterm [$flop findITerm D]
  set old_d   [$d_iterm getNet]
  set new_d   [odb::dbNet_create $block restart_clear_${name}_d]
  set gate    [add_cell sg13g2_nor2b_1 restart_clear_$name $flop]
  $d_iterm disconnect
  [$gate findITerm A]   connect $restart_net
  [$gate findITerm B_N] connect $old_d
  [$gate findITerm Y]   connect $new_d
  $d_iterm connect $new_d
  lappend added $gate
  puts "[$flop getName]: D from [$old_d getName] through [$gate getName]"
}
global_connect

# Only the new cells move: every other placed cell is held
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start_location($name)] && $start_location($name) ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved != 0} {
  error "$moved cells of the routed top moved"
}
foreach inst $added {
  puts [format "%-32s %-16s at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] \
    {*}[lmap c [$inst getLocation] {expr {double($c) / $dbu}}]]
}

set after [snapshot]
set touched {}
foreach name [dict keys $after] {
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
  }
}
puts "Nets routed again: [llength $touched] ([join [lsort $touched] {, }])"
global_route -end_incremental

global_connect
filler_placement $fill_cells
global_connect
check_placement -verbose

# ---------------------------------------------------------------- route
route

extract restart_result
lassign [report_extracted restart_result] setup hold electrical
set antennas [check_antennas -report_file $reports/restart_antennas.rpt]
set violations [detailed_route_num_drvs]

# Worst slack of the paths through the three cells
set through [get_pins {restart_clear_and/X restart_clear_frame_valid/Y restart_clear_sweep_request/Y}]
set cell_slack {}
foreach delay {max min} {
  set paths [find_timing_paths -through $through -path_delay $delay -group_path_count 10 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no $delay path through the restart clear's cells"
  }
  # In the user's time unit, ns
  set worst [get_property [lindex $paths 0] slack]
  lappend cell_slack [expr {$worst * 1e-9}]
  report_checks -through $through -path_delay $delay -digits 3 -fields {fanout cap slew} \
    -corner [expr {$delay eq "max" ? "slow" : "fast"}] >> $reports/restart_cells.rpt
}
lassign $cell_slack cell_setup cell_hold

puts [format "Restart clear: %d cells added; paths through them: setup %.3f ns, hold %.3f ns" \
  [llength $added] [expr {$cell_setup * 1e9}] [expr {$cell_hold * 1e9}]]
puts [format "Whole top: setup %.4f ns (before %.4f), hold %.4f ns (before %.4f), %d electrical (before %d), %d antenna nets, %d route violations" \
  [expr {$setup * 1e9}] [expr {$setup_before * 1e9}] [expr {$hold * 1e9}] [expr {$hold_before * 1e9}] \
  $electrical $electrical_before $antennas $violations]
set allowance 1e-12
if {$cell_setup < 0 || $cell_hold < 0 ||
    $setup < min($setup_before, 0.0) - $allowance || $hold < min($hold_before, 0.0) - $allowance ||
    $electrical > $electrical_before || $antennas > 0 || $violations > 0} {
  error "the restart clear leaves a miss on the routed top"
}

# ---------------------------------------------------------------- results
global_connect
write_db $build/restart.odb
