# Scan enable tree by region, sourced after buffer_ports and before repair_design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set vt $::env(PRIMARY_VT)

# Tree shape
# Each level is {name cell tile fan-out}, from the loads upwards. The root's tile is larger
# than any core, so one root takes every trunk. A caller may set its own port, levels and
# feed before sourcing this file. The defaults suit the lane and serve the top as well.
#
# Leaves. A BUFx12f gives about 1.1 ps of output slew per fF at SS. It drives at most 40 SE
# pins (1.05 fF each at SS, 1.20 fF at FF) in a 22 um tile, with up to about 150 um of wire
# at 0.17 fF/um. That is 42 + 26 = 68 fF, or about 75 ps at SS. Routed wire at twice the
# estimate would give about 105 ps against the 320 ps limit. A tile with more than 40 loads
# is cut into groups, so the tile side only bounds the wire of the sparse tiles.
#
# Upper levels. Here the wire, not the drive, sets the size. At 32 ohm/um a net's own RC
# delay grows with the square of its span, and one BUFx24 driving all 15 branches of the
# lane gives about 530 ps at their inputs. So a buffer drives one tile only, and the tiles
# grow from 44 to 132 um, which keeps every net within about 100 um of its driver. The
# fan-out limits above the leaves are a backstop. BUFx12f and the larger buffers all have
# 2.3 fF inputs, so a stronger driver costs nothing upstream.
if {![info exists scan_enable_port]} {
  set scan_enable_port scan_en
}
if {![info exists scan_enable_levels]} {
  set scan_enable_levels [list \
    [list leaf BUFx12f_ASAP7_75t_$vt 22.0 40] \
    [list branch BUFx16f_ASAP7_75t_$vt 44.0 12] \
    [list limb BUFx24_ASAP7_75t_$vt 66.0 8] \
    [list trunk BUFx24_ASAP7_75t_$vt 132.0 8] \
    [list root BUFx24_ASAP7_75t_$vt 1000.0 8]]
}

# Feed from the port to the root
# The root stands at the centroid of the loads, up to 200 um from a port on the edge. The
# straight line between them is cut into hops of at most 80 um, each a two-pin net of about
# 14 fF that adds some 25 ps of RC delay.
if {![info exists scan_enable_feed]} {
  set scan_enable_feed [list BUFx16f_ASAP7_75t_$vt 80.0]
}

# Tree net
# A single buffer on the port (from buffer_ports) stays, and the tree hangs on its output.
set tree_net [[$block findBTerm $scan_enable_port] getNet]
set port_loads {}
foreach iterm [$tree_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend port_loads $iterm
  }
}
if {[llength $port_loads] == 1 && [string match "BUF*" [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set tree_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}
set tree_nets [list $tree_net]

# Loads as {iterm x y}
set sinks {}
foreach iterm [$tree_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend sinks [list $iterm $x $y]
  }
}
puts "scan enable tree: [llength $sinks] loads on [$tree_net getName]"

# Buffer places off the banks
# A point on a macro moves to the nearest point 2 um outside it, in the channel beside it or
# the logic below, and detailed placement takes it from there.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc scan_enable_clear {x y} {
  global dbu macro_boxes
  set margin [expr {2.0 * $dbu}]
  foreach box $macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x > $x_min - $margin && $x < $x_max + $margin && $y > $y_min - $margin && $y < $y_max + $margin} {
      set moves [list \
        [list [expr {$x - $x_min + $margin}] [expr {$x_min - $margin}] $y] \
        [list [expr {$x_max + $margin - $x}] [expr {$x_max + $margin}] $y] \
        [list [expr {$y - $y_min + $margin}] $x [expr {$y_min - $margin}]] \
        [list [expr {$y_max + $margin - $y}] $x [expr {$y_max + $margin}]]]
      lassign [lindex [lsort -real -index 0 $moves] 0] move x y
    }
  }
  return [list $x $y]
}

# A buffer at x y (DBU) that takes the sink from the tree net onto a net of its own name
proc scan_enable_buffer {name master x y sink_iterms} {
  global block tree_net tree_nets
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect $tree_net
  [$buffer findITerm Y] connect $net
  foreach iterm $sink_iterms {
    $iterm connect $net
  }
  $buffer setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $buffer setPlacementStatus PLACED
  lappend tree_nets $net
  return $buffer
}

