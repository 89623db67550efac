# ============================================================================
# idle_power.tcl : standard-cell power of one activity trace, by group
# ============================================================================
#
# usage: POWER_TRACE=workload|idle POWER_VCD=FILE POWER_OUT=FOLDER \
#          TOP_NETLIST=V TOP_SPEF=STEM PART_NETLIST=V PART_SPEF=STEM \
#          SIGNOFF_MODE=func sta -no_init -exit scripts/idle_power.tcl

sta::set_thread_count 4

set trace $::env(POWER_TRACE)
set out   $::env(POWER_OUT)

set failures {}
proc figure {key value} {
  global trace
  puts [format "FIGURE %-36s %s" ${trace}_$key $value]
}

# ---------------------------------------------------------------- libraries
# The idle power target stands at the slow corner, 1.08 V and 125 C, where
# leakage is largest: that corner's Liberty of the cells and the SRAM, and
# the slow corner's SPEF
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# ---------------------------------------------------------------- netlists and parasitics
# The top's SPEF goes first, so that each partition's joins it at the pins
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design gcr_top

set parts [get_cells -filter "ref_name == gcr_part" *]
if {[llength $parts] != 4} {
  lappend failures "[llength $parts] partition instances, 4 expected"
}
read_spef $::env(TOP_SPEF)_slow.spef
foreach part $parts {
  read_spef -path [get_full_name $part] $::env(PART_SPEF)_slow.spef
}

set ::clock_tree_built 1
read_sdc flow/gcr_top/func.sdc

# ---------------------------------------------------------------- activity
# The netlist simulation names every net as the netlist does, below the
# testbench's instance of the design
read_vcd -scope gcr_power_tb/bench/dut $::env(POWER_VCD)

set flops     0
set annotated 0
foreach pin [all_registers -edge_triggered -output_pins] {
  if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  incr flops
  if {[lindex [get_property $pin activity] 2] eq "vcd"} {
    incr annotated
  }
}
if {$flops == 0} {
  lappend failures "no flip-flop outputs found"
  set flop_share 0.0
} else {
  set flop_share [format %.1f [expr {100.0 * $annotated / $flops}]]
}
figure flop_outputs_annotated_pct "$flop_share ($annotated of $flops)"
if {$flop_share < 95.0} {
  lappend failures "$flop_share% of flip-flop outputs annotated from the trace, 95% needed"
}

with_output_to_variable text { report_activity_annotation -report_unannotated }
set file [open $out/$trace.unannotated.rpt w]
puts $file $text
close $file
if {![regexp {vcd\s+(\d+)} $text -> from_trace]} {
  set from_trace 0
}
if {[regexp {unannotated\s+(\d+)} $text -> missing] && $from_trace + $missing > 0} {
  figure pins_annotated_pct [format "%.1f (%d of %d)" [expr {100.0 * $from_trace / ($from_trace + $missing)}] \
    $from_trace [expr {$from_trace + $missing}]]
} else {
  lappend failures "report_activity_annotation gave no pin counts"
}

# ---------------------------------------------------------------- clock trunk
# Buffers and inverters from the clock ports to the clock gates and to the
# registers that no gate stops, found through the timing graph
set trunk   [dict create]
set gates   [dict create]
set pending {}
foreach port [get_ports {clk_smp hclk}] {
  lappend pending [sta::get_port_pin $port]
}
set seen [dict create]
while {[llength $pending]} {
  set pin     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ni {wire combinational}} {
        continue
      }
      set next [$edge to_pin]
      set name [get_full_name $next]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set instance [$next instance]
      if {$instance eq "NULL" || [get_property $next is_hierarchical]} {
        lappend pending $next
        continue
      }
      set cell [get_property [get_cells -of_objects $next] ref_name]
      if {[string match sg13g2_slgcp* $cell]} {
        dict set gates [get_full_name $instance] $instance
        continue
      }
      if {[$edge role] eq "combinational"} {
        dict set trunk [get_full_name $instance] 1
      }
      lappend pending $next
    }
    $edges finish
  }
}
figure clock_gates       [dict size $gates]
figure clock_trunk_cells [dict size $trunk]
if {![dict size $gates]} {
  lappend failures "no clock gate found from the clock ports"
}

