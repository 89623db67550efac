# ============================================================================
# threshold.tcl : gcr_part threshold compare, corrected on the routed partition
# ============================================================================
#
# The layout netlist compares each bin's 13-bit magnitude m with the 16-bit
# threshold t as if m were sign-extended: {3{m[12]}, m} > t. The present
# RTL zero-extends it: {3'b000, m} > t. Only the detectors read t, so the
# stage feeds them a converted threshold t' on which the old compare gives
# the present result for every m:
#
#   t' = 16'hFFFF                  if any of t[15:13] is set
#   t' = {3{t[12]}, t[12:0]}       otherwise
#
# With t[15:13] set, no magnitude passes either compare. Otherwise both
# sides carry the same three top bits whenever m[12] equals t[12], and
# m[12] alone decides when they differ. In gates:
#
#   threshold_high     = or3 (t[13], t[14], t[15]), in two copies
#   t'[i], i = 0..12   = or2 (t[i], threshold_high)
#   t'[13..15]         = or2 (t[12], threshold_high), in two copies
#
# The threshold registers keep their outputs, which the scan chain reads,
# and every other load of those nets moves to the new gates. The stage
# checks that those loads lead only to the detectors, through buffers
# at most, and stops otherwise. The new cells go beside the registers with
# every other cell held, and only the nets whose pins change are routed
# again. Sign-off's equiv and rtl checks compare the result with the
# netlist and RTL of the present sources.

# The frozen build changes its routed database. The ECO build changes its
# patched database (THRESHOLD_FROM), before its route stage, and puts each
# new cell where the frozen partition's final DEF (THRESHOLD_PLACES) has
# it, since its frozen check holds every cell of the frozen partition in
# place. With THRESHOLD_BEFORE_ROUTE set to 1 the stage leaves the touched
# nets to the ECO's route stage, whose timing repair then sees the new
# gates, and judges no timing of its own: the route and sizing stages and
# sign-off judge it.
set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/[expr {[info exists ::env(THRESHOLD_FROM)] ? $::env(THRESHOLD_FROM) : "routed"}].odb
source flow/common/open.tcl
set eco_build    [info exists ::env(THRESHOLD_PLACES)]
set before_route [expr {[info exists ::env(THRESHOLD_BEFORE_ROUTE)] && $::env(THRESHOLD_BEFORE_ROUTE)}]

set reports    $build/reports
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set dbu        [$block getDbUnitsPerMicron]

set route_name threshold
source flow/gcr_top/routed_procs.tcl

# ---------------------------------------------------------------- threshold registers
# Any size, since the ECO build's sizing may widen them
set flop_master sg13g2_sdfrbpq_*
array set flop {}
foreach inst [$block getInsts] {
  if {[regexp {^u_input/threshold\\\[(\d+)\\\]\$} [$inst getName] -> bit]} {
    if {[info exists flop($bit)]} {
      error "two registers of threshold bit $bit"
    }
    set flop($bit) $inst
  }
}
for {set bit 0} {$bit < 16} {incr bit} {
  if {![info exists flop($bit)]} {
    error "no register of threshold bit $bit"
  }
  if {![string match $flop_master [[$flop($bit) getMaster] getName]]} {
    error "[$flop($bit) getName] is a [[$flop($bit) getMaster] getName], a $flop_master expected"
  }
}
if {[array size flop] != 16} {
  error "[array size flop] threshold registers, 16 expected"
}

# ---------------------------------------------------------------- loads
# A load is a scan input or an antenna diode, which stay, or a detector
# cell, which moves to the new gate. A buffer moves whole when it leads
# only to detector cells; where it also leads to a scan input, it stays
# and its own loads are sorted in the same way.
set buffer_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_buf_* [$master getName]]} {
      lappend buffer_masters [$master getName]
    }
  }
}

# Antenna diodes, which routing put on a net, stay on it
set diode_masters {sg13g2_antennanp}

proc is_detector {inst} {
  return [regexp {^u_line\\\[[01]\\\]\.u_detect/} [$inst getName]]
}

proc is_scan_input {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "SCD" &&
                [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]}]
}

