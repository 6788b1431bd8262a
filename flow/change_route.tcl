# Netlist change placed and routed on a routed, filled database
set design $::env(DESIGN)
set out_dir $::env(CHANGE_DIR)
file mkdir $out_dir

# Run time of each step
set step_times {}
set step_start [clock milliseconds]
proc step_done {step} {
  global step_times step_start
  set now [clock milliseconds]
  lappend step_times $step [expr {($now - $step_start) / 1000.0}]
  set step_start $now
}

read_db $::env(CHANGE_DB)
source flow/corners.tcl
if {$design eq "harq"} {
  foreach corner {SS TT FF} {
    read_liberty -corner $corner $::env(LANE_VIEW_DIR)/harq_lane_$corner.lib
  }
}

set ::clock_tree_built 1
read_constraints $::env(CHANGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

foreach pattern $::env(DONT_USE) {
  set cells [get_lib_cells -quiet */$pattern]
  if {[llength $cells]} {
    set_dont_use $cells
  }
}
unset_dont_use [get_lib_cells */HB*]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25
step_done "read database and views"

remove_fillers
step_done "remove fill"

# Cells and connections before the change
set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc signal_net {net} {
  return [expr {[$net getSigType] ni {POWER GROUND}}]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
  if {[signal_net $net]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# The global router leaves a net with special wiring unrouted (ANT-0008), so none may have any
foreach net [$block getNets] {
  if {[signal_net $net] && [llength [$net getSWires]]} {
    error "change: signal net [$net getName] has special wiring"
  }
}

# Edits
global_route -start_incremental
source $::env(CHANGE_EDITS)
step_done "edits"

# Added, removed, resized and swapped cells
# A cell swapped for its twin of another threshold flavour keeps its footprint and pins, so its
# wires stay.
proc flavour_stem {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} stem
  return $stem
}
set added {}
set resized {}
set swapped {}
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name]} {
    lappend added $name
    continue
  }
  set master_before [lindex [dict get $cells_before $name] 0]
  if {$master eq $master_before} {
    lappend unchanged $inst
  } elseif {[flavour_stem $master] eq [flavour_stem $master_before]} {
    lappend swapped $name
    lappend unchanged $inst
  } else {
    lappend resized $name
  }
}
set removed {}
dict for {name cell} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
puts "change: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized,\
  [llength $swapped] swapped in flavour"
set listing [open $out_dir/changed_cells.txt w]
foreach {kind names} [list added $added removed $removed resized $resized swapped $swapped] {
  foreach name [lsort -dictionary $names] {
    puts $listing "$kind $name"
  }
}
close $listing

# Legalization
# Unchanged cells are locked, so that only new and resized cells move and every net that keeps
# its wires still meets its pins. Left free, the legalizer shifts a few neighbours of new cells.
set locked {}
foreach inst $unchanged {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
step_done "detailed placement"

# Unchanged cells that moved
set moved {}
foreach inst $unchanged {
  lassign [dict get $cells_before [$inst getName]] master location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend moved "[$inst getName] from $location to [$inst getLocation]"
  }
}
if {[llength $moved]} {
  error "change: [llength $moved] unchanged cells moved: [join [lrange $moved 0 9] {; }]"
}

# Wires of the touched nets
# A net is routed again when its pins changed or one of its cells was resized.
set touched 0
foreach net [$block getNets] {
  if {![signal_net $net]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] in $resized} {
      set changed 1
    }
  }
  if {$changed} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "change: $touched changed nets routed again"

# Wires that meet a pin on a router tile edge
# The detailed router works in tiles of 7 gcells and shifts them by whole gcells from pass to
# pass, so every gcell line is a tile edge at some point. Where an existing wire meets a pin
# exactly on a gcell line, the tile on one side can hold a sliver of the pin and no access point,
# and the router stops with DRT-1231. On the routed lane these are mostly scan-enable pins, whose
# M2 shape spans the flop. A wire 3 nm from the pin's access point did it too, so every such net
# loses its wires here and is routed again from its guides. A retry after DRT-1231 in the same
# session is no cure, since the stopped pass leaves wiring that the next pass cannot mend (324
# violations that stayed through every iteration).
set grid [$block getGCellGrid]
set tile_x [dict create]
set tile_y [dict create]
foreach x [$grid getGridX] {
  dict set tile_x $x 1
}
foreach y [$grid getGridY] {
  dict set tile_y $y 1
}

