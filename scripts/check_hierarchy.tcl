# Targets across the hierarchy that sign-off does not measure, one line each (OpenROAD)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set lane_odb [setting HIER_LANE_ODB build/harq_lane/final/harq_lane.odb]
set top_odb [setting HIER_TOP_ODB build/harq/final/harq.odb]
set flat_dir [setting HIER_FLAT_DIR build/flat_timing]
set report_file [setting HIER_REPORT build/hierarchy/check_hierarchy.rpt]
file mkdir [file dirname $report_file]

set lines {}
set failures 0
proc item {ok text} {
  lappend ::lines [format "%-4s  %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
  if {!$ok} {
    incr ::failures
  }
}
proc info_line {text} {
  lappend ::lines [format "%-4s  %s" info $text]
}
proc finish {} {
  set report [open $::report_file w]
  puts $report [join $::lines "\n"]
  puts $report [expr {$::failures ? "FAIL: $::failures items" : "PASS"}]
  close $report
  puts [join $::lines "\n"]
  if {$::failures} {
    puts "check_hierarchy: FAIL ($::failures items)"
    exit 1
  }
  puts "check_hierarchy: PASS"
  exit 0
}

# Clock figures of the flat sessions
# scripts/flat_timing.tcl writes MODE_CORNER_clock.txt beside its timing report. Arrivals there are
# late arrivals of the rising edge of clk with the SDC's derates.
proc figures {mode corner} {
  return [read_figures $::flat_dir/${mode}_${corner}_clock.txt]
}
proc read_figures {file} {
  if {![file readable $file]} {
    return {}
  }
  set found [dict create]
  set source [open $file]
  foreach line [split [read $source] "\n"] {
    if {[llength $line] >= 2} {
      dict lappend found [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $source
  return $found
}

# Entries of one key, each a list of words; empty where the session left the key out
proc entries {found key} {
  return [expr {[dict exists $found $key] ? [dict get $found $key] : {}}]
}

set slow [figures func SS]
if {![dict size $slow]} {
  item 0 "clock insertion and skew: $flat_dir/func_SS_clock.txt is missing, so nothing is measured"
} else {
  lassign [lindex [entries $slow sinks] 0] sinks
  lassign [lindex [entries $slow sinks_without_arrival] 0] missing
  item [expr {$sinks ne "" && $missing eq "0"}] "clock sinks of clk: $sinks, of which $missing without a propagated arrival"

  # Insertion within a lane: from the top cell that drives the lane's clk pin to the lane's
  # latest register or bank clock pin
  set lanes [entries $slow lane_insertion]
  if {![llength $lanes]} {
    item 0 "lane insertion at SS: not measured"
  }
  foreach entry $lanes {
    lassign $entry lane figure driver sink
    if {![string is double -strict $figure]} {
      item 0 "$lane insertion at SS: not measured (no driver or no sink arrival)"
      continue
    }
    item [expr {$figure <= 350.0}] "$lane insertion at SS $figure ps from $driver to $sink, limit 350 ps"
  }

  # Insertion from clk at the block edge to the latest sink, spine and lanes together
  lassign [lindex [entries $slow block_insertion] 0] figure sink
  if {![string is double -strict $figure]} {
    item 0 "insertion from clk at SS: not measured"
  } else {
    item [expr {$figure <= 600.0}] "insertion from clk at SS $figure ps to $sink, limit 600 ps"
  }

  # Skew: latest minus earliest late arrival over every sink of clk in the spine and the lanes,
  # register and bank clock pins, clock gates left out
  lassign [lindex [entries $slow skew] 0] figure late_pin early_pin
  if {![string is double -strict $figure]} {
    item 0 "skew across the hierarchy at SS: not measured"
  } else {
    item [expr {$figure <= 100.0}] \
      "skew across the hierarchy at SS $figure ps (late arrivals, $late_pin minus $early_pin), limit 100 ps"
    info_line "latest late minus earliest early arrival (OCV included): [lindex [entries $slow skew_early_late] 0 0] ps"
  }
  foreach entry [entries $slow level_arrival] {
    lassign $entry level soonest latest
    info_line "late arrival at SS in $level: $soonest to $latest ps"
  }
}

# Lane spread at SS
# The lane alone on its final layout and extracted SS parasitics, with the SDC's mean: the mean
# over the registers of the midpoint between early and late arrival, bank clock pins left out as
# sdc.tcl does under OpenROAD. Every register's late arrival must lie within 30 ps before and
# 60 ps after it, so the banks and the early arrivals are only printed.
set lane_run [setting FLAT_LANE_RUN build/signoff/harq_lane]
set arrivals_file [file rootname $report_file]_lane_arrivals.txt
set arrivals_log [file rootname $report_file]_lane_arrivals.log
file delete $arrivals_file
set ::env(ARRIVALS_ODB) $lane_odb
set ::env(ARRIVALS_SPEF) [setting HIER_LANE_SPEF $lane_run/parasitics/SS.spef]
set ::env(ARRIVALS_SDC) [setting HIER_LANE_SDC constraints/harq_lane_func.sdc]
set ::env(ARRIVALS_OUT) $arrivals_file
catch {exec [setting OPENROAD openroad] -no_init -no_splash -threads [setting THREADS 1] -exit scripts/lane_arrivals.tcl \
  > $arrivals_log 2>@1}
set arrivals [read_figures $arrivals_file]
lassign [lindex [entries $arrivals mean] 0] mean
lassign [lindex [entries $arrivals registers] 0] registers counted
set registers_measured [entries $arrivals register]
if {![string is double -strict $mean] || ![llength $registers_measured]} {
  set cause "no figures"
  catch {set cause [lindex [split [string trim [exec grep -a -E {lane_arrivals:|^Error} $arrivals_log]] "\n"] end]}
  item 0 "harq_lane late arrivals at SS: not measured ($cause, log $arrivals_log)"
} else {
  set by_late [lsort -real -index 1 $registers_measured]
  lassign [lindex $by_late 0] earliest_pin earliest
  lassign [lindex $by_late end] latest_pin latest
  set before 0
  set after 0
  foreach entry $registers_measured {
    lassign $entry pin late
    if {$late < $mean - 30.0} {
      incr before
    }
    if {$late > $mean + 60.0} {
      incr after
    }
  }
  set left_out [expr {[llength [entries $arrivals uncounted]] + [llength [entries $arrivals unclocked]]}]
  item [expr {!$before && !$after && !$left_out && $counted eq [llength $registers_measured]}] [format \
    "harq_lane late arrivals at SS %.1f to %.1f ps against the mean %.1f ps: %+.1f ps at %s, %+.1f ps at %s; %d before -30 ps and %d after +60 ps of %d registers (%d left out of the mean), limits -30 and +60 ps" \
    $earliest $latest $mean [expr {$earliest - $mean}] $earliest_pin [expr {$latest - $mean}] $latest_pin \
    $before $after $registers $left_out]
  lassign [lindex [lsort -real -index 2 $registers_measured] 0] early_pin late early
  info_line [format "harq_lane earliest early arrival at SS %.1f ps (%+.1f ps) at %s, not judged" $early [expr {$early - $mean}] $early_pin]
  set banks [lsort -real -index 1 [entries $arrivals bank]]
  if {[llength $banks]} {
    info_line [format "harq_lane bank clock pins at SS, outside the mean: late %.1f to %.1f ps (%+.1f to %+.1f ps), %s to %s" \
      [lindex $banks 0 1] [lindex $banks end 1] [expr {[lindex $banks 0 1] - $mean}] [expr {[lindex $banks end 1] - $mean}] \
      [lindex $banks 0 0] [lindex $banks end 0]]
  }
}

# Clock pin slew
# Judged only where the SDC limits slew on clock paths (set_max_transition -clock_path), and then
# at the slow, typical and fast corner.
set slew_limit ""
set measured {}
set slews [dict create]
foreach mode {func shift} {
  foreach corner {SS TT FF} {
    set found [figures $mode $corner]
    if {![dict size $found]} {
      continue
    }
    lappend measured ${mode}_$corner
    lassign [lindex [entries $found clock_slew_limit] 0] limit
    if {$limit ni {none ""}} {
      set slew_limit $limit
    }
    dict set slews ${mode}_$corner [lindex [entries $found clock_slew] 0]
  }
}
if {![llength $measured]} {
  item 0 "clock pin slew: no flat session's figures in $flat_dir"
} elseif {$slew_limit eq ""} {
  dict for {session entry} $slews {
    lassign $entry figure pin
    set text [expr {[string is double -strict $figure] ? "$figure ps at $pin" : "not measured"}]
    info_line "clock pin slew $session $text, not judged: neither SDC sets set_max_transition -clock_path"
  }
} else {
  foreach session {func_SS func_TT func_FF} {
    if {![dict exists $slews $session]} {
      item 0 "clock pin slew $session: not measured, and the SDC limits it to $slew_limit ps"
    }
  }
  dict for {session entry} $slews {
    lassign $entry figure pin
    item [expr {[string is double -strict $figure] && $figure <= $slew_limit}] \
      "clock pin slew $session $figure ps at $pin, limit $slew_limit ps"
  }
}

# Databases
if {![file readable $lane_odb] || ![file readable $top_odb]} {
  item 0 "a database is missing: $lane_odb or $top_odb, so no floorplan item is measured"
  finish
}
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $lane_odb
set lane_block [[$lane_db getChip] getBlock]
read_db $top_odb
set top_block [ord::get_db_block]
set dbu [$top_block getDbUnitsPerMicron]
set lane_dbu [$lane_block getDbUnitsPerMicron]
proc area {box dbu} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}

# Cells by kind, as scripts/cell_report.tcl counts them: physical cells (taps, fillers, decaps)
# and macros apart, SLVT by the master's suffix
proc census {block} {
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create cells 0 slvt 0 taps 0 cell_area 0.0 tap_area 0.0 macro_area 0.0 macro_boxes {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict set counts macro_area [expr {[dict get $counts macro_area] + $size}]
      dict lappend counts macro_boxes [$inst getBBox]
    } elseif {[regexp {^TAPCELL} [$master getName]]} {
      dict incr counts taps
      dict set counts tap_area [expr {[dict get $counts tap_area] + $size}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      dict incr counts cells
      dict set counts cell_area [expr {[dict get $counts cell_area] + $size}]
      if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
        dict incr counts slvt
      }
    }
  }
  return $counts
}
set lane [census $lane_block]
set top [census $top_block]

# Utilization
# Lane: cells, tap cells and banks over the core. Top: its cells and tap cells over the area of its
# own rows, which is the core less the lanes and their halos.
set lane_core [area [$lane_block getCoreArea] $lane_dbu]
set lane_used [expr {[dict get $lane cell_area] + [dict get $lane tap_area] + [dict get $lane macro_area]}]
set lane_utilization [expr {100.0 * $lane_used / $lane_core}]
item [expr {$lane_utilization <= 54.0}] [format \
  "harq_lane utilization %.1f%% (cells %.0f + taps %.0f + banks %.0f um2 over core %.0f um2), limit 54%%" \
  $lane_utilization [dict get $lane cell_area] [dict get $lane tap_area] [dict get $lane macro_area] $lane_core]

set row_area 0.0
foreach row [$top_block getRows] {
  set row_area [expr {$row_area + [area [$row getBBox] $dbu]}]
}
set top_core [area [$top_block getCoreArea] $dbu]
set lane_area 0.0
foreach box [dict get $top macro_boxes] {
  set lane_area [expr {$lane_area + [area $box $dbu]}]
}
set top_used [expr {[dict get $top cell_area] + [dict get $top tap_area]}]
set top_utilization [expr {$row_area > 0 ? 100.0 * $top_used / $row_area : 100.0}]
item [expr {$row_area > 0 && $top_utilization <= 54.0}] [format \
  "harq utilization %.1f%% (cells %.0f + taps %.0f um2 over rows %.0f um2), limit 54%%" \
  $top_utilization [dict get $top cell_area] [dict get $top tap_area] $row_area]
info_line [format "harq over the core less the lanes (%.0f um2): %.1f%%" [expr {$top_core - $lane_area}] \
  [expr {100.0 * $top_used / ($top_core - $lane_area)}]]

# SLVT share of cells, physical cells and macros left out
foreach {level counts} [list harq_lane $lane harq $top] {
  set cells [dict get $counts cells]
  set share [expr {$cells ? 100.0 * [dict get $counts slvt] / $cells : 100.0}]
  item [expr {$cells > 0 && $share <= 32.0}] [format "%s SLVT %.1f%% (%d of %d cells), limit 32%%" \
    $level $share [dict get $counts slvt] $cells]
}

# Lane pins in the lane's own database: M4 only, centred on its M4 tracks, and a height that keeps
# the mirrored copies on track. clk is two M5 strips joined inside the lane
# (scripts/lane_clock_pin.tcl).
set lane_tech [$lane_db getTech]
set m4 [$lane_tech findLayer M4]
set grid [$lane_block findTrackGrid $m4]
lassign [$grid getGridPatternY 0] track_origin track_count track_step
set off_layer {}
set off_track {}
set signal_pins 0
foreach bterm [$lane_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq "clk"} {
    continue
  }
  incr signal_pins
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M4"} {
        lappend off_layer [$bterm getName]
      }
      if {(([$box yMin] + [$box yMax]) / 2 - $track_origin) % $track_step != 0} {
        lappend off_track [$bterm getName]
      }
    }
  }
}
item [expr {$signal_pins > 0 && ![llength $off_layer]}] \
  "harq_lane database: $signal_pins signal pins besides clk, [llength $off_layer] shapes off M4 [lrange $off_layer 0 4]"
