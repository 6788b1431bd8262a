# Lane floorplan
source flow/kit.tcl

set lane_dir $::env(LANE_DIR)
read_verilog $lane_dir/synth/harq_lane.v
link_design harq_lane
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/scan_replace.tcl

# Outline
# The height is 0.024 um above a multiple of 0.048 um, so that an MX or R180 copy placed at a
# multiple of 0.048 um keeps its M4 pins on track.
set width $::env(LANE_WIDTH)
set height $::env(LANE_HEIGHT)
set core_left 1.08
set core_bottom 0.54
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $core_left $core_bottom [expr {$width - $core_left}] [expr {$height - $core_bottom}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_xl [expr {[$core xMin] / double($dbu)}]
set core_yl [expr {[$core yMin] / double($dbu)}]
set core_xh [expr {[$core xMax] / double($dbu)}]
set core_yh [expr {[$core yMax] / double($dbu)}]
set core_area [expr {($core_xh - $core_xl) * ($core_yh - $core_yl)}]

# Size against the plan
# The outline is sized for 54% with the cells after scan, the clock tree and repair. We allow
# 12% for the tree and repair, within the 8% to 24% that ASAP7 blocks of this size grow from
# the scan netlist to routing.
set bank_names {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend bank_names [$inst getName]
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set planned_core [expr {($macro_area + 1.12 * $cell_area) / $::env(LANE_UTILIZATION)}]
puts [format "outline: core %.0f um2, cells %.0f um2, banks %.0f um2" $core_area $cell_area $macro_area]
puts [format "outline: %.0f um2 needed at %.0f%% with 12%% growth, utilization now %.1f%%" \
  $planned_core [expr {100 * $::env(LANE_UTILIZATION)}] \
  [expr {100 * ($macro_area + $cell_area) / $core_area}]]

# Banks
# Eight banks stand in one row along the top edge, which faces the die edge at the top. Each
# pair faces one pin channel. The west bank of a pair is mirrored (MY) so that its pins face
# east, and the east bank keeps its pins on its west side. Pairs stand back to back. The row
# starts at the west end of the core, with the outer bank's halo over the core edge so that
# no sliver of row is left beside it. The readout needs no room beside the outer bank, since
# its queue and the decoder pins sit in the logic strip below, while the scatter's gather
# words fill the whole column between the row and the spine edge.
if {[llength $bank_names] != 8} {
  error "floorplan: expected 8 banks, found [llength $bank_names]"
}
set banks {}
foreach name [lsort -dictionary $bank_names] {
  lappend banks [$block findInst $name]
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set halo $::env(LANE_HALO)
set channel $::env(LANE_CHANNEL)
set back_gap 0.864
set pair_width [expr {2 * $bank_width + $channel}]
set row_width [expr {4 * $pair_width + 3 * $back_gap}]

# Bank x on a 0.432 um grid (sites, M1 and M5 pitches); y on the 0.048 um M4 grid, so that
# the bank pins sit on the lane's M4 tracks.
set x_grid 0.432
set y_grid 0.048
set row_left [expr {$x_grid * floor(($core_xl + $halo) / $x_grid)}]
set bank_y [expr {$y_grid * floor(($core_yh - $halo - $bank_height) / $y_grid)}]

for {set pair 0} {$pair < 4} {incr pair} {
  set pair_x [expr {$row_left + (3 - $pair) * ($pair_width + $back_gap)}]
  set west_x [expr {$x_grid * round($pair_x / $x_grid)}]
  set east_x [expr {$x_grid * round(($pair_x + $bank_width + $channel) / $x_grid)}]
  set east_bank [lindex $banks [expr {2 * $pair}]]
  set west_bank [lindex $banks [expr {2 * $pair + 1}]]
  place_macro -macro_name [$east_bank getName] -location [list $east_x $bank_y] -orientation R0 -exact
  place_macro -macro_name [$west_bank getName] -location [list $west_x $bank_y] -orientation MY -exact
}
foreach bank $banks {
  $bank setPlacementStatus FIRM
  set box [$bank getBBox]
  puts [format "bank %-28s %-3s at (%.3f, %.3f)" [$bank getName] [$bank getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Rows and taps
# Rows inside the halo are cut, so no cell lands in a sliver between a bank and the core edge.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$::env(PRIMARY_VT) \
  -endcap_master TAPCELL_ASAP7_75t_$::env(PRIMARY_VT) \
  -halo_width_x $halo -halo_width_y $halo

# Pins
# Signal pins are on M4 alone, centred on its tracks (0.012 um plus a multiple of 0.048 um).
# The spine's pins are on the east edge and decoder pins on the west edge. clk is the one
# exception, on the south edge (below).
set pin_length 0.240
set pin_width 0.024
set track_offset 0.012
set track_pitch 0.048

proc port_bits {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp "^${pattern}(\\\[\[0-9\]+\\\])?\$" $name]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

proc place_edge_pins {block edge first_track spacing patterns} {
  global width pin_length pin_width track_offset track_pitch
  set x [expr {$edge eq "east" ? $width - $pin_length / 2.0 : $pin_length / 2.0}]
  set track $first_track
  foreach pattern $patterns {
    set names [port_bits $block $pattern]
    if {![llength $names]} {
      error "floorplan: no port matches $pattern"
    }
    foreach name $names {
      set y [expr {$track_offset + $track * $track_pitch}]
      place_pin -pin_name $name -layer M4 -location [list $x $y] \
        -pin_size [list $pin_length $pin_width] -placed_status
      incr track $spacing
    }
  }
}

place_edge_pins $block east 62 5 {
  scan_en scan_in scan_out rst_n beat_valid beat_data beat_credit
  cmd_valid cmd_data cmd_credit stat_valid stat_data stat_credit busy
}
place_edge_pins $block west 160 5 {dec_ready dec_valid dec_last dec_data}

# Power grid
source flow/pdn_lane.tcl

# Clock pin
# clk sits on the south edge at the x of the lane's clock sinks' centroid (156.6 um in release
# 1.0), where the logic strip is, so the longest branch inside the lane is short. In a mirrored
# pair the two pins face each other across the middle channel, where one top buffer feeds both.
# A pin on a horizontal edge is on M5, and the east copies (MY, R180) put the lane's M5 tracks
# half a pitch off the top's. The pin is therefore two M5 strips of one track's width, one on a
# lane track and one 1.5 pitches east of it, so that one strip is on a top track in every copy.
# An M4 bar with a VIA45 cut under each strip joins them. The bar and the cuts are shapes of the
# pin itself, so that the router, extraction, the abstract and the DEF all see one pin. Drawn as
# special wiring of the clk net, the bar left the net without global routing. A single strip
# 0.120 um wide covers a top track in both phases too, but the router finds no access point on
# an M5 pin wider than one track. Both strips sit between two M5 strap pairs.
set straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
        lappend straps [list [expr {[$wire xMin] / double($dbu)}] [expr {[$wire xMax] / double($dbu)}]]
      }
    }
  }
}
set straps [lsort -real -index 0 -unique $straps]
set target $::env(LANE_CLOCK_X)
set clock_x ""
for {set index 1} {$index < [llength $straps]} {incr index} {
  set gap_left [lindex $straps [expr {$index - 1}] 1]
  set gap_right [lindex $straps $index 0]
  if {$gap_right - $gap_left < 1.0} {
    continue
  }
  set middle [expr {($gap_left + $gap_right) / 2.0}]
  if {$clock_x eq "" || abs($middle - $target) < abs($clock_x - $target)} {
    set clock_x $middle
  }
}
if {$clock_x eq ""} {
  error "floorplan: no M5 strap gap for the clock pin"
}
set clock_x [expr {$track_offset + $track_pitch * round(($clock_x - $track_offset) / $track_pitch)}]
set mirror_x [expr {$clock_x + 1.5 * $track_pitch}]
set strip_width 0.024
place_pin -pin_name clk -layer M5 -location [list $clock_x [expr {$pin_length / 2.0}]] \
  -pin_size [list $strip_width $pin_length] -placed_status
set m5 [[ord::get_db_tech] findLayer M5]
set clock_bpin [lindex [[$block findBTerm clk] getBPins] 0]
proc dbu_of {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}
odb::dbBox_create $clock_bpin $m5 [dbu_of [expr {$mirror_x - $strip_width / 2}]] 0 \
  [dbu_of [expr {$mirror_x + $strip_width / 2}]] [dbu_of $pin_length]

# Bar on the M4 track two pitches above the edge, with the via's M4 enclosure beyond each cut
set tech [ord::get_db_tech]
set m4 [$tech findLayer M4]
set via [$tech findVia VIA45]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] bar_origin bar_count bar_pitch
set bar_y [expr {$bar_origin + 2 * $bar_pitch}]
foreach box [$via getBoxes] {
  set layer [$box getTechLayer]
  if {$layer eq $m4} {
    set enclosure [$box xMax]
  } elseif {[$layer getType] eq "CUT"} {
    set cut_layer $layer
    set cut_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set strip_centres [list [dbu_of $clock_x] [dbu_of $mirror_x]]
set half_width [expr {[$m4 getWidth] / 2}]
odb::dbBox_create $clock_bpin $m4 [expr {[lindex $strip_centres 0] - $enclosure}] [expr {$bar_y - $half_width}] \
  [expr {[lindex $strip_centres 1] + $enclosure}] [expr {$bar_y + $half_width}]
lassign $cut_box cut_xl cut_yl cut_xh cut_yh
foreach centre $strip_centres {
  odb::dbBox_create $clock_bpin $cut_layer [expr {$centre + $cut_xl}] [expr {$bar_y + $cut_yl}] \
    [expr {$centre + $cut_xh}] [expr {$bar_y + $cut_yh}]
}

# Extraction starts the clk net at the pin's first shape, and with a cut there it found the net
# not starting at its port (RCX-0114). The strip on the lane's own track, which the lane's router
# reaches, is therefore made again last, since a new shape goes to the head of the pin's list.
foreach box [$clock_bpin getBoxes] {
  if {[$box getTechLayer] eq $m5 && ([$box xMin] + [$box xMax]) / 2 == [lindex $strip_centres 0]} {
    set lane_strip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBox_destroy $box
  }
}
odb::dbBox_create $clock_bpin $m5 {*}$lane_strip

puts [format "clock pin: M5 strips at x = %.3f and %.3f um on the south edge, M4 bar at y = %.3f um" \
  $clock_x $mirror_x [expr {$bar_y / double($dbu)}]]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set status [[lindex [$bterm getBPins] 0] getPlacementStatus]
  if {$status eq "NONE" || $status eq "UNPLACED"} {
    error "floorplan: port [$bterm getName] has no place"
  }
}


# Legal banks
# Each bank must lie inside the core, on the manufacturing grid, and apart from the others.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
foreach bank $banks {
  set box [$bank getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$bank getName] is outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "floorplan: [$bank getName] is off the manufacturing grid"
  }
  foreach other $banks {
    if {$other eq $bank} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: [$bank getName] overlaps [$other getName]"
    }
  }
}

write_db $lane_dir/floorplan/harq_lane.odb
