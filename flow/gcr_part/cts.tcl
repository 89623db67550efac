# ============================================================================
# cts.tcl : gcr_part clock tree, early SRAM clocks and timing repair
# ============================================================================

set stage_input $::env(BUILD_DIR)/placed.odb
source flow/common/open.tcl

set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- SRAM clock pins off the tree
# Each SRAM gets a branch of its own after the tree, so the tree builder
# must not balance its clock pin with the registers.
set stores {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend stores $inst
    [$inst findITerm A_CLK] disconnect
  }
}

# ---------------------------------------------------------------- register tree
# Liberty's fanout limit of 8 binds the tree too, so clusters hold 8 sinks
clock_tree_synthesis \
  -sink_clustering_enable \
  -sink_clustering_size     8 \
  -distance_between_buffers 100 \
  -root_buf                 sg13g2_buf_16 \
  -buf_list                 {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -repair_clock_nets

# Tree nets that run past an SRAM get buffers, which keeps the clock
# pins' slew within the limit
repair_clock_nets -max_wire_length 250

global_connect
detailed_placement

# ---------------------------------------------------------------- propagated clocks
# The constraints are read again, so that the port budgets count from the
# mean clock arrival at the registers
set ::clock_tree_built 1
read_sdc flow/$level/func.sdc
estimate_parasitics -placement

set register_latency [mean_clock_arrival clk_smp slow]
puts [format "Mean register clock latency %.3f ns slow, %.3f ns fast" \
  $register_latency [mean_clock_arrival clk_smp fast]]

# ---------------------------------------------------------------- early SRAM clocks
# The SRAM's clock is taken 0.7 ns before its registers' mean. The lead
# gives the read path that much more of the cycle after the SRAM's 5.22 ns
# clock to output, and covers most of its 1.05 ns input hold at the slow
# corner. A branch starts at the tree buffer near the clock pin that
# arrives latest while still one buffer short of the target, or else at
# the clock port. A branch to an SRAM with another SRAM below it runs up
# the east side of the core, since an SRAM blocks Metal1 to Metal4 and its
# supply straps take Metal5.
set store_lead     0.70
set store_target   [expr {$register_latency - $store_lead}]
set buffer_delay   0.10
set tap_reach      100.0
set branch_spacing 500.0
set branch_buffer  [[ord::get_db] findMaster sg13g2_buf_16]
set pin_buffer     [[ord::get_db] findMaster sg13g2_buf_8]

set core [$block getCoreArea]
set port_box [lindex [[lindex [[$block findBTerm clk_smp] getBPins] 0] getBoxes] 0]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[$core yMin] / double($dbu) + 2.0}]
set east_x [expr {[$core xMax] / double($dbu) - 20.0}]

# Slow-corner clock arrival at a pin, in ns
proc clock_arrival {pin_name} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk_smp slow] * 1e9}]
}

proc place_buffer {name master input x y} {
  global block dbu
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_clk"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}

# Buffers along a route of straight segments, one at its start and then
# one every branch_spacing um. Returns the net after the last.
proc buffer_route {name start_net route} {
  global branch_buffer branch_spacing
  set net $start_net
  set count 0
  set carried $branch_spacing
  foreach {x0 y0} [lrange $route 0 end-2] {x1 y1} [lrange $route 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set position [expr {$branch_spacing - $carried}]
    while {$position < $length} {
      set fraction [expr {$position / $length}]
      set x [expr {$x0 + $fraction * ($x1 - $x0)}]
      set y [expr {$y0 + $fraction * ($y1 - $y0)}]
      set net [place_buffer "${name}_$count" $branch_buffer $net $x $y]
      incr count
      set position [expr {$position + $branch_spacing}]
    }
    set carried [expr {$length - ($position - $branch_spacing)}]
  }
  return $net
}

set tree_buffers {}
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {[string match clkbuf_* [$inst getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
    lappend tree_buffers $inst
  }
}

set port_net [[$block findBTerm clk_smp] getNet]
foreach store $stores {
  set clock_pin [$store findITerm A_CLK]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {[$pin_box xMin] / double($dbu)}]
  set pin_y [expr {[$pin_box yMin] / double($dbu)}]
  set line [regsub {^.*u_line\\?\[(\d+)\\?\].*$} [$store getName] {\1}]
  set name "store_clock_$line"

  # Tap on the tree
  set tap ""
  set tap_arrival 0.0
  foreach inst $tree_buffers {
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x / double($dbu) - $pin_x) + abs($y / double($dbu) - $pin_y))}]
    if {$distance > $tap_reach} {
      continue
    }
    set arrival [clock_arrival "[$inst getName]/X"]
    if {$arrival <= $store_target - $buffer_delay && $arrival > $tap_arrival} {
      set tap $inst
      set tap_arrival $arrival
    }
  }

  if {$tap ne ""} {
    set branch_net [[$tap findITerm X] getNet]
    puts [format "%s taps %s at %.3f ns" $name [$tap getName] $tap_arrival]
  } else {
    # Branch from the port, by the east side past a lower SRAM
    set blocked 0
    foreach other $stores {
      set box [$other getBBox]
      if {$other ne $store && [$box yMax] <= [$pin_box yMin] &&
          [$box xMin] <= [$pin_box xMin] && [$box xMax] >= [$pin_box xMax]} {
        set blocked 1
      }
    }
    if {$blocked} {
      set route [list $port_x $port_y $east_x $port_y $east_x $pin_y $pin_x $pin_y]
    } else {
      set route [list $port_x $port_y $pin_x $pin_y]
    }
    set branch_net [buffer_route $name $port_net $route]
    puts "$name starts at the clock port"
  }

  # Last buffer beside the clock pin
  set pin_net [place_buffer "${name}_pin" $pin_buffer $branch_net $pin_x [expr {$pin_y - 6.0}]]
  $clock_pin connect $pin_net
}
detailed_placement
estimate_parasitics -placement

foreach store $stores {
  set arrival [clock_arrival "[$store getName]/A_CLK"]
  puts [format "%-32s clock %.3f ns slow, %.3f ns before the registers' mean (target %.2f)" \
    [$store getName] $arrival [expr {$register_latency - $arrival}] $store_lead]
}

# ---------------------------------------------------------------- timing repair
# Setup at the slow corner and hold at both, with propagated clocks. The
# scan enable is free here, so that shift paths get hold repair too.
read_sdc flow/$level/func.sdc
estimate_parasitics -placement

repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold  -hold_margin  0.08

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
foreach corner {slow fast} {
  report_checks -path_delay min_max -corner $corner -group_path_count 1 -format end
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 -corner slow > $build/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $build/reports/cts_hold.rpt
report_design_area

# ---------------------------------------------------------------- results
write_db $build/cts.odb