item [expr {![llength $off_track]}] \
  "harq_lane database: [llength $off_track] pin shapes off the M4 tracks (origin $track_origin, step $track_step) [lrange $off_track 0 4]"
source scripts/lane_clock_pin.tcl
foreach entry [lane_clock_pin $lane_block] {
  lassign $entry ok text
  item $ok "harq_lane database: $text"
}
set height [[$lane_block getDieArea] dy]
item [expr {$height % $track_step == $track_step / 2}] \
  [format "harq_lane height %.3f um, %.3f um above a multiple of the M4 pitch" [expr {$height / double($lane_dbu)}] \
    [expr {($height % $track_step) / double($lane_dbu)}]]

# The top places the lane by its abstract, so the abstract's pins must be the database's, shape
# for shape
set master [[ord::get_db] findMaster harq_lane]
set differing {}
if {$master eq "NULL"} {
  item 0 "harq has no harq_lane master"
} else {
  set lane_die [$lane_block getDieArea]
  foreach bterm [$lane_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set mterm [$master findMTerm [$bterm getName]]
    if {$mterm eq "NULL"} {
      lappend differing "[$bterm getName] (absent)"
      continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$lane_die xMin]}] \
          [expr {[$box yMin] - [$lane_die yMin]}] [expr {[$box xMax] - [$lane_die xMin]}] [expr {[$box yMax] - [$lane_die yMin]}]]
      }
    }
    set abstract {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend abstract [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $shapes] ne [lsort $abstract]} {
      lappend differing [$bterm getName]
    }
  }
  set outline [expr {[$master getWidth] == [$lane_die dx] && [$master getHeight] == [$lane_die dy] ? "equal" : "differs"}]
  item [expr {![llength $differing] && $outline eq "equal" && $lane_dbu == $dbu}] \
    "harq_lane abstract in harq against the lane database: outline $outline, [llength $differing] pins differ [lrange $differing 0 4]"
}

