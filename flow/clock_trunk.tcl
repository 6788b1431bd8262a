# Clock tree by script, from a clock port through a trunk to the leaves
# Every register hangs on a leaf: a gate part (flow/clock_gates.tcl, sourced first) or a buffer
# that drives a group of ungated registers, both placed at the centroid of their registers. The
# leaves are halved by input capacitance level by level, and each half gets a buffer toward its
# centroid, driven by the buffer of the group it came from. The last level's buffers, the taps,
# drive about a dozen leaves each. Every register is therefore the same number of cells from
# the port, and no tree builder balances gated against ungated branches.
# The caller sets trunk_port and trunk_levels, and trunk_channels_below for a lane (see below).
# Cells and nets of a port other than clk carry its name.
set prefix [expr {$trunk_port eq "clk" ? "" : "${trunk_port}_"}]
set segment_limit 70.0

# Input capacitance of a leaf in 0.1 fF, from the slow corner's Liberty
proc sink_weight {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
  if {$pin eq ""} {
    error "clock_trunk: no Liberty pin for [$iterm getName]"
  }
  return [expr {max(1, round(10.0 * [get_property $pin capacitance]))}]
}

# Halving by weight across the longer side of the items' box; items are {x y iterm weight}
proc weighted_halves {items} {
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set total 0
  foreach item $sorted {
    incr total [lindex $item 3]
  }
  set sum 0
  set cut 0
  foreach item $sorted {
    if {$cut > 0 && 2 * ($sum + [lindex $item 3]) > $total + [lindex $item 3]} {
      break
    }
    incr sum [lindex $item 3]
    incr cut
  }
  return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

# Halving that keeps small groups whole
# Where the caller gives trunk_group (the lane), the items of a group that weighs at most 40% of
# the set are halved as one block at their centroid, so registers that talk to each other part
# low in the tree. The combine pipeline's c1 and c2 gate parts hung on opposite halves of the
# trunk and their paths saw 33 ps of skew.
proc trunk_halves {items} {
  if {![llength [info procs trunk_group]]} {
    return [weighted_halves $items]
  }
  set total 0
  foreach item $items {
    incr total [lindex $item 3]
  }
  set members [dict create]
  set loose 0
  foreach item $items {
    set key [trunk_group [lindex $item 2]]
    if {$key eq ""} {
      set key "loose [incr loose]"
    }
    dict lappend members $key $item
  }
  set blocks {}
  dict for {key group} $members {
    set weight 0
    foreach item $group {
      incr weight [lindex $item 3]
    }
    if {[llength $group] > 1 && 5 * $weight <= 2 * $total} {
      lappend blocks [list {*}[mean_point $group] $group $weight]
    } else {
      foreach item $group {
        lappend blocks [list [lindex $item 0] [lindex $item 1] [list $item] [lindex $item 3]]
      }
    }
  }
  if {[llength $blocks] < 2} {
    return [weighted_halves $items]
  }
  set halves {}
  foreach half [weighted_halves $blocks] {
    set expanded {}
    foreach block $half {
      lappend expanded {*}[lindex $block 2]
    }
    lappend halves $expanded
  }
  return $halves
}

# Trunk cells are put on the nearest row at their point and made firm, so that legalization
# moves the cells around them rather than them. A tap left to the legalizer in the dense logic
# strip landed 32 um from its point.
proc place_firm {inst point} {
  global block
  lassign $point x y
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dx [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
    set dy [expr {$y < [$box yMin] ? [$box yMin] - $y : ($y > [$box yMax] ? $y - [$box yMax] : 0)}]
    if {$best eq "" || $dx + $dy < $best_distance} {
      set best $row
      set best_distance [expr {$dx + $dy}]
    }
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set column [expr {round(($x - $width / 2.0 - [$box xMin]) / double($site))}]
  set column [expr {max(0, min($column, ([$box xMax] - [$box xMin] - $width) / $site))}]
  $inst setOrient [$best getOrient]
  $inst setLocation [expr {[$box xMin] + $column * $site}] [$box yMin]
  $inst setPlacementStatus FIRM
}

# A buffer that takes the given items' pins onto a clock net of its own, fed from a parent net
proc tree_buffer {master name net_name parent_net items} {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  set net [new_clock_net $block $net_name]
  foreach item $items {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $net
  return [list $buffer $net]
}

# Root buffer beside the pin
set clock_port [$block findBTerm $trunk_port]
set port_net [$clock_port getNet]
set root_net [new_clock_net $block ${trunk_port}_root]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$vt]
set trunk_master [[ord::get_db] findMaster [expr {[info exists trunk_cell] ? $trunk_cell : "BUFx16f"}]_ASAP7_75t_$vt]
set root [odb::dbInst_create $block $root_master clkbuf_${prefix}root]
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set die [$block getDieArea]
set inward [expr {[$pin_box yMin] < ([$die yMin] + [$die yMax]) / 2 ? 1 : -1}]
set root_point [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 + $inward * round(1.5 * $dbu)}]]
place_firm $root $root_point

# Leaf buffers for the ungated registers
# A BUFx5 driving 12 fF takes 34 ps at SS, as an ICGx5 does. A BUFx4 took 41 ps, which put the
# ungated registers 13 ps after the gated ones.
set leaf_master [[ord::get_db] findMaster BUFx5_ASAP7_75t_$vt]
set registers {}
foreach item [sink_items $root_net] {
  if {![string match "ICG*" [[[[lindex $item 2] getInst] getMaster] getName]]} {
    lappend registers $item
  }
}
set index 0
foreach group [split_to_size $registers $gate_sinks $part_extent] {
  lassign [tree_buffer $leaf_master clkbuf_${prefix}leaf_regs_$index clknet_${prefix}leaf_regs_$index \
    $root_net $group] leaf net
  place_at $leaf [mean_point $group]
  incr index
}
puts "clock leaves of $trunk_port: $index buffers for [llength $registers] ungated registers"

