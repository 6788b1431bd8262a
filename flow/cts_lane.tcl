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
# Each bank's clock gate is taken off the clock net, so that the trunk is built over the
# registers alone. The gate is moved to the bank's clock pin and hung on the trunk afterwards.
set bank_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set gate ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "" || ![string match "ICG*" [[$gate getMaster] getName]]} {
      error "cts_lane: the clock of [$inst getName] does not come from a clock gate"
    }
    lappend bank_gates $inst $gate
    [$gate findITerm CLK] disconnect
  }
}

# Gates above their parts, taps of BUFx12f for the loose leaves, and five trunk levels of
# BUFx16f above them. A BUFx12f drives a tap's 30 fF in about the delay of an ICGx8DC driving a
# cluster's.
set gate_clusters 1
set trunk_channels_below [expr {$::env(LANE_HALO) + 1.0}]
source flow/clock_gates.tcl
set tap_leaves 10
set tap_extent 60.0
set tap_cell BUFx12f
set trunk_cell BUFx16f
set trunk_port clk
set trunk_levels $::env(LANE_TRUNK_LEVELS)

# Pipeline groups for the trunk's halving
proc trunk_group {iterm} {
  set name [[$iterm getInst] getName]
  if {[regexp {^u_combine\.|^u_banks\.u_gate_combine_mux} $name]} {
    return combine
  }
  if {[regexp {^u_readout\.|^u_banks\.u_gate_readout_mux} $name]} {
    return readout
  }
  if {[regexp {^u_front\.g_row\\?\[(\d+)\\?\]} $name -> row]} {
    return "row $row"
  }
  return ""
}
source flow/clock_trunk.tcl
source flow/clock_drive.tcl

source flow/bank_clocks.tcl
global_connect
detailed_placement
check_placement -verbose

# Clock pin slew
# Register, gate and bank clock pins are held to 50 ps at TT on the estimate, 10 ps inside
# sign-off's 60 ps. The tree is built to stay under it, so this catches outliers only.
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
# The fakeram's 50 ps of hold is in its view. The margin is 13 ps: on clean run 3, 99% of the
# endpoints within 20 ps of hold slack read at most 2.6 ps less on the sign-off extraction of
# the final lane than on this stage's estimate, so 13 ps leaves them at the repair stage's 10 ps
# (runs/harq_lane_hold_margin_1.rst). Separate passes, functional paths to 16 ps and shift
# paths to 12 ps by the same rule for each kind, took 4,910 hold buffers on this tree, where
# 5,380 endpoints lie under 16 ps on the estimate against 1,373 under 13 ps.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 13 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Figures, with scan_en held at 0 as in the SDC
set_case_analysis 0 [get_ports scan_en]
set report_file $out_dir/cts.rpt
source flow/report_lane.tcl
report_design_area

write_db $out_dir/harq_lane.odb
