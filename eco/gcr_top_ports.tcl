# ============================================================================
# gcr_top_ports.tcl : stronger drivers for two scan outputs of the ECO top
# ============================================================================
#
# The ECO partition's views, written on its extracted wires, give its
# clk_smp to scan_out[2] arc 4.016 ns at the slow corner. The frozen
# partition's is 3.887 ns. Partitions 1 and 2 drive the top's scan_out[6]
# and scan_out[10] from that pin. Each port's output buffer, an
# sg13g2_buf_4, stands in the band and drives 0.54 pF of wire down the
# centre channel to the port on the south edge. Sign-off of the ECO top
# without this stage read the functional output setup at -0.152 ns on
# scan_out[10] and -0.143 ns on scan_out[6] (runs/corners.rst, section 10).
#
# This stage gives the two output buffers the kit's sg13g2_buf_16. Every
# other cell is held, and only the buffers' own nets are routed again. The
# ECO top's frozen check lists the two buffers as excepted.
#
# The change is judged as the restart stage judges its own
# (flow/gcr_top/restart.tcl). The session holds the test pins as
# sign-off's functional mode does. The whole top's slack may not fall below
# zero, or below its figure before the change, by more than 1 ps. Each of
# the two ports' paths must gain.

set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/antenna.odb
source flow/common/open.tcl

set reports    $build/reports
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set dbu        [$block getDbUnitsPerMicron]
set strong     sg13g2_buf_16
set ports      {scan_out[6] scan_out[10]}

set_max_fanout 8 [current_design]

set route_name ports
source flow/gcr_top/routed_procs.tcl

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------- the ports' drivers
proc port_slack {port} {
  set paths [find_timing_paths -to [get_ports $port] -path_delay max]
  if {[llength $paths] == 0} {
    error "no setup path to $port"
  }
  return [expr {[get_property [lindex $paths 0] slack] * 1e-9}]
}

set drivers {}
foreach port $ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set found {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1 || [[[lindex $found 0] getMaster] getName] ne "sg13g2_buf_4"} {
    error "$port is not driven by one sg13g2_buf_4"
  }
  lappend drivers [lindex $found 0]
}

extract ports_before
lassign [report_extracted ports_before] setup_before hold_before electrical_before
set port_before {}
foreach port $ports {
  lappend port_before [port_slack $port]
}

# ---------------------------------------------------------------- edits
remove_fillers
set before [snapshot]
array set start_location {}
foreach inst [$block getInsts] {
  set start_location([$inst getName]) [$inst getLocation]
}

global_route -start_incremental
set master [[ord::get_db] findMaster $strong]
foreach inst $drivers {
  if {![$inst swapMaster $master]} {
    error "could not make [$inst getName] a $strong"
  }
}

# Only the two buffers may move
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $drivers $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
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
  if {[lsearch -exact $drivers $inst] < 0 && [info exists start_location($name)] &&
      $start_location($name) ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved != 0} {
  error "$moved cells besides the two buffers moved"
}
foreach inst $drivers {
  puts [format "%-16s %-14s at %.2f %.2f um" [$inst getName] $strong \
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

extract ports_result
lassign [report_extracted ports_result] setup hold electrical
set antennas   [check_antennas -report_file $reports/ports_antennas.rpt]
set violations [detailed_route_num_drvs]

set gained 1
foreach port $ports slack_before $port_before {
  set slack [port_slack $port]
  puts [format "%s: output setup %.4f ns, before %.4f ns" $port [expr {$slack * 1e9}] [expr {$slack_before * 1e9}]]
  if {$slack <= $slack_before} {
    set gained 0
  }
}
puts [format "Whole top: setup %.4f ns (before %.4f), hold %.4f ns (before %.4f), %d electrical (before %d), %d antenna nets, %d route violations" \
  [expr {$setup * 1e9}] [expr {$setup_before * 1e9}] [expr {$hold * 1e9}] [expr {$hold_before * 1e9}] \
  $electrical $electrical_before $antennas $violations]
set allowance 1e-12
if {!$gained || $setup < min($setup_before, 0.0) - $allowance || $hold < min($hold_before, 0.0) - $allowance ||
    $electrical > $electrical_before || $antennas > 0 || $violations > 0} {
  error "the port drivers leave a miss on the routed ECO top"
}

# ---------------------------------------------------------------- results
global_connect
write_db $build/ports.odb