# Channels, lane by lane
# Each lane's channel to the die edge beside it and above or below it, and the channel between
# the north and south lane on each side
set die [$top_block getDieArea]
set boxes [dict create]
foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
  set inst [$top_block findInst $name]
  if {$inst eq "NULL"} {
    item 0 "harq has no $name"
    continue
  }
  dict set boxes $name [$inst getBBox]
}
if {[dict size $boxes] == 4} {
  set channels [list \
    "u_lane0 to the west edge" [expr {[[dict get $boxes u_lane0] xMin] - [$die xMin]}] \
    "u_lane0 to the north edge" [expr {[$die yMax] - [[dict get $boxes u_lane0] yMax]}] \
    "u_lane1 to the west edge" [expr {[[dict get $boxes u_lane1] xMin] - [$die xMin]}] \
    "u_lane1 to the south edge" [expr {[[dict get $boxes u_lane1] yMin] - [$die yMin]}] \
    "u_lane2 to the east edge" [expr {[$die xMax] - [[dict get $boxes u_lane2] xMax]}] \
    "u_lane2 to the north edge" [expr {[$die yMax] - [[dict get $boxes u_lane2] yMax]}] \
    "u_lane3 to the east edge" [expr {[$die xMax] - [[dict get $boxes u_lane3] xMax]}] \
    "u_lane3 to the south edge" [expr {[[dict get $boxes u_lane3] yMin] - [$die yMin]}] \
    "u_lane0 to u_lane1" [expr {[[dict get $boxes u_lane0] yMin] - [[dict get $boxes u_lane1] yMax]}] \
    "u_lane2 to u_lane3" [expr {[[dict get $boxes u_lane2] yMin] - [[dict get $boxes u_lane3] yMax]}]]
  foreach {name width} $channels {
    item [expr {$width > 0 && $width <= 12 * $dbu}] \
      [format "channel %s %.3f um, limit 12 um" $name [expr {$width / double($dbu)}]]
  }
}

