# Clock pin slew repair
# A register placed far from its leaf buffer sees a slow edge off the leaf wire alone. Clock
# pins over the limit at TT get a buffer next to them, one for each net and 20 um square.
# Each pass first runs the given parasitics command. Returns the number of buffers added.
# A macro's clock pin counts at the pin itself, a cell's at the cell.
proc clock_pin_box {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of $pin]]
  if {[[$inst getMaster] isBlock]} {
    return [[sta::sta_to_db_pin $pin] getBBox]
  }
  return [$inst getBBox]
}

proc repair_clock_slew {limit passes parasitics prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    {*}$parasitics
    set slow_pins [dict create]
    foreach pin [concat [get_pins -of [all_registers] -filter "is_clock==1"] \
                   [get_pins -of [get_cells -filter "ref_name=~ICG*"] -filter "name==CLK"]] {
      set vertex [lindex [$pin vertices] 0]
      if {[$vertex slew_scenes_string rise [sta::find_scenes TT] max 0 3] > $limit} {
        set box [clock_pin_box $pin]
        set column [expr {[$box xMin] / (20 * $dbu)}]
        set row [expr {[$box yMin] / (20 * $dbu)}]
        dict lappend slow_pins [list [get_full_name [get_nets -of $pin]] $column $row] $pin
      }
    }
    if {![dict size $slow_pins]} {
      break
    }
    puts "clock pin slew, pass $pass: [llength [concat {*}[dict values $slow_pins]]] pins over $limit ps"
    dict for {key pins} $slow_pins {
      set x 0.0
      set y 0.0
      foreach pin $pins {
        set box [clock_pin_box $pin]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $pins]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $pins]}]
      }
      insert_buffer -buffer_cell BUFx8_ASAP7_75t_$::env(PRIMARY_VT) -net [get_nets [lindex $key 0]] \
        -load_pins $pins -location [list $x $y] -buffer_name ${prefix}_$count -net_name clknet_${prefix}_$count
      incr count
    }
  }
  puts "clock pin slew: $count buffers"
  return $count
}
