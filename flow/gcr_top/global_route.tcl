# ============================================================================
# global_route.tcl : gcr_top global route, repair, antennas and fill
# ============================================================================

set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/cts.odb
source flow/common/open.tcl

set reports $build/reports

# ---------------------------------------------------------------- partition diodes
# The partitions are seen through abstracts without antenna values. Every
# partition input has its own port diode inside the partition, so only a
# net from a partition output gets diodes, one beside each gate that it
# drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc place_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master "part_diode_$diodes"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $part_master} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load getInst] ne $inst && [$load isInputSignal]} {
          lassign [[$load getInst] getLocation] x y
          place_diode $net $x $y
        }
      }
    }
  }
}
puts "Partition diodes $diodes"

# ---------------------------------------------------------------- SRAM read pins
# The SRAM drives 64 fF at most. A read net with a load more than 40 um
# from the pin gets a buffer beside the pin, because the repairs below
# place their buffers towards the loads and left such nets over the limit.
set dbu          [$block getDbUnitsPerMicron]
set read_reach   40.0
set read_master  [[ord::get_db] findMaster sg13g2_buf_4]
set read_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [$box yMin]
    set loads {}
    set far 0
    foreach load [$net getITerms] {
      if {$load eq $pin} {
        continue
      }
      lappend loads $load
      lassign [[$load getInst] getLocation] x y
      if {abs($x - $pin_x) + abs($y - $pin_y) > $read_reach * $dbu} {
        set far 1
      }
    }
    if {!$far} {
      continue
    }
    set buffer [odb::dbInst_create $block $read_master "store_read_buffer_$read_buffers"]
    set output [odb::dbNet_create $block "store_read_buffer_${read_buffers}_x"]
    foreach load $loads {
      $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $pin_x [expr {$pin_y - 5 * $dbu}]
    $buffer setPlacementStatus PLACED
    incr read_buffers
  }
}
puts "SRAM read buffers $read_buffers"

global_connect
detailed_placement

# ---------------------------------------------------------------- global route
# The layers' adjustments of the settings, as at placement. A few tiles
# left over at the gaps' mouths are the detailed router's; more than that
# stops the stage.
set overflow_limit 150

# The tree's non-default rule (double spacing) is taken off its nets. With
# it, the router took the rule off one net at a time, each time after
# another 30 iterations, and had not finished after 40 minutes.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Non-default rules taken off $ndr_nets nets"
pin_access
file delete $reports/global_route_congestion.rpt
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $reports/global_route_congestion.rpt -verbose

# Repair and the whole reroute take longer than the route, and on
# routes with much overflow their figures mean nothing, so the stage ends
# here
set overflow_tiles 0
if {[file exists $reports/global_route_congestion.rpt]} {
  set report [open $reports/global_route_congestion.rpt]
  set overflow_tiles [regexp -all {violation type} [read $report]]
  close $report
}
puts "First global route: $overflow_tiles congested tiles"
if {$overflow_tiles > $overflow_limit} {
  write_db $build/global_first.odb
  error "first global route left $overflow_tiles congested tiles, see $reports/global_route_congestion.rpt"
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ---------------------------------------------------------------- partition clock balance
# The tree was balanced against the partitions' insertion delay on
# placement estimates. Routed, the top's tree came out 0.5 ns slower than
# estimated while the partition branches did not, so the two are measured
# again on the global routes and the earlier side is delayed: the
# partitions by delay cells ahead of their gates' driver, the top by cells
# ahead of its tree's root.
proc view_insertion {corner} {
  global part_views part_master
  set view [open $part_views/${part_master}_$corner.lib]
  set text [read $view]
  close $view
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
    error "no max_clock_tree_path in the partition's $corner view"
  }
  return $insertion
}

proc clock_balance {} {
  global block
  sta::worst_slack_cmd max
  set result {}
  foreach corner {slow fast} {
    set sum 0.0
    set count 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $::sram_master} {
        set pin [get_pins "[$inst getName]/clk_smp"]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        set sum [expr {$sum + [dict get $times clk_smp $corner] * 1e9}]
        incr count
      }
    }
    set part [expr {$sum / $count + [view_insertion $corner]}]
    set top [mean_clock_arrival clk_smp $corner]
    dict set result $corner [list $top $part]
    puts [format "Clock balance, %s corner: top registers %.3f ns, partition registers %.3f ns, top later by %.3f ns" \
      $corner $top $part [expr {$top - $part}]]
  }
  return $result
}

