# ============================================================================
# final.tcl : gcr_part final database, netlist and extracted timing
# ============================================================================

set ::clock_tree_built 1
# The database that FINAL_FROM names: the threshold stage's in the frozen
# build, routed.odb where no name is given
set stage_input $::env(BUILD_DIR)/[expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "routed"}].odb
source flow/common/open.tcl

set reports $build/reports

# ---------------------------------------------------------------- files
# The database and DEF are written before extraction, which drops the
# router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/final.v

# ---------------------------------------------------------------- extracted timing
# One SPEF for each corner, extracted as sign-off extracts
# (flow/common/corner_rc.tcl): final_slow.spef and final_fast.spef time
# the two corners here, and final_typ.spef goes with the typical views
source flow/common/corner_rc.tcl
extract_corners {slow typ fast} $build/final
read_spef -corner slow $build/final_slow.spef
read_spef -corner fast $build/final_fast.spef
read_sdc flow/$level/func.sdc

report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
foreach corner {slow fast} {
  report_checks -path_delay min_max -corner $corner -group_path_count 1 -format end
}
puts [format "Mean register clock latency %.3f ns slow, %.3f ns fast" \
  [mean_clock_arrival clk_smp slow] [mean_clock_arrival clk_smp fast]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set pin [get_pins "[$inst getName]/A_CLK"]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    puts [format "%-32s clock %.3f ns slow, %.3f ns fast" [$inst getName] \
      [expr {[dict get $times clk_smp slow] * 1e9}] [expr {[dict get $times clk_smp fast] * 1e9}]]
  }
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 -corner slow > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
check_antennas -report_file $reports/final_antennas.rpt
report_design_area

# ---------------------------------------------------------------- picture
save_image -width 480 [file normalize $build/final.png]
