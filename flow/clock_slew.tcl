# Clock path slew repair
# A pin far from its driver sees a slow edge off the wire alone. Every load pin of a clock net
# over the limit at the given corner gets a buffer, one for each net and 20 um square, next to
# the pins or halfway along a long wire. The scope is "sinks" (register, gate and bank clock
# pins) or "all" (buffer inputs too). Each pass first runs the given parasitics command.
# Returns the number of buffers added. A macro's clock pin counts at the pin itself, a cell's
# at the cell.
proc clock_pin_box {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of $pin]]
  if {[[$inst getMaster] isBlock]} {
    return [[sta::sta_to_db_pin $pin] getBBox]
  }
  return [$inst getBBox]
}

proc clock_loads {block scope} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set nets $net 1
    }
  }
  foreach inst [$block getInsts] {
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
      dict set nets [[$inst findITerm GCLK] getNet] 1
    }
  }
  set pins {}
  foreach net [dict keys $nets] {
    if {$net ne "NULL"} {
      # Names from the netlist carry escaped brackets already, names of new nets may not
      set sta_net [get_nets -quiet [$net getName]]
      if {![llength $sta_net]} {
        set sta_net [get_nets [string map {\[ \\\[ \] \\\]} [$net getName]]]
      }
      set filter [expr {$scope eq "sinks" ? "direction==input&&is_clock==1" : "direction==input"}]
      lappend pins {*}[get_pins -quiet -of $sta_net -filter $filter]
    }
  }
  return $pins
}

proc repair_clock_slew {limit corner scope passes parasitics prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    {*}$parasitics
    set slow_pins [dict create]
    foreach pin [clock_loads $block $scope] {
      set vertex [lindex [$pin vertices] 0]
      if {max([$vertex slew_scenes_string rise [sta::find_scenes $corner] max 0 3],
              [$vertex slew_scenes_string fall [sta::find_scenes $corner] max 0 3]) > $limit} {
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
      # On a long wire the slew comes from the wire itself, so a buffer at the loads only moves
      # the problem. There the buffer goes halfway along, as a repeater.
      set net [get_nets [lindex $key 0]]
      set driver [get_pins -quiet -of $net -filter "direction==output"]
      if {[llength $driver] == 1} {
        set box [[sta::sta_to_db_inst [get_cells -of $driver]] getBBox]
        set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {abs($x - $driver_x) + abs($y - $driver_y) > 30.0} {
          set x [expr {($x + $driver_x) / 2.0}]
          set y [expr {($y + $driver_y) / 2.0}]
        }
      }
      insert_buffer -buffer_cell BUFx8_ASAP7_75t_$::env(PRIMARY_VT) -net $net \
        -load_pins $pins -location [list $x $y] -buffer_name ${prefix}_$count -net_name clknet_${prefix}_$count
      incr count
    }
  }
  puts "clock pin slew: $count buffers"
  return $count
}
