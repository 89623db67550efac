# ============================================================================
# area_by_kind.tcl : standard-cell area of a level by region and kind
# ============================================================================
#
# usage: AREA_DB=DB [AREA_X0=700 AREA_X1=1180] openroad -exit scripts/area_by_kind.tcl
#
# Sums the area of the placed standard cells, fill, decap and tap cells
# aside, in four regions by the cell's centre: west (x < 300 um), centre
# (AREA_X0 to AREA_X1), east (x > 1,580 um) and mid (the rest). A cell is a
# delay cell by its master, a clock tree cell when its instance or master
# name holds "clk", and otherwise a buffer, an inverter or logic. Then it
# counts the clock tree cells of the centre by master. Written for the top,
# whose centre column and corridor lie between 700 and 1,180 um.

read_db $::env(AREA_DB)
set x0 [expr {[info exists ::env(AREA_X0)] ? double($::env(AREA_X0)) : 700.0}]
set x1 [expr {[info exists ::env(AREA_X1)] ? double($::env(AREA_X1)) : 1180.0}]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

array set area {}
array set count {}
array set clock_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore]} {
    continue
  }
  set name [$master getName]
  if {[string match "*fill*" $name] || [string match "*decap*" $name] || [string match "*tap*" $name]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {$x > $x0 && $x < $x1} {
    set region centre
  } elseif {$x < 300} {
    set region west
  } elseif {$x > 1580} {
    set region east
  } else {
    set region mid
  }
  if {[string match "sg13g2_dly*" $name]} {
    set kind delay
  } elseif {[string match "*clk*" [$inst getName]] || [string match "*clk*" $name]} {
    set kind clock
    if {$region eq "centre"} {
      if {![info exists clock_masters($name)]} {
        set clock_masters($name) 0
      }
      incr clock_masters($name)
    }
  } elseif {[string match "sg13g2_buf*" $name]} {
    set kind buffer
  } elseif {[string match "sg13g2_inv*" $name]} {
    set kind inverter
  } else {
    set kind logic
  }
  set key "$region,$kind"
  if {![info exists area($key)]} {
    set area($key)  0.0
    set count($key) 0
  }
  set area($key) [expr {$area($key) + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  incr count($key)
}
foreach key [lsort [array names area]] {
  puts [format "AREA %-16s %7d cells %10.0f um2" $key $count($key) $area($key)]
}
foreach name [lsort [array names clock_masters]] {
  puts [format "CLOCK centre %-16s %5d" $name $clock_masters($name)]
}
