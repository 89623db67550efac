# ============================================================================
# place.tcl : gcr_top timing repair and detailed placement
# ============================================================================

set stage_input $::env(BUILD_DIR)/scan.odb
source flow/common/open.tcl

# ---------------------------------------------------------------- macro inputs in both strips
# The estimator's write entry, masks and address each reach the same pins
# of both SRAMs of a stack, one in each strip, and the configuration
# reaches the same pins of a north and a south partition. A buffer tree
# clustered such pins across the stack, where only the corridor crosses
# the band. Each such net drives one buffer at the corridor's mouth on
# each side instead, and the repair below buffers the strips' runs on
# their own side.
set dbu [$block getDbUnitsPerMicron]
foreach name {band_y0 band_y1 corridor_x0 corridor_x1} {
  set $name [expr {round([[odb::dbDoubleProperty_find $block $name] getValue] * $dbu)}]
}
set mouth_x      [expr {($corridor_x0 + $corridor_x1) / 2}]
set row_height   [[lindex [$block getRows] 0] getBBox]
set row_height   [$row_height dy]
set mouth_master [[ord::get_db] findMaster sg13g2_buf_8]

proc tree_loads {net buffers_var sinks_var} {
  upvar $buffers_var buffers $sinks_var sinks
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      lappend buffers $inst
      tree_loads [[$inst findITerm X] getNet] buffers sinks
    } else {
      lappend sinks $load
    }
  }
}

set roots {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {![$pin isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set driver_inst [$driver getInst]
      if {![string match sg13g2_buf_* [[$driver_inst getMaster] getName]] || [$driver_inst getPlacementStatus] ne "PLACED"} {
        break
      }
      set net [[$driver_inst findITerm A] getNet]
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      dict set roots [$net getId] $net
    }
  }
}

set split_nets 0
foreach net [dict values $roots] {
  set buffers {}
  set sinks {}
  tree_loads $net buffers sinks
  set sides {}
  foreach sink $sinks {
    if {![[[$sink getInst] getMaster] isBlock]} {
      continue
    }
    set box [$sink getBBox]
    dict lappend sides [expr {[$box yMin] > ($band_y0 + $band_y1) / 2 ? "north" : "south"}] $sink
  }
  if {[dict size $sides] < 2} {
    continue
  }
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    if {[$output getITermCount] == 0 && [$output getBTermCount] == 0} {
      odb::dbNet_destroy $output
    }
  }
  dict for {side pins} $sides {
    set name "mouth_buffer_${split_nets}_$side"
    set buffer [odb::dbInst_create $block $mouth_master $name]
    set output [odb::dbNet_create $block "${name}_x"]
    foreach pin $pins {
      $pin disconnect
      $pin connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set y [expr {$side eq "north" ? $band_y1 : $band_y0 - $row_height}]
    $buffer setLocation [expr {$mouth_x - [[$buffer getMaster] getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
  }
  incr split_nets
}
puts "Macro input nets split at the corridor: $split_nets"
global_connect

estimate_parasitics -placement

# ---------------------------------------------------------------- electrical repair
# Slew and capacitance with margins for the routes' detours around the
# SRAM stacks and partition keep-outs
repair_design -slew_margin 20 -cap_margin 20

# ---------------------------------------------------------------- setup repair
# Ideal clocks, clk_smp at 7.5 ns and hclk at 10 ns, slow corner, with the
# constraints' uncertainty and derates
repair_timing -setup -repair_tns 100

# ---------------------------------------------------------------- legalization
global_connect
strip_sides $block
detailed_placement
hold_column $block
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 -corner slow > $build/reports/place_setup.rpt
report_design_area

# ---------------------------------------------------------------- results
write_db $build/placed.odb
