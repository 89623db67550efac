# ============================================================================
# cts.tcl : gcr_top clock trees, partition and SRAM branches, repair
# ============================================================================

set stage_input $::env(BUILD_DIR)/placed.odb
source flow/common/open.tcl

set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- sinks off the tree
# The partition clock gates and the estimator SRAMs get branches of their
# own after the tree, so the tree builder balances the top's registers
# alone
set part_gates {}
set stores     {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1" && [string match {u_gates/g_part_gate*} [string map {\\ {}} [$inst getName]]]} {
    lappend part_gates $inst
    [$inst findITerm CLK] disconnect
  } elseif {$master eq $sram_master} {
    lappend stores $inst
    [$inst findITerm A_CLK] disconnect
  }
}
puts "Partition clock gates [llength $part_gates], SRAMs [llength $stores]"

# ---------------------------------------------------------------- net names
# The tree builder splits a clock net with both latch and flop sinks into
# NAME_macros and NAME_regs, and crashes when such a net already exists.
# The gated bus clock is called hclk_regs in the RTL, beside hclk's
# lockup latch.
foreach clock {clk_smp hclk} {
  foreach suffix {regs macros} {
    set net [$block findNet "${clock}_$suffix"]
    if {$net ne "NULL"} {
      $net rename "${clock}_${suffix}_gated"
    }
  }
}

# ---------------------------------------------------------------- register trees
# Liberty's fanout limit of 8 binds the tree too, so clusters hold 8 sinks.
# Below the root the tree uses the smaller buffers: with buf_16 as well it
# placed 878 of them, and the global route overflowed at the pin edges that
# its cells crowded (run 29).
# The spine's SRAMs and the partitions leave no rows under most of the
# tree's straight runs: without obstruction awareness its buffers were
# legalized up to 866 um from where the tree put them.
puts "Clock nets split by strip: [split_clock_nets $block]"
clock_tree_synthesis \
  -obstruction_aware \
  -sink_clustering_enable \
  -sink_clustering_size     8 \
  -distance_between_buffers 100 \
  -root_buf                 sg13g2_buf_16 \
  -buf_list                 {sg13g2_buf_4 sg13g2_buf_8} \
  -repair_clock_nets

repair_clock_nets -max_wire_length 250

global_connect
detailed_placement

# ---------------------------------------------------------------- branch helpers
set branch_spacing 400.0
set branch_buffer  [[ord::get_db] findMaster sg13g2_buf_16]
set pin_buffer     [[ord::get_db] findMaster sg13g2_buf_8]
set delay_master   [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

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
      set fraction [expr {$length > 0 ? $position / $length : 0}]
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

# A point 6 um outside a macro pin's edge, where the rows are
proc pin_outside {iterm} {
  global dbu
  lassign [pin_centre $iterm] x y
  set box [[$iterm getInst] getBBox]
  if {abs($y * $dbu - [$box yMax]) < abs($y * $dbu - [$box yMin])} {
    return [list $x [expr {[$box yMax] / double($dbu) + 6.0}]]
  }
  return [list $x [expr {[$box yMin] / double($dbu) - 6.0}]]
}

proc pin_centre {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Slow-corner clock arrival at a pin, in ns
proc clock_arrival {pin_name clock} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times $clock slow] * 1e9}]
}

proc measure_top {} {
  global level
  read_sdc flow/$level/func.sdc
  estimate_parasitics -placement
  return [mean_clock_arrival clk_smp slow]
}

# ---------------------------------------------------------------- partition branch
# From the clock port along the north strip to the corridor and down to the
# gates, buffered along the way, and from each gate up or down the corridor
# and along the partition's pin edge to its clock pin
set ::clock_tree_built 1
set port_net [[$block findBTerm clk_smp] getNet]
set port_box [lindex [[lindex [[$block findBTerm clk_smp] getBPins] 0] getBoxes] 0]
set port_x [expr {[$port_box xMax] / double($dbu) + 2.0}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]

set gate_x 0.0
set gate_y 0.0
foreach gate $part_gates {
  lassign [$gate getLocation] x y
  set gate_x [expr {$gate_x + $x / double($dbu) / [llength $part_gates]}]
  set gate_y [expr {$gate_y + $y / double($dbu) / [llength $part_gates]}]
}
set trunk_net [buffer_route part_trunk $port_net \
  [list [expr {$port_x + 12.0}] $port_y $gate_x $port_y $gate_x [expr {$gate_y + 4.0}]]]
