# ============================================================================
# part_gates.tcl : the partition's gate areas on its master's inputs
# ============================================================================
#
# Shared by flow/gcr_top/part_antenna.tcl and eco/gcr_top_antenna.tcl,
# after flow/common/open.tcl. annotate_part_gates reads a routed partition
# database in a session of its own (flow/gcr_part/antenna_table.tcl),
# writes its table to part_antenna.txt in the build folder, and gives each
# input of the partition master that drives a gate the gate area behind
# it, so that check_antennas and repair_antennas count those gates.

proc annotate_part_gates {part_db} {
  global build part_master
  set table $build/part_antenna.txt
  exec env ANTENNA_DB=$part_db ANTENNA_TABLE=$table \
    openroad -no_init -no_splash -exit -threads 1 flow/gcr_part/antenna_table.tcl \
    > $build/logs/part_antenna_table.log 2>@1

  set master [[ord::get_db] findMaster $part_master]
  set annotated 0
  set file [open $table]
  while {[gets $file line] >= 0} {
    lassign $line name area
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL" || [$mterm getIoType] ne "INPUT"} {
      error "$name of the table is no input of $part_master"
    }
    if {$area > 0} {
      [$mterm createDefaultAntennaModel] addGateAreaEntry $area
      incr annotated
    }
  }
  close $file
  puts "Partition inputs with a gate area: $annotated"
}
