# Lane clock tree and timing repair after the tree
set lane_dir $::env(LANE_DIR)
set out_dir [expr {[info exists ::env(CTS_DIR)] ? $::env(CTS_DIR) : "$lane_dir/cts"}]
read_db $lane_dir/place/harq_lane.odb
source flow/corners.tcl

read_constraints constraints/harq_lane_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform's clock wire is 51 ohm/um. The tree is built on M5 (19 ohm/um), so it is
# estimated as M5.
set_wire_rc -clock -layer M5

set vt $::env(PRIMARY_VT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells for repair
# The HB delay cells are freed for hold repair, which the platform's *xp* pattern bars.
foreach pattern $::env(DONT_USE) {
  set cells [get_lib_cells -quiet */$pattern]
  if {[llength $cells]} {
    set_dont_use $cells
  }
}
unset_dont_use [get_lib_cells */HB*]
set_routing_layers -signal M2-M6 -clock M4-M6

# Port buffers and the scan enable tree
# scan_en is released from its case analysis here, so that its port gets a buffer and its
# loads get their tree by region. The tree's nets are dont_touch, so repair_design leaves them
# alone. The SDC is read again after the tree and holds scan_en at 0 once more. The clock net
# is held out of repair_design, which otherwise buffers it like a data net.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_$vt
source flow/scan_enable_tree.tcl
estimate_parasitics -placement
set_dont_touch [get_nets clk]
repair_design
unset_dont_touch [get_nets clk]
detailed_placement
check_placement -verbose

# Clock tree
# The banks' clock pins are taken off the clock net, so that the tree builder does not give
# them a macro tree of their own. Each is hung on the register tree afterwards.
set bank_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend bank_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# Root buffer at the clock pin
# The pin is at the lane's south-east corner, 200 um from the middle of its registers. Driven
# from the port alone, that wire gave 68 ps of slew at the first branch at SS. A BUFx16f beside
# the pin drives it instead, and the tree is built from that buffer's output.
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set root_net [odb::dbNet_create $block clk_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$vt] clkbuf_root]
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
$root setLocation [expr {[$pin_box xMin] - round(3.0 * $dbu)}] [$pin_box yMin]
$root setPlacementStatus PLACED
global_connect
detailed_placement

# Clock gates
# The wrapper's ICGx1 in RVT drives a whole subtree slowly. Every gate is upsized to ICGx4 in
# the first flavour, which saves about 30 ps of insertion.
foreach inst [$block getInsts] {
  if {[string match "ICGx*" [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_$vt]
  }
}

# The tree builder takes the 198 clock gates as macro sinks. Clustering them in groups of 16
# within 60 um, and registers in groups of 30, gave the lowest insertion of the settings tried.
configure_cts_characterization -max_slew 45
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_$vt \
  -buf_list [list BUFx4_ASAP7_75t_$vt BUFx8_ASAP7_75t_$vt BUFx12_ASAP7_75t_$vt BUFx16f_ASAP7_75t_$vt] \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 60 \
  -macro_clustering_size 16 \
  -macro_clustering_max_diameter 60 \
  -repair_clock_nets \
  -dont_use_dummy_load

# Leaf buffers beside their loads
# The tree builder puts a leaf buffer where its branch point falls, often over a bank, and
# legalization then takes it to the nearer channel, which can be a bank away from its
# registers (139 ps of clock slew after the first route). Each leaf buffer more than 10 um
# from the mean position of its loads is moved there before legalization.
set moved 0
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {![string match "BUF*" [[$inst getMaster] getName]] || $output eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads [$iterm getInst]
    }
  }
  set leaf [expr {[llength $loads] > 0}]
  set x 0.0
  set y 0.0
  foreach load $loads {
    if {[string match "BUF*" [[$load getMaster] getName]]} {
      set leaf 0
    }
    set box [$load getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $loads]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $loads]}]
  }
  if {!$leaf} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
  if {$distance > 10 * $dbu} {
    $inst setLocation [expr {round($x - [$box getDX] / 2.0)}] [expr {round($y - [$box getDY] / 2.0)}]
    incr moved
  }
}
puts "leaf clock buffers moved to their loads: $moved"

# Clock buffers apart
# Two large clock buffers side by side draw about 100 uA from one stretch of rail, twice the
# drop that the lane's share of the IR-drop limit allows. They keep 20 sites clear each side.
set_placement_padding -masters [list BUFx12_ASAP7_75t_$vt BUFx16f_ASAP7_75t_$vt] -left 20 -right 20

source flow/bank_clocks.tcl
global_connect
detailed_placement
check_placement -verbose

# Clock pin slew
# Register, gate and bank clock pins are held to 50 ps at TT on the estimate, 10 ps inside
# sign-off's 60 ps. Holding every clock-path pin to 50 ps at SS instead put 73 to 134 buffers
# into the balanced tree and raised the registers' mean arrival by 30 to 100 ps.
source flow/clock_slew.tcl
set_propagated_clock [all_clocks]
repair_clock_slew 50.0 TT sinks 3 {estimate_parasitics -placement} clkbuf_slew
detailed_placement

# Scan chains in clock tree order
# Neighbours in a chain on different leaves saw the skew between them on a path with no logic,
# which took 5,867 hold buffers. The chains now follow the tree, and the walk cuts them up to
# 290 um from their ports, so the nets to the ports are repaired again.
source flow/scan_restitch.tcl
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

if {[info exists ::env(CTS_TREE_ONLY)]} {
  set_case_analysis 0 [get_ports scan_en]
  set report_file $out_dir/tree.rpt
  source flow/report_lane.tcl
  write_db $out_dir/tree.odb
  exit
}

# Port budgets against the built tree
# Reading the SDC again after the tree gives every port delay its reference register.
set ::clock_tree_built 1
read_constraints constraints/harq_lane_func.sdc
estimate_parasitics -placement

# Setup repair at the slow corner
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement

# Hold repair at every corner
# scan_en is released again, so that the shift paths from QN to SI get their hold buffers.
# The fakeram's 50 ps of hold is in its view.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Figures, with scan_en held at 0 as in the SDC
set_case_analysis 0 [get_ports scan_en]
set report_file $out_dir/cts.rpt
source flow/report_lane.tcl
report_design_area

write_db $out_dir/harq_lane.odb