set gate_net [place_buffer part_trunk_gates $branch_buffer $trunk_net $gate_x [expr {$gate_y + 4.0}]]
foreach gate $part_gates {
  [$gate findITerm CLK] connect $gate_net
}

set part_pins {}
foreach gate $part_gates {
  set index [regsub {^.*g_part_gate\\?\[(\d+)\\?\].*$} [$gate getName] {\1}]
  set gated [[$gate findITerm GCLK] getNet]
  set part_pin ""
  foreach iterm [$gated getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "gcr_part"} {
      set part_pin $iterm
    }
  }
  if {$part_pin eq ""} {
    error "gate [$gate getName] drives no partition"
  }
  lassign [pin_centre [$gate findITerm GCLK]] x0 y0
  lassign [pin_outside $part_pin] x1 y1
  $part_pin disconnect
  set net [buffer_route "part_branch_$index" $gated [list $x0 $y0 $x0 $y1 $x1 $y1]]
  set net [place_buffer "part_branch_${index}_pin" $pin_buffer $net $x1 $y1]
  $part_pin connect $net
  lappend part_pins "[[$part_pin getInst] getName]/[[$part_pin getMTerm] getName]"
}
detailed_placement

# ---------------------------------------------------------------- early SRAM clocks
# Each estimator SRAM is clocked 0.7 ns before the estimator's registers,
# which covers most of its 1.05 ns input hold at the slow corner and gives
# the read path the same time. The branch leaves the rate clock gate's
# tree at the buffer nearest the pin that is still early enough, or the
# gate itself.
set store_lead   0.70
set buffer_delay 0.12
set tap_reach    150.0

set rate_gate ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match {u_gates/u_gate_rate*} [string map {\\ {}} [$inst getName]]]} {
    set rate_gate $inst
  }
}
if {$rate_gate eq ""} {
  error "no estimator clock gate"
}
set rate_net [[$rate_gate findITerm GCLK] getNet]

# Buffers of the rate tree, found by walking down from the gate
set rate_buffers {}
set rate_flops   {}
set frontier [list $rate_net]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend rate_buffers $inst
      lappend frontier [$output getNet]
    } elseif {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] isSequential]} {
      lappend rate_flops "[$inst getName]/CLK"
    }
  }
}
read_sdc flow/$level/func.sdc
estimate_parasitics -placement
set rate_sum 0.0
foreach pin $rate_flops {
  set rate_sum [expr {$rate_sum + [clock_arrival $pin clk_smp]}]
}
if {[llength $rate_flops] == 0} {
  error "no registers found below the estimator clock gate"
}
set rate_latency [expr {$rate_sum / [llength $rate_flops]}]
set store_target [expr {$rate_latency - $store_lead}]
puts [format "Estimator registers %d, mean clock %.3f ns, SRAM target %.3f ns" \
  [llength $rate_flops] $rate_latency $store_target]

set gate_arrival [clock_arrival "[$rate_gate getName]/GCLK" clk_smp]
foreach store $stores {
  set clock_pin [$store findITerm A_CLK]
  lassign [pin_centre $clock_pin] pin_x pin_y
  lassign [pin_outside $clock_pin] outside_x outside_y
  set index [regsub {^.*u_mem\\?\[(\d+)\\?\].*$} [$store getName] {\1}]
  set name "store_clock_$index"

  set tap ""
  set tap_arrival 0.0
  foreach inst $rate_buffers {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x / double($dbu) - $pin_x) + abs($y / double($dbu) - $pin_y)}]
    if {$distance > $tap_reach} {
      continue
    }
    set arrival [clock_arrival "[$inst getName]/X" clk_smp]
    if {$arrival <= $store_target - $buffer_delay && $arrival > $tap_arrival} {
      set tap $inst
      set tap_arrival $arrival
    }
  }
  if {$tap ne ""} {
    set branch_net [[$tap findITerm X] getNet]
    puts [format "%s taps %s at %.3f ns" $name [$tap getName] $tap_arrival]
  } else {
    # Through the corridor
    lassign [pin_centre [$rate_gate findITerm GCLK]] x0 y0
    set branch_net [buffer_route $name $rate_net [list $x0 $y0 $gate_x $y0 $gate_x $outside_y $pin_x $outside_y]]
    puts [format "%s starts at the estimator clock gate, %.3f ns" $name $gate_arrival]
  }
  set pin_net [place_buffer "${name}_pin" $pin_buffer $branch_net $pin_x $outside_y]
  $clock_pin connect $pin_net
}
detailed_placement

