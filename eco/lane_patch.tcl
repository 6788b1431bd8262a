# Netlist patch of the late change on the frozen lane, as edits of the change stage
# The data file lists the changed registers, the new cells of their cones and the frozen nets at
# the cones' leaves. It is written by eco/lane_cone.py and proved on the frozen netlist there.
# The stage sources this file at its top level and reads its own variables after it, so the
# edits run in a procedure of their own.
namespace eval lane_patch {}

# The database keeps a bracket in a cell name escaped, as in u_combine.c3_request\[27\]$_DFF_P_
proc lane_patch::db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Cells as our cell report counts them: no taps, fill, decaps or macros
proc lane_patch::counted_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc lane_patch::inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Registers, clock and scan-enable cells, ties, taps and macros
proc lane_patch::protected_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TIE|TAPCELL|DECAP|FILLER)} [$master getName]]
      || [regexp {^(clkbuf|clkfeed|clkload|scan_en|scan_out)} [$inst getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# No input pin or port on the net
proc lane_patch::unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      return 0
    }
  }
  return 1
}

# Largest slew at the pins that a cell drives, in ps
proc lane_patch::load_slew {inst} {
  set slew 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load getIoType] eq "OUTPUT"} {
        continue
      }
      set pin "[string map {\\ {}} [[$load getInst] getName]]/[[$load getMTerm] getName]"
      set pin_slew [get_property [get_pins $pin] slew_max]
      if {[string is double -strict $pin_slew]} {
        set slew [expr {max($slew, $pin_slew)}]
      }
    }
  }
  return $slew
}

# Next larger size of a master's function in its own flavour, leaving out the cells not to use
proc lane_patch::larger_master {master} {
  if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_(L|R|SL)$} [$master getName] -> stem drive strong flavour]} {
    return ""
  }
  set best ""
  set best_drive ""
  foreach candidate [[$master getLib] getMasters] {
    set name [$candidate getName]
    if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_(L|R|SL)$} $name -> other_stem other_drive other_strong other_flavour]
        || $other_stem ne $stem || $other_flavour ne $flavour || $other_drive <= $drive} {
      continue
    }
    set usable 1
    foreach pattern $::env(DONT_USE) {
      if {[string match $pattern $name]} {
        set usable 0
      }
    }
    if {$usable && ($best eq "" || $other_drive < $best_drive)} {
      set best $candidate
      set best_drive $other_drive
    }
  }
  return $best
}

