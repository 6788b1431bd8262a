# Lane pin order: every signal pin in R0, by edge and position along it
# Reads PIN_ODB and writes PIN_FILE.

read_db $::env(PIN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Track index of a centre line on one layer, with .5 for a centre half a pitch off the tracks. A
# layer with several patterns (M1, M2) has no single index, so a pin there stops the script.
proc track {layer centre_x centre_y} {
  set grid [$::block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "pin_order: no track grid on [$layer getName]"
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set patterns [$grid getNumGridPatternsY]
    set coordinate $centre_y
    set pattern [expr {$patterns == 1 ? [$grid getGridPatternY 0] : {}}]
  } else {
    set patterns [$grid getNumGridPatternsX]
    set coordinate $centre_x
    set pattern [expr {$patterns == 1 ? [$grid getGridPatternX 0] : {}}]
  }
  if {$patterns != 1} {
    error "pin_order: [$layer getName] has $patterns track patterns"
  }
  lassign $pattern origin count step
  set halves [expr {2.0 * ($coordinate - $origin) / $step}]
  if {$halves != round($halves) || $halves < 0 || $halves / 2 >= $count} {
    return ""
  }
  set halves [expr {round($halves)}]
  return [expr {$halves % 2 ? "[expr {$halves / 2}].5" : $halves / 2}]
}

set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    error "pin_order: $name has no shape"
  }

  # One line a shape. clk has two strips, and only one of them is on a track of the lane. Its bar
  # and cuts lie inside the outline and are left out.
  set on_track 0
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$name eq "clk" && [$layer getName] ne "M5"} {
      continue
    }
    if {[$box yMax] == [$die yMax]} {
      set edge north
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
    } elseif {[$box xMin] == [$die xMin]} {
      set edge west
    } else {
      error "pin_order: $name touches no edge of the outline"
    }

    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set index [track $layer $centre_x $centre_y]
    if {$index eq ""} {
      error "pin_order: $name is off the [$layer getName] tracks"
    }
    if {[string is integer $index]} {
      incr on_track
    }
    set x [expr {$centre_x - [$die xMin]}]
    set y [expr {$centre_y - [$die yMin]}]
    set along [expr {$edge in {north south} ? $x : $y}]
    lappend rows [list [lsearch {north south east west} $edge] $along $name $edge [$layer getName] $index [um $x] [um $y]]
  }
  if {!$on_track} {
    error "pin_order: $name has no shape on a track of its layer"
  }
}
if {![llength $rows]} {
  error "pin_order: [$block getName] has no signal pins"
}

set by_edge {}
foreach row [lsort -index 2 $rows] {
  dict lappend by_edge [lindex $row 0] $row
}

set file [open $::env(PIN_FILE) w]
puts $file "# [$block getName] pin shapes in R0, centres in um from the lower left corner of the outline"
puts $file [format "# %-22s %-6s %-5s %6s %10s %10s" pin edge layer track x y]
foreach edge_rank [lsort -integer [dict keys $by_edge]] {
  foreach row [lsort -real -index 1 [dict get $by_edge $edge_rank]] {
    lassign $row edge_rank along name edge layer index x y
    puts $file [format "%-24s %-6s %-5s %6s %10s %10s" $name $edge $layer $index $x $y]
  }
}
close $file
puts "pin_order: [llength $rows] pin shapes of [$block getName] written to $::env(PIN_FILE)"