# The pins behind a net that move, and whether a scan input stays behind it
proc sort_loads {net skip} {
  global buffer_masters diode_masters
  set moving {}
  set scan 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip || ![$iterm isInputSignal]} {
      continue
    }
    # An antenna diode stays on the register's net with the scan load
    if {[[$inst getMaster] getName] in $diode_masters} {
      continue
    }
    if {[is_scan_input $iterm]} {
      set scan 1
    } elseif {[[$inst getMaster] getName] in $buffer_masters} {
      lassign [sort_loads [[$inst findITerm X] getNet] $inst] behind behind_scan
      if {$behind_scan} {
        set scan 1
        set moving [concat $moving $behind]
        puts "[$inst getName] stays for a scan input and hands on [llength $behind] loads"
      } else {
        lappend moving $iterm
      }
    } elseif {[is_detector $inst]} {
      lappend moving $iterm
    } else {
      error "a threshold net reaches [$inst getName]/[[$iterm getMTerm] getName], not a detector cell"
    }
  }
  return [list $moving $scan]
}

array set q_net {}
array set moved_loads {}
set load_count 0
for {set bit 0} {$bit < 16} {incr bit} {
  set net [[$flop($bit) findITerm Q] getNet]
  if {$net eq "NULL"} {
    error "[$flop($bit) getName]/Q is not connected"
  }
  set q_net($bit) $net
  set moved_loads($bit) [lindex [sort_loads $net $flop($bit)] 0]
  if {[llength $moved_loads($bit)] == 0} {
    error "threshold bit $bit reaches no detector cell"
  }
  incr load_count [llength $moved_loads($bit)]
}
puts "Threshold registers: 16, detector loads to move: $load_count"

# ---------------------------------------------------------------- timing before
# Functional mode, with the test pins held as sign-off's functional mode
# holds them. The partition's slack may not fall below zero, or below its
# figure before the change by more than 1 ps, which allows for the
# coupling of the rerouted nets, and every path through the new cells must
# meet its timing.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
if {!$before_route} {
  extract threshold_before
  lassign [report_extracted threshold_before] setup_before hold_before electrical_before
}

# ---------------------------------------------------------------- edits
remove_fillers
set before [snapshot]
array set start_location {}
foreach inst [$block getInsts] {
  set start_location([$inst getName]) [$inst getLocation]
}

