# Lane clock pin in the lane's own database, for check_floorplan.tcl and check_hierarchy.tcl

# Returns a list of {ok text} pairs: the strips, then the bar between them. clk must be one pin
# of two M5 strips of one track's width on the south edge, one centred on a lane M5 track and one
# half a pitch off it, so that one strip is on a top track in every copy. An M4 shape of the same
# pin must cross both strips, with a cut of the pin under each.
proc lane_clock_pin {block} {
  set tech [[$block getDataBase] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set m4 [$tech findLayer M4]
  set m5 [$tech findLayer M5]
  set cut [$m4 getUpperLayer]
  lassign [[$block findTrackGrid $m5] getGridPatternX 0] origin count pitch
  set wire [$m5 getWidth]

  set bterm [$block findBTerm clk]
  if {$bterm eq "NULL"} {
    return [list [list 0 "no clk pin"]]
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }

  # Strips
  set strips {}
  set on_track {}
  set half_off {}
  set faults {}
  set bars {}
  set cuts {}
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {[$box getTechLayer] eq $m4} {
      lappend bars $box
      continue
    }
    if {[$box getTechLayer] eq $cut} {
      lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set phase [expr {fmod($centre - $origin, $pitch)}]
    if {$layer ne "M5" || [$box getDX] != $wire || [$box yMin] != [$die yMin]} {
      lappend faults [format "%s at x = %.3f um, %.3f um wide, %s the south edge" $layer \
        [expr {$centre / $dbu}] [expr {[$box getDX] / double($dbu)}] \
        [expr {[$box yMin] == [$die yMin] ? "at" : "off"}]]
      continue
    }
    lappend strips $box
    if {$phase == 0} {
      lappend on_track [format "%.3f" [expr {$centre / $dbu}]]
    } elseif {$phase == $pitch / 2.0} {
      lappend half_off [format "%.3f" [expr {$centre / $dbu}]]
    } else {
      lappend faults [format "M5 at x = %.3f um, %.3f of a pitch off the lane's tracks" \
        [expr {$centre / $dbu}] [expr {$phase / $pitch}]]
    }
  }
  set strips_ok [expr {[llength [$bterm getBPins]] == 1 && [llength $strips] == 2 &&
                       [llength $on_track] == 1 && [llength $half_off] == 1 && ![llength $faults]}]
  set on_text [expr {[llength $on_track] ? "on a lane M5 track at x = [join $on_track {, }] um" : "none on a lane M5 track"}]
  set off_text [expr {[llength $half_off] ? "half a pitch off it at x = [join $half_off {, }] um" : "none half a pitch off it"}]
  set text [format "clk: %d pin of %d shapes, M5 strips %.3f um wide at the south edge %s and %s" \
    [llength [$bterm getBPins]] [llength $boxes] [expr {$wire / double($dbu)}] $on_text $off_text]
  if {[llength $faults]} {
    append text ", others: [join $faults {; }]"
  }
  set results [list [list $strips_ok $text]]

  # Bar
  set joined 0
  set bar_text [expr {[llength $strips] == 2 ? "no M4 shape across both strips" : "[llength $strips] strips to join"}]
  if {[llength $strips] == 2} {
    set left [expr {min([[lindex $strips 0] xMin], [[lindex $strips 1] xMin])}]
    set right [expr {max([[lindex $strips 0] xMax], [[lindex $strips 1] xMax])}]
    foreach bar $bars {
      if {[$bar xMin] > $left || [$bar xMax] < $right} {
        continue
      }
      set covered 0
      foreach strip $strips {
        foreach box $cuts {
          lassign $box xl yl xh yh
          if {$xl >= [$strip xMin] && $xh <= [$strip xMax] && $yl >= [$strip yMin] && $yh <= [$strip yMax] &&
              $xl >= [$bar xMin] && $xh <= [$bar xMax] && $yl >= [$bar yMin] && $yh <= [$bar yMax]} {
            incr covered
            break
          }
        }
      }
      set bar_text [format "M4 from x = %.3f to %.3f um at y = %.3f um, %s cuts under %d of 2 strips" \
        [expr {[$bar xMin] / double($dbu)}] [expr {[$bar xMax] / double($dbu)}] \
        [expr {([$bar yMin] + [$bar yMax]) / 2.0 / $dbu}] [$cut getName] $covered]
      if {$covered == 2} {
        set joined 1
        break
      }
    }
  }
  lappend results [list $joined "clk bar in shapes of the pin: $bar_text"]
  return $results
}
