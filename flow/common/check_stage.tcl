# ============================================================================
# check_stage.tcl : constraints, macros and supplies of a placed level
# ============================================================================
#
# Fails on a constraint that matches nothing, an unconstrained endpoint, an
# illegal macro placement or a supply pin off the grid. Reads the database
# named by CHECK_DB.

set stage_input $::env(CHECK_DB)
source flow/common/open.tcl

set failures 0
proc fail {message} {
  global failures
  puts "CHECK FAIL: $message"
  incr failures
}

# ---------------------------------------------------------------- unconstrained endpoints
# Scan inputs that nothing drives yet are left out while the chains are
# unstitched; every connected endpoint needs a requirement.
set open_pins 0
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $error 1 end] {
    set pattern [string map {[ {\[} ] {\]}} $name]
    set pin [get_pins -quiet $pattern]
    if {$pin ne "" && [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
      incr open_pins
      continue
    }
    fail "unconstrained endpoint $name"
  }
}
puts "Unconnected endpoint pins left out: $open_pins"

# ---------------------------------------------------------------- constraints matching nothing
foreach sdc [glob flow/$level/*.sdc] {
  if {$sdc ne "flow/$level/func.sdc"} {
    utl::teeStringBegin
    read_sdc $sdc
    append sdc_messages [utl::teeStringEnd]
  }
}
foreach line [split $sdc_messages "\n"] {
  if {[string match {*not found*} $line] || [string match {*ERROR*} $line]} {
    fail "constraint: $line"
  }
}

# ---------------------------------------------------------------- macros
# Fixed, inside the core, on the manufacturing grid, in a legal
# orientation, and clear of each other
set dbu  [$block getDbUnitsPerMicron]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name is turned to [$inst getOrient]"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst &&
        [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
        [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
puts "Macros checked: [llength $macros]"

# ---------------------------------------------------------------- supplies
# Every supply pin is on a net of its kind, and each supply net's grid
# reaches every fixed instance and the block's pins
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $kind} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
puts "Supply pins checked: $supply_pins"

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[llength [$net getBTerms]] == 0} {
    fail "supply net [$net getName] has no block pin"
  }
  utl::teeStringBegin
  check_power_grid -net [$net getName] -floorplanning
  set messages [utl::teeStringEnd]
  if {![string match {*All shapes on net*are connected*} $messages]} {
    fail "supply net [$net getName] has unconnected shapes"
  }
}

# ---------------------------------------------------------------- verdict
if {$failures > 0} {
  error "$failures stage check(s) failed"
}
puts "Stage checks passed"