proc lane_patch::run {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set patch_data build/eco/harq_lane/patch/lane_patch_data.tcl
  if {[info exists ::env(ECO_PATCH_DATA)]} {
    set patch_data $::env(ECO_PATCH_DATA)
  }
  if {![file exists $patch_data]} {
    error "lane_patch: no patch data at $patch_data (make eco-patch)"
  }
  source $patch_data

  # Frozen size, checked against the netlist that the patch was found on
  set cells_before 0
  foreach inst [$block getInsts] {
    incr cells_before [counted_cell $inst]
  }
  if {$cells_before != $patch_frozen_netlist_cells} {
    error "lane_patch: the database has $cells_before cells, the netlist that the patch was found on\
      $patch_frozen_netlist_cells; run make eco-patch on this database"
  }

  # Frozen nets at the leaves
  set nets [dict create]
  foreach leaf $patch_leaves {
    lassign $leaf local kind name pin
    if {$kind eq "port"} {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "lane_patch: leaf $local: no port $name"
      }
      set net [$bterm getNet]
    } else {
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} {
        error "lane_patch: leaf $local: no cell $name"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getIoType] ne "OUTPUT"} {
        error "lane_patch: leaf $local: $name ([[$inst getMaster] getName]) has no output $pin"
      }
      set net [$iterm getNet]
    }
    if {$net eq "NULL"} {
      error "lane_patch: leaf $local: $name $pin drives no net"
    }
    dict set nets $local $net
  }

  # Masters and names
  foreach cell $patch_cells {
    lassign $cell name master source pins
    set lib_master [$db findMaster $master]
    if {$lib_master eq "NULL"} {
      error "lane_patch: $name ($source): no master $master in the database's libraries"
    }
    if {[$block findInst $name] ne "NULL"} {
      error "lane_patch: a cell named $name already exists"
    }
    set signal_pins {}
    foreach mterm [$lib_master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend signal_pins [$mterm getName]
      }
    }
    if {[lsort $signal_pins] ne [lsort [dict keys $pins]]} {
      error "lane_patch: $name ($source): pins [lsort [dict keys $pins]] against $master's [lsort $signal_pins]"
    }
  }

  # New nets and cells
  set added {}
  foreach cell $patch_cells {
    lassign $cell name master source pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    dict for {pin local} $pins {
      if {![dict exists $nets $local]} {
        if {[$block findNet $local] ne "NULL"} {
          error "lane_patch: a net named $local already exists"
        }
        dict set nets $local [odb::dbNet_create $block $local]
      }
      [$inst findITerm $pin] connect [dict get $nets $local]
    }
    lappend added $inst
  }

  # Data pins of the changed registers
  # SDFHx1 has the same QN-only output and next state as the synthesized DFFHQNx1 with SE at 0,
  # so the ECO netlist's data function goes onto D as it is. Hold delay cells that serve one D
  # pin alone stay in front of it, and the new cone drives the first of them.
  set old_nets {}
  set moved_pins 0
  foreach entry $patch_registers {
    lassign $entry register local
    set inst [$block findInst [db_name $register]]
    if {$inst eq "NULL"} {
      error "lane_patch: no register $register"
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFHx|DFFHQNx)} $master]} {
      error "lane_patch: register $register is a $master, not a QN-only rising-edge flop"
    }
    set pin [$inst findITerm D]
    while {1} {
      set net [$pin getNet]
      if {$net eq "NULL"} {
        error "lane_patch: [[$pin getInst] getName]/D is not connected"
      }
      set drivers {}
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          lappend drivers $iterm
        } else {
          incr loads
        }
      }
      set driver [lindex $drivers 0]
      if {[llength $drivers] == 1 && $loads == 1 && ![llength [$net getBTerms]]
          && [regexp {^HB} [[[$driver getInst] getMaster] getName]]} {
        set pin [[$driver getInst] findITerm A]
        continue
      }
      break
    }
    $pin disconnect
    $pin connect [dict get $nets $local]
    lappend old_nets [$net getName]
    incr moved_pins
  }

  # Placement of the new cells
  # Each cell goes to the mean of the pins it drives and the frozen cells it reads, so that cells
  # next to the registers are placed first. The change stage legalizes them.
  set unplaced $added
  set placed [dict create]
  while {[llength $unplaced]} {
    set waiting {}
    foreach inst $unplaced {
      set points {}
      set ready 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          set new [expr {[lsearch -exact $added $other_inst] >= 0}]
          if {[$iterm getIoType] eq "OUTPUT"} {
            if {$new && ![dict exists $placed [$other_inst getName]]} {
              set ready 0
            } else {
              lappend points [inst_center $other_inst]
            }
          } elseif {[$other getIoType] eq "OUTPUT" && !$new} {
            lappend points [inst_center $other_inst]
          }
        }
      }
      if {!$ready} {
        lappend waiting $inst
        continue
      }
      if {![llength $points]} {
        error "lane_patch: [$inst getName] has no placed neighbour"
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      set master [$inst getMaster]
      set x [expr {round($sum_x / [llength $points] - [$master getWidth] / 2.0)}]
      set y [expr {round($sum_y / [llength $points] - [$master getHeight] / 2.0)}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
    if {[llength $waiting] == [llength $unplaced]} {
      error "lane_patch: [llength $waiting] new cells wait on each other for a place"
    }
    set unplaced $waiting
  }

  # Drive of the new cells
  # ABC sized the ECO netlist without wires, so a few of its drivers are too weak for loads that
  # lie far apart in the lane. A new cell whose loads see more than 250 ps on placement
  # estimates takes the next larger size of its function, up to three times; the cells' own
  # limit is 320 ps.
  estimate_parasitics -placement
  set slew_target 250.0
  set upsized {}
  foreach inst $added {
    for {set step 0} {$step < 3 && [load_slew $inst] > $slew_target} {incr step} {
      set larger [larger_master [$inst getMaster]]
      if {$larger eq ""} {
        break
      }
      $inst swapMaster $larger
      lappend upsized [$inst getName]
    }
  }
  set slew_left 0
  foreach inst $added {
    if {[load_slew $inst] > $slew_target} {
      puts [format "lane_patch: %s (%s) still drives %.0f ps" [$inst getName] [[$inst getMaster] getName] \
        [load_slew $inst]]
      incr slew_left
    }
  }
  puts "lane_patch: [llength [lsort -unique $upsized]] new cells upsized, $slew_left still over\
    [format %.0f $slew_target] ps"

  # Frozen drivers of new loads
  # A new cell can hang on a frozen net far from that net's driver, and a weak driver then
  # reaches it with too much slew. Routed, flops' QN pins gave new cells' inputs up to 371 ps at
  # SS, against the cells' 320 ps, over 21 to 71 um, where the placement estimate had stayed under
  # 250 ps. Where a frozen cell drives new loads and one of them lies more than 20 um away or
  # sees more than 250 ps on the estimate, the net's new loads get a BUFx4 of their own beside
  # the driver. The buffer is made in the database, since insert_buffer stops on the estimated
  # parasitics during the change stage's incremental global route (EST-0104).
  set added_names [lmap inst $added {$inst getName}]
  set dbu [$block getDbUnitsPerMicron]
  set far_distance 20.0
  set new_loads [dict create]
  set far_nets [dict create]
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver ""
      foreach net_iterm [$net getITerms] {
        if {[$net_iterm getIoType] eq "OUTPUT"} {
          set driver [$net_iterm getInst]
        }
      }
      if {$driver eq "" || [$driver getName] in $added_names} {
        continue
      }
      dict lappend new_loads [$net getName] [$inst getName]/[[$iterm getMTerm] getName]
      set pin_slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
      lassign [inst_center $inst] x y
      lassign [inst_center $driver] driver_x driver_y
      set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
      if {$distance > $far_distance || ([string is double -strict $pin_slew] && $pin_slew > $slew_target)} {
        dict set far_nets [$net getName] 1
      }
    }
  }
  set drive_master BUFx4_ASAP7_75t_$::env(PRIMARY_VT)
  set index 0
  foreach net_name [lsort [dict keys $far_nets]] {
    set pins [dict get $new_loads $net_name]
    set net [$block findNet $net_name]
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm getIoType] eq "OUTPUT"} {
        lassign [inst_center [$net_iterm getInst]] x y
      }
    }
    set pins [lsort -unique $pins]
    foreach pin $pins {
      set new_load [lindex [split $pin /] 0]
      if {[$block findInst $new_load] eq "NULL"} {
        error "lane_patch: no new cell for $pin"
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $drive_master] eco_drive_$index]
    set drive_net [odb::dbNet_create $block eco_drive_net_$index]
    foreach pin $pins {
      lassign [split $pin /] load_name load_pin
      set load_iterm [[$block findInst $load_name] findITerm $load_pin]
      $load_iterm disconnect
      $load_iterm connect $drive_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $drive_net
    set box [$buffer getBBox]
    $buffer setLocation [expr {round($x - [$box getDX] / 2.0)}] [expr {round($y - [$box getDY] / 2.0)}]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    puts "lane_patch: eco_drive_$index for [llength $pins] new loads of $net_name: [join $pins {, }]"
    incr index
  }
  puts "lane_patch: $index frozen nets with far new loads, each with a buffer beside its driver"

  # Dead cone sweep
  # Starting from the nets that the data pins left, a cell whose outputs drive nothing goes, and
  # its inputs are looked at next. Protected cells are never removed.
  set removed {}
  set kept {}
  set queue $old_nets
  while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || ![unloaded $net]} {
      continue
    }
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      if {[protected_cell $inst]} {
        lappend kept [$inst getName]
        continue
      }
      set dead 1
      set inst_nets {}
      foreach iterm [$inst getITerms] {
        set inst_net [$iterm getNet]
        if {$inst_net eq "NULL" || [$inst_net getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$iterm getIoType] eq "OUTPUT" && ![unloaded $inst_net]} {
          set dead 0
        }
        lappend inst_nets [$inst_net getName]
      }
      if {!$dead} {
        continue
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      lappend queue {*}$inst_nets
    }
    set net [$block findNet [$net getName]]
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  if {[llength $kept]} {
    error "lane_patch: protected cells left without loads: [lsort -unique $kept]"
  }

  # New cells take their supply pins
  global_connect

  # Counts
  set added_count [llength $added]
  set removed_count [llength $removed]
  set resized_count 0
  set share [expr {100.0 * ($added_count + $removed_count + $resized_count) / $cells_before}]
  set summary [format "lane_patch: %d registers, %d cells added, %d removed, %d resized, %.2f%% of the frozen lane's %d cells" \
    $moved_pins $added_count $removed_count $resized_count $share $cells_before]
  puts $summary
  set report [open $::env(CHANGE_DIR)/lane_patch.rpt w]
  puts $report $summary
  puts $report ""
  puts $report [format "%-28s %8s" figure count]
  foreach {figure count} [list \
      "changed registers" $moved_pins \
      "cells of the full ECO cones" $patch_full_cone_cells \
      "frozen nets reused" [llength $patch_leaves] \
      "new cells upsized" [llength [lsort -unique $upsized]] \
      "new cells still over 250 ps" $slew_left \
      "buffers for far new loads" $index \
      "cells added" $added_count \
      "cells removed" $removed_count \
      "cells resized" $resized_count \
      "frozen lane cells" $cells_before] {
    puts $report [format "%-28s %8d" $figure $count]
  }
  puts $report [format "%-28s %7.2f%%" "share of the frozen cells" $share]
  puts $report ""
  foreach inst $added {
    puts $report "added [$inst getName] [[$inst getMaster] getName]"
  }
  foreach name [lsort -dictionary $removed] {
    puts $report "removed $name"
  }
  close $report

  if {$share >= 3.0} {
    error [format "lane_patch: the patch changes %.2f%% of the frozen lane's cells, 3%% at most" $share]
  }
}

lane_patch::run
