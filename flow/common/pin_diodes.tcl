# ============================================================================
# pin_diodes.tcl : antenna diodes beside listed input pins
# ============================================================================
#
# OpenROAD's antenna check leaves out an SRAM input's wiring inside the
# macro (the ANTENNAPARTIALMETALAREA of its LEF, about 55 of ratio on
# Metal2), and counts the driver's diffusion from the layer where the
# router joins it. The stricter antenna deck of doc/integration.rst,
# section 11, counts neither, and reads a few such gates over the limit
# of 200 where sign-off's check passes. Each list names those pins, one
# "instance pin" a line, with the deck's figure in a comment.
#
# place_pin_diodes puts an sg13g2_antennanp on each listed pin's net, beside
# the pin, and returns the nets. The caller legalizes the diodes and
# routes the nets again.

proc place_pin_diodes {list_file} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set height [[lindex [$block getRows] 0] getSite]
  set height [$height getHeight]

  set file [open $list_file]
  set nets {}
  set number 0
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }

    # Instance names keep their escaped brackets, so the line is split
    # by pattern and not read as a Tcl list
    if {![regexp {^(\S+)\s+(\S+)$} $line -> inst_name pin_name]} {
      error "pin_diodes: unreadable line in $list_file: $line"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "pin_diodes: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      error "pin_diodes: $inst_name has no connected input $pin_name"
    }
    set net [$iterm getNet]

    # An SRAM's pins lie on one edge, so the diode starts just outside it,
    # and the legalizer takes it to the nearest free site
    set box [$iterm getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMax] >= [[$inst getBBox] yMax]} {
      set y [$box yMax]
    } else {
      set y [expr {[$box yMin] - $height}]
    }
    set diode [odb::dbInst_create $block $master pin_diode_$number]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    puts [format "Diode pin_diode_%d on %s for %s/%s" $number [$net getName] $inst_name $pin_name]
    lappend nets $net
    incr number
  }
  close $file
  return $nets
}
