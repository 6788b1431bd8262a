# Clock gates split to their registers
# Every clock gate drives its registers directly. A gate with more registers than one strong
# gate drives within the clock slew limit gets copies, each placed at the centroid of its own
# part of the registers, so no buffer level sits beneath a gate. The procedures below also
# serve the lane's trunk.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set vt $::env(PRIMARY_VT)
set gate_sinks 16
set part_extent 30.0

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {round($x / [llength $items])}] [expr {round($y / [llength $items])}]]
}

# Halving across the longer side of the items' box; items are {x y iterm}
proc halves {items} {
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

# Halving until a part has at most $size items within $extent um (half the perimeter of its box)
proc split_to_size {items size extent} {
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($::dbu)}]
  if {[llength $items] <= $size && $span <= $extent} {
    return [list $items]
  }
  set groups {}
  foreach half [halves $items] {
    lappend groups {*}[split_to_size $half $size $extent]
  }
  return $groups
}

proc new_clock_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc place_at {inst point} {
  set box [$inst getBBox]
  $inst setLocation [expr {[lindex $point 0] - [$box getDX] / 2}] [expr {[lindex $point 1] - [$box getDY] / 2}]
  $inst setPlacementStatus PLACED
}

proc sink_items {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend items [list {*}[inst_centre [$iterm getInst]] $iterm]
    }
  }
  return $items
}

# Split
# A gate's registers are halved until each part has at most $gate_sinks registers within
# $part_extent um (half the perimeter of the part's box). Each part's gate is sized by its load,
# estimated as 0.6 fF a register and 0.2 fF a micron of wire, taken as twice the half perimeter.
# An ICGx5 drives up to 18 fF with about 50 ps of slew at SS, and an ICGx8DC drives more, but
# its 5.7 fF clock input, against 2.1 fF, loads the buffer above it nearly three times as much.
set small_gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_$vt]
set large_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_$vt]
proc part_load {items} {
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($::dbu)}]
  return [expr {0.6 * [llength $items] + 0.4 * $span}]
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
# Scan enable leaves by tree, for the parts' SE pins
# A part far from its gate takes scan_en from the nearest leaf of the gate's own scan enable
# tree. On the gate's leaf, parts across the lane gave leaves of up to 155 pins.
set enable_leaves [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)_leaf_\d+$} [$inst getName]] && [string match "BUF*" [[$inst getMaster] getName]]} {
    regexp {^(.*)_leaf_\d+$} [$inst getName] -> tree
    dict lappend enable_leaves $tree [list {*}[inst_centre $inst] [[$inst findITerm Y] getNet]]
  }
}
proc nearest_enable_leaf {net point} {
  global enable_leaves
  if {![regexp {^(.*)_leaf_\d+$} [$net getName] -> tree] || ![dict exists $enable_leaves $tree]} {
    return $net
  }
  set best $net
  set best_distance 1e18
  foreach leaf [dict get $enable_leaves $tree] {
    set distance [expr {abs([lindex $leaf 0] - [lindex $point 0]) + abs([lindex $leaf 1] - [lindex $point 1])}]
    if {$distance < $best_distance} {
      set best [lindex $leaf 2]
      set best_distance $distance
    }
  }
  return $best
}

# A copy of a gate, on the gate's clock, enable and nearest scan enable leaf
# The scan enable tree's nets are dont_touch, so each is opened for the copy's SE pin.
proc gate_copy {gate name point} {
  global block small_gate
  set copy [odb::dbInst_create $block $small_gate $name]
  foreach pin {CLK ENA SE} {
    set net [[$gate findITerm $pin] getNet]
    if {$pin eq "SE"} {
      set net [nearest_enable_leaf $net $point]
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$copy findITerm $pin] connect $net
    $net setDoNotTouch $kept
  }
  return $copy
}

proc move_sinks {items net} {
  foreach item $items {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $net
  }
}

