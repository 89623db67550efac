# ============================================================================
# global.tcl : gcr_top global placement with band crossings
# ============================================================================

set stage_input $::env(BUILD_DIR)/pdn.odb
source flow/common/open.tcl

set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# ---------------------------------------------------------------- reserve
# With every cell placed freely, the input bank's end of the spine and the
# corridor with the west partitions' link pins beside it came out full
# after placement, and the clock tree's and the hold repair's cells then
# moved others by up to 380 um. Fixed decap cells hold a share of those
# rows free during global placement and go after it.
set reserve_master [[ord::get_db] findMaster sg13g2_decap_8]
set reserve_width  [$reserve_master getWidth]
foreach name {corridor_x0 corridor_x1} {
  set $name [expr {round([[odb::dbDoubleProperty_find $block $name] getValue] * $dbu)}]
}
set reserve_regions [list \
  [list [$core xMin] [expr {[$core xMin] + round($reserve_west * $dbu)}] 0.25] \
  [list [expr {$corridor_x0 - round($reserve_links * $dbu)}] $corridor_x1 0.35]]
set reserve {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  foreach region $reserve_regions {
    lassign $region x0 x1 share
    set step  [expr {round($reserve_width / $share)}]
    set step  [expr {$step - $step % $site}]
    set start [expr {max([$box xMin], $x0)}]
    set start [expr {[$box xMin] + (($start - [$box xMin] + $site - 1) / $site) * $site}]
    for {set x $start} {$x + $reserve_width <= min([$box xMax], $x1)} {incr x $step} {
      set inst [odb::dbInst_create $block $reserve_master "reserve_[llength $reserve]"]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      lappend reserve $inst
    }
  }
}
puts "Reserve: [llength $reserve] cells held during global placement"

# ---------------------------------------------------------------- first placement
# Timing- and routability-driven, at a density a little above the cells'
# share of the spine's rows after scan and tie cells
set place_density 0.70

global_placement -timing_driven -routability_driven -density $place_density
write_db $build/global_first.odb

# ---------------------------------------------------------------- band crossings
# The first placement's buffers go, and each net that crosses the band gets
# its gap buffer, held while the cells are placed again around them. Nets
# that the second placement takes across the band get theirs after it.
remove_buffers
set gap_buffers [band_crossings $block gap_cross_global FIRM]

# ---------------------------------------------------------------- second placement
global_placement -timing_driven -routability_driven -density $place_density
foreach inst $gap_buffers {
  $inst setPlacementStatus PLACED
}
band_crossings $block gap_cross_second PLACED
foreach inst $reserve {
  odb::dbInst_destroy $inst
}

# Buffers from the timing-driven passes join the supply nets
global_connect

# ---------------------------------------------------------------- timing
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# ---------------------------------------------------------------- results
write_db $build/global.odb
