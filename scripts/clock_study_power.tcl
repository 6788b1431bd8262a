# Clock power of a lane by part of the tree, on a sign-off run's activity and parasitics
# Reads STUDY_SIGNOFF_DIR (a lane's sign-off run folder) and STUDY_MACRO_MW; writes STUDY_OUT.

set run_dir $::env(STUDY_SIGNOFF_DIR)
set macro_mw $::env(STUDY_MACRO_MW)
set out_file $::env(STUDY_OUT)
foreach file [list $run_dir/layout/final.odb $run_dir/parasitics/TT.spef $run_dir/activity/activity.tcl \
    $run_dir/power/ports.sdc $run_dir/power/macro0.lib] {
  if {![file readable $file]} {
    error "clock_study_power: cannot read $file"
  }
}

# Views, database and loads as the sign-off's power check reads them
suppress_message STA 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_$stamp
  }
}
read_liberty $run_dir/power/macro0.lib
read_db $run_dir/layout/final.odb
set spef $run_dir/parasitics/TT.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run_dir/power/ports.sdc
namespace eval ::so {}
source $run_dir/activity/activity.tcl

# Clock nets
# The power check reads no SDC, so there is no clock to ask the timer about. The clock nets are
# found by walking from the clk port through buffers, inverters and clock gates.
set block [ord::get_db_block]
set clock_nets [dict create]
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    set output ""
    if {[string match "ICG*" $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output GCLK
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set output Y
    }
    if {$output ne ""} {
      set next [[[$iterm getInst] findITerm $output] getNet]
      if {$next ne "NULL"} {
        lappend queue $next
      }
    }
  }
}

# Part of the design an instance belongs to
# Release 1.1's scripts name the trunk clkbuf_root and clkbuf_trunk_L_N and the leaves
# clkbuf_leaf_regs_N. Release 1.3 adds the taps clkbuf_tap_N, the part buffers under a gate
# GATE_bufN, and each bank's own clock gate u_banks.u_gate_bankN, counted with the bank feeds. Release 1.0's tree builder named the tree of the ungated registers
# clkbuf_L_N_..._clk_root*, its leaves clkbuf_leaf_N_*, the buffers under each gate clkbuf_* after
# the gated net, and its balancing buffers delaybuf_*.
proc part_of {inst} {
  global clock_nets
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  if {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
    return register
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $clock_nets [[$iterm getNet] getName]]} {
      if {[regexp {^(clkfeed_|clkbuf_u_banks|u_banks\.u_gate_bank)} $name]} {
        return bank_feed
      }
      if {[string match "ICG*" $master]} {
        return clock_gate
      }
      if {[string match "clkbuf_leaf_*" $name]} {
        return leaf
      }
      if {[regexp {^clkbuf_(root$|trunk_|tap_|\d+_\d+(_\d+)?_clk_root)} $name]} {
        return trunk
      }
      if {[regexp {_buf\d+$} $name]} {
        return below_gate
      }
      if {[string match "clkbuf_*" $name]} {
        return below_gate
      }
      if {[string match "delaybuf_*" $name]} {
        return delay
      }
      return other_clock
    }
  }
  if {[regexp {^(hold|fix_hold)} $name]} {
    return hold
  }
  return logic
}

set parts {clock_gate trunk leaf below_gate bank_feed delay other_clock register sram hold logic}
set counts [dict create]
set masters [dict create]
set part [dict create]
set power [dict create]
foreach name $parts {
  dict set counts $name 0
  foreach kind {internal switching leakage} {
    dict set power $name,$kind 0.0
  }
}

# Pass with the workload's activity
foreach inst [$block getInsts] {
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL" || [$sta_inst liberty_cell] eq "NULL"} {
    continue
  }
  set name [part_of $inst]
  dict set part [$inst getName] $name
  dict incr counts $name
  dict incr masters "$name [[$inst getMaster] getName]"
  lassign [sta::instance_power $sta_inst [sta::cmd_scene]] internal switching leakage
  foreach kind {internal switching leakage} value [list $internal $switching $leakage] {
    dict set power $name,$kind [expr {[dict get $power $name,$kind] + $value}]
  }
}

# Activity name of a net's driving pin, or nothing for a port
proc net_driver_name {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string map {\\ {}} "[[$iterm getInst] getName].[[$iterm getMTerm] getName]"]
    }
  }
  return ""
}

