# ============================================================================
# antenna_table.tcl : gate area behind each gcr_part input
# ============================================================================
#
# The partition's abstract carries no antenna values, so the level above
# sees no gate behind a partition input and puts no diode on its wires.
# Each input's port diode inside the partition does not help there either:
# on run 96's top the router had joined one (smp_data[24]) to its pin only
# through Metal4, and the stricter antenna deck found the gate beside that
# pin at a Metal3 ratio of 553 (doc/integration.rst, section 11).
#
# Reads ANTENNA_DB, a routed partition database, and writes ANTENNA_TABLE:
# one line for each input, its name and the gate area in um2 of the
# partition's cells that it drives, diodes left out. The gate areas are the
# kit's ANTENNAGATEAREA values in its cell LEF.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# ---------------------------------------------------------------- kit gate areas
set lef [open $platform/lef/sg13g2_stdcell.lef]
set text [read $lef]
close $lef
set gate_area [dict create]
set macro ""
set pin ""
foreach line [split $text "\n"] {
  if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
    set macro $name
  } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area]} {
    if {![dict exists $gate_area $macro/$pin]} {
      dict set gate_area $macro/$pin $area
    }
  }
}

# ---------------------------------------------------------------- inputs
read_db $::env(ANTENNA_DB)
set block [ord::get_db_block]
set table [open $::env(ANTENNA_TABLE) w]
set inputs 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set area 0.0
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master getName] eq "sg13g2_antennanp"} {
      continue
    }
    set key [$master getName]/[[$iterm getMTerm] getName]
    if {![dict exists $gate_area $key]} {
      error "no ANTENNAGATEAREA for $key behind input [$bterm getName]"
    }
    set area [expr {$area + [dict get $gate_area $key]}]
  }
  puts $table [format "%s %.4f" [$bterm getName] $area]
  incr inputs
}
close $table
puts "Gate areas of $inputs inputs written to $::env(ANTENNA_TABLE)"
