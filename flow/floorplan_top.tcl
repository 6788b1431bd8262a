# Top floorplan
source flow/kit.tcl
read_lef $::env(LANE_LEF)

set top_dir $::env(TOP_DIR)
read_verilog $top_dir/synth/harq.v
link_design harq
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/scan_replace.tcl

# Lane size from its abstract
set lane_master [[ord::get_db] findMaster harq_lane]
if {$lane_master eq "NULL"} {
  error "floorplan: no harq_lane in $::env(LANE_LEF)"
}
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]

# Outline
# Lane x positions sit on a 0.432 um grid, the common pitch of sites, M1 and M5. Lane y positions
# sit on the 0.048 um M4 grid and follow the mirroring rule below. The die height is a whole
# number of rows plus the two core margins.
proc snap_up {value grid} {
  return [expr {$grid * ceil($value / $grid - 1e-9)}]
}
proc snap {value grid} {
  return [expr {$grid * round($value / $grid)}]
}

set x_grid 0.432
set track_pitch 0.048
set track_offset 0.012
set row_height 0.270
set core_side 1.080
set core_end 0.540

set west_x [snap_up $::env(TOP_EDGE_CHANNEL) $x_grid]
set east_x [snap [expr {$west_x + $lane_width + $::env(TOP_SPINE)}] $x_grid]
set die_width [expr {$east_x + $lane_width + $west_x}]

# A lane pin at y in the abstract lands at Y + y in an R0 or MY copy and at Y + H - y in an MX
# or R180 copy. Pins sit on M4 tracks (0.012 um plus a multiple of 0.048 um) in the lane, so
# an upright copy needs Y = 0 and a mirrored copy Y + H = 0.024, modulo 0.048 um.
proc track_y {height mirrored minimum} {
  global track_pitch
  set target [expr {$mirrored ? 0.024 - $height : 0.0}]
  set phase [expr {$target - $track_pitch * floor($target / $track_pitch)}]
  return [expr {$phase + $track_pitch * ceil(($minimum - $phase) / $track_pitch - 1e-9)}]
}
set south_y [track_y $lane_height 1 $::env(TOP_SOUTH_CHANNEL)]
set north_y [track_y $lane_height 0 [expr {$south_y + $lane_height + $::env(TOP_MIDDLE_CHANNEL)}]]
set die_height [expr {$core_end + [snap_up [expr {$north_y + $lane_height + $::env(TOP_NORTH_CHANNEL) - 2 * $core_end}] $row_height] + $core_end}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_side $core_end [expr {$die_width - $core_side}] [expr {$die_height - $core_end}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Lanes
# Two lanes west of the spine and two east, mirrored so that every lane faces the spine with its
# spine pins and the die edge with its decoder pins and banks.
set placements [dict create \
  u_lane0 [list $west_x $north_y R0] \
  u_lane1 [list $west_x $south_y MX] \
  u_lane2 [list $east_x $north_y MY] \
  u_lane3 [list $east_x $south_y R180]]
set lanes {}
dict for {name placement} $placements {
  set lane [$block findInst $name]
  if {$lane eq "NULL" || [$lane getMaster] ne $lane_master} {
    error "floorplan: no lane instance $name"
  }
  lassign $placement x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $lane setPlacementStatus FIRM
  lappend lanes $lane
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ni [dict keys $placements]} {
    error "floorplan: unexpected block [$inst getName]"
  }
}

# Lane pins on the top's tracks
# Every lane signal pin but clk is on M4 and on an M4 track of the top. clk is two M5 strips of one
# track's width at the lane's south edge, half a pitch apart on the lane's grid. The MY and R180
# copies put the lane's M5 tracks half a pitch off the top's, so one strip or the other must be
# centred on a top M5 track in each copy.
set track_dbu [expr {round($track_pitch * $dbu)}]
set offset_dbu [expr {round($track_offset * $dbu)}]
set m5 [[ord::get_db_tech] findLayer M5]
lassign [[$block findTrackGrid $m5] getGridPatternX 0] m5_origin m5_count m5_pitch
set off_lanes {}
foreach lane $lanes {
  set off_track {}
  set box [$lane getBBox]
  foreach iterm [$lane getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    set pin_box [$iterm getBBox]

    if {$name eq "clk"} {
      set flipped [expr {[$lane getOrient] in {MX R180}}]
      set edge_y [expr {$flipped ? [$box yMax] : [$box yMin]}]
      set strips {}
      set on_track {}
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
        set on_edge [expr {($flipped ? [$rect yMax] : [$rect yMin]) == $edge_y}]
        if {[$layer getName] eq "M5" && $on_edge && [$rect dx] == [$m5 getWidth]} {
          lappend strips $centre
          if {($centre - $m5_origin) % $m5_pitch == 0} {
            lappend on_track [format %.3f [expr {$centre / double($dbu)}]]
          }
        }
      }
      set half_pitch [expr {[llength $strips] == 2 &&
                            abs([lindex $strips 0] - [lindex $strips 1]) % $m5_pitch == $m5_pitch / 2}]
      if {[llength $strips] != 2 || !$half_pitch || ![llength $on_track]} {
        lappend off_track "clk ([llength [$iterm getGeometries]] shapes, [llength $strips] M5 strips at the edge, [llength $on_track] on a top M5 track)"
      }
      puts [format "floorplan: %s clk M5 strips at x = %s um at y = %.3f um, on a top M5 track: %s" \
        [$lane getName] [join [lmap centre [lsort -integer $strips] {format %.3f [expr {$centre / double($dbu)}]}] " and "] \
        [expr {$edge_y / double($dbu)}] [expr {[llength $on_track] ? "[join $on_track {, }] um" : "none"}]]
      continue
    }

    if {[lsort -unique $layers] ne "M4"} {
      lappend off_track "$name (not on M4)"
    }
    if {(([$pin_box yMin] + [$pin_box yMax]) / 2 - $offset_dbu) % $track_dbu != 0} {
      lappend off_track $name
    }
  }
  if {[llength $off_track]} {
    lappend off_lanes "[$lane getName]: [lrange $off_track 0 9]"
  }
}
if {[llength $off_lanes]} {
  error "floorplan: lane pins off the top's tracks in [join $off_lanes {; }]"
}