# Sinks cut into a number of groups of nearly equal size, halving along the longer side
proc scan_enable_split {sinks groups} {
  if {$groups <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $sinks]
  set first [expr {$groups / 2}]
  set cut [expr {round([llength $sinks] * double($first) / $groups)}]
  return [concat \
    [scan_enable_split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [scan_enable_split [lrange $sorted $cut end] [expr {$groups - $first}]]]
}

# One level: sinks sorted into tiles of the core, each group of at most fan-out sinks under
# one buffer at its centroid. Returns the new buffers' inputs as the sinks of the next level.
proc scan_enable_level {sinks name master tile fanout} {
  global block dbu
  set core [$block getCoreArea]
  set columns [expr {max(1, int(ceil([$core dx] / double($tile * $dbu))))}]
  set rows [expr {max(1, int(ceil([$core dy] / double($tile * $dbu))))}]
  set tile_x [expr {double([$core dx]) / $columns}]
  set tile_y [expr {double([$core dy]) / $rows}]
  set tiles [dict create]
  foreach sink $sinks {
    lassign $sink iterm x y
    set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $tile_x)))}]
    set row [expr {min($rows - 1, max(0, int(($y - [$core yMin]) / $tile_y)))}]
    dict lappend tiles [list $row $column] $sink
  }
  set buffers {}
  foreach key [lsort -dictionary [dict keys $tiles]] {
    set tile_sinks [dict get $tiles $key]
    set groups [expr {int(ceil([llength $tile_sinks] / double($fanout)))}]
    foreach group [scan_enable_split $tile_sinks $groups] {
      set x 0.0
      set y 0.0
      foreach sink $group {
        set x [expr {$x + [lindex $sink 1] / double([llength $group])}]
        set y [expr {$y + [lindex $sink 2] / double([llength $group])}]
      }
      lassign [scan_enable_clear $x $y] x y
      set buffer [scan_enable_buffer ${name}_[llength $buffers] $master $x $y \
        [lmap sink $group {lindex $sink 0}]]
      lappend buffers [list [$buffer findITerm A] [expr {round($x)}] [expr {round($y)}]]
    }
  }
  puts "scan enable tree: [llength $buffers] $name buffers, at most $fanout sinks each"
  return $buffers
}

# Levels from the loads upwards
foreach level $scan_enable_levels {
  lassign $level name master tile fanout
  set sinks [scan_enable_level $sinks scan_en_$name [[ord::get_db] findMaster $master] $tile $fanout]
}
if {[llength $sinks] != 1} {
  error "scan enable tree: [llength $sinks] buffers at the top level, where one root is needed"
}

# Feed repeaters, numbered from the port
lassign [lindex $sinks 0] sink root_x root_y
if {[llength [$tree_net getBTerms]]} {
  set box [[lindex [[lindex [$tree_net getBTerms] 0] getBPins] 0] getBBox]
} else {
  set box [[[$tree_net getFirstOutput] getInst] getBBox]
}
set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
lassign $scan_enable_feed feed_master hop
set feed_master [[ord::get_db] findMaster $feed_master]
set distance [expr {(abs($root_x - $driver_x) + abs($root_y - $driver_y)) / $dbu}]
set repeaters [expr {int(ceil($distance / $hop)) - 1}]
for {set index [expr {$repeaters - 1}]} {$index >= 0} {incr index -1} {
  set fraction [expr {($index + 1.0) / ($repeaters + 1)}]
  lassign [scan_enable_clear [expr {$driver_x + $fraction * ($root_x - $driver_x)}] \
    [expr {$driver_y + $fraction * ($root_y - $driver_y)}]] x y
  set buffer [scan_enable_buffer scan_en_feed_$index $feed_master $x $y [list $sink]]
  set sink [$buffer findITerm A]
}
puts [format "scan enable tree: %d feed buffers over %.0f um from the port" $repeaters $distance]

# Legal places
global_connect
detailed_placement

# Kept as built
# Every net of the tree is marked dont_touch, which the database keeps, so that repair_design
# and repair_timing in this and the later stages neither rebuffer it nor remove its buffers.
set_dont_touch [get_nets [lmap net $tree_nets {$net getName}]]
