# ============================================================================
# handoff_sdc.tcl : stand-alone SDC of one level, mode and corner
# ============================================================================
#
# usage: SDC_STEP=write|check SDC_LEVEL=gcr_part|gcr_top SDC_MODE=func|shift \
#          SDC_CORNER=slow|fast SDC_DB=ODB SDC_SPEF=SPEF SDC_VIEWS=FOLDER \
#          SDC_IN=SDC SDC_OUT=SDC SDC_FIGURES=FILE \
#          openroad -no_init -no_splash -exit scripts/handoff_sdc.tcl
#
# The flow's SDC files set every port budget through at_mean_arrival, the
# sign-off tool's procedure, which names the clock pin of the register
# nearest the mean clock arrival of the layout's registers, and they hold
# the test pins by case analysis only when SIGNOFF_MODE is set. For chip
# integration neither may remain.
#
# write: reads the final database with the corner's SPEF and Liberty (for
#   the top, the partition's view at that corner), reads SDC_IN as sign-off
#   does (SIGNOFF_MODE set, the tree built) and writes SDC_OUT: SDC_IN with
#   the procedure's file no longer read, each at_mean_arrival replaced by
#   the clock and reference pin that it chose in this session, the case
#   analysis unconditional and the clocks propagated. The worst setup and
#   hold slack of the session go to SDC_FIGURES.
# check: a new session on the same files that reads SDC_OUT alone, without
#   the procedure, SIGNOFF_MODE or any other file. It fails where SDC_OUT
#   reads another file, names the procedure, the environment or a condition,
#   where a reference pin is not found, and where the worst setup or hold
#   slack differs from the write session's by more than 0.5 ps.

set step   $::env(SDC_STEP)
set level  $::env(SDC_LEVEL)
set mode   $::env(SDC_MODE)
set corner $::env(SDC_CORNER)

set failures {}

# ---------------------------------------------------------------- views and layout
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib
if {$level eq "gcr_top"} {
  read_liberty $::env(SDC_VIEWS)/gcr_part_$corner.lib
}
read_db $::env(SDC_DB)
read_spef $::env(SDC_SPEF)
sta::set_recovery_removal_checks_enabled 1

