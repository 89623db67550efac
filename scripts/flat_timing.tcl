# ============================================================================
# flat_timing.tcl : gcr_top timed flat with its four partitions
# ============================================================================
#
# usage: FLAT_MODE=func|shift FLAT_CORNER=slow|fast FLAT_OUT=FOLDER \
#          TOP_NETLIST=V TOP_SPEF=STEM PART_NETLIST=V PART_SPEF=STEM \
#          SDC_DIR=FOLDER SIGNOFF_MODE=MODE sta -no_init -exit scripts/flat_timing.tcl

sta::set_thread_count 4

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out    $::env(FLAT_OUT)
set name   ${mode}_$corner

set failures {}
proc figure {key value} {
  global name
  puts [format "FIGURE %-32s %s" ${name}_$key $value]
}

proc ns {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

# ---------------------------------------------------------------- libraries
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib

# ---------------------------------------------------------------- netlists
# The partition's netlist defines gcr_part, so each copy links as a module
# of cells and no Liberty abstract of it is read
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design gcr_top

set parts [get_cells -filter "ref_name == gcr_part" *]
set modules 0
foreach part $parts {
  if {[get_property $part is_hierarchical]} {
    incr modules
  }
}
figure partition_modules $modules
if {$modules != 4 || [llength $parts] != 4} {
  lappend failures "$modules of [llength $parts] partition instances are modules, 4 expected"
}

# ---------------------------------------------------------------- parasitics
# The corner's SPEF of each level, STEM_CORNER.spef, extracted as sign-off
# extracts that corner. The top's goes first: a partition's SPEF read
# before it is not joined to the top's wires at the partition's inputs.
read_spef $::env(TOP_SPEF)_$corner.spef
foreach part $parts {
  read_spef -path [get_full_name $part] $::env(PART_SPEF)_$corner.spef
}

# ---------------------------------------------------------------- constraints
# No timing query may come before read_sdc: a load that the constraints set
# after one is timed without its wire.
set ::clock_tree_built 1
sta::set_recovery_removal_checks_enabled 1
read_sdc $::env(SDC_DIR)/$mode.sdc

# ---------------------------------------------------------------- annotation
# A driver whose net has no load needs no parasitics: the clock tree's load
# cells, SRAM outputs and bus inputs that nothing reads
proc has_load {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {![llength $net]} {
    return 0
  }
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 ||
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0}
}

with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set file [open $out/$name.annotation.rpt w]
puts $file $text
close $file
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $text -> \
        count listed partial]} {
  lappend failures "report_parasitic_annotation gave no driver counts"
  set count   -1
  set listed  ""
  set partial -1
}
set loaded {}
foreach line [split $listed \n] {
  set driver [string trim $line]
  if {$driver ne "" && [has_load $driver]} {
    lappend loaded $driver
  }
}
figure unannotated_drivers "[llength $loaded] with loads, [expr {$count - [llength $loaded]}] without"
figure partial_drivers     $partial
if {[llength $loaded] || $partial != 0} {
  lappend failures "[llength $loaded] unannotated and $partial partially unannotated drivers with loads, first [lindex $loaded 0]"
}

# ---------------------------------------------------------------- constrained
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> count]} {
  set unconstrained $count
}
figure unconstrained_endpoints $unconstrained
if {$unconstrained != 0} {
  lappend failures "$unconstrained unconstrained endpoints"
}
set file [open $out/$name.unconstrained.rpt w]
puts $file $text
close $file

