# Floorplan and scan targets of the placed top
# Reads CHECK_ODB and the lane pin order (LANE_PIN_ORDER), writes CHECK_REPORT, and stops with an
# error on any miss.

read_db $::env(CHECK_ODB)

# A case from tests/cases named by CHECK_EDITS edits the database in memory, never on disk
set edits [expr {[info exists ::env(CHECK_EDITS)] ? $::env(CHECK_EDITS) : ""}]
if {$edits ne ""} {
  source $edits
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set lines {}
set failures 0
proc result {ok text} {
  global lines failures
  lappend lines "[expr {$ok ? {pass} : {FAIL}}]  $text"
  if {!$ok} {
    incr failures
  }
}
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

if {$edits ne ""} {
  lappend lines "edits $edits"
}
lappend lines [format "die %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]

# Lanes: four copies, mirrored about the spine and the middle channel
set expected {u_lane0 {R0 north west} u_lane1 {MX south west} u_lane2 {MY north east} u_lane3 {R180 south east}}
set grid [expr {round([$tech getManufacturingGrid])}]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend lanes $inst
  }
}
result [expr {[llength $lanes] == 4}] "[llength $lanes] hardened blocks"
set boxes [dict create]
dict for {name placement} $expected {
  lassign $placement orientation vertical side
  set lane [$block findInst $name]
  if {$lane eq "NULL" || [[$lane getMaster] getName] ne "harq_lane"} {
    result 0 "$name is a harq_lane"
    continue
  }
  set box [$lane getBBox]
  dict set boxes $name $box
  result [expr {[$lane getOrient] eq $orientation}] "$name orientation [$lane getOrient], expected $orientation"
  set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set west [expr {$middle_x < [$die xMax] / 2}]
  set north [expr {$middle_y > [$die yMax] / 2}]
  result [expr {$west == ($side eq "west") && $north == ($vertical eq "north")}] "$name in the $vertical-$side quarter"
  result [expr {[$lane getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed ([$lane getPlacementStatus])"
  result [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] "$name inside the core"
  result [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "$name on the manufacturing grid"
}

set names [dict keys $boxes]
for {set first 0} {$first < [llength $names]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $names]} {incr second} {
    set a [dict get $boxes [lindex $names $first]]
    set b [dict get $boxes [lindex $names $second]]
    result [expr {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] || [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]}] \
      "[lindex $names $first] clear of [lindex $names $second]"
  }
}

# Mirrored pins on track (design review R8)
# A lane pin at y lands at Y + y in the R0 and MY copies and at Y + H - y in the MX and R180
# copies, so with pins on M4 tracks in the lane, Y must be 0 (upright) or Y + H must be 0.024
# (mirrored) modulo 0.048 um. Each pin is checked where it lands. clk is two M5 strips of one
# track's width at the lane's south edge, half a pitch apart. The MY and R180 copies put the
# lane's M5 tracks half a pitch off the top's, so one strip or the other must be centred on a top
# M5 track in each copy.
proc top_track_wires {layer_name pin_box} {
  set layer [$::tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    return 0
  }
  set grid [$::block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    return 0
  }
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set low [expr {$horizontal ? [$pin_box yMin] : [$pin_box xMin]}]
  set high [expr {$horizontal ? [$pin_box yMax] : [$pin_box xMax]}]
  set half_wire [expr {[$layer getWidth] / 2.0}]
  set patterns [expr {$horizontal ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
  set wires 0
  for {set index 0} {$index < $patterns} {incr index} {
    lassign [expr {$horizontal ? [$grid getGridPatternY $index] : [$grid getGridPatternX $index]}] origin count step
    set first [expr {max(0, int(ceil(($low + $half_wire - $origin) / double($step))))}]
    set last [expr {min($count - 1, int(floor(($high - $half_wire - $origin) / double($step))))}]
    incr wires [expr {max(0, $last - $first + 1)}]
  }
  return $wires
}

set m5 [$tech findLayer M5]
lassign [[$block findTrackGrid $m5] getGridPatternX 0] m5_origin m5_count m5_pitch
foreach lane $lanes {
  set box [$lane getBBox]
  set mirrored [expr {[$lane getOrient] in {MX R180}}]
  set phase [expr {($mirrored ? [$box yMax] : [$box yMin]) % 48}]
  result [expr {$phase == ($mirrored ? 24 : 0)}] \
    [format "%s %s: %s = %.3f um, %.3f modulo 0.048" [$lane getName] [$lane getOrient] \
      [expr {$mirrored ? "Y + H" : "Y"}] [um [expr {$mirrored ? [$box yMax] : [$box yMin]}]] [um $phase]]
  set off_track 0
  set off_layer 0
  set signal_pins 0
  set clock_ok 0
  set clock_text "no clk pin"
  foreach iterm [$lane getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    set pin_box [$iterm getBBox]

    if {[[$iterm getMTerm] getName] eq "clk"} {
      set edge_y [expr {$mirrored ? [$box yMax] : [$box yMin]}]
      set shapes [$iterm getGeometries]
      set strips {}
      set on_track {}
      foreach geometry $shapes {
        lassign $geometry layer rect
        set on_edge [expr {($mirrored ? [$rect yMax] : [$rect yMin]) == $edge_y}]
        if {[$layer getName] ne "M5" || !$on_edge || [$rect dx] != [$m5 getWidth]} {
          continue
        }
        set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
        lappend strips $centre
        if {[top_track_wires M5 $rect]} {
          lappend on_track [format %.3f [um $centre]]
        }
      }
      set apart [expr {[llength $strips] == 2 ? abs([lindex $strips 0] - [lindex $strips 1]) : 0}]
      set half_pitch [expr {$apart % $m5_pitch == $m5_pitch / 2}]
      set clock_ok [expr {[llength $strips] == 2 && $half_pitch && [llength $on_track]}]
      set clock_text [format "clk %d shapes, %d M5 strips %.3f um wide at the lane's south edge at y = %.3f um, x = %s um, %s, on a top M5 track: %s" \
        [llength $shapes] [llength $strips] [um [$m5 getWidth]] [um $edge_y] \
        [join [lmap centre [lsort -integer $strips] {format %.3f [um $centre]}] " and "] \
        [expr {[llength $strips] == 2 ? [format "%.3f um apart" [um $apart]] : "no pair"}] \
        [expr {[llength $on_track] ? "[join $on_track {, }] um" : "none"}]]
      continue
    }

    incr signal_pins
    foreach layer $layers {
      if {$layer ne "M4"} {
        incr off_layer
      }
    }
    if {(([$pin_box yMin] + [$pin_box yMax]) / 2 - 12) % 48 != 0} {
      incr off_track
    }
  }
  result [expr {$off_layer == 0}] "[$lane getName]: $signal_pins signal pins besides clk, $off_layer shapes off M4"
  result [expr {$off_track == 0}] "[$lane getName]: $off_track signal pins off the top's M4 tracks"
  result $clock_ok "[$lane getName] [$lane getOrient]: $clock_text"
}

# Lane pins against the pin order
# The file is written from the lane's floorplan by scripts/pin_order.tcl and gives each pin shape
# in R0. Every copy must carry each shape at that place mirrored by its orientation, on the same
# layer, and each pin must have a shape over a whole wire of one of the top's tracks of that
# layer, which for a shape one wire wide means centred on the track. Both strips of clk are
# listed, and only one of them is on a top track in each copy. Its bar and cuts are not listed.
set pin_file [expr {[info exists ::env(LANE_PIN_ORDER)] ? $::env(LANE_PIN_ORDER) : "build/harq_lane/floorplan/pin_order.txt"}]
set pin_order [dict create]
if {![file readable $pin_file]} {
  result 0 "pin order $pin_file is missing"
} else {
  set source [open $pin_file]
  set number 0
  foreach line [split [read $source] "\n"] {
    incr number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 6 || [lindex $line 1] ni {north south east west} ||
        ![string is double -strict [lindex $line 3]] ||
        ![string is double -strict [lindex $line 4]] || ![string is double -strict [lindex $line 5]]} {
      result 0 "pin order $pin_file line $number unreadable: $line"
      continue
    }
    lassign $line name edge layer track x y
    dict lappend pin_order $name [list $edge $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
  close $source
  if {![dict size $pin_order]} {
    result 0 "pin order $pin_file names no pins"
  }
}

# Mirrored edges of each orientation
set mirror_edge {
  R0 {north north south south east east west west}
  MX {north south south north east east west west}
  MY {north north south south east west west east}
  R180 {north south south north east west west east}
}

if {[dict size $pin_order]} {
  foreach lane $lanes {
    set orientation [$lane getOrient]
    set box [$lane getBBox]
    set misplaced {}
    set checked 0
    if {![dict exists $mirror_edge $orientation]} {
      result 0 "[$lane getName] $orientation: no pin order for this orientation"
      continue
    }
    set seen {}
    foreach iterm [$lane getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr checked
      set name [[$iterm getMTerm] getName]
      lappend seen $name
      if {![dict exists $pin_order $name]} {
        lappend misplaced "$name (not in the pin order)"
        continue
      }
      set shapes [$iterm getGeometries]
      if {$name eq "clk"} {
        set strip_shapes {}
        foreach geometry $shapes {
          if {[[lindex $geometry 0] getName] eq "M5"} {
            lappend strip_shapes $geometry
          }
        }
        set shapes $strip_shapes
      }
      set expected_shapes [dict get $pin_order $name]
      if {[llength $shapes] != [llength $expected_shapes]} {
        lappend misplaced "$name ([llength $shapes] shapes, [llength $expected_shapes] in the pin order)"
        continue
      }
      set fault ""
      set on_track 0
      foreach expected $expected_shapes {
        lassign $expected edge layer x y
        switch $orientation {
          R0 {set expected_x [expr {[$box xMin] + $x}]; set expected_y [expr {[$box yMin] + $y}]}
          MX {set expected_x [expr {[$box xMin] + $x}]; set expected_y [expr {[$box yMax] - $y}]}
          MY {set expected_x [expr {[$box xMax] - $x}]; set expected_y [expr {[$box yMin] + $y}]}
          R180 {set expected_x [expr {[$box xMax] - $x}]; set expected_y [expr {[$box yMax] - $y}]}
        }
        set found ""
        foreach geometry $shapes {
          lassign $geometry placed_layer rect
          if {abs([$rect xMin] + [$rect xMax] - 2 * $expected_x) <= 1 &&
              abs([$rect yMin] + [$rect yMax] - 2 * $expected_y) <= 1} {
            set found $geometry
          }
        }
        if {$found eq ""} {
          set fault [format "no shape at %.3f %.3f um" [um $expected_x] [um $expected_y]]
          break
        }
        lassign $found placed_layer rect
        set placed_edge [dict get [dict get $mirror_edge $orientation] $edge]
        set on_edge [switch $placed_edge {
          north {expr {[$rect yMax] == [$box yMax]}}
          south {expr {[$rect yMin] == [$box yMin]}}
          east {expr {[$rect xMax] == [$box xMax]}}
          west {expr {[$rect xMin] == [$box xMin]}}
        }]
        if {!$on_edge} {
          set fault [format "shape at %.3f %.3f um not on the %s edge" [um $expected_x] [um $expected_y] $placed_edge]
          break
        }
        if {[$placed_layer getName] ne $layer} {
          set fault "on [$placed_layer getName], expected $layer"
          break
        }
        if {[top_track_wires $layer $rect]} {
          incr on_track
        }
      }
      if {$fault eq "" && !$on_track} {
        set fault "no shape over a whole $layer track wire of the top"
      }
      if {$fault ne ""} {
        lappend misplaced "$name ($fault)"
      }
    }
    foreach name [dict keys $pin_order] {
      if {$name ni $seen} {
        lappend misplaced "$name (in the pin order, not on the lane)"
      }
    }
    result [expr {$checked > 0 && ![llength $misplaced]}] \
      "[$lane getName] $orientation: $checked pins against the pin order, [llength $misplaced] misplaced [lrange $misplaced 0 4]"
  }
}

# Channels of at most 12 um, lane by lane
# Each lane is measured to its outer die edge and to its north or south die edge, and each middle
# channel between the two lanes that face it. The spine is the top's own region, not a channel.
if {[dict size $boxes] == 4} {
  set limit [expr {12 * $dbu}]
  set channels {}
  foreach {name side vertical} {u_lane0 west north u_lane1 west south u_lane2 east north u_lane3 east south} {
    set box [dict get $boxes $name]
    lappend channels "$name $side edge" \
      [expr {$side eq "west" ? [$box xMin] - [$die xMin] : [$die xMax] - [$box xMax]}]
    lappend channels "$name $vertical edge" \
      [expr {$vertical eq "south" ? [$box yMin] - [$die yMin] : [$die yMax] - [$box yMax]}]
  }
  lappend channels "u_lane0 to u_lane1" [expr {[[dict get $boxes u_lane0] yMin] - [[dict get $boxes u_lane1] yMax]}]
  lappend channels "u_lane2 to u_lane3" [expr {[[dict get $boxes u_lane2] yMin] - [[dict get $boxes u_lane3] yMax]}]
  foreach {name width} $channels {
    result [expr {$width > 0 && $width <= $limit}] [format "%s channel %.3f um, at most 12" $name [um $width]]
  }

  set spine_left [expr {max([[dict get $boxes u_lane0] xMax], [[dict get $boxes u_lane1] xMax])}]
  set spine_right [expr {min([[dict get $boxes u_lane2] xMin], [[dict get $boxes u_lane3] xMin])}]
  lappend lines [format "spine %.3f um wide, from %.3f to %.3f um" \
    [um [expr {$spine_right - $spine_left}]] [um $spine_left] [um $spine_right]]
}

# Pin sides: decoder ports on their lane's outer edge beside the lane, all others north over
# the spine, none south
set counts [dict create north 0 south 0 east 0 west 0]
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpin [lindex [$bterm getBPins] 0]
  set box [$bpin getBBox]
  set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } else {
    set edge none
  }
  if {$edge ne "none"} {
    dict incr counts $edge
  }
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[regexp {^dec([0-3])_} $name -> index]} {
    set lane_box [dict get $boxes u_lane$index]
    set outer [expr {$index < 2 ? "west" : "east"}]
    set ok [expr {$edge eq $outer && $layer eq "M4" &&
                  $center_y >= [$lane_box yMin] && $center_y <= [$lane_box yMax]}]
  } else {
    set ok [expr {$edge eq "north" && $layer eq "M5" &&
                  $center_x >= $spine_left && $center_x <= $spine_right}]
  }
  if {!$ok} {
    lappend misplaced "$name ($edge, $layer)"
  }
}
result [expr {![llength $misplaced]}] "pin sides and layers, misplaced: [lrange $misplaced 0 9]"
lappend lines "pins by edge: $counts"

# Decoder port buffers stand in the edge channels
set far {}
foreach bterm [$block getBTerms] {
  if {![regexp {^dec([0-3])_} [$bterm getName] -> index]} {
    continue
  }
  set lane_box [dict get $boxes u_lane$index]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set x [lindex [$inst getLocation] 0]
    set inside [expr {$index < 2 ? $x < [$lane_box xMin] : $x >= [$lane_box xMax]}]
    if {!$inside} {
      lappend far [$inst getName]
    }
  }
}
result [expr {![llength $far]}] "decoder port buffers in the edge channels, elsewhere: [lrange $far 0 9]"