# ---------------------------------------------------------------- gates closed
# Between shots every gate must stay closed, or the trace is not idle
if {$trace eq "idle"} {
  set open_gates {}
  dict for {gate instance} $gates {
    set output [get_pins -of_objects $instance -filter "direction == output"]
    if {[lindex [get_property $output activity] 0] > 0.0} {
      lappend open_gates $gate
    }
  }
  figure gates_toggling [llength $open_gates]
  if {[llength $open_gates]} {
    lappend failures "gated clocks toggle in the idle trace: [join $open_gates {, }]"
  }
}

# ---------------------------------------------------------------- power by group
# The always-on set first, as the plan's clocking section lists it, then the
# gated logic. SRAM macros are counted apart and left out of the
# standard-cell figures.
set groups {
  clock_trunk      {}
  gate_clock_pins  {}
  sequencer        {^u_seq[/.]}
  enables_crossing {^(u_gates|u_reset_sync|u_cfg_send|u_cfg_take|u_status_cdc)[/.]}
  ahb_interface    {^u_regs[/.]}
  partitions       {^g_part\[[0-9]\]\.u_part/}
  top_other        {}
}
set always_on {clock_trunk gate_clock_pins sequencer enables_crossing ahb_interface}
set power [dict create]
set cells [dict create]
foreach group [dict keys $groups] {
  dict set power $group 0.0
  dict set cells $group 0
}
set sram_power 0.0
set scene [sta::cmd_scene]
set listing [open $out/$trace.instances.tsv w]
puts $listing [join {instance cell group power_mw} \t]
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} {
    continue
  }
  set name  [get_full_name $instance]
  set total [lindex [sta::instance_power $instance $scene] 3]
  if {[string match RM_* [get_property $instance ref_name]]} {
    set sram_power [expr {$sram_power + $total}]
    continue
  }
  set plain [string map {\\ ""} $name]
  if {[dict exists $trunk $name]} {
    set group clock_trunk
  } elseif {[dict exists $gates $name]} {
    set group gate_clock_pins
  } else {
    set group top_other
    foreach {candidate pattern} $groups {
      if {$pattern ne "" && [regexp $pattern $plain]} {
        set group $candidate
        break
      }
    }
  }
  dict set power $group [expr {[dict get $power $group] + $total}]
  dict incr cells $group
  if {$group ne "partitions"} {
    puts $listing [join [list $name [get_property $instance ref_name] $group [format %.5f [expr {1e3 * $total}]]] \t]
  }
}
close $listing

set cell_power 0.0
dict for {group value} $power {
  set cell_power [expr {$cell_power + $value}]
}
set on_power 0.0
foreach group $always_on {
  set on_power [expr {$on_power + [dict get $power $group]}]
}
figure standard_cell_mw [format %.4f [expr {1e3 * $cell_power}]]
figure sram_mw          [format %.4f [expr {1e3 * $sram_power}]]
figure always_on_mw     [format %.4f [expr {1e3 * $on_power}]]
set table [open $out/$trace.groups.tsv w]
puts $table [join {group cells power_mw share_pct} \t]
foreach group [dict keys $groups] {
  set value [dict get $power $group]
  set share [expr {$cell_power > 0 ? 100.0 * $value / $cell_power : 0.0}]
  figure group_${group}_mw [format "%.4f (%.1f%%, %d cells)" [expr {1e3 * $value}] $share [dict get $cells $group]]
  puts $table [join [list $group [dict get $cells $group] [format %.4f [expr {1e3 * $value}]] [format %.1f $share]] \t]
}
close $table
if {$cell_power <= 0.0} {
  lappend failures "no standard-cell power"
}

report_power -digits 4 > $out/$trace.power.rpt

# ---------------------------------------------------------------- verdict
foreach failure $failures {
  puts "FAIL  $trace: $failure"
}
if {[llength $failures]} {
  puts "RESULT $trace FAIL"
  exit 1
}
puts "RESULT $trace PASS"
exit 0
