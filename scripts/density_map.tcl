# ============================================================================
# density_map.tcl : cell density of a placed level in square tiles
# ============================================================================
#
# usage: DENSITY_DB=DB [DENSITY_TILE=36] openroad -exit scripts/density_map.tcl
#
# Prints one line per tile row, north first, with one digit per tile: the
# tenths of its rows' area that standard cells take, fill cells left out
# (9 for 90% and more, '.' for a tile without rows).

read_db $::env(DENSITY_DB)
set tile  [expr {[info exists ::env(DENSITY_TILE)] ? double($::env(DENSITY_TILE)) : 36.0}]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- row area
array set rows {}
set site_width 0.48
foreach row [$block getRows] {
  set box [$row getBBox]
  set height [expr {[$box dy] / double($dbu)}]
  set y [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $tile)}]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x [expr {round($site_width * $dbu)}]} {
    set key "[expr {int($x / double($dbu) / $tile)}],$y"
    if {![info exists rows($key)]} {
      set rows($key) 0.0
    }
    set rows($key) [expr {$rows($key) + $site_width * $height}]
  }
}

# ---------------------------------------------------------------- cell area
array set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match sg13g2_fill* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $tile)}],[expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $tile)}]"
  if {![info exists cells($key)]} {
    set cells($key) 0.0
  }
  set cells($key) [expr {$cells($key) + [$box getDX] * double([$box getDY]) / $dbu / $dbu}]
}

# ---------------------------------------------------------------- map
set x_count 0
set y_values {}
foreach key [array names rows] {
  lassign [split $key ,] x y
  set x_count [expr {max($x_count, $x + 1)}]
  lappend y_values $y
}
foreach y [lsort -integer -decreasing -unique $y_values] {
  set line ""
  for {set x 0} {$x < $x_count} {incr x} {
    set key "$x,$y"
    if {![info exists rows($key)] || $rows($key) < 100.0} {
      append line "."
      continue
    }
    set used [expr {[info exists cells($key)] ? $cells($key) : 0.0}]
    append line [expr {min(9, int(10.0 * $used / $rows($key)))}]
  }
  puts [format "%7.1f %s" [expr {$y * $tile}] $line]
}