# Taps of the loose leaves
# With gate clusters (the lane), a cluster's gate stands where a tap would, so the leaves that
# hang straight on the trunk, the ungated registers' leaf buffers and the gates of one part, get
# taps of their own. Every register is then a trunk, a tap or cluster gate, and a leaf below the
# trunk's last level.
if {[info exists tap_leaves]} {
  set tap_master [[ord::get_db] findMaster ${tap_cell}_ASAP7_75t_$vt]
  set loose {}
  foreach item [sink_items $root_net] {
    if {![dict exists $cluster_gates [[[lindex $item 2] getInst] getName]]} {
      lappend loose $item
    }
  }
  set index 0
  foreach group [split_to_size $loose $tap_leaves $tap_extent] {
    lassign [tree_buffer $tap_master clkbuf_${prefix}tap_$index clknet_${prefix}tap_$index \
      $root_net $group] tap net
    place_firm $tap [mean_point $group]
    incr index
  }
  puts "clock taps of $trunk_port: $index buffers for [llength $loose] leaves, [dict size $cluster_gates] cluster gates beside them"
}

# Trunk and taps
# Each level halves every group of leaves by their weight, so that every tap drives about the
# same load, and puts a buffer toward each half's centroid, at most $segment_limit um of wire
# from the buffer of the group it came from. The last level's buffers are the taps.
# A leaf's weight is its pin and its share of the tap's wire, taken as the distance to the
# nearest other leaf at 0.2 fF a micron. Weighting by pins alone left taps in sparse parts of
# the lane with long nets and 74 ps of slew at their leaves.
set leaves [sink_items $root_net]
set items {}
foreach leaf $leaves {
  lassign $leaf x y iterm
  set nearest 1e9
  foreach other $leaves {
    set distance [expr {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y)}]
    if {$distance > 0 && $distance < $nearest} {
      set nearest $distance
    }
  }
  set wire [expr {$nearest < 1e9 ? 2.0 * $nearest / $dbu : 0.0}]
  lappend items [list $x $y $iterm [expr {[sink_weight $iterm] + round($wire)}]]
}
# Bank channels
# In the lane the logic strip runs below the bank row, and pin channels run up between the banks.
# A buffer at the centroid of leaves in the strip and in channels lands in a channel, and its
# wires go up the channel and back down. Routed, one such branch (clkbuf_trunk_3_3) had 114 um of
# wire for a 63 by 24 um box and 61 ps of slew, and its 450 registers came 30 ps late. Such a
# buffer is therefore held at the strip's top, at the channels' mouths. A buffer whose leaves are
# all above the strip stays at their centroid: holding one whose leaves stood in a channel and
# beside the bank row's east end put 80 um of wire on its net and 112 ps of slew at a leaf. The
# strip's top is set by flow/clock_gates.tcl, and is empty where no channels are given.

set held 0
set groups [list [list $root_net $root_point $items]]
for {set level 1} {$level <= $trunk_levels} {incr level} {
  set next {}
  set index 0
  foreach group $groups {
    lassign $group parent_net parent_point items
    foreach half [trunk_halves $items] {
      lassign [tree_buffer $trunk_master clkbuf_${prefix}trunk_${level}_$index \
        clknet_${prefix}trunk_${level}_$index $parent_net $half] buffer net
      lassign [mean_point $half] centre_x centre_y
      lassign $parent_point parent_x parent_y
      set distance [expr {(abs($centre_x - $parent_x) + abs($centre_y - $parent_y)) / double($dbu)}]
      set share [expr {$distance > $segment_limit ? $segment_limit / $distance : 1.0}]
      set point [list [expr {round($parent_x + $share * ($centre_x - $parent_x))}] \
        [expr {round($parent_y + $share * ($centre_y - $parent_y))}]]
      set above 0
      foreach item $half {
        if {$strip_top ne "" && [lindex $item 1] > $strip_top} {
          incr above
        }
      }
      if {$strip_top ne "" && [lindex $point 1] > $strip_top && $above > 0 && $above < [llength $half]} {
        lset point 1 $strip_top
        incr held
      }
      place_firm $buffer $point
      lappend next [list $net $point $half]
      incr index
    }
  }
  set groups $next
}
if {$strip_top ne ""} {
  puts "clock trunk of $trunk_port: $held buffers held at the mouths of the bank channels"
}
foreach group $groups {
  lassign $group net point items
  set load 0
  foreach item $items {
    incr load [lindex $item 3]
  }
  puts [format "clock tap %s: %d leaves, %.1f fF of pins and wire, at (%.1f, %.1f)" [$net getName] [llength $items] [expr {$load / 10.0}] \
    {*}[lmap value $point {expr {$value / double($dbu)}}]]
}

# Legal places
# The trunk's buffers keep 20 sites clear each side. Two of them side by side draw about 100 uA
# from one stretch of rail, twice the drop that the lane's share of the IR-drop limit allows.
# The firm cells are released once the cells around them have made room, so that the legalizer
# can still keep their padding against taps and each other.
set_placement_padding -masters [list BUFx12_ASAP7_75t_$vt BUFx12f_ASAP7_75t_$vt BUFx16f_ASAP7_75t_$vt] \
  -left 20 -right 20
global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match "clkbuf_*" [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
