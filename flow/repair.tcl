# Repair on the routed database with extracted wires, fill and the final database, at either level
set design $::env(DESIGN)
set design_dir $::env(DESIGN_DIR)
set out_dir $design_dir/repair
set final_dir $design_dir/[expr {[info exists ::env(REPAIR_OUT)] ? $::env(REPAIR_OUT) : "final"}]
set design_db $design_dir/route/$design.odb
source flow/read_design.tcl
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

# Extracted wires of the route
foreach corner {SS TT FF} {
  read_spef -corner $corner $design_dir/route/$design.spef
}
set_propagated_clock [all_clocks]

if {$::env(REPAIR_REROUTE)} {
  # Connections and places before the repair
  # A net whose pins change, or whose cells move, loses its wires and is routed again.
  set block [ord::get_db_block]
  proc net_shape {net} {
    set shape {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend shape "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
    }
    return [lsort $shape]
  }
  set before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set before [$net getName] [net_shape $net]
    }
  }

  remove_fillers
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental

  # Clock pin slew on the extracted wires, held to 55 ps at TT
  source flow/clock_slew.tcl
  repair_clock_slew 55.0 TT sinks 1 {} clkbuf_route_slew

  # Setup at SS and hold at every corner
  # The routed nets keep their extracted parasitics, and repair estimates only the nets it
  # changes. Hold keeps 10 ps in hand for flat timing at the top, which reads hold inside a
  # block a few ps worse than the block alone.
  repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
  # Scan paths get their hold repair with the scan ports free, as in the earlier stages
  set test_ports [get_ports -quiet {scan_en test_mode}]
  unset_case_analysis $test_ports
  repair_timing -hold -hold_margin 10 -verbose
  set_case_analysis 0 $test_ports

  # Only new and resized cells move
  # Unchanged cells are locked around legalization, so that only the nets of new and resized
  # cells change.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Wires of changed nets
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_shape $net]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  puts "nets routed again: $changed"
  global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
  source flow/detailed_route.tcl
  detailed_route_changed $out_dir/route_drc.rpt
  check_antennas -report_file $out_dir/antenna.rpt
} else {
  # Flavour swaps on the failing paths
  # A cell swapped for its twin of another threshold flavour keeps its footprint and pins, so
  # its wires stay as routed and nothing is routed again. The lane's incremental route stopped
  # on DRT-1231 at unchanged scan-enable pins, and repair_timing's own swaps went through the
  # incremental router, which left the swapped cells' nets open. Here the masters are swapped
  # in the database alone. Setup: every LVT or RVT cell of a path that fails at SS goes to
  # SLVT. Hold: every LVT cell of a path that fails at FF goes to RVT where its setup slack at
  # SS keeps 40 ps.
  set block [ord::get_db_block]
  set db [ord::get_db]
  source flow/flavour.tcl

  set setup_swaps 0
  for {set round 1} {$round <= 6} {incr round} {
    set swapped 0
    dict for {inst pin} [paths_cells [find_timing_paths -path_delay max -scenes SS -group_path_count 500 \
        -endpoint_path_count 1 -slack_max 0]] {
      incr swapped [swap_flavour $inst {L|R} SL]
    }
    incr setup_swaps $swapped
    puts [format "flavour swaps, setup round %d: %d cells to SLVT, WNS at SS %.1f ps" $round $swapped \
      [expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] max]}]]
    if {!$swapped} {
      break
    }
  }

  set test_ports [get_ports -quiet {scan_en test_mode}]
  unset_case_analysis $test_ports
  set hold_swaps 0
  for {set round 1} {$round <= 3} {incr round} {
    set swapped 0
    set candidates {}
    dict for {inst pin} [paths_cells [find_timing_paths -path_delay min -scenes FF -group_path_count 500 \
        -endpoint_path_count 1 -slack_max 0]] {
      set setup_slack [get_property $pin slack_max]
      if {[string is double -strict $setup_slack] && $setup_slack > 40.0} {
        lappend candidates $inst
      }
    }
    foreach inst $candidates {
      incr swapped [swap_flavour $inst L R]
    }
    incr hold_swaps $swapped
    puts [format "flavour swaps, hold round %d: %d cells to RVT, hold WNS at FF %.1f ps" $round $swapped \
      [expr {1e12 * [sta::worst_slack_scene [sta::find_scene FF] min]}]]
    if {!$swapped} {
      break
    }
  }
  set_case_analysis 0 $test_ports
  puts "flavour swaps: $setup_swaps to SLVT, $hold_swaps to RVT"
}

# Net names apart from instance names
# A net named like an instance breaks the final netlist and parasitics for other tools: Yosys
# refuses a cell whose name a wire already has, and a SPEF reader takes the net's nodes (NAME:N)
# for pins of that instance. Such a net gets the suffix _net.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# Fill
source flow/fill.tcl
place_fill

# Final database and DEF, written before extraction, which drops the router's patches
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v

# Figures on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final_dir/$design.spef
foreach corner {SS TT FF} {
  read_spef -corner $corner $final_dir/$design.spef
}
set report_file $out_dir/repair.rpt
source flow/report_lane.tcl
report_design_area
