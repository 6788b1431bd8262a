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

# Lane latency
# The lanes' registers sit behind the lane's own tree, whose mean arrival at SS the lane's final
# report gives.
set lane_latency ""
set report [open $::env(LANE_CLOCK_REPORT)]
foreach line [split [read $report] "\n"] {
  regexp {^clock SS: .* mean ([0-9.]+) ps at the registers} $line -> lane_latency
}
close $report
if {$lane_latency eq ""} {
  error "cts_top: no SS mean arrival in $::env(LANE_CLOCK_REPORT)"
}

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
# The lanes' clock pins are taken off the clock net, so that the tree builder balances the
# spine's registers alone. The lanes hang on a trunk of their own afterwards.
set clock_net [[$block findBTerm clk] getNet]
set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "harq_lane"} {
    set iterm [$inst findITerm clk]
    lappend lane_pins $iterm
    $iterm disconnect
  }
}

configure_cts_characterization -max_slew 45
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_$vt \
  -buf_list [list BUFx4_ASAP7_75t_$vt BUFx8_ASAP7_75t_$vt BUFx12_ASAP7_75t_$vt BUFx16f_ASAP7_75t_$vt] \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 60 \
  -repair_clock_nets \
  -dont_use_dummy_load
set_placement_padding -masters [list BUFx12_ASAP7_75t_$vt BUFx16f_ASAP7_75t_$vt] -left 20 -right 20
detailed_placement

# Lane trunk
# One buffer beside the clk pin drives the trunk down the spine to a second buffer at the mean of
# the four lane clock pins, which sit at the same point of each spine edge, so the four branches
# are alike.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [$pin_box yMin]
set lane_x 0.0
set lane_y 0.0
foreach iterm $lane_pins {
  set box [$iterm getBBox]
  set lane_x [expr {$lane_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $lane_pins]}]
  set lane_y [expr {$lane_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $lane_pins]}]
}
set trunk_top [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_$vt] clkbuf_trunk_north]
set trunk_net [odb::dbNet_create $block clknet_trunk]
$trunk_net setSigType CLOCK
[$trunk_top findITerm A] connect $clock_net
[$trunk_top findITerm Y] connect $trunk_net
$trunk_top setLocation [expr {$pin_x - 2 * $dbu}] [expr {$pin_y - 6 * $dbu}]
$trunk_top setPlacementStatus PLACED

set trunk_end [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$vt] clkbuf_trunk_lanes]
set lanes_net [odb::dbNet_create $block clknet_lanes]
$lanes_net setSigType CLOCK
[$trunk_end findITerm A] connect $trunk_net
[$trunk_end findITerm Y] connect $lanes_net
$trunk_end setLocation [expr {round($lane_x) - 1 * $dbu}] [expr {round($lane_y)}]
$trunk_end setPlacementStatus PLACED
foreach iterm $lane_pins {
  $iterm connect $lanes_net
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
repair_clock_slew 50.0 TT sinks 3 {estimate_parasitics -placement} clkbuf_slew
repair_clock_slew 55.0 SS all 3 {estimate_parasitics -placement} clkbuf_path_slew
detailed_placement

# Spine delayed to the lanes
# The spine's root moves behind a chain of buffers until the spine registers' mean arrival at SS
# reaches the lanes' pin arrival plus the lane's own latency.
set_propagated_clock [all_clocks]
proc lane_target {lane_pins lane_latency} {
  estimate_parasitics -placement
  set arrival 0.0
  foreach iterm $lane_pins {
    set pin [get_pins [[$iterm getInst] getName]/clk]
    set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
  }
  return [expr {$arrival + $lane_latency}]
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
set box [[[lindex $spine_loads 0] getInst] getBBox]
set chain_x [$box xMin]
set chain_y [$box yMin]
set tail $clock_net
set delay_count 0
while 1 {
  set target [lane_target $lane_pins $lane_latency]
  set spine [mean_clock_arrival clk SS]
  puts [format "spine balance: spine mean %.1f ps, lanes' registers %.1f ps, %d delay buffers" \
    $spine $target $delay_count]
  if {$spine >= $target - 15.0 || $delay_count >= 40} {
    break
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt] clkbuf_spine_delay_$delay_count]
  set net [odb::dbNet_create $block clknet_spine_delay_$delay_count]
  $net setSigType CLOCK
  foreach iterm $spine_loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $tail
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$chain_x - ($delay_count + 1) * 2 * $dbu}] $chain_y
  $buffer setPlacementStatus PLACED
  set tail $net
  incr delay_count
  global_connect
  detailed_placement
}

# Port budgets against the built tree
set ::clock_tree_built 1
read_constraints constraints/harq_func.sdc
estimate_parasitics -placement
write_db $out_dir/harq_tree.odb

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
