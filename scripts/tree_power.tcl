# Clock power of a lane's tree at the clock tree stage, on placement estimates
# Reads TREE_ODB (a lane database with its clock tree), TREE_ACTIVITY (a sign-off run's
# activity.tcl, for the enable duties) and writes TREE_OUT.

set odb_file $::env(TREE_ODB)
set activity_file $::env(TREE_ACTIVITY)
set out_file $::env(TREE_OUT)
foreach file [list $odb_file $activity_file $::env(SRAM_LIB)] {
  if {![file readable $file]} {
    error "tree_power: cannot read $file"
  }
}

# Typical views, database and clocks, as the sign-off's power check reads them at TT
suppress_message STA 1212
foreach lib $::env(TYPICAL_LIBS) {
  read_liberty $lib
}
read_liberty $::env(SRAM_LIB)
read_db $odb_file
read_sdc constraints/harq_lane_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
# The clock nets get no estimate while the clock is ideal
set_propagated_clock [all_clocks]
estimate_parasitics -placement
namespace eval ::so {}
source $activity_file

# Enable duties
# A gate and its copies share the workload's duty of the gate's ENA pin. A bank's gate is
# enabled by the bank's access, which is the bank's ce_in.
set block [ord::get_db_block]
set period [expr {[get_property [get_clocks clk] period] * 1e-9}]
set_power_activity -input -activity 0.1 -duty 0.5
set gates 0
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  regsub {_part\d+$} $name {} base
  if {[regexp {^u_banks\.u_gate_bank(\d)\.u_icg$} $base -> bank]} {
    set key "u_banks.u_bank$bank.u_ram.ce_in"
  } else {
    set key "$base.ENA"
  }
  if {![info exists ::so::activity($key)]} {
    error "tree_power: no workload activity for $key"
  }
  lassign $::so::activity($key) density duty
  sta::set_power_pin_activity [get_pins -of [sta::find_instance [$inst getName]] -filter "name==ENA"] \
    [expr {$density * $period}] $duty
  incr gates
}

# Clock cells, from the clk port through buffers and clock gates
set clock_nets [dict create]
set queue [list [[$block findBTerm clk] getNet]]
set cells {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output ""
    if {[string match "ICG*" $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output GCLK
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set output Y
    }
    if {$output ne "" && [[$inst findITerm $output] getNet] ne "NULL"} {
      lappend cells $inst
      lappend queue [[$inst findITerm $output] getNet]
    }
  }
}

# Part of the tree
proc tree_part {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(clkfeed_|u_banks\.u_gate_bank)} $name]} {
    return bank
  }
  if {[string match "ICG*" $master]} {
    set gated [[$inst findITerm GCLK] getNet]
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        return cluster_gate
      }
    }
    return gate
  }
  if {[regexp {^clkbuf_(root|trunk_)} $name]} {
    return trunk
  }
  if {[string match "clkbuf_tap_*" $name]} {
    return tap
  }
  if {[string match "clkbuf_leaf_*" $name]} {
    return leaf
  }
  if {[regexp {_buf\d+$} $name]} {
    return part_buffer
  }
  return other
}

set parts {trunk tap cluster_gate part_buffer gate leaf bank other}
foreach name $parts {
  dict set count $name 0
  foreach kind {internal switching leakage} {
    dict set power $name,$kind 0.0
  }
}
set scene [sta::cmd_scene]
foreach inst $cells {
  set name [tree_part $inst]
  dict incr count $name
  lassign [sta::instance_power [sta::find_instance [$inst getName]] $scene] internal switching leakage
  foreach kind {internal switching leakage} value [list $internal $switching $leakage] {
    dict set power $name,$kind [expr {[dict get $power $name,$kind] + $value}]
  }
}

# Report in mW
set report [open $out_file w]
puts $report "tree_power: [llength $cells] clock cells, $gates gates with workload duties, TT on placement estimates"
puts $report [format "%-13s %6s %9s %9s %9s %9s" part cells internal switching leakage total]
set sum 0.0
foreach name $parts {
  set values [lmap kind {internal switching leakage} {expr {[dict get $power $name,$kind] * 1e3}}]
  set total [tcl::mathop::+ {*}$values]
  set sum [expr {$sum + $total}]
  puts $report [format "%-13s %6d %9.3f %9.3f %9.3f %9.3f" $name [dict get $count $name] {*}$values $total]
}
puts $report [format "clock_power_mw %.3f" $sum]
close $report
puts [exec cat $out_file]