read_sdc flow/$level/func.sdc
estimate_parasitics -placement
foreach store $stores {
  set arrival [clock_arrival "[$store getName]/A_CLK" clk_smp]
  puts [format "%-40s clock %.3f ns slow, %.3f ns before the estimator registers (target %.2f)" \
    [$store getName] $arrival [expr {$rate_latency - $arrival}] $store_lead]
}

# ---------------------------------------------------------------- gated branches
# The tree builder balances a gated branch against the free registers only
# coarsely: the configuration gate's registers were clocked 0.8 ns after
# the sequencer's. Each unit gate's registers are brought to the free
# registers' mean arrival. A late gate is fed from an earlier point of the
# tree, and any gate that is then early gets cells between it and its tree.
# From the corridor to an SRAM's clock pin at the middle of its edge, the
# branch alone takes about as long as the estimator's tree below its gate,
# so that gate is fed earlier by what the SRAMs lack of their lead too.

# Clock pins of the registers below a net, through the tree's buffers
proc registers_below {net} {
  set pins {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
      } elseif {[[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"} {
        lappend pins "[$inst getName]/CLK"
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin clk_smp]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The net up the tree from a clock pin whose driver's input is at least
# lead ns earlier than the pin
proc earlier_net {iterm lead} {
  set pin_arrival [clock_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" clk_smp]
  set net [$iterm getNet]
  set found ""
  while {1} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      return $found
    }
    set net [[$driver findITerm A] getNet]
    set found $net
    if {[clock_arrival "[$driver getName]/A" clk_smp] <= $pin_arrival - $lead} {
      return $found
    }
  }
}

# Cells between a gate and its tree's first buffers until the registers'
# mean reaches the target; loads matching skip stay on the gate
proc pad_gate {gate target name {skip ""}} {
  global delay_master branch_buffer
  set gated [[$gate findITerm GCLK] getNet]
  set pins [registers_below $gated]
  set tree_pins {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] && ($skip eq "" || ![string match $skip [[$iterm getInst] getName]])} {
      lappend tree_pins $iterm
    }
  }
  lassign [pin_centre [$gate findITerm GCLK]] x y
  set count 0
  set net $gated
  set mean [mean_arrival $pins]
  while {$target - $mean > 0.05 && $count < 16} {
    set master [expr {$target - $mean > 0.50 ? $delay_master : $branch_buffer}]
    set net [place_buffer "${name}_$count" $master $net [expr {$x + 4.0 * $count}] [expr {$y + 4.0}]]
    foreach iterm $tree_pins {
      $iterm connect $net
    }
    incr count
    detailed_placement
    estimate_parasitics -placement
    set mean [mean_arrival $pins]
  }
  return [list $count $mean]
}

read_sdc flow/$level/func.sdc
estimate_parasitics -placement
sta::worst_slack_cmd max
set unit_gates {}
set gated_pins {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match {u_gates/g_part_gate*} $name]} {
    continue
  }
  set times [::clock_arrival::at_vertex [lindex [[get_pins "[$inst getName]/CLK"] vertices] 0] rise]
  if {[dict exists $times clk_smp]} {
    lappend unit_gates $inst
    lappend gated_pins {*}[registers_below [[$inst findITerm GCLK] getNet]]
  }
}
set free_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$inst findITerm CLK] ne "NULL"} {
    set pin "[$inst getName]/CLK"
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    if {[dict exists $times clk_smp] && [lsearch -exact $gated_pins $pin] < 0} {
      lappend free_pins $pin
    }
  }
}
set free_latency [mean_arrival $free_pins]
puts [format "Free registers %d, mean clock %.3f ns slow" [llength $free_pins] $free_latency]

# The estimator's gate is fed earlier still, by what its SRAM branches lack
# of their lead, and its padding skips those branches
proc store_arrivals {} {
  global stores
  set latest 0.0
  foreach store $stores {
    set latest [expr {max($latest, [clock_arrival "[$store getName]/A_CLK" clk_smp])}]
  }
  return $latest
}