# The four placements (design review R8) and the rest of the placed top's floorplan, by
# scripts/check_floorplan_top.tcl
set floorplan_report [file rootname $report_file]_floorplan_top.rpt
file delete $floorplan_report
set ::env(CHECK_ODB) $top_odb
set ::env(CHECK_REPORT) $floorplan_report
catch {exec [setting OPENROAD openroad] -no_init -no_splash -exit scripts/check_floorplan_top.tcl > [file rootname $report_file]_floorplan_top.log 2>@1}
if {![file readable $floorplan_report]} {
  item 0 "scripts/check_floorplan_top.tcl wrote no report (log [file rootname $report_file]_floorplan_top.log)"
} else {
  set source [open $floorplan_report]
  set other 0
  set other_failed {}
  set placements 0
  foreach line [split [read $source] "\n"] {
    if {![regexp {^(pass|FAIL)\s+(.*)$} $line -> verdict text]} {
      continue
    }
    if {[regexp {modulo 0\.048|shapes off M4|off the top's M4 tracks|on a top M5 track} $text]} {
      item [expr {$verdict eq "pass"}] "placement: $text"
      incr placements
    } else {
      incr other
      if {$verdict ne "pass"} {
        lappend other_failed $text
      }
    }
  }
  close $source
  if {$placements != 16} {
    item 0 "check_floorplan_top.tcl gave $placements of 16 placement lines (four for each lane)"
  }
  item [expr {![llength $other_failed]}] \
    "other floorplan items of check_floorplan_top.tcl: [expr {$other - [llength $other_failed]}] of $other pass [lrange $other_failed 0 2]"
}

finish