# Taps: every row holds one
set tapless 0
set rows [$block getRows]
set row_taps [dict create]
foreach inst [$block getInsts] {
  if {[string match "TAPCELL*" [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict incr row_taps $y
  }
}
foreach row $rows {
  lassign [$row getOrigin] x y
  if {![dict exists $row_taps $y]} {
    incr tapless
  }
}
result [expr {$tapless == 0}] "[llength $rows] rows, $tapless without a tap cell"

# Spine scan chains: 32 to 38 on clk and 39 on pclk, each walked from scan_in to scan_out
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set next [$inst findITerm $input]
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# The next stage of a chain from a net: the scan input it reaches, or the chain's scan_out port,
# through the buffers and inverters that repair put on the way
proc next_stage {net port} {
  set nets [list $net]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set further {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $port} {
          return [list port $bterm]
        }
      }
      foreach iterm [$current getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop [$iterm getInst]]
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend further $output
          }
        }
      }
    }
    set nets $further
  }
  return {}
}

set chained 0
for {set chain 32} {$chain <= 39} {incr chain} {
  set expected_clock [expr {$chain == 39 ? "pclk" : "clk"}]
  set port "scan_out\[$chain\]"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set mixed 0
  set ended 0
  while {$net ne "NULL" && $length <= 5000} {
    lassign [next_stage $net $port] kind object
    if {$kind eq "port"} {
      set ended 1
      break
    }
    if {$kind ne "flop"} {
      break
    }
    incr length
    if {[clock_root [$object findITerm CLK]] ne $expected_clock} {
      incr mixed
    }
    set net [[$object findITerm QN] getNet]
  }
  incr chained $length
  result [expr {$length > 0 && $ended && $mixed == 0}] \
    "chain $chain: $length flops on $expected_clock, [expr {$ended ? {reaches} : {does not reach}}] scan_out, $mixed on another clock"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
result [expr {$chained == $scan_flops}] "$chained of $scan_flops spine scan flops on the chains"

# Report
set report [open $::env(CHECK_REPORT) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
if {$failures} {
  error "check_floorplan_top: $failures checks failed"
}
