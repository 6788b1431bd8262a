# Last fixes on the repaired lane, as edits of the change stage
# Timing is read on the repair stage's extracted wires. A net that an edit changes loses its
# wires in the timer, so a delay cell's input net reads faster than it will be routed, which errs
# to the safe side for hold.
set block [ord::get_db_block]
set fix_spef [file rootname $::env(CHANGE_DB)].spef
foreach corner {SS TT FF} {
  read_spef -corner $corner $fix_spef
}
set_propagated_clock [all_clocks]

set setup_margin 10.0
set hold_margin 10.0
set slew_limit 320.0
set slew_target [expr {0.95 * $slew_limit}]

source flow/flavour.tcl

proc worst_slack {corner min_max} {
  return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $min_max]}]
}

# Clock path slew on the routed wires
# The trunk's branches that cross the bank row are routed around the banks, and one of them
# reached its buffer at 71 ps of slew at SS. Every clock-path pin over 55 ps at SS gets a
# buffer, halfway along its wire where the wire is long. On a wire whose RC sets the slew, the
# halving of the wire's delay pays for the buffer's own.
source flow/clock_slew.tcl
set slew_buffers [repair_clock_slew 55.0 SS all 1 {} clkbuf_fix_slew]

# Setup margin
# Cells of paths under the margin at SS go to SLVT, in the database only.
set setup_swaps 0
for {set round 1} {$round <= 4} {incr round} {
  set swapped 0
  dict for {inst pin} [paths_cells [find_timing_paths -path_delay max -scenes SS -group_path_count 500 \
      -endpoint_path_count 1 -slack_max $setup_margin]] {
    incr swapped [swap_flavour $inst {L|R} SL]
  }
  incr setup_swaps $swapped
  puts [format "lane_fix: setup round %d, %d cells to SLVT, WNS at SS %.1f ps" $round $swapped \
    [worst_slack SS max]]
  if {!$swapped} {
    break
  }
}

# Slew
# Drivers of pins within 5% of the cells' 320 ps limit at SS go to SLVT. The worst net is a BUFx5
# from placement's repair with 66 loads.
proc slow_drivers {target} {
  set drivers [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $target} {
      foreach driver [get_pins -quiet -of [get_nets -quiet -of $pin] -filter "direction==output"] {
        dict set drivers [get_full_name $driver] [sta::sta_to_db_inst [get_cells -of $driver]]
      }
    }
  }
  return $drivers
}
set slew_swaps 0
dict for {pin inst} [slow_drivers $slew_target] {
  incr slew_swaps [swap_flavour $inst {L|R} SL]
  puts "lane_fix: $pin drives pins over [format %.0f $slew_target] ps, [[$inst getMaster] getName]"
}
set slow_left [dict size [slow_drivers $slew_target]]
puts "lane_fix: $slew_swaps slew drivers to SLVT, $slow_left drivers still over [format %.0f $slew_target] ps"

# Hold
# Every endpoint under the margin at any corner gets a delay cell at its own pin: the smallest
# that brings it over the margin, and a second one where the largest is not enough. A net that
# an edit changes loses its extracted wires in the timer, so the wire ahead of a candidate is
# given back as a load of its extracted capacitance. Judged without it, an HB4 on a scan
# input's 290 um wire took 200 ps at SS once routed, 113 ps more than judged, and an HB3 behind
# a scan input's port buffer took 231 ps and left func-mode setup at -14.9 ps where 146 ps had
# been judged. The cells stop at HB3, setup at SS keeps 120 ps as judged, and a cell that leaves
# setup under its own margin even as the smallest is taken out again. At a bank's address pins
# HB1 cells placed at the bank's origin were routed up to 84 um to the pin, and reached 507 ps
# of slew and -253 ps of setup at sign-off, so a bank pin's cell stands at the pin.
foreach corner {SS TT FF} {
  puts [format "lane_fix: %s before the delay cells, setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack $corner max] [worst_slack $corner min]]
}
set test_ports [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_ports
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
set delay_setup_margin 120.0

# Worst hold slack over SS, TT and FF, then setup slack at SS
proc endpoint_slacks {pin} {
  set hold {}
  foreach corner {SS TT FF} {
    set path [lindex [find_timing_paths -path_delay min -scenes $corner -to [get_pins $pin]] 0]
    lappend hold [get_property $path slack]
  }
  set path [lindex [find_timing_paths -path_delay max -scenes SS -to [get_pins $pin]] 0]
  return [list [tcl::mathfunc::min {*}$hold] [get_property $path slack]]
}

set pins {}
foreach corner {SS TT FF} {
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 500 \
      -endpoint_path_count 1 -slack_max $hold_margin] {
    lappend pins [get_full_name [get_property $path_end endpoint]]
  }
}

set micron [$block getDbUnitsPerMicron]
set index 0
foreach pin [lsort -unique $pins] {
  lassign [endpoint_slacks $pin] hold setup
  for {set stage 1} {$stage <= 2 && $hold < $hold_margin} {incr stage} {
    set hold_before $hold
    set setup_before $setup
    # A bank's pin is on its west edge, up to 84 um from the bank's origin
    set inst [sta::sta_to_db_inst [get_cells -of [get_pins $pin]]]
    lassign [$inst getLocation] x y
    if {[[$inst getMaster] isBlock]} {
      set box [[sta::sta_to_db_pin [get_pins $pin]] getBBox]
      lassign [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x y
    }
    set wire [[get_nets -of [get_pins $pin]] wire_capacitance [sta::cmd_scene] max]
    set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $pin] \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name fix_hold_$index -net_name fix_hold_net_$index]

    # insert_buffer appends a number to the names it is given
    set buffer [$block findInst [get_full_name $buffer]]
    $buffer rename fix_hold_$index
    [[$buffer findITerm Y] getNet] rename fix_hold_net_$index

    # The cell stands at the load, so its input net keeps the old net's wire, which the timer
    # no longer reads from the extraction. It is given back as a load.
    set_load [expr {$wire * 1e15}] [get_nets -of [get_pins -of [sta::find_instance fix_hold_$index] -filter "direction==input"]]

    set chosen ""
    foreach cell $delay_cells {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      lassign [endpoint_slacks $pin] hold_try setup_try
      if {$setup_try < $delay_setup_margin && $chosen ne ""} {
        break
      }
      set chosen $cell
      lassign [list $hold_try $setup_try] hold setup
      if {$hold >= $hold_margin} {
        break
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $chosen]
    lassign [endpoint_slacks $pin] hold setup
    if {$setup < $setup_margin} {
      set input_net [[$buffer findITerm A] getNet]
      set output_net [[$buffer findITerm Y] getNet]
      set load [sta::sta_to_db_pin [get_pins $pin]]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output_net
      $load connect $input_net
      lassign [endpoint_slacks $pin] hold setup
      puts [format "lane_fix: no delay cell at %s, the smallest leaves setup under the margin, hold %.1f ps" $pin $hold]
      break
    }
    puts [format "lane_fix: fix_hold_%d %s at %s, hold %.1f -> %.1f ps, setup at SS %.1f -> %.1f ps" \
      $index $chosen $pin $hold_before $hold $setup_before $setup]
    incr index
    if {$setup < $delay_setup_margin} {
      break
    }
  }
  if {$hold < $hold_margin} {
    puts [format "lane_fix: left under the hold margin as judged, %s at %.1f ps" $pin $hold]
  }
}
set_case_analysis 0 $test_ports
puts "lane_fix: $slew_buffers clock slew buffers, $setup_swaps setup swaps, $slew_swaps slew swaps,\
  $index delay cells"
