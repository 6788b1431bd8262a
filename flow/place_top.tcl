# Top placement of the spine's logic and placed timing at the slow corner
source flow/kit.tcl
read_lef $::env(LANE_LEF)
read_liberty $::env(LANE_LIB_SLOW)

set top_dir $::env(TOP_DIR)
set out_dir $top_dir/place
read_db $top_dir/pdn/harq.odb
set block [ord::get_db_block]

read_constraints constraints/harq_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Cells for repair
# SLVT is left for timing repair after the clock tree, where its share is watched.
foreach pattern $::env(DONT_USE) {
  set cells [get_lib_cells -quiet */$pattern]
  if {[llength $cells]} {
    set_dont_use $cells
  }
}
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# Routing layers M1 to M7, with M2 the lowest for signals
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Port buffers
# Each switching port gets a buffer beside its pin. The decoder ports' buffers then stand in the
# edge channels and the others at the north end of the spine.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_$::env(PRIMARY_VT)

# Global placement
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# Port buffers back beside their pins
# Global placement pulled scan input buffers 140 um away from their pins at the north edge into
# the middle of the spine, and the ports' own wires then broke the 320 ps slew limit at SS.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(input|output)\d+$} [$inst getName]]} {
      continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set master [$inst getMaster]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
  }
}

# Drivers beside the lane pins
# The lane's port budgets assume a BUFx4 beside each of its pins. A port buffer at the north edge
# drives the scan inputs 130 to 150 um down the spine, and the slow edge at the lane pin made the
# lane's hold buffer behind it 210 ps slower than in the lane alone (flat timing, func at SS).
# Every port buffer farther than this from the lane pin that it drives or is driven by gets a
# second BUFx4 at that pin, just outside the lane, and repeaters between the two. One unbuffered
# wire of 140 um took 161 ps at SS, which left 16 ps less than the 188.6 ps between the top's
# scan budget and the lane's.
set lane_pin_reach 40.0
set repeater_spacing 80.0
set added 0
set repeaters 0
foreach inst [$block getInsts] {
  if {![regexp {^(input|output)\d+$} [$inst getName] -> direction]} {
    continue
  }
  set pin_name [expr {$direction eq "input" ? "Y" : "A"}]
  set net [[$inst findITerm $pin_name] getNet]
  foreach iterm [$net getITerms] {
    set lane [$iterm getInst]
    if {[[$lane getMaster] getName] ne "harq_lane"} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lassign [$inst getLocation] x y
    if {abs($pin_x - $x) + abs($pin_y - $y) < [ord::microns_to_dbu $lane_pin_reach]} {
      continue
    }
    if {$direction eq "input"} {
      set loads [list [get_pins [$lane getName]/[[$iterm getMTerm] getName]]]
    } else {
      set loads [list [get_pins [$inst getName]/A]]
    }
    set buffer [insert_buffer -load_pins $loads -buffer_cell BUFx4_ASAP7_75t_$::env(PRIMARY_VT) \
      -buffer_name lane_pin_driver -net_name lane_pin_driver_net]
    set driver [$block findInst [get_full_name $buffer]]
    set box [$lane getBBox]
    set width [[$driver getMaster] getWidth]
    set margin [ord::microns_to_dbu [expr {$::env(TOP_HALO) + 0.5}]]
    if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
      set x [expr {[$box xMin] - $margin - $width}]
    } else {
      set x [expr {[$box xMax] + $margin}]
    }
    $driver setLocation $x $pin_y
    incr added

    # Repeaters evenly along the line from the port buffer to the lane pin driver
    lassign [$inst getLocation] port_x port_y
    set length [expr {abs($x - $port_x) + abs($pin_y - $port_y)}]
    set count [expr {int(ceil($length / double([ord::microns_to_dbu $repeater_spacing]))) - 1}]
    for {set index 1} {$index <= $count} {incr index} {
      # Each new repeater goes between the last one and the port buffer
      set fraction [expr {1.0 - double($index) / ($count + 1)}]
      if {$direction eq "input"} {
        set loads [list [get_pins [get_full_name $buffer]/A]]
      }
      set repeater [insert_buffer -load_pins $loads -buffer_cell BUFx4_ASAP7_75t_$::env(PRIMARY_VT) \
        -buffer_name lane_pin_repeater -net_name lane_pin_repeater_net]
      [$block findInst [get_full_name $repeater]] setLocation \
        [expr {int($port_x + $fraction * ($x - $port_x))}] [expr {int($port_y + $fraction * ($pin_y - $port_y))}]
      if {$direction eq "input"} {
        set buffer $repeater
      }
      incr repeaters
    }
  }
}
puts "lane pin drivers: $added, repeaters: $repeaters"

# Scan chains of the spine
source flow/scan_stitch_top.tcl

# Electrical and setup repair on estimated parasitics, then legal placement
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
write_db $out_dir/harq.odb

# Placed timing
estimate_parasitics -placement
set timing_file $out_dir/timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $timing_file
report_checks -path_delay min -group_path_count 5 -digits 1 >> $timing_file
foreach group {clk pclk} {
  report_checks -path_delay max -path_group $group -format end -group_path_count 10 >> $timing_file
}
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "placed timing: WNS %.1f ps, TNS %.1f ps" $wns $tns]
report_design_area

# Worst paths by start, end and depth in cells, the launching register not counted
set summary [open $out_dir/worst_paths.rpt w]
puts $summary [format "%8s %6s  %-50s %s" slack stages startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
  set points [get_property $path_end points]
  set stages [expr {[get_property [get_property [lindex $points 0] pin] is_register_clock] ? -1 : 0}]
  foreach point $points {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      incr stages
    }
  }
  puts $summary [format "%8.1f %6d  %-50s %s" \
    [get_property $path_end slack] $stages \
    [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}
close $summary

# Clean constraints
# Every clocked input and output is delayed, every register clocked and every endpoint
# constrained, with no loop. rst_n and presetn have no clock, and set_max_delay bounds the first
# stages of their synchronizers, so those two ports and those endpoints are accepted.
set asynchronous {rst_n presetn}
set problems {}
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set objects {}
  foreach name [lrange $problem 1 end] {
    if {$name in $asynchronous} {
      continue
    }
    if {[string match "*unconstrained endpoint*" [lindex $problem 0]]} {
      set path [lindex [find_timing_paths -to [get_pins -quiet $name] -path_delay max] 0]
      if {$path ne "" && [get_full_name [get_property $path startpoint]] in $asynchronous} {
        continue
      }
    }
    lappend objects $name
  }
  if {[llength $objects]} {
    puts [lindex $problem 0]
    foreach name [lrange $objects 0 19] {
      puts "  $name"
    }
    lappend problems $problem
  }
}
if {[llength $problems]} {
  error "placed top: check_setup is not clean"
}