# Pin and wire capacitance of the clock nets, for the split of their switching power
# Database names escape brackets and the timer's do not, so both are compared without escapes.
set plain_clock_nets [dict create]
dict for {name net} $clock_nets {
  dict set plain_clock_nets [string map {\\ {}} $name] $net
}
set pin_cap 0.0
set wire_cap 0.0
set pin_switching 0.0
set wire_switching 0.0
set supply 0.7
set seen [dict create]
set data_pins {}
set scene [sta::cmd_scene]
foreach pin [get_pins -hierarchical *] {
  set net [$pin net]
  if {$net eq "NULL" || [$pin is_pwr_gnd]} {
    continue
  }
  set name [string map {\\ {}} [get_full_name $net]]
  if {[dict exists $plain_clock_nets $name]} {
    if {![dict exists $seen $name]} {
      dict set seen $name 1
      set pins [$net pin_capacitance $scene max]
      set wires [$net wire_capacitance $scene max]
      set pin_cap [expr {$pin_cap + $pins}]
      set wire_cap [expr {$wire_cap + $wires}]

      # Half C V squared a transition, at the driver's transition density from the workload
      set driver [net_driver_name [dict get $plain_clock_nets $name]]
      if {$driver ne "" && [info exists ::so::activity($driver)]} {
        set density [lindex $::so::activity($driver) 0]
        set pin_switching [expr {$pin_switching + 0.5 * $pins * $supply * $supply * $density}]
        set wire_switching [expr {$wire_switching + 0.5 * $wires * $supply * $supply * $density}]
      }
    }
    continue
  }

  lappend data_pins $pin
}

# Pass with the data nets still
# Every pin off the clock nets keeps the workload's duty but gets no transitions, so what the
# registers and banks still draw is their clock pins' internal power. The duty is taken from the
# activity file, because asking the timer for a pin's activity after a change propagates it all
# again.
foreach pin $data_pins {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  set duty [expr {[info exists ::so::activity($name)] ? [lindex $::so::activity($name) 1] : 0.5}]
  sta::set_power_pin_activity $pin 0.0 $duty
}
foreach port [get_ports *] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {$name ne "clk" && [get_property $port direction] eq "input"} {
    set duty [expr {[info exists ::so::activity($name)] ? [lindex $::so::activity($name) 1] : 0.5}]
    sta::set_power_input_port_activity $port 0.0 $duty
  }
}
set clock_pin [dict create register 0.0 sram 0.0]
foreach inst [$block getInsts] {
  if {![dict exists $part [$inst getName]]} {
    continue
  }
  set name [dict get $part [$inst getName]]
  if {$name ni {register sram}} {
    continue
  }
  set internal [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 0]
  dict set clock_pin $name [expr {[dict get $clock_pin $name] + $internal}]
}

# Report in mW
set report [open $out_file w]
proc mw {watts} {
  return [format "%.3f" [expr {$watts * 1e3}]]
}
puts $report "part cells internal_mw switching_mw leakage_mw total_mw masters"
set sum 0.0
foreach name $parts {
  set total [expr {[dict get $power $name,internal] + [dict get $power $name,switching] + [dict get $power $name,leakage]}]
  set sum [expr {$sum + $total}]
  set listed {}
  dict for {key count} $masters {
    if {[lindex $key 0] eq $name} {
      lappend listed [list [lindex $key 1] $count]
    }
  }
  set listed [lmap item [lsort -integer -decreasing -index 1 $listed] {join $item :}]
  puts $report "$name [dict get $counts $name] [mw [dict get $power $name,internal]] [mw [dict get $power $name,switching]]\
    [mw [dict get $power $name,leakage]] [mw $total] [join [lrange $listed 0 4] ,]"
}
set sram_count [dict get $counts sram]
puts $report "instances_mw [mw $sum]"
puts $report "macro_added_mw [format %.3f [expr {$sram_count * $macro_mw}]] ($sram_count x $macro_mw)"
puts $report "lane_total_mw [format %.3f [expr {$sum * 1e3 + $sram_count * $macro_mw}]]"
puts $report "clock_nets [dict size $clock_nets] timed [dict size $seen] pin_cap_pf [format %.3f [expr {$pin_cap * 1e12}]] wire_cap_pf [format %.3f [expr {$wire_cap * 1e12}]]"
puts $report "clock_net_switching_mw pins [mw $pin_switching] wires [mw $wire_switching] (instance-driven nets at $supply V)"
foreach name {register sram} {
  set internal [dict get $power $name,internal]
  set clock [dict get $clock_pin $name]
  puts $report "$name clock_pin_internal_mw [mw $clock] other_internal_mw [mw [expr {$internal - $clock}]]"
}
close $report
puts [exec cat $out_file]
