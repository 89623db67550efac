# ============================================================================
# placed_cells.tcl : cells as placed, by level and kind, and the chip total
# ============================================================================
#
# usage: PART_DB=DB TOP_DB=DB REPORT=FILE openroad -no_init -exit scripts/placed_cells.tcl
#
# Counts the instances of the partition's and the top's final databases by
# master: standard cells by kind (flip-flops, clock gates, latches, tie
# cells, delay cells, buffers and inverters, other logic), antenna diodes,
# fill and macros. The chip's standard cells are the top's plus each
# partition instance's; fill and diodes are given apart, since they carry
# no function. It stops with an error on a missing database or a top that
# holds no partition.

proc fail {text} {
  puts "FAIL placed_cells: $text"
  exit 1
}

foreach name {PART_DB TOP_DB REPORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}

set kinds {flop gate latch tie delay buffer logic diode fill}

proc count_db {path} {
  if {![file exists $path]} {
    fail "$path is missing"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set counts [dict create]
  foreach kind [concat $::kinds macro partition] {
    dict set counts $kind 0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {$name eq "gcr_part"} {
      set kind partition
    } elseif {[$master isBlock]} {
      set kind macro
    } elseif {[string match "sg13g2_fill*" $name] || [string match "sg13g2_decap*" $name]} {
      set kind fill
    } elseif {[string match "sg13g2_antenna*" $name]} {
      set kind diode
    } elseif {[string match "sg13g2_*df*" $name]} {
      set kind flop
    } elseif {[string match "sg13g2_*lgcp*" $name]} {
      set kind gate
    } elseif {[string match "sg13g2_dl*" $name] && ![string match "sg13g2_dlygate*" $name]} {
      set kind latch
    } elseif {[string match "sg13g2_tie*" $name]} {
      set kind tie
    } elseif {[string match "sg13g2_dlygate*" $name]} {
      set kind delay
    } elseif {[string match "sg13g2_buf*" $name] || [string match "sg13g2_inv*" $name]} {
      set kind buffer
    } else {
      set kind logic
    }
    dict incr counts $kind
  }
  odb::dbDatabase_destroy $db
  return $counts
}

proc cells {counts} {
  set total 0
  foreach kind {flop gate latch tie delay buffer logic} {
    incr total [dict get $counts $kind]
  }
  return $total
}

set part [count_db $::env(PART_DB)]
set top  [count_db $::env(TOP_DB)]
set copies [dict get $top partition]
if {$copies == 0} {
  fail "$::env(TOP_DB) holds no instance of gcr_part"
}

set chip [dict create]
foreach kind [concat $kinds macro] {
  dict set chip $kind [expr {[dict get $top $kind] + $copies * [dict get $part $kind]}]
}

set lines {}
lappend lines "placed_cells: $::env(PART_DB) ($copies copies) and $::env(TOP_DB)"
lappend lines [format "%-34s %10s %10s %10s" "Kind" "Partition" "Top" "Chip"]
set labels {flop "Flip-flops" gate "Clock gates" latch "Latches" tie "Tie cells" delay "Delay cells"
            buffer "Buffers and inverters" logic "Other logic"}
foreach {kind label} $labels {
  lappend lines [format "%-34s %10d %10d %10d" $label [dict get $part $kind] [dict get $top $kind] [dict get $chip $kind]]
}
lappend lines [format "%-34s %10d %10d %10d" "Standard cells" [cells $part] [cells $top] [cells $chip]]
lappend lines [format "%-34s %10d %10d %10d" "Antenna diodes" [dict get $part diode] [dict get $top diode] [dict get $chip diode]]
lappend lines [format "%-34s %10d %10d %10d" "Fill cells" [dict get $part fill] [dict get $top fill] [dict get $chip fill]]
lappend lines [format "%-34s %10d %10d %10d" "SRAMs" [dict get $part macro] [dict get $top macro] [dict get $chip macro]]

set out [open $::env(REPORT) w]
foreach line $lines {
  puts $line
  puts $out $line
}
close $out
puts "DONE placed_cells: [cells $chip] standard cells and [dict get $chip macro] SRAMs in the chip"
