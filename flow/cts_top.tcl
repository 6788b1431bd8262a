# Top clock trees: the spine's tree, the trunk to the four lanes, and the spine balanced to the lanes
set top_dir $::env(TOP_DIR)
set out_dir $top_dir/cts
read_db $top_dir/place/harq.odb
source flow/corners.tcl
foreach corner {SS TT FF} {
  read_liberty -corner $corner $::env(LANE_VIEW_DIR)/harq_lane_$corner.lib
}

read_constraints constraints/harq_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set vt $::env(PRIMARY_VT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach pattern $::env(DONT_USE) {
  set cells [get_lib_cells -quiet */$pattern]
  if {[llength $cells]} {
    set_dont_use $cells
  }
}
unset_dont_use [get_lib_cells */HB*]
set_routing_layers -signal M2-M7 -clock M4-M7

# Scan enable tree
# scan_en is released from its case analysis so that its loads, the lanes' scan_en pins among
# them, get the tree by region that the lane uses. The SDC is read again after the tree. The
# clock nets are held out of repair_design, which otherwise buffers them like data nets.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
source flow/scan_enable_tree.tcl
estimate_parasitics -placement
set clock_port_nets {}
foreach port {clk pclk} {
  lappend clock_port_nets [get_nets [[[$block findBTerm $port] getNet] getName]]
}
set_dont_touch $clock_port_nets
repair_design
unset_dont_touch $clock_port_nets
detailed_placement

# Spine trees
# The lanes' clock pins are taken off the clock net, so that the spine's tree holds the spine's
# registers alone. The lanes hang on a trunk of their own afterwards.
set clock_net [[$block findBTerm clk] getNet]
set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "harq_lane"} {
    set iterm [$inst findITerm clk]
    lappend lane_pins $iterm
    $iterm disconnect
  }
}

# Clock gates split to their registers and a tree by script from each clock port, as in the
# lane. In release 1.0 the tree builder put two buffer levels below the gates, and the spine's
# registers arrived over 94 ps.
source flow/clock_gates.tcl
foreach {trunk_port trunk_levels} {clk 5 pclk 1} {
  source flow/clock_trunk.tcl
}

# Lane trunk
# Each lane's clock pin is on its edge toward the middle channel, so the two pins of a mirrored
# pair face each other across it at the same x. clkbuf_trunk_north beside clk drives down the
# spine, through a repeater halfway, to clkbuf_trunk_lanes where the spine meets the middle
# channel. From there a branch runs west and one east along the channel, each through a
# repeater halfway, to one buffer between the two pins of its pair. The 140 um down the spine
# from one buffer gave 92 ps of slew at SS.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [$pin_box yMin]
set pairs [dict create]
foreach iterm $lane_pins {
  set box [$iterm getBBox]
  dict lappend pairs [expr {([$box xMin] + [$box xMax]) / 2}] $iterm
}
set channel_y 0
foreach iterm $lane_pins {
  set box [$iterm getBBox]
  set channel_y [expr {$channel_y + ([$box yMin] + [$box yMax]) / 2 / [llength $lane_pins]}]
}

