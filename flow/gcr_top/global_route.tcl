# ============================================================================
# global_route.tcl : gcr_top global route, repair, antennas and fill
# ============================================================================

set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/cts.odb
source flow/common/open.tcl

set reports $build/reports

# ---------------------------------------------------------------- partition diodes
# The partitions are seen through abstracts without antenna values, so a
# net into a partition input gets a diode beside that pin, and a net from a
# partition output gets one beside each gate that it drives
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
    if {[$pin isInputSignal]} {
      set box [$pin getBBox]
      place_diode $net [$box xMin] [$box yMin]
    } elseif {[$pin isOutputSignal]} {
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
# Fails on overflow, so that a congested floorplan stops here
pin_access
global_route -congestion_report_file $reports/global_route_congestion.rpt -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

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
# four for a whole route, so the repaired design is routed again whole
global_connect
detailed_placement
global_route -congestion_report_file $reports/global_route_congestion_repaired.rpt

# ---------------------------------------------------------------- antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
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