# Gates above their parts
# With gate_clusters set (the lane), a gate with more than one part stands above its parts:
# each part gets a buffer at its centroid, and the parts are grouped into clusters of at most
# $cluster_parts within $cluster_extent um and $cluster_load fF of estimated load, each driven
# by the gate or a copy of it at the cluster's centroid. The tree above then sees one clock pin
# a cluster, and everything below the gate toggles only while it is enabled. A BUFx5 has an
# ICGx5's delay at a part's load, and a cluster's gate is an ICGx5 up to 14 fF of load and an
# ICGx8DC above it. In a lane, a gate whose parts lie partly in the logic strip and partly up a
# bank channel stands at the channel's mouth, where the trunk reaches it: up the channel, a
# trunk branch of 40 um brought 50 ps of slew to an ICGx8DC's clock pin and a slew buffer in
# front of it. A gate whose parts all lie up a channel stands among them, since from the mouth
# its own net ran up to 50 um up the channel, reached 74 ps once routed, and the fix stage's
# buffers on it brought the combine pipeline's c5 registers 23 ps after the rest.
set strip_top ""
if {[info exists trunk_channels_below]} {
  set bank_bottoms {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend bank_bottoms [[$inst getBBox] yMin]
    }
  }
  set strip_top [expr {[tcl::mathfunc::min {*}$bank_bottoms] - round($trunk_channels_below * $dbu)}]
}
set part_buffer [[ord::get_db] findMaster BUFx5_ASAP7_75t_$vt]
set large_part_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_$vt]
set cluster_parts 16
set cluster_extent 70.0
set cluster_load 30.0
set copies 0
set part_buffers 0
set clustered 0
set cluster_gates [dict create]
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  if {[[$gate findITerm CLK] getNet] eq "NULL"} {
    continue
  }
  set items [sink_items $gated_net]
  if {![llength $items]} {
    continue
  }
  set parts [split_to_size $items $gate_sinks $part_extent]

  if {![info exists gate_clusters] || [llength $parts] == 1} {
    set index 0
    foreach part $parts {
      if {$index == 0} {
        set copy $gate
      } else {
        set copy [gate_copy $gate "[$gate getName]_part$index" [mean_point $part]]
        set part_net [new_clock_net $block "[$gated_net getName]_part$index"]
        [$copy findITerm GCLK] connect $part_net
        move_sinks $part $part_net
        incr copies
      }
      $copy swapMaster [expr {[part_load $part] > 18.0 ? $large_gate : $small_gate}]
      place_at $copy [mean_point $part]
      incr index
    }
    continue
  }

  set part_items {}
  set index 0
  foreach part $parts {
    lappend part_items [list {*}[mean_point $part] $index]
    incr index
  }
  set index 0
  set clusters {}
  set pending [split_to_size $part_items $cluster_parts $cluster_extent]
  while {[llength $pending]} {
    set cluster [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength $cluster] > 1 && [part_load $cluster] > $cluster_load} {
      lappend pending {*}[halves $cluster]
    } else {
      lappend clusters $cluster
    }
  }
  foreach cluster $clusters {
    set point [mean_point $cluster]
    if {$index == 0} {
      set copy $gate
      set cluster_net $gated_net
    } else {
      set copy [gate_copy $gate "[$gate getName]_part$index" $point]
      set cluster_net [new_clock_net $block "[$gated_net getName]_part$index"]
      [$copy findITerm GCLK] connect $cluster_net
      incr copies
    }
    foreach item $cluster {
      set part [lindex $parts [lindex $item 2]]
      set buffer [odb::dbInst_create $block \
        [expr {[part_load $part] > 18.0 ? $large_part_buffer : $part_buffer}] "[$gate getName]_buf$part_buffers"]
      set part_net [new_clock_net $block "[$gated_net getName]_buf$part_buffers"]
      [$buffer findITerm A] connect $cluster_net
      [$buffer findITerm Y] connect $part_net
      move_sinks $part $part_net
      place_at $buffer [mean_point $part]
      incr part_buffers
    }
    $copy swapMaster [expr {[part_load $cluster] > 14.0 ? $large_gate : $small_gate}]
    set below 0
    foreach item $cluster {
      if {$strip_top ne "" && [lindex $item 1] <= $strip_top} {
        incr below
      }
    }
    if {$strip_top ne "" && [lindex $point 1] > $strip_top && $below > 0} {
      lset point 1 $strip_top
    }
    place_at $copy $point
    dict set cluster_gates [$copy getName] 1
    incr clustered
    incr index
  }
}
puts "clock gates: [llength $gates] in the netlist, $copies copies added"
if {[info exists gate_clusters]} {
  puts "clock gates: $clustered clusters above $part_buffers part buffers"
}