# Cells in series ahead of pins on one net, each driving the next
proc delay_chain {name iterms masters} {
  global block dbu
  set net [[lindex $iterms 0] getNet]
  lassign [[[lindex $iterms 0] getInst] getLocation] x y
  set count 0
  foreach master $masters {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${name}_$count"]
    set output [odb::dbNet_create $block "${name}_${count}_clk"]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    $inst setLocation [expr {$x + round(4 * $count * $dbu)}] $y
    $inst setPlacementStatus PLACED
    set net $output
    incr count
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# The loads of the top's tree root: past the port's padding cells, all but
# the partition trunk
proc top_root_pins {} {
  global block
  set net [[$block findBTerm clk_smp] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "part_trunk_0"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [regexp {^top_clock_(pad_[0-9]+|root)$} [[[lindex $loads 0] getInst] getName]]} {
      set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
      continue
    }
    return $loads
  }
}

read_sdc flow/$level/func.sdc
estimate_parasitics -global_routing
set balance [clock_balance]
lassign [dict get $balance slow] top_latency part_latency
set late [expr {$top_latency - $part_latency}]

# A delay cell adds about 0.6 ns at the slow corner and a buffer about 0.1
set delay_cells [expr {int(abs($late) / 0.6)}]
set buffers [expr {int(round((abs($late) - 0.6 * $delay_cells) / 0.1))}]
set masters [concat [lrepeat $delay_cells sg13g2_dlygate4sd3_1] [lrepeat $buffers sg13g2_buf_8]]
# The incremental route of the few cells took over 15 minutes on one thread
# with the first route's overflow, so the design is routed whole again.
# A placement estimate first renews the parasitics of the changed nets,
# without which the repair below stops with EST-0104.
if {abs($late) > 0.10} {
  if {$late > 0} {
    delay_chain part_clock_pad [list [[$block findInst part_trunk_gates] findITerm A]] $masters
    puts "Partition branches delayed by [llength $masters] cells: $masters"
  } else {
    delay_chain top_clock_route_pad [top_root_pins] $masters
    puts "Top tree delayed by [llength $masters] cells: $masters"
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  # Without a report file the router writes its congestion report to a
  # file with a control character for its name in the working folder
  global_route -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $reports/global_route_congestion_balanced.rpt
  estimate_parasitics -global_routing
  clock_balance
}

# ---------------------------------------------------------------- repair on routed estimates
# Slew, capacitance and fanout first, then setup and hold. The margins cover the
# extracted wires, which came out about a fifth above the estimate, and
# sign-off's 12% more capacitance at the slow corner. Unlike the
# partition, long wires get no buffers for their length alone: at the top
# that repair ran for over 18 minutes without an end.
repair_design -slew_margin 30 -cap_margin 35

# The repair also buffers long clock leaves, with a small buffer that left
# two partition flops at 182 ps of slew. Such buffers get the strength of
# the tree's own.
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set resized 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [[$inst getMaster] getName] eq "sg13g2_buf_16" ||
      [string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  foreach load [[$output getNet] getITerms] {
    if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "CLK" && [[[$load getInst] getMaster] isSequential]} {
      $inst swapMaster $clock_buffer
      incr resized
      break
    }
  }
}
puts "Clock leaf buffers resized $resized"

repair_timing -setup -setup_margin 0.30 -repair_tns 100
repair_timing -hold  -hold_margin  0.08

# An incremental route after each repair took over 20 minutes here, against
# four for a whole route, so the repaired design is routed again whole. A
# repair buffer that legalization put across the band from its loads gets
# a gap buffer first.
global_connect
band_crossings $block gap_cross_route PLACED
detailed_placement
file delete $reports/global_route_congestion_repaired.rpt
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $reports/global_route_congestion_repaired.rpt -verbose
set overflow_tiles 0
if {[file exists $reports/global_route_congestion_repaired.rpt]} {
  set report [open $reports/global_route_congestion_repaired.rpt]
  set overflow_tiles [regexp -all {violation type} [read $report]]
  close $report
}
puts "Repaired design's global route: $overflow_tiles congested tiles"

estimate_parasitics -global_routing
clock_balance

# ---------------------------------------------------------------- antennas
# Repaired after the detailed route. Here the repair's incremental route
# of the 2,097 nets beside its diodes ran for over 40 minutes on one
# thread against the second route's overflow (run 59).
check_antennas -report_file $reports/global_route_antennas.rpt

# ---------------------------------------------------------------- fill
# Plain fill cells only, because decap cells break Metal1 spacing on this
# kit. Placed before detailed routing, they are routed around.
global_connect
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ---------------------------------------------------------------- reports
estimate_parasitics -global_routing
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
foreach corner {slow fast} {
  report_checks -path_delay min_max -corner $corner -group_path_count 1 -format end
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 -corner slow > $reports/global_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $reports/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.rpt
report_design_area

# ---------------------------------------------------------------- results
write_db $build/global_routed.odb