# Report of the plan
set spine_left [expr {$west_x + $lane_width}]
puts [format "floorplan: die %.3f x %.3f um, lane %.3f x %.3f um" $die_width $die_height $lane_width $lane_height]
puts [format "floorplan: spine %.3f to %.3f um (%.3f um wide)" $spine_left $east_x [expr {$east_x - $spine_left}]]
puts [format "floorplan: channels west %.3f east %.3f south %.3f middle %.3f north %.3f um" \
  $west_x [expr {$die_width - $east_x - $lane_width}] $south_y \
  [expr {$north_y - $south_y - $lane_height}] [expr {$die_height - $north_y - $lane_height}]]
foreach lane $lanes {
  set box [$lane getBBox]
  set mirrored [expr {[$lane getOrient] in {MX R180}}]
  set edge [expr {$mirrored ? [$box yMax] : [$box yMin]}]
  puts [format "floorplan: %s %-4s at (%.3f, %.3f), %s = %.3f um, %.3f modulo 0.048" \
    [$lane getName] [$lane getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {$mirrored ? "Y + H" : "Y"}] [expr {$edge / double($dbu)}] [expr {($edge % $track_dbu) / double($dbu)}]]
}

# Decoder pins
# Each decoder port leaves on its lane's outer edge, on M4 at the height of the lane's own pin,
# so the wire and its port buffer run straight across the edge channel.
set pin_length 0.240
set pin_width 0.024
foreach lane $lanes {
  regexp {u_lane([0-9])} [$lane getName] -> index
  set box [$lane getBBox]
  set outer_x [expr {[$lane getOrient] in {R0 MX} ? $pin_length / 2.0 : $die_width - $pin_length / 2.0}]
  foreach iterm [$lane getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regsub {^dec_} $name "dec${index}_" port]} {
      continue
    }
    set pin_box [$iterm getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    place_pin -pin_name $port -layer M4 -location [list $outer_x $y] \
      -pin_size [list $pin_length $pin_width] -placed_status
  }
}

