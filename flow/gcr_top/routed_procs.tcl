# ============================================================================
# routed_procs.tcl : extraction, snapshots and routing on the routed top
# ============================================================================
#
# Shared by the stages that change the routed top: repair_route.tcl and
# part_antenna.tcl. Each sets route_name, which names the router's reports,
# and sources flow/common/open.tcl first.

# ---------------------------------------------------------------- extraction
# Sign-off extracts the slow corner at 1.12 times the nominal capacitance
# and the fast corner at 0.88 times. The extraction runs on a copy in a
# session of its own (flow/common/extract.tcl).
proc extract {name} {
  global build
  write_db $build/${name}_extract.odb
  exec env EXTRACT_DB=$build/${name}_extract.odb EXTRACT_SPEF=$build/$name.spef \
    openroad -no_init -no_splash -exit -threads 1 flow/common/extract.tcl \
    > $build/logs/${name}_extract.log 2>@1
  file delete $build/${name}_extract.odb
  set spef [open $build/$name.spef]
  set nominal [read $spef]
  close $spef

  # The SPEF names its own path divider, which the reader must use, or
  # pins stay unannotated (STA-1648)
  regexp -line {^\*DIVIDER\s+(\S)} $nominal line divider

  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled [open $build/${name}_$corner.spef w]
    puts -nonewline $scaled [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $nominal]
    close $scaled
    sta::set_path_divider $divider
    read_spef -corner $corner $build/${name}_$corner.spef
    sta::set_path_divider /
    file delete $build/${name}_$corner.spef
  }
  file delete $build/$name.spef
}

proc report_extracted {name} {
  global reports
  puts "Extracted wires, $name"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 -corner slow > $reports/${name}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 > $reports/${name}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.rpt
  set report [open $reports/${name}_electrical.rpt]
  set electrical [regexp -all -line {\(VIOLATED\)} [read $report]]
  close $report
  set setup [sta::worst_slack_cmd max]
  set hold  [sta::worst_slack_cmd min]
  puts [format "%s: setup %.3f ns, hold %.3f ns, %d pins over an electrical limit" \
    $name [expr {$setup * 1e9}] [expr {$hold * 1e9}] $electrical]
  return [list $setup $hold $electrical]
}

# ---------------------------------------------------------------- connectivity
# Each net's pins and each cell's master and place, so that a round can
# route again exactly the nets that its repair changed
proc snapshot {} {
  global block
  set state [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                         {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# ---------------------------------------------------------------- routing
proc route_nets {} {
  global reports build route_name
  detailed_route \
    -output_drc           $reports/${route_name}_drc.rpt \
    -output_maze          $build/logs/${route_name}_maze.log \
    -drc_report_iter_step 5 \
    -droute_end_iter      30 \
    -verbose              1
}

# Each antenna repair moves wires, so the router runs again after it, with
# every placed cell held so that only the diodes are placed. The repair
# runs on a route with violations too, since the router's next run
# clears them.
proc route {} {
  global fill_cells
  route_nets
  set rounds 0
  while {[check_antennas] > 0 && $rounds < 3} {
    remove_fillers
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    filler_placement $fill_cells
    global_connect
    route_nets
    incr rounds
  }
}
