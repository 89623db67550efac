# ============================================================================
# views.tcl : gcr_part LEF abstract and Liberty at one corner
# ============================================================================

# One session for each corner, because with several corners loaded every
# view gets the slow clock to output. The slow session writes the LEF too.
set corner   $::env(VIEWS_CORNER)
set database $::env(VIEWS_DB)
set build    $::env(BUILD_DIR)
# VIEWS_DIR is the folder of the views, VIEWS_WIRES "none" for views
# without wire parasitics (views_nowire-gcr_part, read only by the top's
# layout stages)
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
set wires     [expr {[info exists ::env(VIEWS_WIRES)] ? $::env(VIEWS_WIRES) : "extracted"}]
if {$wires ni {extracted none}} {
  error "VIEWS_WIRES is extracted or none, not $wires"
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count $::env(NUM_CORES)
source flow/gcr_part/settings.tcl

# ---------------------------------------------------------------- corner
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $sram_dir/lib/${sram_master}_$sram_corner.lib
read_db $database
read_sdc flow/gcr_part/views.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------- parasitics
# A routed database is extracted at the session's corner, and the view is
# written on that corner's SPEF. Before routing the wires are estimated
# from placement, with the tree's delays once it is built.
set routed 0
set tree   0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree 1
    break
  }
}
file mkdir $views_dir
if {$routed && $wires eq "none"} {
  # No wires on a routed database, as release 1.3's views were written
} elseif {$routed} {
  # As sign-off extracts the corner (flow/common/corner_rc.tcl)
  source flow/common/corner_rc.tcl
  extract_corners [list $corner] $views_dir/gcr_part
  read_spef $views_dir/gcr_part_$corner.spef
} else {
  estimate_parasitics -placement
}
if {$tree} {
  set_propagated_clock [all_clocks]
}
puts "Views of $database at $corner: [expr {!$routed ? "estimated" : $wires eq "none" ? "no wires" : "extracted"}], [expr {$tree ? "propagated" : "ideal"} ] clock"

# ---------------------------------------------------------------- views
write_timing_model -library_name gcr_part_$corner -cell_name gcr_part $views_dir/gcr_part_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/gcr_part.lef
}