# The ECO build's route stages give Metal4 its whole track count, and its
# routed database holds them to that (THRESHOLD_METAL4_ADJUSTMENT)
if {[info exists ::env(THRESHOLD_METAL4_ADJUSTMENT)]} {
  set_global_routing_layer_adjustment Metal4 $::env(THRESHOLD_METAL4_ADJUSTMENT)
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

# threshold_high in two copies, so that no gate drives more than eight
# loads, and gates of the stronger size, because the converted bits drive
# the registers' old wires to both lines' detectors
set added {}
array set high_net {}
foreach copy {0 1} near [list $flop(13) $flop(15)] {
  set high_net($copy) [odb::dbNet_create $block threshold_high_$copy]
  set gate [add_cell sg13g2_or3_2 threshold_high_${copy}_or $near]
  [$gate findITerm A] connect $q_net(13)
  [$gate findITerm B] connect $q_net(14)
  [$gate findITerm C] connect $q_net(15)
  [$gate findITerm X] connect $high_net($copy)
  lappend added $gate
}

# Bits 0 to 12 each get a gate of their own, bits 13 to 15 two on bit 12
proc add_gate {name source high near loads} {
  global block added
  set net  [odb::dbNet_create $block $name]
  set gate [add_cell sg13g2_or2_2 ${name}_or $near]
  [$gate findITerm A] connect $source
  [$gate findITerm B] connect $high
  [$gate findITerm X] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  lappend added $gate
  puts "[$source getName]: [llength $loads] loads moved to [$net getName]"
}

for {set bit 0} {$bit < 13} {incr bit} {
  add_gate threshold_limit_$bit $q_net($bit) $high_net([expr {$bit < 7 ? 0 : 1}]) $flop($bit) $moved_loads($bit)
}
add_gate threshold_limit_13 $q_net(12) $high_net(1) $flop(13) [concat $moved_loads(13) $moved_loads(14)]
add_gate threshold_limit_15 $q_net(12) $high_net(1) $flop(15) $moved_loads(15)
global_connect

# The frozen build legalizes the new cells beside their registers with
# every other cell held. The ECO build puts them where the frozen
# partition has them (flow/gcr_part/threshold_eco.tcl).
if {$eco_build} {
  source flow/gcr_part/threshold_eco.tcl
  eco_place
} else {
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
    error "$moved cells of the routed partition moved"
  }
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

if {$before_route} {
  # The ECO's route stage repairs, fills and routes. The paths through the
  # new cells on the global route's wires are reported for the record.
  global_connect
  check_placement -verbose
  estimate_parasitics -global_routing
  puts "Global route after the threshold change"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  set through [get_pins [lmap inst $added {string cat [$inst getName] /X}]]
  report_checks -through $through -path_delay max -digits 3 -fields {fanout cap slew} \
    -corner slow > $reports/threshold_cells.rpt
  report_checks -through $through -path_delay min -digits 3 -fields {fanout cap slew} \
    -corner fast >> $reports/threshold_cells.rpt
  puts "Threshold compare: [llength $added] cells added before the route stage"
  write_db $build/threshold.odb
} else {
  global_connect
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  # ---------------------------------------------------------------- route
  route

  extract threshold_result
  lassign [report_extracted threshold_result] setup hold electrical
  if {$eco_build} {
    lassign [eco_upsize $setup $hold $electrical] setup hold electrical
  }
  set antennas [check_antennas -report_file $reports/threshold_antennas.rpt]
  set violations [detailed_route_num_drvs]

  # Worst slack of the paths through the new cells
  set through [get_pins [lmap inst $added {string cat [$inst getName] /X}]]
  set cell_slack {}
  foreach delay {max min} {
    set paths [find_timing_paths -through $through -path_delay $delay -group_path_count 10 -sort_by_slack]
    if {[llength $paths] == 0} {
      error "no $delay path through the threshold cells"
    }
    # In the user's time unit, ns
    set worst [get_property [lindex $paths 0] slack]
    lappend cell_slack [expr {$worst * 1e-9}]
    report_checks -through $through -path_delay $delay -digits 3 -fields {fanout cap slew} \
      -corner [expr {$delay eq "max" ? "slow" : "fast"}] >> $reports/threshold_cells.rpt
  }
  lassign $cell_slack cell_setup cell_hold

  puts [format "Threshold compare: %d cells added; paths through them: setup %.3f ns, hold %.3f ns" \
    [llength $added] [expr {$cell_setup * 1e9}] [expr {$cell_hold * 1e9}]]
  puts [format "Whole partition: setup %.4f ns (before %.4f), hold %.4f ns (before %.4f), %d electrical (before %d), %d antenna nets, %d route violations" \
    [expr {$setup * 1e9}] [expr {$setup_before * 1e9}] [expr {$hold * 1e9}] [expr {$hold_before * 1e9}] \
    $electrical $electrical_before $antennas $violations]
  set allowance 1e-12
  if {$cell_setup < 0 || $cell_hold < 0 ||
      $setup < min($setup_before, 0.0) - $allowance || $hold < min($hold_before, 0.0) - $allowance ||
      $electrical > $electrical_before || $antennas > 0 || $violations > 0} {
    if {!$eco_build} {
      error "the threshold change leaves a miss on the routed partition"
    }
    # The ECO build goes on to its sign-off, which judges the miss; the
    # stage's report names it
    set miss [open $reports/threshold_miss.rpt w]
    puts $miss [format "setup %.4f ns, hold %.4f ns, through the new cells setup %.4f ns, hold %.4f ns, %d electrical, %d antenna nets, %d route violations" \
      [expr {$setup * 1e9}] [expr {$hold * 1e9}] [expr {$cell_setup * 1e9}] [expr {$cell_hold * 1e9}] \
      $electrical $antennas $violations]
    close $miss
    puts "MISS: the threshold change leaves a miss on the routed ECO partition ($reports/threshold_miss.rpt)"
  } else {
    file delete $reports/threshold_miss.rpt
  }

  # ---------------------------------------------------------------- results
  global_connect
  write_db $build/threshold.odb
}