set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set edge_nets 0
foreach net [$block getNets] {
  if {![signal_net $net] || [$net getWire] eq "NULL"} {
    continue
  }
  set on_edge {}
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $path]} {
    set point [$path cget -point]
    while {1} {
      set x [$point getX]
      set y [$point getY]
      if {[dict exists $tile_x $x] || [dict exists $tile_y $y]} {
        lappend on_edge $x $y
      }
      if {![$path_iterator getNextShape $path_shape]} {
        break
      }
      set point [$path_shape cget -point]
    }
  }
  set on_pin {}
  foreach iterm [$net getITerms] {
    if {![llength $on_edge]} {
      continue
    }
    set box [$iterm getBBox]
    foreach {x y} $on_edge {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        dict set on_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" "$x $y"
      }
    }
  }
  if {[dict size $on_pin]} {
    dict for {pin point} $on_pin {
      puts "change: [$net getName] meets $pin on a tile edge at $point"
    }
    odb::dbWire_destroy [$net getWire]
    incr edge_nets
  }
}
puts "change: $edge_nets nets routed again for their pins on tile edges"
step_done "nets routed again"

global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
step_done "global route"

# Detailed route, again on DRT-1231
source flow/detailed_route.tcl
set drc_file $out_dir/route_drc.rpt
file delete $drc_file
detailed_route_changed $drc_file
check_antennas -report_file $out_dir/antenna.rpt
step_done "detailed route"

# A missing report is a failure, never a clean route
if {![file exists $drc_file]} {
  error "change: the router wrote no $drc_file"
}
set file [open $drc_file]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file

source flow/fill.tcl
place_fill
step_done "fill"

# Database, DEF and netlist, written before extraction, which drops the router's patches. The
# database takes its own name once the checks below pass.
write_db $out_dir/$design.unchecked.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
step_done "write"

# Open nets
# Every net with a driver and a load must have wiring. Extraction then builds each net's
# resistance network from the wires' connections to the pins, and OpenSTA's annotation report
# lists every driver whose loads that network does not reach in full.
proc driver_and_load {net} {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    switch [$iterm getIoType] {
      OUTPUT {incr drivers}
      INPUT {incr loads}
      INOUT {incr drivers; incr loads}
    }
  }
  foreach bterm [$net getBTerms] {
    switch [$bterm getIoType] {
      INPUT {incr drivers}
      OUTPUT {incr loads}
      INOUT {incr drivers; incr loads}
    }
  }
  return [expr {$drivers > 0 && $loads > 0}]
}

set unwired {}
foreach net [$block getNets] {
  if {[signal_net $net] && [driver_and_load $net] && [$net getWire] eq "NULL"} {
    lappend unwired [$net getName]
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/$design.spef
read_spef $out_dir/$design.spef

utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]

# Unloaded input ports have no wiring and stand in the report too, so each listed driver's net
# is looked up. A name that can't be found counts as open.
set open {}
set section ""
set sections 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
    incr sections
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
    incr sections
  } elseif {[string trim $line] ne ""} {
    set pin [string trim $line]
    set slash [string last / $pin]
    if {$slash < 0} {
      set term [$block findBTerm $pin]
    } else {
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
    }
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      lappend open "$pin (not found)"
    } elseif {$section eq "partial" || [driver_and_load [$term getNet]]} {
      lappend open "$pin ($section)"
    }
  }
}
if {$sections != 2} {
  error "change: the annotation report has $sections of its 2 sections"
}
step_done "open net checks"

# Report
set report [open $out_dir/change.rpt w]
puts $report "Change of $design"
puts $report "database  $::env(CHANGE_DB)"
puts $report "edits     $::env(CHANGE_EDITS)"
puts $report ""
puts $report [format "%-28s %8s" figure count]
foreach {figure count} [list \
    "cells added" [llength $added] \
    "cells removed" [llength $removed] \
    "cells resized" [llength $resized] \
    "cells swapped in flavour" [llength $swapped] \
    "changed nets routed again" $touched \
    "nets routed for tile edges" $edge_nets \
    "unchanged cells moved" [llength $moved] \
    "router violations" $violations \
    "nets without wiring" [llength $unwired] \
    "drivers not reaching loads" [llength $open]] {
  puts $report [format "%-28s %8d" $figure $count]
}
puts $report ""
puts $report [format "%-28s %8s" step seconds]
set total 0.0
foreach {step seconds} $step_times {
  puts $report [format "%-28s %8.1f" $step $seconds]
  set total [expr {$total + $seconds}]
}
puts $report [format "%-28s %8.1f" total $total]
foreach name $unwired {
  puts $report "no wiring: $name"
}
foreach pin $open {
  puts $report "open: $pin"
}
close $report

if {$violations || [llength $unwired] || [llength $open]} {
  error "change: $violations router violations, [llength $unwired] nets without wiring,\
    [llength $open] drivers not reaching their loads (see $out_dir/change.rpt)"
}
file rename -force $out_dir/$design.unchecked.odb $out_dir/$design.odb
puts "change: routed clean, $out_dir/$design.odb"