proc trunk_buffer {name master input_net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block clknet_[string range $name 7 end]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  set box [$buffer getBBox]
  $buffer setLocation [expr {round($x - [$box getDX] / 2.0)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

set trunk_net [trunk_buffer clkbuf_trunk_north BUFx16f_ASAP7_75t_$vt $clock_net $pin_x [expr {$pin_y - 6 * $dbu}]]
set spine_net [trunk_buffer clkbuf_trunk_spine BUFx16f_ASAP7_75t_$vt $trunk_net $pin_x [expr {($pin_y + $channel_y) / 2}]]
set lanes_net [trunk_buffer clkbuf_trunk_lanes BUFx16f_ASAP7_75t_$vt $spine_net $pin_x $channel_y]
dict for {pair_x iterms} $pairs {
  set side [expr {$pair_x < $pin_x ? "west" : "east"}]
  set repeater_net [trunk_buffer clkbuf_trunk_$side BUFx16f_ASAP7_75t_$vt $lanes_net \
    [expr {($pin_x + $pair_x) / 2}] $channel_y]
  set pair_net [trunk_buffer clkbuf_trunk_pair_$side BUFx16f_ASAP7_75t_$vt $repeater_net $pair_x $channel_y]
  foreach iterm $iterms {
    $iterm connect $pair_net
  }
}
global_connect
detailed_placement

# Clock path slew, before the spine is balanced to the lanes
# Register pins are held to 50 ps at TT. Every other clock-path pin, the trunk's end among them,
# is held to 55 ps at SS against the SDC's 60 ps: the routed trunk of 140 um from one BUFx12
# reached the lanes' buffer at 160 ps, and branch nets of the spine's tree reached leaf buffers
# at up to 78 ps. At 45 ps the clk port's own edge of 42 ps drew three repeaters in a row ahead
# of the trunk, 68 ps of insertion.
source flow/clock_slew.tcl
set_propagated_clock [all_clocks]
repair_clock_slew 50.0 TT sinks 3 {estimate_parasitics -placement} clkbuf_slew
repair_clock_slew 55.0 SS all 3 {estimate_parasitics -placement} clkbuf_path_slew
detailed_placement

# Spine delayed to the lanes
# The skew across the hierarchy is the spread of late arrivals over every register of the spine
# and the lanes. A lane's registers arrive between its pin's arrival plus the lane's earliest and
# latest late insertion at SS, from the lane's final report. The spine's root moves behind a
# chain of delay cells until the middle of the spine's own spread meets the middle of the lanes',
# which gives the smallest spread of the two together. In release 1.0 the means were matched in
# BUFx4 steps of about 26 ps, which left 108 ps. Here BUFx4 steps come first, and the last cell
# of the chain is then chosen among smaller steps by its measured result.
set_propagated_clock [all_clocks]
set lane_early ""
set report [open $::env(LANE_CLOCK_REPORT)]
foreach line [split [read $report] "\n"] {
  regexp {^clock SS late: ([0-9.]+) to ([0-9.]+) ps} $line -> lane_early lane_late
}
close $report
if {$lane_early eq ""} {
  error "cts_top: no SS late arrivals in $::env(LANE_CLOCK_REPORT)"
}

proc spine_clock_pins {} {
  set pins {}
  foreach pin [get_pins -of [all_registers -clock clk] -filter "is_clock==1"] {
    if {[get_property [get_cells -of $pin] ref_name] ne "harq_lane"} {
      lappend pins $pin
    }
  }
  return $pins
}
set spine_pins [spine_clock_pins]

# Middle of the lanes' window and of the spine's, late arrivals at SS
proc balance_error {} {
  global lane_pins lane_early lane_late spine_pins
  estimate_parasitics -placement
  set lane_low 1e9
  set lane_high 0.0
  foreach iterm $lane_pins {
    set arrival [get_property [get_pins [[$iterm getInst] getName]/clk] arrival_max_rise]
    set lane_low [expr {min($lane_low, $arrival + $lane_early)}]
    set lane_high [expr {max($lane_high, $arrival + $lane_late)}]
  }
  set spine_low 1e9
  set spine_high 0.0
  foreach pin $spine_pins {
    set arrival [get_property $pin arrival_max_rise]
    set spine_low [expr {min($spine_low, $arrival)}]
    set spine_high [expr {max($spine_high, $arrival)}]
  }
  set spread [expr {max($lane_high, $spine_high) - min($lane_low, $spine_low)}]
  puts [format "spine balance: spine %.1f to %.1f ps, lanes %.1f to %.1f ps, spread %.1f ps" \
    $spine_low $spine_high $lane_low $lane_high $spread]
  return [list [expr {($lane_low + $lane_high - $spine_low - $spine_high) / 2.0}] $spread]
}

# Every load of the clk net but the trunk hangs on the tail of the chain. The slew repair may
# have put a repeater ahead of the trunk's first buffer, so the trunk is found by walking down
# the buffers to the lanes' net.
proc leads_to {inst target depth} {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  if {[$output getNet] eq $target} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [leads_to [$iterm getInst] $target [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}
set spine_loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] eq "INPUT" && ![leads_to [$iterm getInst] $lanes_net 6]} {
    lappend spine_loads $iterm
  }
}

# A delay cell between a chain's tail and its loads, beside the first load
proc add_delay {side master} {
  global block dbu chains
  lassign [dict get $chains $side] loads tail count
  set box [[[lindex $loads 0] getInst] getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_${side}_delay_$count]
  set net [odb::dbNet_create $block clknet_${side}_delay_$count]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $tail
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {[$box xMin] - ($count + 1) * 2 * $dbu}] [$box yMin]
  $buffer setPlacementStatus PLACED
  dict set chains $side [list $loads $net [expr {$count + 1}]]
  global_connect
  detailed_placement
  return $buffer
}

proc remove_delay {side buffer} {
  global chains
  lassign [dict get $chains $side] loads tail count
  set driver_net [[$buffer findITerm A] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driver_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $tail
  dict set chains $side [list $loads $driver_net [expr {$count - 1}]]
}

# The spine's chain sits ahead of its loads on clk. Should the lanes arrive first, the lanes'
# chain sits ahead of clkbuf_trunk_lanes instead.
set lanes_input [[[ord::get_db_block] findInst clkbuf_trunk_lanes] findITerm A]
set chains [dict create spine [list $spine_loads $clock_net 0] lanes [list [list $lanes_input] [$lanes_input getNet] 0]]
lassign [balance_error] error spread
set side [expr {$error >= 0 ? "spine" : "lanes"}]
set sign [expr {$error >= 0 ? 1.0 : -1.0}]
while {$sign * $error > 30.0 && [lindex [dict get $chains $side] 2] < 40} {
  add_delay $side BUFx4_ASAP7_75t_$vt
  lassign [balance_error] error spread
}

# Last step: each candidate cell is tried at the end of the chain, and the one that leaves the
# smallest spread is kept, or none.
if {$sign * $error > 5.0} {
  set last [add_delay $side BUFx4_ASAP7_75t_$vt]
  set best ""
  set best_spread $spread
  foreach master [list BUFx2_ASAP7_75t_$vt BUFx3_ASAP7_75t_$vt BUFx4_ASAP7_75t_$vt BUFx6f_ASAP7_75t_$vt \
                    HB1xp67_ASAP7_75t_$vt HB2xp67_ASAP7_75t_$vt HB3xp67_ASAP7_75t_$vt HB4xp67_ASAP7_75t_$vt] {
    replace_cell [get_cells [$last getName]] [lindex [get_lib_cells */$master] 0]
    detailed_placement
    lassign [balance_error] trial_error trial_spread
    if {$trial_spread < $best_spread} {
      set best $master
      set best_spread $trial_spread
    }
  }
  if {$best eq ""} {
    remove_delay $side $last
    global_connect
    detailed_placement
  } else {
    replace_cell [get_cells [$last getName]] [lindex [get_lib_cells */$best] 0]
    detailed_placement
  }
  lassign [balance_error] error spread
}
set delay_count [lindex [dict get $chains $side] 2]
puts [format "spine balance: %d delay cells ahead of the %s, spread %.1f ps" $delay_count $side $spread]

# Port budgets against the built tree
set ::clock_tree_built 1
read_constraints constraints/harq_func.sdc
estimate_parasitics -placement
write_db $out_dir/harq_tree.odb
if {[info exists ::env(CTS_TREE_ONLY)]} {
  set report_file $out_dir/tree.rpt
  source flow/report_lane.tcl
  exit
}

# Setup repair at the slow corner, hold at every corner
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin 15 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $out_dir/harq.odb

# Figures with the SDC's own case analysis, measured as in the lane
read_constraints constraints/harq_func.sdc
set report_file $out_dir/cts.rpt
source flow/report_lane.tcl
report_design_area
