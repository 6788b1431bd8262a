# Cluster gates and taps near the trunk
# A cluster's gate or a tap whose clock pin sees more than $drive_slew ps at SS on the estimate
# is moved halfway toward the trunk buffer that drives it, twice over. On the trunk's last
# level such a pin lay up to 30 um from its driver, and the slew repair below then put a
# buffer in front of it, which brought its registers 28 ps after the rest. The gate's own
# net is driven by a stronger cell, so the added wire costs less there, but a gate whose own
# loads are within 5 ps of the limit stays. A cluster's gate whose output then sees more than
# $drive_slew ps is made an ICGx8DC.
set drive_slew 45.0

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock_drive: [$net getName] has no driver"
}

# Names from the netlist carry escaped brackets already, names of new nets may not
proc sink_slew {net} {
  set sta_net [get_nets -quiet [$net getName]]
  if {![llength $sta_net]} {
    set sta_net [get_nets [string map {\[ \\\[ \] \\\]} [$net getName]]]
  }
  set slew 0.0
  foreach pin [get_pins -of $sta_net -filter "direction==input"] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}

set drivers {}
foreach inst [$block getInsts] {
  if {[string match "clkbuf_tap_*" [$inst getName]] || [dict exists $cluster_gates [$inst getName]]} {
    lappend drivers $inst
  }
}

# The clock nets get no estimate while the clock is ideal
set_propagated_clock [all_clocks]
for {set pass 1} {$pass <= 2} {incr pass} {
  estimate_parasitics -placement
  set moved 0
  foreach inst $drivers {
    set pin_name [expr {[string match "ICG*" [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set input [$inst findITerm $pin_name]
    if {[get_property [get_pins -of [sta::find_instance [$inst getName]] -filter "name==$pin_name"] slew_max] <= $drive_slew} {
      continue
    }
    if {[string match "ICG*" [[$inst getMaster] getName]] && [sink_slew [[$inst findITerm GCLK] getNet]] > $drive_slew - 5.0} {
      continue
    }
    set parent [driver_inst [$input getNet]]
    lassign [inst_centre $inst] x y
    lassign [inst_centre $parent] parent_x parent_y
    place_at $inst [list [expr {($x + $parent_x) / 2}] [expr {($y + $parent_y) / 2}]]
    incr moved
  }
  puts "clock drive, pass $pass: $moved cells moved toward the trunk"
}
# One size stronger where the loads see more than $drive_slew ps, for the drivers of one master
proc make_stronger {drivers from to output} {
  global drive_slew vt
  set stronger 0
  foreach inst $drivers {
    if {[string match "$from*" [[$inst getMaster] getName]] && [sink_slew [[$inst findITerm $output] getNet]] > $drive_slew} {
      $inst swapMaster [[ord::get_db] findMaster ${to}_ASAP7_75t_$vt]
      incr stronger
    }
  }
  return $stronger
}

estimate_parasitics -placement
puts "clock drive: [make_stronger $drivers ICGx5 ICGx8DC GCLK] cluster gates made ICGx8DC"

# A tap whose loads see more than $drive_slew ps is made a BUFx16f. A BUFx12f tap over the gather
# slots of rows 6 and 7 reached 55 ps once routed and took three of the fix stage's buffers.
puts "clock drive: [make_stronger $drivers BUFx12f BUFx16f Y] taps made BUFx16f"