proc worst {} {
  list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

if {$step eq "write"} {
  # -------------------------------------------------------------- as sign-off reads it
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(SDC_IN)
  lassign [worst] setup hold

  # The reference pin that each clock's at_mean_arrival chose
  set chosen [dict create]
  foreach key [array names ::clock_arrival::chosen] {
    regexp {^([^,]+),(.*)$} $key -> clock label
    if {[dict exists $chosen $clock] && [dict get $chosen $clock] ne $label} {
      lappend failures "at_mean_arrival chose two pins for $clock"
    }
    dict set chosen $clock $label
  }

  # -------------------------------------------------------------- the stand-alone text
  set file [open $::env(SDC_IN)]
  set lines [split [read $file] \n]
  close $file
  if {[lindex $lines end] eq ""} {
    set lines [lrange $lines 0 end-1]
  }
  set text {}
  set inside 0
  set done_source 0
  foreach line $lines {
    if {[regexp {^source /opt/signoff/sdc\.tcl\s*$} $line]} {
      lappend text "# Port budgets count from the clock pin of the register nearest the mean"
      lappend text "# clock arrival of this layout's registers at this corner, as resolved"
      lappend text "# for this database"
      set done_source 1
      continue
    }
    if {[regexp {^if \{\[info exists ::env\(SIGNOFF_MODE\)\]\} \{\s*$} $line]} {
      set inside 1
      continue
    }
    if {$inside && $line eq "\}"} {
      set inside 0
      continue
    }
    if {$inside} {
      regsub {^  } $line {} line
    }
    while {[regexp {\[at_mean_arrival (\S+)\]} $line whole clock]} {
      if {[dict exists $chosen $clock]} {
        set words "\[list -clock $clock -reference_pin \{[dict get $chosen $clock]\}\]"
      } else {
        set words "\[list -clock $clock\]"
        lappend failures "at_mean_arrival chose no reference pin for $clock"
      }
      set at [string first $whole $line]
      set line [string replace $line $at [expr {$at + [string length $whole] - 1}] $words]
    }
    lappend text $line
  }
  if {$inside} {
    lappend failures "$::env(SDC_IN): the SIGNOFF_MODE condition has no end"
  }
  if {!$done_source} {
    lappend failures "$::env(SDC_IN) does not read the sign-off procedure's file, which this script expects"
  }
  lappend text ""
  lappend text "# ---------------------------------------------------------------- clock tree"
  lappend text "# The layout's clock tree is built; the budgets above count from its pins"
  lappend text "set_propagated_clock \[all_clocks\]"

  set header [list \
    "# ============================================================================" \
    "# [file tail $::env(SDC_OUT)] : $level $mode mode, $corner corner, stand-alone" \
    "# ============================================================================" \
    "#" \
    "# Generated by scripts/handoff_sdc.tcl (make handoff) from $::env(SDC_IN)" \
    "# for $::env(SDC_DB) with $::env(SDC_SPEF). Every port budget's reference pin is" \
    "# the one that this layout gave at this corner; the case analysis of the mode" \
    "# holds unconditionally. Do not edit: write it again from the flow's SDC." \
    "#"]
  dict for {clock label} $chosen {
    lappend header [format "# %s: reference pin %s, mean register clock arrival %.3f ns" \
                      $clock $label [mean_clock_arrival $clock]]
  }
  lappend header [format "# Worst slack in the session that resolved it: setup %.3f ns, hold %.3f ns" $setup $hold]
  lappend header ""
  set file [open $::env(SDC_OUT) w]
  puts $file [join [concat $header $text] \n]
  close $file

  set file [open $::env(SDC_FIGURES) w]
  puts $file [list $setup $hold]
  close $file
  puts [format "FIGURE %s_%s_%s written: setup %.4f ns, hold %.4f ns" $level $mode $corner $setup $hold]
} else {
  # -------------------------------------------------------------- the file alone
  set file [open $::env(SDC_OUT)]
  set content [read $file]
  close $file
  foreach {pattern what} {
    {(^|\n)\s*source\s}                      "reads another file"
    {at_mean_arrival|mean_clock_arrival|clock_arrival::} "names the sign-off procedure"
    {::env|\$env\(}                          "reads the environment"
    {(^|\n)\s*if\s}                          "holds a condition"
  } {
    if {[regexp $pattern $content]} {
      lappend failures "$::env(SDC_OUT) $what"
    }
  }
  if {[info commands at_mean_arrival] ne ""} {
    lappend failures "the check session has the sign-off procedure loaded"
  }
  if {![llength $failures]} {
    if {[catch {read_sdc $::env(SDC_OUT)} message]} {
      lappend failures "$::env(SDC_OUT) does not read alone: $message"
    } else {
      lassign [worst] setup hold
      set file [open $::env(SDC_FIGURES)]
      lassign [read $file] wanted_setup wanted_hold
      close $file
      puts [format "FIGURE %s_%s_%s alone: setup %.4f ns, hold %.4f ns (as resolved: %.4f, %.4f)" \
              $level $mode $corner $setup $hold $wanted_setup $wanted_hold]
      if {abs($setup - $wanted_setup) > 0.0005 || abs($hold - $wanted_hold) > 0.0005} {
        lappend failures [format "%s alone gives setup %.4f ns and hold %.4f ns, against %.4f and %.4f as resolved" \
                            $::env(SDC_OUT) $setup $hold $wanted_setup $wanted_hold]
      }
    }
  }
}

foreach failure $failures {
  puts "FAIL  $level $mode $corner $step: $failure"
}
if {[llength $failures]} {
  puts "RESULT $step FAIL"
  exit 1
}
puts "RESULT $step PASS"