# ---------------------------------------------------------------- slack
# Setup is judged at the slow corner, hold at both
set setup_wns [ns [sta::worst_slack_cmd max]]
set setup_tns [ns [sta::total_negative_slack_cmd max]]
set hold_wns  [ns [sta::worst_slack_cmd min]]
set hold_tns  [ns [sta::total_negative_slack_cmd min]]
figure setup_wns_ns $setup_wns
figure setup_tns_ns $setup_tns
figure hold_wns_ns  $hold_wns
figure hold_tns_ns  $hold_tns
if {$corner eq "slow" && $setup_wns < 0} {
  lappend failures "setup slack $setup_wns ns"
}
if {$hold_wns < 0} {
  lappend failures "hold slack $hold_wns ns"
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 3 > $out/$name.setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 3 > $out/$name.hold.rpt

# ---------------------------------------------------------------- clock insertion
# Arrival of the rising clk_smp edge at every flip-flop, midway between its
# early and late arrival as the sign-off's mean arrival counts it. SRAM
# clocks, taken early on purpose, and the clock gates are left out.
set smp_clock [get_clocks clk_smp]
set smp_edge  [sta::time_sta_ui [$smp_clock time rise]]

proc clock_arrival {pin} {
  global smp_edge
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      return ""
    }
    lappend times [expr {[sta::time_sta_ui [$path arrival]] - $smp_edge}]
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

# The register clock pin of an instance, empty for a port
proc clock_pin {instance} {
  if {$instance eq "NULL"} {
    return ""
  }
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

set latency [dict create top {}]
foreach part $parts {
  dict set latency [get_full_name $part] {}
}
foreach pin [all_registers -edge_triggered -clock_pins -clock clk_smp] {
  if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set arrival [clock_arrival $pin]
  if {$arrival eq ""} {
    continue
  }
  set group top
  set pin_name [get_full_name $pin]
  foreach part $parts {
    set prefix [get_full_name $part]/
    if {[string equal -length [string length $prefix] $prefix $pin_name]} {
      set group [get_full_name $part]
    }
  }
  dict lappend latency $group $arrival
}

proc spread {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set count [llength $values]
  list [format %.3f [expr {$sum / $count}]] \
       [format %.3f [tcl::mathfunc::min {*}$values]] \
       [format %.3f [tcl::mathfunc::max {*}$values]] $count
}

set all_parts {}
dict for {group values} $latency {
  if {![llength $values]} {
    lappend failures "no clk_smp flip-flop arrival in $group"
    continue
  }
  lassign [spread $values] mean least most count
  set key [string map {[ "" ] "" . _} $group]
  figure latency_${key}_ns "mean $mean min $least max $most flops $count"
  if {$group ne "top"} {
    lappend all_parts {*}$values
  }
}
if {[llength $all_parts] && [llength [dict get $latency top]]} {
  lassign [spread $all_parts] part_mean least most count
  figure latency_partitions_ns "mean $part_mean min $least max $most flops $count"
  set top_mean [lindex [spread [dict get $latency top]] 0]
  figure latency_partitions_less_top_ns [format %.3f [expr {$part_mean - $top_mean}]]
}

# ---------------------------------------------------------------- boundary paths
# The worst path through each partition pin, setup at the slow corner and
# hold at both. Skew is the capturing register's clock arrival less the
# launching one's, each midway between early and late. The partition's port
# budgets allow 0.3 ns of skew between the top's boundary registers and the
# partition's mean arrival.
set skew_allowance 0.30
if {$corner eq "slow"} {
  set checks {max min}
} else {
  set checks {min}
}

set table [open $out/$name.boundary.tsv w]
puts $table [join {check direction pin slack_ns skew_ns startpoint endpoint} \t]
foreach check $checks {
  foreach direction {into out_of} {
    set worst     ""
    set skews     {}
    set unmatched {}
    foreach part $parts {
      set part_worst ""
      foreach pin [get_pins -of_objects $part] {
        set pin_name [get_full_name $pin]
        set pin_direction [get_property $pin direction]
        if {($direction eq "into" && $pin_direction ne "input") ||
            ($direction eq "out_of" && $pin_direction ne "output") ||
            [lindex [split $pin_name /] end] eq "clk_smp"} {
          continue
        }
        set ends [find_timing_paths -through $pin -path_delay $check \
                    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
          lappend unmatched [lindex [split $pin_name /] end]
          continue
        }
        set end    [lindex $ends 0]
        set slack  [ns [$end slack]]
        set start  [[$end path] start_path]
        set skew    ""
        set launch  ""
        set capture ""
        set pin [clock_pin [[$start pin] instance]]
        if {$pin ne ""} {
          set launch [clock_arrival $pin]
        }
        set pin [clock_pin [[$end pin] instance]]
        if {$pin ne ""} {
          set capture [clock_arrival $pin]
        }
        if {$launch ne "" && $capture ne ""} {
          set skew [format %.3f [expr {$capture - $launch}]]
          lappend skews $skew
        }
        puts $table [join [list $check $direction $pin_name $slack $skew \
                             [get_full_name [$start pin]] [get_full_name [$end pin]]] \t]
        if {$part_worst eq "" || $slack < [lindex $part_worst 0]} {
          set part_worst [list $slack $pin_name]
        }
      }
      if {$part_worst eq ""} {
        lappend failures "no $check path $direction [get_full_name $part]"
        continue
      }
      set key [string map {[ "" ] "" . _} [get_full_name $part]]
      figure boundary_${check}_${direction}_${key}_ns [lindex $part_worst 0]
      if {$worst eq "" || [lindex $part_worst 0] < [lindex $worst 0]} {
        set worst $part_worst
      }
    }
    if {$worst eq ""} {
      continue
    }
    lassign $worst slack pin_name
    figure boundary_${check}_${direction}_slack_ns "$slack through $pin_name"
    if {[llength $unmatched]} {
      figure boundary_${check}_${direction}_no_path [join [lsort -unique $unmatched] " "]
    }
    if {[llength $skews]} {
      lassign [spread $skews] mean least most count
      set beyond 0
      foreach skew $skews {
        if {abs($skew) > $skew_allowance} {
          incr beyond
        }
      }
      figure boundary_${check}_${direction}_skew_ns "mean $mean min $least max $most paths $count beyond_${skew_allowance}_ns $beyond"
    }
    report_checks -through [get_pins $pin_name] -path_delay $check -format full_clock_expanded \
      -fields {cap slew fanout} -digits 3 >> $out/$name.boundary.rpt
  }
}
close $table

# ---------------------------------------------------------------- verdict
foreach failure $failures {
  puts "FAIL  $name: $failure"
}
if {[llength $failures]} {
  puts "RESULT $name FAIL"
  exit 1
}
puts "RESULT $name PASS"
exit 0
