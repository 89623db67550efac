# ============================================================================
# settings.tcl : gcr_top floorplan, grid and placement settings
# ============================================================================

# ---------------------------------------------------------------- macros
# Estimator SRAMs from the kit, and the partition by its own views: LEF,
# slow and fast Liberty
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set part_master gcr_part
set part_views  [file dirname $build]/gcr_part/views
set macro_views [list \
  [list \
    $sram_dir/lef/$sram_master.lef \
    $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib \
    $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib] \
  [list \
    $part_views/$part_master.lef \
    $part_views/${part_master}_slow.lib \
    $part_views/${part_master}_fast.lib]]

# ---------------------------------------------------------------- floorplan
# The outline was fixed at RTL freeze from the synthesized area at 54%
# utilization. The channel between the partitions of a row is 62 Metal2
# tracks wide.
set die_width     1881.60
set die_height    2268.00
set utilization    0.54
set channel       29.76
set halo          10.00
set halo_pin_edge  3.78
set part_halo      3.78
# The die margin holds the core ring of the power grid
set die_margin_x  11.52
set die_margin_y  11.34

# Partition places: row and column of each copy of the partition
set part_places {
  0 {north west}
  1 {north east}
  2 {south west}
  3 {south east}
}

# Estimator SRAMs: SRAM p holds the lines of partition p. The SRAMs stand
# in two stacks of two at the spine's ends, the north one of a stack in MX
# and the south one in R0, both with pins on their strip.
set sram_places {
  0 {north west}
  1 {north east}
  2 {south west}
  3 {south east}
}

# ---------------------------------------------------------------- centre column
# Units shared by both rows. Their port and boundary registers, the
# estimator's read registers, the link receivers and tie cells stay free,
# so that they sit at their pins and loads. The shared units take less of
# the column's rows than the spine's average, because at the spine's
# density their own nets filled the strips' horizontal tracks.
set column_utilization 0.45
set column_units {u_seq u_merge u_cfg_send u_cfg_take u_rate u_regs u_status_cdc u_status_count u_reset_sync u_gates}
set column_free  {u_merge/g_link* u_rate/u_mem* u_rate/holding*}

proc column_insts {block} {
  global column_units column_free
  set insts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match sg13g2_tie* [$master getName]]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[lindex [split $name /] 0] ni $column_units} {
      continue
    }
    set free 0
    foreach pattern $column_free {
      if {[string match $pattern $name]} {
        set free 1
      }
    }
    if {!$free && [$master isSequential] && [at_boundary $inst]} {
      set free 1
    }
    if {!$free && ![$master isSequential] && [feeds_free_register $inst]} {
      set free 1
    }
    if {!$free} {
      lappend insts $inst
    }
  }
  return $insts
}

# A gate whose output goes only to the data pins of free registers, such as
# the load-enable gate in front of an SRAM's holding register, stays with
# its register at the pin edge
proc feeds_free_register {inst} {
  global column_free
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} {
        continue
      }
      set name [string map {\\ {}} [[$load getInst] getName]]
      set matched 0
      foreach pattern $column_free {
        if {[string match $pattern $name]} {
          set matched 1
        }
      }
      if {!$matched || [[$load getMTerm] getName] ne "D"} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}

# A register with a port or a partition pin on one of its nets
proc at_boundary {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}

# ---------------------------------------------------------------- pins
# West and east edges on Metal3 across the spine, north and south edges on
# Metal2 and Metal4 at the channel mouths
set pin_layer_side  Metal3
set pin_layers_end  {Metal2 Metal4}
set pin_width       0.20
set pin_length      0.80

# Each edge's ports in order: west and east from north to south, north and
# south from west to east
proc pin_groups {block} {
  set north_lines {}
  set south_lines {}
  set sample_bits [llength [lsearch -all -glob [pin_names $block] {smp_data*}]]
  for {set bit 0} {$bit < $sample_bits} {incr bit} {
    if {$bit < $sample_bits / 2} {
      lappend north_lines "smp_data\[$bit\]"
    } else {
      lappend south_lines "smp_data\[$bit\]"
    }
  }

  set bus {}
  lappend bus hclk hresetn hsel hwrite hready
  lappend bus {*}[bus_bits $block htrans] {*}[bus_bits $block hsize]
  lappend bus {*}[bus_bits $block haddr] {*}[bus_bits $block hwdata]
  lappend bus hreadyout hresp {*}[bus_bits $block hrdata]

  set scan {}
  lappend scan scan_en test_mode
  foreach in [bus_bits $block scan_in] out [bus_bits $block scan_out] {
    lappend scan $in $out
  }

  set detections {}
  lappend detections det_ready det_valid {*}[lreverse [bus_bits $block det_data]]
  lappend detections las_code_sel las_trigger

  return [list \
    west_north $north_lines \
    west_clock {smp_valid clk_smp rst_smp_n} \
    west_south $south_lines \
    east_north $detections \
    north $bus \
    south $scan]
}

# Port names of the block
proc pin_names {block} {
  set names {}
  foreach bterm [$block getBTerms] {
    lappend names [$bterm getName]
  }
  return $names
}

# Bits of one bus, lowest first
proc bus_bits {block bus} {
  set bits {}
  set index 0
  while {[$block findBTerm "$bus\[$index\]"] ne "NULL"} {
    lappend bits "$bus\[$index\]"
    incr index
  }
  return $bits
}

# ---------------------------------------------------------------- routing
# Signals use Metal1 to Metal5, with Metal1 for pin access only, as in the
# partition. The channels carry the bus and the scan pins on Metal2 and
# Metal4 alone, so those layers keep more of their capacity than in the
# partition. A region adjustment can only lower capacity here, so the
# layers' own adjustments are set for the channels. Metal3 keeps more than
# in the partition too, because the shared units in the centre column need
# horizontal tracks across the strips' 132 um.
set top_layer      Metal5
set supply_layer   TopMetal2
set signal_layers  Metal2-Metal5
set layer_adjustments {
  Metal2 0.30
  Metal3 0.30
  Metal4 0.10
  Metal5 0.15
}

# ---------------------------------------------------------------- centre column hold
# Legalization can push a column cell at the column's edge a few um out,
# since the rows beside it are full. Such a cell trades places with the
# nearest other cell of its row inside the column, and the row is
# legalized again.
proc hold_column {block} {
  set dbu [$block getDbUnitsPerMicron]
  foreach name {column_x0 column_x1} {
    set $name [expr {round([[odb::dbDoubleProperty_find $block $name] getValue] * $dbu)}]
  }
  set outside {}
  set inside {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set within [expr {[$box xMin] >= $column_x0 && [$box xMax] <= $column_x1}]
    if {[odb::dbIntProperty_find $inst column_cell] ne "NULL"} {
      if {!$within} {
        lappend outside $inst
      }
    } elseif {$within} {
      dict lappend inside [$box yMin] $inst
    }
  }
  foreach inst $outside {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    dict for {row_y others} $inside {
      foreach other $others {
        set distance [expr {abs([lindex [$other getLocation] 0] - $x) + 4 * abs($row_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "no cell inside the centre column to trade with [$inst getName]"
    }
    lassign [$best getLocation] other_x other_y
    set other_orient [$best getOrient]
    $best setLocation $x $y
    $best setOrient [$inst getOrient]
    $inst setLocation $other_x $other_y
    $inst setOrient $other_orient
    dict set inside $other_y [lsearch -all -inline -not -exact [dict get $inside $other_y] $best]
  }
  puts "Centre column: [llength $outside] cells traded back into it"
  if {[llength $outside] > 0} {
    detailed_placement
  }
}
