# Lane clock tree and timing repair after the tree
set lane_dir $::env(LANE_DIR)
set out_dir $lane_dir/cts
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
# scan_en is released from its case analysis here, so that its 9,660 loads get a buffer tree
# and its port a buffer. The SDC is read again after the tree and holds it at 0 once more.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_$vt
estimate_parasitics -placement
repair_design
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

# Banks on the register tree
# Each bank gets its own buffer at its clock pin. The buffer is fed from the ungated clock net
# whose arrival, plus the wire up to the pin, lands nearest the registers' mean arrival at SS.
# A net behind a clock gate would gate the bank's clock.
proc ungated {inst} {
  while 1 {
    set net [[$inst findITerm A] getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return 1
      }
    }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || ![string match "BUF*" [[$inst getMaster] getName]]} {
      return 0
    }
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk SS]
set sources {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {![string match "BUF*" [[$inst getMaster] getName]] || [$output getNet] eq "NULL"} {
    continue
  }
  if {[[$output getNet] getSigType] eq "CLOCK" && [ungated $inst]} {
    lappend sources $inst [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
  }
}

# About 0.2 ps a micron of branch on M5, and 25 ps for the bank's own buffer
foreach {iterm net} $bank_clocks {
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  foreach {source arrival} $sources {
    lassign [$source getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set estimate [expr {$arrival + 0.2 * $distance + 25.0}]
    if {$best eq "" || abs($estimate - $register_mean) < abs($best_estimate - $register_mean)} {
      set best $source
      set best_estimate $estimate
    }
  }
  set bank [$iterm getInst]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_$vt] "clkbuf_[$bank getName]"]
  set bank_net [odb::dbNet_create $block "clk_[$bank getName]"]
  $bank_net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm Y] getNet]
  [$buffer findITerm Y] connect $bank_net
  $iterm connect $bank_net
  $buffer setLocation $pin_x [expr {$pin_y - round(2.7 * $dbu)}]
  $buffer setPlacementStatus PLACED
  puts [format "bank %s from %s, estimated %.1f ps against a mean of %.1f ps" [$bank getName] \
    [$best getName] $best_estimate $register_mean]
}
global_connect
detailed_placement
check_placement -verbose

# Clock pin slew
# The estimate is held to 50 ps at TT, 10 ps inside the specification's 60 ps for the routed
# wires. The repair stage after routing measures it again on extracted wires.
source flow/clock_slew.tcl
set_propagated_clock [all_clocks]
repair_clock_slew 50.0 3 {estimate_parasitics -placement} clkbuf_slew
detailed_placement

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