# North pins
# Every other port enters the spine from the north on M5 tracks, grouped by interface from
# west to east: the west lanes' scan chains, APB, LLR beats, clocks, resets and test controls
# at the centre, descriptors, status, then the east lanes' and the spine's chains.
proc port_bits {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp "^${pattern}(\\\[(\[0-9\]+)\\\])?\$" $name -> - bit]} {
      lappend names [list $name [expr {$bit eq "" ? 0 : $bit}]]
    }
  }
  if {![llength $names]} {
    error "floorplan: no port matches $pattern"
  }
  return [lmap entry [lsort -integer -index 1 $names] {lindex $entry 0}]
}
proc chain_bits {port first last} {
  set names {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend names "${port}\[$chain\]"
  }
  return $names
}

set north_pins [concat \
  [chain_bits scan_in 0 15] [chain_bits scan_out 0 15] \
  [port_bits $block psel] [port_bits $block penable] [port_bits $block pwrite] \
  [port_bits $block paddr] [port_bits $block pwdata] \
  [port_bits $block prdata] [port_bits $block pready] [port_bits $block pslverr] \
  [port_bits $block llr_valid] [port_bits $block llr_data] [port_bits $block llr_ready] \
  pclk presetn test_mode clk rst_n scan_en \
  [port_bits $block desc_valid] [port_bits $block desc_data] [port_bits $block desc_ready] \
  [port_bits $block stat_valid] [port_bits $block stat_data] [port_bits $block stat_ready] \
  [chain_bits scan_in 16 31] [chain_bits scan_out 16 31] \
  [chain_bits scan_in 32 39] [chain_bits scan_out 32 39]]

set first_track [expr {int(ceil(($spine_left + 1.0 - $track_offset) / $track_pitch))}]
set last_track [expr {int(floor(($east_x - 1.0 - $track_offset) / $track_pitch))}]
set tracks [expr {$last_track - $first_track + 1}]
if {[llength $north_pins] > $tracks} {
  error "floorplan: [llength $north_pins] north pins for $tracks M5 tracks over the spine"
}
set pin_y [expr {$die_height - $pin_length / 2.0}]
set index 0
foreach name $north_pins {
  set track [expr {$first_track + ($index * $tracks) / [llength $north_pins]}]
  place_pin -pin_name $name -layer M5 -location [list [expr {$track_offset + $track * $track_pitch}] $pin_y] \
    -pin_size [list $pin_width $pin_length] -placed_status
  incr index
}

# Every port placed, and counted by edge
set edges [dict create north 0 south 0 east 0 west 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] in {NONE UNPLACED}} {
    error "floorplan: port [$bterm getName] has no place"
  }
  set box [$bpin getBBox]
  set die [$block getDieArea]
  if {[$box yMax] == [$die yMax]} {
    dict incr edges north
  } elseif {[$box yMin] == [$die yMin]} {
    dict incr edges south
  } elseif {[$box xMax] == [$die xMax]} {
    dict incr edges east
  } elseif {[$box xMin] == [$die xMin]} {
    dict incr edges west
  } else {
    error "floorplan: port [$bterm getName] is not on the die edge"
  }
}
puts "floorplan: pins by edge: $edges"

# Rows and taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$::env(PRIMARY_VT) \
  -endcap_master TAPCELL_ASAP7_75t_$::env(PRIMARY_VT) \
  -halo_width_x $::env(TOP_HALO) -halo_width_y $::env(TOP_HALO)

write_db $top_dir/floorplan/harq.odb