foreach gate $unit_gates {
  set name [lindex [split [string map {\\ {}} [$gate getName]] /] 1]
  set pins [registers_below [[$gate findITerm GCLK] getNet]]
  set before [mean_arrival $pins]
  set earlier [expr {$before - $free_latency}]
  set skip ""
  if {$gate eq $rate_gate} {
    set skip store_clock_*
    set earlier [expr {max($earlier, [store_arrivals] - ($free_latency - $store_lead))}]
  }
  if {$earlier > 0.15} {
    set source [earlier_net [$gate findITerm CLK] $earlier]
    if {$source ne ""} {
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $source
      estimate_parasitics -placement
    }
  }
  lassign [pad_gate $gate $free_latency "${name}_clock_pad" $skip] count after
  puts [format "%-16s %4d registers, mean clock %.3f ns, now %.3f ns after %d cells" \
    $name [llength $pins] $before $after $count]
}
puts [format "Estimator SRAMs clocked at %.3f ns at the latest, target %.3f ns" \
  [store_arrivals] [expr {$free_latency - $store_lead}]]

# ---------------------------------------------------------------- partition insertion delay
# The partition's registers are clocked its view's insertion delay after
# its clock pin. The top's registers are brought to the same mean arrival
# by delay cells between the clock port and the root of their tree.
set part_insertion 0.0
set view [open $part_views/${part_master}_slow.lib]
set text [read $view]
close $view
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> part_insertion]} {
  error "no max_clock_tree_path in the partition's slow view"
}

proc partition_arrival {} {
  global part_pins part_insertion
  set sum 0.0
  foreach pin $part_pins {
    set sum [expr {$sum + [clock_arrival $pin clk_smp]}]
  }
  return [expr {$sum / [llength $part_pins] + $part_insertion}]
}

set top_latency  [measure_top]
set part_latency [partition_arrival]
puts [format "Before padding: top registers %.3f ns, partition registers %.3f ns (pin + %.3f ns), slow" \
  $top_latency $part_latency $part_insertion]

# The port net's only other load is the root of the top's tree
set root_pins {}
foreach iterm [$port_net getITerms] {
  if {[[$iterm getInst] getName] eq "part_trunk_0"} {
    continue
  }
  lappend root_pins $iterm
}

# A delay cell adds about 0.6 ns at the slow corner and a buffer about
# 0.1 ns, so the cells are chosen by what is still missing. A strong
# buffer drives the root's loads, and each further cell goes ahead of the
# chain, next to the port.
set pad_count 0
set chain_input ""
while {$part_latency - $top_latency > 0.10 && $pad_count < 12} {
  if {$chain_input eq ""} {
    set pad_net [place_buffer "top_clock_root" $branch_buffer $port_net $port_x [expr {$port_y - 8.0}]]
    foreach iterm $root_pins {
      $iterm connect $pad_net
    }
    set chain_input [[$block findInst top_clock_root] findITerm A]
  } else {
    set pad_master [expr {$part_latency - $top_latency > 0.50 ? $delay_master : $branch_buffer}]
    set pad_net [place_buffer "top_clock_pad_$pad_count" $pad_master $port_net \
      [expr {$port_x + 4.0 * $pad_count}] [expr {$port_y - 8.0}]]
    $chain_input connect $pad_net
    set chain_input [[$block findInst "top_clock_pad_$pad_count"] findITerm A]
  }
  incr pad_count
  detailed_placement
  set top_latency  [measure_top]
  set part_latency [partition_arrival]
}
puts [format "After %d delay cells: top registers %.3f ns, partition registers %.3f ns, slow" \
  $pad_count $top_latency $part_latency]

read_sdc flow/$level/func.sdc
estimate_parasitics -placement
foreach store $stores {
  puts [format "%-40s clock %.3f ns slow" [$store getName] [clock_arrival "[$store getName]/A_CLK" clk_smp]]
}

# ---------------------------------------------------------------- timing repair
# Setup at the slow corner and hold at both, with propagated clocks. The
# scan enable is free here, so that shift paths get hold repair too.
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold  -hold_margin  0.08

global_connect
detailed_placement

# The tree's buffers and the hold buffers are legalized into the dense
# input bank and spine, which moved some cells hundreds of um and cost the
# estimator's scale stage 2 ns. Setup is repaired again on the legal
# placement, and hold after it with a smaller margin.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold  -hold_margin  0.05

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
puts [format "Mean register clock latency %.3f ns slow, %.3f ns fast" \
  [mean_clock_arrival clk_smp slow] [mean_clock_arrival clk_smp fast]]
puts [format "Partition registers %.3f ns slow" [partition_arrival]]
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
