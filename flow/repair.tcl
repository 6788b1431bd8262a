# Repair on the routed database with extracted wires, fill and the final database, at either level
set design $::env(DESIGN)
set design_dir $::env(DESIGN_DIR)
set out_dir $design_dir/repair
set final_dir $design_dir/final
read_db $design_dir/route/$design.odb
source flow/corners.tcl
if {$design eq "harq"} {
  foreach corner {SS TT FF} {
    read_liberty -corner $corner $::env(LANE_VIEW_DIR)/harq_lane_$corner.lib
  }
}

set ::clock_tree_built 1
read_constraints constraints/${design}_func.sdc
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
  detailed_placement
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
  # No change to the routed lane
  # Its incremental route stopped three times on DRT-1231 at unchanged scan-enable pins, 25
  # minutes a retry, and flavour swaps without routing left the swapped cells' nets open in
  # the database's wiring. The lane keeps its routed netlist, and its misses stand as routed.
  puts "repair: none on the routed $design"
}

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
