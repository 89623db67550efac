# ============================================================================
# global.tcl : gcr_top global placement with the centre column
# ============================================================================

set stage_input $::env(BUILD_DIR)/pdn.odb
source flow/common/open.tcl

set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# ---------------------------------------------------------------- first placement
# Timing- and routability-driven, at a density a little above the cells'
# share of the spine's rows after scan and tie cells
set place_density 0.70

global_placement -timing_driven -routability_driven -density $place_density
write_db $build/global_first.odb

# ---------------------------------------------------------------- centre column
# Placement regions failed here as in the partition: a region of the
# spine's height counted more fixed area than its own and diverged, and one
# of the core's height put column cells on the partitions. The shared
# units' cells are therefore moved into the column after the first
# placement, keeping their order, and held there while the rest is placed
# again around them.
foreach name {column_x0 column_x1 column_margin band_y0 band_y1 corridor_x0 corridor_x1} {
  set property [odb::dbDoubleProperty_find $block $name]
  if {$property eq "NULL"} {
    error "the floorplan gives no $name"
  }
  set $name [$property getValue]
}
set column_cells {}
foreach inst [$block getInsts] {
  if {[odb::dbIntProperty_find $inst column_cell] ne "NULL"} {
    lappend column_cells $inst
  }
}
if {[llength $column_cells] == 0} {
  error "the floorplan marks no centre column cells"
}

# Each cell's x and y follow its share of the column cells' area to its
# west and to its south after the first placement, across the column's
# rows less a margin for legalization in the strips. In the band the column
# is the corridor. Order and neighbourhood are kept, at an even density.
set column_dx0 [expr {round(($column_x0 + $column_margin) * $dbu)}]
set column_dx1 [expr {round(($column_x1 - $column_margin) * $dbu)}]
set column_cells [lmap inst $column_cells {expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]}}]

set rows {}
set row_width 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [expr {max([$box xMin], $column_dx0)}]
  set x1 [expr {min([$box xMax], $column_dx1)}]
  if {$x1 > $x0} {
    lappend rows [list [$box yMin] $x0 $x1]
    incr row_width [expr {$x1 - $x0}]
  }
}
set rows [lsort -integer -index 0 $rows]

set column_area 0.0
foreach inst $column_cells {
  set master [$inst getMaster]
  set column_area [expr {$column_area + double([$master getWidth]) * [$master getHeight]}]
}
foreach axis {0 1} {
  set order {}
  foreach inst $column_cells {
    lappend order [list [lindex [$inst getLocation] $axis] $inst]
  }
  set before 0.0
  foreach item [lsort -integer -index 0 $order] {
    set inst [lindex $item 1]
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set share($axis,$inst) [expr {($before + $area / 2) / $column_area}]
    set before [expr {$before + $area}]
  }
}
foreach inst $column_cells {
  set reach [expr {$share(1,$inst) * $row_width}]
  set summed 0
  foreach row $rows {
    lassign $row row_y x0 x1
    incr summed [expr {$x1 - $x0}]
    if {$summed >= $reach} {
      break
    }
  }
  set x [expr {$x0 + $share(0,$inst) * ($x1 - $x0 - [[$inst getMaster] getWidth])}]
  $inst setLocation [expr {round($x)}] $row_y
}

# The column cells are legalized alone: the other cells are held at the
# core's west edge, and the strips beside the column are blocked meanwhile
set others {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [odb::dbIntProperty_find $inst column_cell] eq "NULL"} {
    lassign [$inst getLocation] x y
    lappend others [list $inst $x $y]
    $inst setLocation [$core xMin] $y
    $inst setPlacementStatus FIRM
  }
}
set sides [list \
  [odb::dbBlockage_create $block [$core xMin] [$core yMin] [expr {round($column_x0 * $dbu)}] [$core yMax]] \
  [odb::dbBlockage_create $block [expr {round($column_x1 * $dbu)}] [$core yMin] [$core xMax] [$core yMax]]]
detailed_placement
foreach blockage $sides {
  odb::dbBlockage_destroy $blockage
}
foreach item $others {
  lassign $item inst x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
}
puts [format "Centre column: %d cells in %d rows, %.0f%% of the rows' width" \
  [llength $column_cells] [llength $rows] [expr {100.0 * $column_area / $row_width / [[[lindex [$block getRows] 0] getBBox] dy]}]]

# ---------------------------------------------------------------- second placement
foreach inst $column_cells {
  $inst setPlacementStatus FIRM
}
global_placement -timing_driven -routability_driven -density $place_density
foreach inst $column_cells {
  $inst setPlacementStatus PLACED
}
strip_sides $block

# Buffers from the timing-driven passes join the supply nets
global_connect

# ---------------------------------------------------------------- timing
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# ---------------------------------------------------------------- results
write_db $build/global.odb
