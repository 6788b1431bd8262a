# Clock power budget of a lane by means, on a signed-off lane's databases and workload
# Reads BUDGET_ODB, BUDGET_SIGNOFF_DIR (the lane's sign-off run folder), BUDGET_TOP_SIGNOFF_DIR and
# BUDGET_HIERARCHY (the report of make check-hierarchy), runs from the repository's root, writes
# BUDGET_OUT.

foreach name {BUDGET_ODB BUDGET_SIGNOFF_DIR BUDGET_TOP_SIGNOFF_DIR BUDGET_HIERARCHY BUDGET_OUT} {
  if {![info exists ::env($name)]} {
    error "clock_budget: $name is not set"
  }
}
set odb_file $::env(BUDGET_ODB)
set run_dir $::env(BUDGET_SIGNOFF_DIR)
set top_run_dir $::env(BUDGET_TOP_SIGNOFF_DIR)
set hierarchy_report $::env(BUDGET_HIERARCHY)
set out_file $::env(BUDGET_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set ss_buffers $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
set tt_buffers $lib_dir/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz
set ss_port_buffers $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
set ss_gates $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set tt_gates $lib_dir/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
foreach file [list $odb_file $run_dir/parasitics/TT.spef $run_dir/activity/activity.tcl $run_dir/power/ports.sdc \
    $run_dir/power/macro0.lib $run_dir/power/instances.tsv $run_dir/report.json $top_run_dir/report.json $hierarchy_report \
    signoff/harq_lane.limits.toml signoff/harq.limits.toml $ss_buffers $tt_buffers $ss_port_buffers $ss_gates $tt_gates] {
  if {![file readable $file]} {
    error "clock_budget: cannot read $file"
  }
}

# Views, database and activity as the sign-off's power check reads them
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_$stamp
  }
}
read_liberty $run_dir/power/macro0.lib
read_db $odb_file
set spef $run_dir/parasitics/TT.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run_dir/power/ports.sdc
namespace eval ::so {}
source $run_dir/activity/activity.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]
set supply 0.7
set slew_limit 50.0
set report [open $out_file w]

proc say {args} {
  puts $::report [join $args " "]
}

proc fail {message} {
  close $::report
  error "clock_budget: $message"
}

# Sign-off figures and limits
proc json_figure {file key} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp "\"$key\": *(\[-0-9.eE+\]+)" $text -> value]} {
    fail "no $key in $file"
  }
  return $value
}

proc goal_max {file figure} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set value ""
  foreach block [lrange [split [string map {{[[goal]]} \x01} $text] \x01] 1 end] {
    if {[regexp "figure *= *\"$figure\"" $block] && [regexp {max *= *([0-9.]+)} $block -> found]} {
      set value $found
    }
  }
  if {$value eq ""} {
    fail "no goal $figure in $file"
  }
  return $value
}

set signoff_lane_mw [json_figure $run_dir/report.json power_mw]
set signoff_clock_mw [json_figure $run_dir/report.json clock_power_mw]
set signoff_top_mw [json_figure $top_run_dir/report.json power_mw]
set signoff_lanes_in_top_mw [json_figure $top_run_dir/report.json macro_power_mw]
set goal_lane_mw [goal_max signoff/harq_lane.limits.toml power_mw]
set goal_clock_mw [goal_max signoff/harq_lane.limits.toml clock_power_mw]
set goal_top_mw [goal_max signoff/harq.limits.toml power_mw]

# Liberty tables
# A table is {slews loads rows} in ps and fF. Cells are read from the kit's files by text, because
# the timer holds one corner and the budget needs slew and delay at SS and energy at TT.
set liberty_text [dict create]
proc liberty_cell {file cell} {
  global liberty_text
  if {![dict exists $liberty_text $file]} {
    if {[string match *.gz $file]} {
      dict set liberty_text $file [exec zcat $file]
    } else {
      dict set liberty_text $file [exec cat $file]
    }
  }
  set text [dict get $liberty_text $file]
  set start [string first "cell ($cell)" $text]
  if {$start < 0} {
    fail "no cell $cell in $file"
  }
  set end [string first "\n  cell (" $text [expr {$start + 1}]]
  return [string range $text $start [expr {$end < 0 ? "end" : $end}]]
}

proc pin_text {cell_text pin} {
  set start [string first "pin ($pin)" $cell_text]
  if {$start < 0} {
    fail "no pin $pin in a Liberty cell"
  }
  set end [string first "\n    pin (" $cell_text [expr {$start + 1}]]
  return [string range $cell_text $start [expr {$end < 0 ? "end" : $end}]]
}

proc tables {text kind} {
  set found {}
  set pattern "$kind \\(\\w+\\) \\\{\\s*index_1 \\(\"(\[^\"\]*)\"\\);\\s*index_2 \\(\"(\[^\"\]*)\"\\);\\s*values \\((\[^)\]*)\\)"
  foreach {all first second values} [regexp -all -inline $pattern $text] {
    set slews [split [string map {" " ""} $first] ,]
    set loads [split [string map {" " ""} $second] ,]
    set flat [split [string map {\\ "" \" "" " " "" \n "" \t ""} $values] ,]
    set rows {}
    for {set row 0} {$row < [llength $slews]} {incr row} {
      lappend rows [lrange $flat [expr {$row * [llength $loads]}] [expr {($row + 1) * [llength $loads] - 1}]]
    }
    lappend found [list $slews $loads $rows]
  }
  if {![llength $found]} {
    fail "no $kind table in a Liberty pin"
  }
  return $found
}

proc segment {axis value} {
  set last [expr {[llength $axis] - 2}]
  for {set index 0} {$index < $last} {incr index} {
    if {$value <= [lindex $axis [expr {$index + 1}]]} {
      break
    }
  }
  return $index
}

# Bilinear, extrapolated past the table's edges
proc lookup {table slew load} {
  lassign $table slews loads rows
  set i [segment $slews $slew]
  set j [segment $loads $load]
  set s0 [lindex $slews $i]
  set s1 [lindex $slews [expr {$i + 1}]]
  set c0 [lindex $loads $j]
  set c1 [lindex $loads [expr {$j + 1}]]
  set u [expr {($slew - $s0) / ($s1 - $s0)}]
  set v [expr {($load - $c0) / ($c1 - $c0)}]
  set v00 [lindex $rows $i $j]
  set v01 [lindex $rows $i [expr {$j + 1}]]
  set v10 [lindex $rows [expr {$i + 1}] $j]
  set v11 [lindex $rows [expr {$i + 1}] [expr {$j + 1}]]
  return [expr {(1 - $u) * (1 - $v) * $v00 + (1 - $u) * $v * $v01 + $u * (1 - $v) * $v10 + $u * $v * $v11}]
}

proc lookup_max {tables slew load} {
  set best -1e9
  foreach table $tables {
    set best [expr {max($best, [lookup $table $slew $load])}]
  }
  return $best
}

# Cell model: input capacitance, rising delay and worst slew at SS, input capacitance and energy a
# transition at TT. The energy is the mean of rise and fall power, both supply pins counted.
set models [dict create]
proc add_model {cell ss_file tt_file input output} {
  global models
  set ss_cell [liberty_cell $ss_file $cell]
  set tt_cell [liberty_cell $tt_file $cell]
  set ss_pin [pin_text $ss_cell $output]
  regexp {capacitance : ([0-9.]+);} [pin_text $ss_cell $input] -> ss_cap
  regexp {capacitance : ([0-9.]+);} [pin_text $tt_cell $input] -> tt_cap
  dict set models $cell ss_cap $ss_cap
  dict set models $cell tt_cap $tt_cap
  dict set models $cell delay [tables $ss_pin cell_rise]
  dict set models $cell slew [concat [tables $ss_pin rise_transition] [tables $ss_pin fall_transition]]
  if {[string match BUF* $cell]} {
    set tt_pin [pin_text $tt_cell $output]
    dict set models $cell tt_slew [concat [tables $tt_pin rise_transition] [tables $tt_pin fall_transition]]
    dict set models $cell rise_power [tables $tt_pin rise_power]
    dict set models $cell fall_power [tables $tt_pin fall_power]
  }
}
foreach size {5 8 10 12f 16f} {
  add_model BUFx${size}_ASAP7_75t_L $ss_buffers $tt_buffers A Y
}
foreach size {5 8DC} {
  add_model ICGx${size}_ASAP7_75t_L $ss_gates $tt_gates CLK GCLK
}
add_model BUFx8_ASAP7_75t_R $ss_port_buffers [string map {SS TT} $ss_port_buffers] A Y

proc cap_of {cell corner} {
  return [dict get $::models $cell ${corner}_cap]
}
proc delay_of {cell slew load} {
  return [lookup [lindex [dict get $::models $cell delay] 0] $slew $load]
}
proc slew_of {cell slew load} {
  return [lookup_max [dict get $::models $cell slew] $slew $load]
}
proc tt_slew_of {cell slew load} {
  return [lookup_max [dict get $::models $cell tt_slew] $slew $load]
}
proc energy_of {cell slew load} {
  set rise 0.0
  foreach table [dict get $::models $cell rise_power] {
    set rise [expr {$rise + [lookup $table $slew $load]}]
  }
  set fall 0.0
  foreach table [dict get $::models $cell fall_power] {
    set fall [expr {$fall + [lookup $table $slew $load]}]
  }
  return [expr {($rise + $fall) / 2.0}]
}

# Sign-off's instance power and the workload's activity
set instance_power [dict create]
set handle [open $run_dir/power/instances.tsv]
gets $handle header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "unexpected header in instances.tsv: $header"
}
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    fail "unparsed line in instances.tsv: $line"
  }
  dict set instance_power [lindex $fields 0] [lrange $fields 1 4]
}
close $handle

proc activity {pin} {
  set key [string map {\\ {}} $pin]
  if {![info exists ::so::activity($key)]} {
    fail "no activity for $key"
  }
  return $::so::activity($key)
}
proc density {pin} {
  return [lindex [activity $pin] 0]
}
proc duty {pin} {
  return [lindex [activity $pin] 1]
}
proc power_of {name} {
  set name [string map {\\ {}} $name]
  if {![dict exists $::instance_power $name]} {
    fail "no instance $name in instances.tsv"
  }
  return [dict get $::instance_power $name]
}
set clock_density [density clk]

# mW from fJ a transition and transitions a second, and from fF switched
proc internal_mw {energy density} {
  return [expr {$energy * $density * 1e-12}]
}
proc switching_mw {cap density} {
  return [expr {0.5 * $cap * $::supply * $::supply * $density * 1e-12}]
}

# Clock nets, walked from the clk port through buffers and clock gates
set clock_nets [dict create]
set driver_of [dict create]
set sinks_of [dict create]
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] $net
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set driver_of [$net getName] [[$iterm getInst] getName]
      continue
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    lappend sinks [$iterm getInst]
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
  dict set sinks_of [$net getName] $sinks
}

# Clock cells by part, with the net each drives
set cell_part [dict create]
set cell_net [dict create]
set cell_parent [dict create]
set children [dict create]
dict for {name net} $clock_nets {
  if {![dict exists $driver_of $name]} {
    continue
  }
  set driver [dict get $driver_of $name]
  dict set cell_net $driver $net
  set inst [$block findInst $driver]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set part clock_gate
  } elseif {[regexp {^(clkfeed_|clkbuf_u_banks)} $driver]} {
    set part bank_feed
  } elseif {[string match clkbuf_leaf_* $driver]} {
    set part leaf
  } elseif {[regexp {^clkbuf_(root$|trunk_)} $driver]} {
    set part trunk
  } else {
    fail "clock cell $driver of an unknown part"
  }
  dict set cell_part $driver $part
}
dict for {name net} $clock_nets {
  set driver [expr {[dict exists $driver_of $name] ? [dict get $driver_of $name] : ""}]
  foreach sink [dict get $sinks_of $name] {
    if {[dict exists $cell_part [$sink getName]]} {
      dict set cell_parent [$sink getName] $driver
      dict lappend children $driver [$sink getName]
    }
  }
}

proc output_pin {driver} {
  return [expr {[string match ICG* [[[$::block findInst $driver] getMaster] getName]] ? "GCLK" : "Y"}]
}
proc input_pin {driver} {
  return [expr {[string match ICG* [[[$::block findInst $driver] getMaster] getName]] ? "CLK" : "A"}]
}
proc tt_input_slew {driver} {
  return [expr {1e3 * [get_property [get_pins $driver/[input_pin $driver]] slew_max]}]
}

# Net capacitance at TT from the extraction, in fF
proc net_caps {driver} {
  set net [[[sta::find_instance $driver] find_pin [output_pin $driver]] net]
  return [list [expr {[$net pin_capacitance $::scene max] * 1e15}] [expr {[$net wire_capacitance $::scene max] * 1e15}]]
}
proc master_of {name} {
  return [[[$::block findInst $name] getMaster] getName]
}
proc centre {name} {
  set box [[$::block findInst $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Model check: release 1.1's clock cells
# Internal and leakage power are the sign-off's own. Switching is half C V squared at the
# driver's transition density, with C the net's pins and extracted wire.
set model [dict create]
set part_cells [dict create]
foreach part {clock_gate trunk leaf bank_feed} {
  foreach kind {internal switching leakage signoff_switching} {
    dict set model $part,$kind 0.0
  }
  dict set part_cells $part 0
}
set energy [dict create]
set caps [dict create]
dict for {driver part} $cell_part {
  lassign [power_of $driver] master internal switching leakage
  lassign [net_caps $driver] pins wires
  dict set caps $driver [list $pins $wires]
  set input_density [density $driver.[input_pin $driver]]
  set output_density [density $driver.[output_pin $driver]]
  dict set energy $driver [expr {$internal * 1e15 / $input_density}]
  dict incr part_cells $part
  dict set model $part,internal [expr {[dict get $model $part,internal] + $internal * 1e3}]
  dict set model $part,leakage [expr {[dict get $model $part,leakage] + $leakage * 1e3}]
  dict set model $part,switching [expr {[dict get $model $part,switching] + [switching_mw [expr {$pins + $wires}] $output_density]}]
  dict set model $part,signoff_switching [expr {[dict get $model $part,signoff_switching] + $switching * 1e3}]
}
say "clock_budget on $odb_file with $run_dir (TT.spef, activity.tcl, instances.tsv, ports.sdc)"
say "clock density [format %.5g $clock_density] transitions/s, supply $supply V"
say ""
say "== model check: clock cells of the database, mW"
say "part cells internal switching_model switching_signoff leakage total_model"
set model_total 0.0
set signoff_switching_total 0.0
foreach part {clock_gate trunk leaf bank_feed} {
  set total [expr {[dict get $model $part,internal] + [dict get $model $part,switching] + [dict get $model $part,leakage]}]
  set model_total [expr {$model_total + $total}]
  set signoff_switching_total [expr {$signoff_switching_total + [dict get $model $part,signoff_switching]}]
  dict set model $part,total $total
  say $part [dict get $part_cells $part] [format "%.3f %.3f %.3f %.3f %.3f" [dict get $model $part,internal] \
    [dict get $model $part,switching] [dict get $model $part,signoff_switching] [dict get $model $part,leakage] $total]
}
set model_error [expr {100.0 * ($model_total - $signoff_clock_mw) / $signoff_clock_mw}]
say [format "clock cells: model %.3f mW, sign-off clock_power_mw %.3f mW, %+.2f%%" $model_total $signoff_clock_mw $model_error]
if {abs($model_error) > 2.0} {
  fail "the model misses the sign-off's clock power by more than 2%"
}

# Liberty energy against the sign-off's, for the buffers that the measures resize or add
say ""
say "== Liberty energy at TT against instances.tsv (fJ a transition, mean over cells)"
foreach master {BUFx16f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx8_ASAP7_75t_L} {
  set count 0
  set from_signoff 0.0
  set from_liberty 0.0
  dict for {driver part} $cell_part {
    if {[lindex [power_of $driver] 0] ne $master} {
      continue
    }
    lassign [dict get $caps $driver] pins wires
    incr count
    set from_signoff [expr {$from_signoff + [dict get $energy $driver]}]
    set from_liberty [expr {$from_liberty + [energy_of $master [tt_input_slew $driver] [expr {$pins + $wires}]]}]
  }
  if {!$count} {
    fail "no clock cell $master to check the Liberty energy on"
  }
  say [format "%s cells %d signoff %.3f liberty %.3f ratio %.3f" $master $count [expr {$from_signoff / $count}] \
    [expr {$from_liberty / $count}] [expr {$from_liberty / $from_signoff}]]
}

# Clock gates: energy a CLK transition and a GCLK transition, fitted by least squares over
# every gate of a master on the sign-off's internal power
say ""
say "== clock gate energy, least squares over instances.tsv (fJ)"
set gate_energy [dict create]
foreach master {ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L} {
  set sxx 0.0
  set sxy 0.0
  set syy 0.0
  set sxp 0.0
  set syp 0.0
  set count 0
  dict for {driver part} $cell_part {
    if {[lindex [power_of $driver] 0] ne $master} {
      continue
    }
    set x [expr {[density $driver.CLK] * 1e-9}]
    set y [expr {[density $driver.GCLK] * 1e-9}]
    set p [expr {[lindex [power_of $driver] 1] * 1e6}]
    set sxx [expr {$sxx + $x * $x}]
    set sxy [expr {$sxy + $x * $y}]
    set syy [expr {$syy + $y * $y}]
    set sxp [expr {$sxp + $x * $p}]
    set syp [expr {$syp + $y * $p}]
    incr count
  }
  set det [expr {$sxx * $syy - $sxy * $sxy}]
  if {$count < 3 || abs($det) < 1e-12} {
    fail "cannot fit the energy of $master"
  }
  set per_clk [expr {($sxp * $syy - $syp * $sxy) / $det}]
  set per_gclk [expr {($sxx * $syp - $sxy * $sxp) / $det}]
  dict set gate_energy $master [list $per_clk $per_gclk]
  say [format "%s gates %d per_CLK_transition %.3f per_GCLK_transition %.3f" $master $count $per_clk $per_gclk]
}
proc gate_internal_mw {master gated_density} {
  lassign [dict get $::gate_energy $master] per_clk per_gclk
  return [expr {($per_clk * $::clock_density + $per_gclk * $gated_density) * 1e-12}]
}

# Gates, parts and taps
proc gate_of {part} {
  regsub {_part\d+$} $part "" gate
  return $gate
}
set taps [lsort -dictionary [lsearch -all -inline [dict keys $cell_part] clkbuf_trunk_7_*]]
set gate_parts [dict create]
set gate_taps [dict create]
set gate_registers [dict create]
dict for {driver part} $cell_part {
  if {$part ne "clock_gate"} {
    continue
  }
  set gate [gate_of $driver]
  dict lappend gate_parts $gate $driver
  dict lappend gate_taps $gate [dict get $cell_parent $driver]
  dict incr gate_registers $gate [llength [dict get $sinks_of [[dict get $cell_net $driver] getName]]]
}
proc enable_net {part} {
  return [[[$::block findInst $part] findITerm ENA] getNet]
}

say ""
say "== a. taps: leaves, their gates and enables (duty of ENA on the workload)"
set tap_summary {}
foreach tap $taps {
  set leaves [dict get $children $tap]
  set gates {}
  set enables {}
  set buffers 0
  set feeds 0
  set lines {}
  foreach leaf [lsort -dictionary $leaves] {
    switch [dict get $cell_part $leaf] {
      clock_gate {
        set gate [gate_of $leaf]
        set enable [[enable_net $leaf] getName]
        lappend gates $gate
        lappend enables $enable
        lappend lines [format "  %s gate %s enable %s duty %.4f" $leaf $gate $enable [duty $leaf.ENA]]
      }
      leaf {
        incr buffers
        lappend lines "  $leaf ungated leaf buffer"
      }
      bank_feed {
        incr feeds
        lappend lines "  $leaf bank feed"
      }
      default {
        fail "tap $tap drives [dict get $cell_part $leaf] $leaf"
      }
    }
  }
  set gate_count [llength [lsort -unique $gates]]
  set enable_count [llength [lsort -unique $enables]]
  # Repair buffered some enables, so parts of one gate can sit on different nets of one signal.
  set shared [expr {[llength $gates] && $gate_count == 1 ? "yes" : "no"}]
  lappend tap_summary [list $tap [llength $leaves] [llength $gates] $buffers $feeds $gate_count $enable_count $shared]
  say "$tap leaves [llength $leaves] gate_parts [llength $gates] leaf_buffers $buffers bank_feeds $feeds gates $gate_count enable_nets $enable_count one_enable $shared"
  foreach line $lines {
    say $line
  }
}
set histogram [dict create]
set single_enable 0
set single_enable_parts 0
foreach row $tap_summary {
  lassign $row tap leaves parts buffers feeds gates enables shared
  dict incr histogram $gates
  if {$shared eq "yes" && $buffers == 0 && $feeds == 0} {
    incr single_enable
    incr single_enable_parts $parts
  }
}
say "taps [llength $taps]; distinct gates:taps [join [lmap {enables count} [lsort -integer -stride 2 -index 0 $histogram] {string cat $enables : $count}]]"
say "taps whose leaves are all parts of one gate: $single_enable ($single_enable_parts parts)"

say ""
say "== b. netlist gates: parts, registers, enable duty, taps of the parts"
set gates [lsort -dictionary [dict keys $gate_parts]]
set multi_part_gates 0
foreach gate $gates {
  set parts [dict get $gate_parts $gate]
  set tap_list [lsort -unique -dictionary [dict get $gate_taps $gate]]
  set duties [lsort -unique [lmap part $parts {duty $part.ENA}]]
  if {[llength $duties] != 1} {
    fail "parts of $gate see different enable duties: $duties"
  }
  if {[llength $parts] > 1} {
    incr multi_part_gates
  }
  say [format "%s parts %d registers %d duty %.4f taps %d %s" $gate [llength $parts] [dict get $gate_registers $gate] \
    [lindex $duties 0] [llength $tap_list] [join [lmap tap $tap_list {string map {clkbuf_trunk_7_ t} $tap}] ,]]
}
say "netlist gates [llength $gates], with two or more parts $multi_part_gates"

# Bank clocks
say ""
say "== c. bank access duty and bank clock pin power"
regexp {pin\(clk\).*?rise_power\([^)]*\)\s*\{[^\}]*values\s*\("([0-9.]+)\s*,} [exec cat $run_dir/power/macro0.lib] -> bank_clock_energy
regexp {capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)} [exec cat $run_dir/power/macro0.lib] -> macro_cap_unit
if {![info exists bank_clock_energy] || ![info exists macro_cap_unit]} {
  fail "no clock pin energy or capacitance unit in macro0.lib"
}
set bank_energy_fj [expr {$bank_clock_energy * ($macro_cap_unit eq "pf" ? 1e3 : 1.0)}]
set bank_now 0.0
set bank_gated 0.0
set bank_duty [dict create]
say [format "SRAM view: %.1f fJ on the clock pin for every clock transition, enabled or not" $bank_energy_fj]
say "bank ce_duty clock_pin_now_mw gated_mw"
for {set bank 0} {$bank < 8} {incr bank} {
  set pin u_banks.u_bank$bank.u_ram
  set access [duty $pin.ce_in]
  dict set bank_duty $bank $access
  set now [internal_mw $bank_energy_fj [density $pin.clk]]
  set gated [internal_mw $bank_energy_fj [expr {$access * [density $pin.clk]}]]
  set bank_now [expr {$bank_now + $now}]
  set bank_gated [expr {$bank_gated + $gated}]
  say [format "u_bank%d %.4f %.3f %.3f" $bank $access $now $gated]
}
set bank_saving [expr {$bank_now - $bank_gated}]
say [format "banks: now %.3f mW, gated %.3f mW, saved %.3f mW (rests on the SRAM view)" $bank_now $bank_gated $bank_saving]

# Trees
# A tree is a dict of nodes: level, parent, children, kind (buffer or gate), wire and fixed load
# in fF, gated density for a gate, and the place. Loads are lumped (pins and wire, no resistance),
# slews pass from a driver to its loads unchanged, and delays are cell delays alone.
proc tree_loads {tree sizes corner} {
  set loads [dict create]
  dict for {name node} $tree {
    set load [expr {[dict get $node wire] + [dict get $node fixed_$corner]}]
    foreach child [dict get $node children] {
      set load [expr {$load + [cap_of [dict get $sizes $child] $corner]}]
    }
    dict set loads $name $load
  }
  return $loads
}

proc tree_order {tree} {
  return [lsort -integer -index 1 [lmap name [dict keys $tree] {list $name [dict get $tree $name level]}]]
}

# Slew in, slew out, delay and arrival of every node at SS
proc tree_timing {tree sizes input_slew} {
  set loads [tree_loads $tree $sizes ss]
  set timing [dict create]
  foreach item [tree_order $tree] {
    set name [lindex $item 0]
    set parent [dict get $tree $name parent]
    set slew_in [expr {$parent eq "" ? $input_slew : [dict get $timing $parent slew_out]}]
    set arrival [expr {$parent eq "" ? 0.0 : [dict get $timing $parent arrival]}]
    set cell [dict get $sizes $name]
    set load [dict get $loads $name]
    set delay [delay_of $cell $slew_in $load]
    dict set timing $name [dict create slew_in $slew_in slew_out [slew_of $cell $slew_in $load] delay $delay \
      arrival [expr {$arrival + $delay}] load $load]
  }
  return $timing
}

# Smallest cell of each buffer level, and of each gate, that keeps its slew within the limit
proc tree_sizes {tree buffer_choices gate_choices input_slew} {
  set sizes [dict create]
  dict for {name node} $tree {
    dict set sizes $name [lindex [expr {[dict get $node kind] eq "gate" ? $gate_choices : $buffer_choices}] end]
  }
  for {set pass 0} {$pass < 8} {incr pass} {
    set timing [tree_timing $tree $sizes $input_slew]
    set next [dict create]
    set level_cell [dict create]
    foreach item [tree_order $tree] {
      set name [lindex $item 0]
      set node [dict get $tree $name]
      set choices [expr {[dict get $node kind] eq "gate" ? $gate_choices : $buffer_choices}]
      set chosen [lindex $choices end]
      foreach cell $choices {
        if {[slew_of $cell [dict get $timing $name slew_in] [dict get $timing $name load]] <= $::slew_limit} {
          set chosen $cell
          break
        }
      }
      dict set next $name $chosen
      if {[dict get $node kind] eq "buffer"} {
        set level [dict get $node level]
        set rank [lsearch $choices $chosen]
        if {![dict exists $level_cell $level] || $rank > [dict get $level_cell $level]} {
          dict set level_cell $level $rank
        }
      }
    }
    dict for {name node} $tree {
      if {[dict get $node kind] eq "buffer"} {
        dict set next $name [lindex $buffer_choices [dict get $level_cell [dict get $node level]]]
      }
    }
    if {$next eq $sizes} {
      break
    }
    set sizes $next
  }
  return $sizes
}

# Power at TT: each node's internal power at its input density and the switching of its net.
# A node that keeps its cell and load keeps the sign-off's energy; any other takes Liberty's.
proc tree_power {tree sizes input_slew} {
  set loads [tree_loads $tree $sizes tt]
  set slews [dict create]
  set power [dict create internal 0.0 switching 0.0 cells 0]
  foreach item [tree_order $tree] {
    set name [lindex $item 0]
    set node [dict get $tree $name]
    set parent [dict get $node parent]
    set cell [dict get $sizes $name]
    set slew_in [expr {$parent eq "" ? $input_slew : [dict get $slews $parent]}]
    set load [dict get $loads $name]
    set output_density $::clock_density
    if {[dict get $node kind] eq "gate"} {
      set output_density [dict get $node density]
      set internal [gate_internal_mw $cell $output_density]
      dict set slews $name $slew_in
    } else {
      dict set slews $name [tt_slew_of $cell $slew_in $load]
      if {[dict exists $node original] && [dict get $node original] eq $cell && abs([dict get $node original_load] - $load) < 0.05} {
        set internal [internal_mw [dict get $::energy $name] $::clock_density]
      } else {
        set internal [internal_mw [energy_of $cell $slew_in $load] $::clock_density]
      }
    }
    dict set power internal [expr {[dict get $power internal] + $internal}]
    dict set power switching [expr {[dict get $power switching] + [switching_mw $load $output_density]}]
    dict incr power cells
  }
  return $power
}

proc level_table {tree sizes timing} {
  set rows [dict create]
  dict for {name node} $tree {
    set key "[dict get $node level] [dict get $node kind] [dict get $sizes $name]"
    dict lappend rows $key [list [dict get $timing $name load] [dict get $timing $name slew_out] [dict get $timing $name delay]]
  }
  foreach key [lsort -dictionary [dict keys $rows]] {
    set values [dict get $rows $key]
    set count [llength $values]
    set load_max [tcl::mathfunc::max {*}[lmap value $values {lindex $value 0}]]
    set slew_max [tcl::mathfunc::max {*}[lmap value $values {lindex $value 1}]]
    set delay_mean [expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value 2}]] / $count}]
    say [format "  level %s cells %d load_max_ff %.1f slew_max_ps %.1f delay_mean_ps %.1f" $key $count $load_max $slew_max $delay_mean]
  }
}

# Release 1.1's trunk as a tree, with everything below the taps as fixed load
set trunk [dict create]
dict for {driver part} $cell_part {
  if {$part ne "trunk"} {
    continue
  }
  set level [expr {$driver eq "clkbuf_root" ? 0 : [lindex [split $driver _] 2]}]
  lassign [dict get $caps $driver] pins wires
  set fixed_ss 0.0
  set fixed_tt 0.0
  set buffer_children {}
  foreach child [dict get $children $driver] {
    if {[dict get $cell_part $child] eq "trunk"} {
      lappend buffer_children $child
    } else {
      set fixed_ss [expr {$fixed_ss + [cap_of [master_of $child] ss]}]
      set fixed_tt [expr {$fixed_tt + [cap_of [master_of $child] tt]}]
    }
  }
  lassign [centre $driver] x y
  dict set trunk $driver [dict create level $level parent [expr {$level ? [dict get $cell_parent $driver] : ""}] \
    children $buffer_children kind buffer wire $wires fixed_ss $fixed_ss fixed_tt $fixed_tt x $x y $y original [lindex [power_of $driver] 0] \
    original_load [expr {$pins + $wires}]]
}

# Slew at the root's input: the SDC's BUFx8 driving the port net from a step
set port_net [[[sta::find_instance clkbuf_root] find_pin A] net]
set root_net_load [expr {[cap_of BUFx16f_ASAP7_75t_L ss] + 1e15 * [$port_net wire_capacitance $scene max]}]
set root_slew_ss [slew_of BUFx8_ASAP7_75t_R 5.0 $root_net_load]
set root_slew_tt [tt_input_slew clkbuf_root]

# Leaves under the taps at SS: delay of each leaf at the slew of its tap
proc leaf_arrivals {tree timing} {
  set arrivals {}
  dict for {name node} $tree {
    foreach leaf [dict get $node leaves] {
      lassign $leaf cell load
      set slew_in [dict get $timing $name slew_out]
      lappend arrivals [expr {[dict get $timing $name arrival] + [delay_of $cell $slew_in $load]}]
    }
  }
  return $arrivals
}

# Leaves of the built trunk: every non-trunk cell under a trunk buffer, with its own net's load
dict for {name node} $trunk {
  set leaves {}
  foreach child [dict get $children $name] {
    if {[dict get $cell_part $child] ne "trunk"} {
      lassign [dict get $caps $child] pins wires
      lappend leaves [list [master_of $child] [expr {$pins + $wires}]]
    }
  }
  dict set trunk $name leaves $leaves
}

proc uniform_sizes {tree cell} {
  set sizes [dict create]
  dict for {name node} $tree {
    dict set sizes $name $cell
  }
  return $sizes
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc max_of {values} {
  return [tcl::mathfunc::max {*}$values]
}
proc min_of {values} {
  return [tcl::mathfunc::min {*}$values]
}

set built_sizes [uniform_sizes $trunk BUFx16f_ASAP7_75t_L]
set built_timing [tree_timing $trunk $built_sizes $root_slew_ss]
set built_power [tree_power $trunk $built_sizes $root_slew_tt]
set built_arrivals [leaf_arrivals $trunk $built_timing]
set trunk_signoff_mw [expr {[dict get $model trunk,internal] + [dict get $model trunk,switching]}]
say ""
say "== d. the trunk as built on the tree model (SS slew and delay, TT power)"
say [format "root input slew %.1f ps at SS, %.1f ps at TT" $root_slew_ss $root_slew_tt]
level_table $trunk $built_sizes $built_timing
say [format "trunk power %.3f mW (internal %.3f, switching %.3f), model check above %.3f mW" \
  [expr {[dict get $built_power internal] + [dict get $built_power switching]}] [dict get $built_power internal] \
  [dict get $built_power switching] $trunk_signoff_mw]
say [format "leaf outputs: %d, cell delays from the root %.1f to %.1f ps at SS (no wire delay)" [llength $built_arrivals] \
  [min_of $built_arrivals] [max_of $built_arrivals]]

# Insertion room from the hierarchy check of the same databases
set lane_insertion 0.0
foreach line [split [exec cat $hierarchy_report] \n] {
  if {[regexp {u_lane\d insertion at SS ([0-9.]+) ps .* limit ([0-9.]+) ps} $line -> value limit]} {
    set lane_insertion [expr {max($lane_insertion, $value)}]
    set lane_limit $limit
  }
  if {[regexp {insertion from clk at SS ([0-9.]+) ps .* limit ([0-9.]+) ps} $line -> value limit]} {
    set clk_insertion $value
    set clk_limit $limit
  }
}
if {![info exists lane_limit] || ![info exists clk_limit]} {
  fail "no insertion lines in $hierarchy_report"
}
set lane_room [expr {$lane_limit - $lane_insertion}]
set clk_room [expr {$clk_limit - $clk_insertion}]

# Measure (i): bank clock gates in place of the buffers beside the bank pins
say ""
say "== d(i). bank clock gates in place of the 8 BUFx8 beside the bank pins"
say "bank gate load_ff slew_ps delay_change_ps removed_mw added_mw feed_change_mw saved_mw"
set bank_gate_saving 0.0
set bank_gate_mw 0.0
set bank_delay_changes {}
for {set bank 0} {$bank < 8} {incr bank} {
  set buffer clkbuf_u_banks.u_bank$bank.u_ram
  set feed clkfeed_u_banks.u_bank$bank.u_ram
  lassign [dict get $caps $buffer] pins wires
  set load [expr {$pins + $wires}]
  lassign [dict get $caps $feed] feed_pins feed_wires
  set source [dict get $cell_parent $feed]
  set source_slew [dict get $built_timing $source slew_out]
  set feed_slew_old [slew_of BUFx16f_ASAP7_75t_L $source_slew [expr {$feed_wires + [cap_of BUFx8_ASAP7_75t_L ss]}]]
  set chosen ""
  foreach gate {ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L} {
    set feed_slew [slew_of BUFx16f_ASAP7_75t_L $source_slew [expr {$feed_wires + [cap_of $gate ss]}]]
    if {[slew_of $gate $feed_slew $load] <= $slew_limit} {
      set chosen $gate
      break
    }
  }
  if {$chosen eq ""} {
    set chosen ICGx8DC_ASAP7_75t_L
  }
  set feed_slew [slew_of BUFx16f_ASAP7_75t_L $source_slew [expr {$feed_wires + [cap_of $chosen ss]}]]
  set delay_change [expr {[delay_of $chosen $feed_slew $load] - [delay_of BUFx8_ASAP7_75t_L $feed_slew_old $load] \
    + [delay_of BUFx16f_ASAP7_75t_L $source_slew [expr {$feed_wires + [cap_of $chosen ss]}]] \
    - [delay_of BUFx16f_ASAP7_75t_L $source_slew [expr {$feed_wires + [cap_of BUFx8_ASAP7_75t_L ss]}]]}]
  lappend bank_delay_changes $delay_change
  lassign [power_of $buffer] master internal switching leakage
  set removed [expr {($internal + $switching + $leakage) * 1e3}]
  set gated_density [expr {[dict get $bank_duty $bank] * $clock_density}]
  set added [expr {[gate_internal_mw $chosen $gated_density] + [switching_mw $load $gated_density]}]
  set feed_change [switching_mw [expr {[cap_of $chosen tt] - [cap_of BUFx8_ASAP7_75t_L tt]}] $clock_density]
  set saved [expr {$removed - $added - $feed_change}]
  set bank_gate_saving [expr {$bank_gate_saving + $saved}]
  set bank_gate_mw [expr {$bank_gate_mw + $added}]
  say [format "u_bank%d %s %.1f %.1f %+.1f %.3f %.3f %+.3f %.3f" $bank $chosen $load [slew_of $chosen $feed_slew $load] \
    $delay_change $removed $added $feed_change $saved]
}
say [format "bank gates: clock cells save %.3f mW; bank clock pins save %.3f mW (section c); bank clock arrival %+.1f to %+.1f ps at SS" \
  $bank_gate_saving $bank_saving [min_of $bank_delay_changes] [max_of $bank_delay_changes]]

# Measure (ii): each trunk level sized by its load
set buffer_choices {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set gate_choices {ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
proc insertion_change {tree timing} {
  global built_arrivals
  set arrivals [leaf_arrivals $tree $timing]
  return [list [expr {[max_of $arrivals] - [max_of $built_arrivals]}] [expr {[mean $arrivals] - [mean $built_arrivals]}]]
}
set sized [tree_sizes $trunk $buffer_choices {} $root_slew_ss]
set sized_timing [tree_timing $trunk $sized $root_slew_ss]
set sized_power [tree_power $trunk $sized $root_slew_tt]
set built_trunk_mw [expr {[dict get $built_power internal] + [dict get $built_power switching]}]
set sized_trunk_mw [expr {[dict get $sized_power internal] + [dict get $sized_power switching]}]
set sizing_saving [expr {$built_trunk_mw - $sized_trunk_mw}]
lassign [insertion_change $trunk $sized_timing] sizing_late sizing_mean
say ""
say "== d(ii). trunk levels sized by load to $slew_limit ps at SS"
level_table $trunk $sized $sized_timing
say [format "trunk %.3f mW against %.3f mW, saved %.3f mW; insertion %+.1f ps latest, %+.1f ps mean at SS" \
  $sized_trunk_mw $built_trunk_mw $sizing_saving $sizing_late $sizing_mean]

# Measure (iii): fewer levels, the lowest kept level driving the leaves of the levels removed
proc merged_tree {tree last_level} {
  set merged [dict create]
  dict for {name node} $tree {
    set level [dict get $node level]
    if {$level > $last_level} {
      continue
    }
    if {$level == $last_level} {
      set queue [dict get $node children]
      dict set node children {}
      while {[llength $queue]} {
        set below [dict get $tree [lindex $queue 0]]
        set queue [concat [lrange $queue 1 end] [dict get $below children]]
        foreach key {wire fixed_ss fixed_tt} {
          dict set node $key [expr {[dict get $node $key] + [dict get $below $key]}]
        }
        dict set node leaves [concat [dict get $node leaves] [dict get $below leaves]]
      }
    }
    dict set merged $name $node
  }
  return $merged
}
set fewer [dict create]
foreach levels {6 5} {
  set tree [merged_tree $trunk $levels]
  set leaf_counts {}
  dict for {name node} $tree {
    if {[dict get $node level] == $levels} {
      lappend leaf_counts [llength [dict get $node leaves]]
    }
  }
  foreach {label choices} [list "BUFx16f" {BUFx16f_ASAP7_75t_L} "sized" $buffer_choices] {
    set sizes [tree_sizes $tree $choices {} $root_slew_ss]
    set timing [tree_timing $tree $sizes $root_slew_ss]
    set power [tree_power $tree $sizes $root_slew_tt]
    set total [expr {[dict get $power internal] + [dict get $power switching]}]
    lassign [insertion_change $tree $timing] late average
    set worst [max_of [lmap name [dict keys $tree] {dict get $timing $name slew_out}]]
    dict set fewer $levels,$label [dict create saving [expr {$built_trunk_mw - $total}] late $late average $average \
      cells [dict get $power cells] slew $worst]
    say ""
    say "== d(iii). $levels trunk levels, [llength $leaf_counts] taps of [format %.1f [mean $leaf_counts]] leaves (at most [max_of $leaf_counts]), $label"
    level_table $tree $sizes $timing
    say [format "trunk %.3f mW, %d cells, saved %.3f mW; worst slew %.1f ps at SS%s; insertion %+.1f ps latest, %+.1f ps mean" \
      $total [dict get $power cells] [expr {$built_trunk_mw - $total}] $worst \
      [expr {$worst > $slew_limit ? " (over $slew_limit ps)" : ""}] $late $average]
  }
}

# Wire of a new net from its pins' half perimeter, at the extraction's capacitance a micron of
# half perimeter on the built nets of the same kind
proc half_perimeter {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[max_of $xs] - [min_of $xs] + [max_of $ys] - [min_of $ys]}]
}
set wire_sum [dict create few 0.0 many 0.0]
set span_sum [dict create few 0.0 many 0.0]
dict for {name node} $trunk {
  set points [list [centre $name]]
  foreach child [dict get $children $name] {
    lappend points [centre $child]
  }
  set kind [expr {[llength $points] <= 4 ? "few" : "many"}]
  dict set wire_sum $kind [expr {[dict get $wire_sum $kind] + [dict get $node wire]}]
  dict set span_sum $kind [expr {[dict get $span_sum $kind] + [half_perimeter $points]}]
}
set wire_per_um [dict create few [expr {[dict get $wire_sum few] / [dict get $span_sum few]}] \
  many [expr {[dict get $wire_sum many] / [dict get $span_sum many]}]]
proc wire_estimate {points} {
  set kind [expr {[llength $points] <= 4 ? "few" : "many"}]
  return [expr {[dict get $::wire_per_um $kind] * [half_perimeter $points]}]
}

# Halving as the flow's split_to_size does; items are {x y ...} in microns
proc halves {items} {
  set xs [lsort -real [lmap item $items {lindex $item 0}]]
  set ys [lsort -real [lmap item $items {lindex $item 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}
proc split_to_size {items size extent} {
  if {[llength $items] <= $size && [half_perimeter $items] <= $extent} {
    return [list $items]
  }
  set groups {}
  foreach half [halves $items] {
    lappend groups {*}[split_to_size $half $size $extent]
  }
  return $groups
}
proc mean_point {items} {
  return [list [mean [lmap item $items {lindex $item 0}]] [mean [lmap item $items {lindex $item 1}]]]
}

# Measure (iv): gates above the taps
# Every gate with two or more parts gets one copy per cluster of at most 12 parts within 60 um,
# and its parts become BUFx5 leaf buffers. Single-part gates, the ungated leaf buffers and the
# bank feeds hang on ungated taps by the same rule. Five trunk levels are built above the tap
# level by halving, each buffer at its half's centroid, at most 70 um from its parent.
set cluster_size 12
set cluster_extent 60.0
set tap_cells {}
set part_buffers {}
set removed_parts_mw 0.0
foreach gate $gates {
  set parts [dict get $gate_parts $gate]
  if {[llength $parts] < 2} {
    continue
  }
  set items [lmap part $parts {list {*}[centre $part] $part}]
  set gate_density [expr {[duty [lindex $parts 0].ENA] * $clock_density}]
  foreach cluster [split_to_size $items $cluster_size $cluster_extent] {
    set point [mean_point $cluster]
    set members [lmap item $cluster {lindex $item 2}]
    set wire [wire_estimate [concat [list $point] $cluster]]
    lappend tap_cells [dict create kind gate gate $gate members $members x [lindex $point 0] y [lindex $point 1] \
      wire $wire fixed_ss [expr {[llength $members] * [cap_of BUFx5_ASAP7_75t_L ss]}] \
      fixed_tt [expr {[llength $members] * [cap_of BUFx5_ASAP7_75t_L tt]}] density $gate_density]
    foreach part $members {
      lassign [power_of $part] master internal switching leakage
      set removed_parts_mw [expr {$removed_parts_mw + ($internal + $switching + $leakage) * 1e3}]
      lassign [dict get $caps $part] pins wires
      lappend part_buffers [list $part [expr {$pins + $wires}] $gate_density [tt_input_slew $part]]
    }
  }
}
set ungated {}
set single_gates_mw 0.0
set leaf_buffers_mw 0.0
set feeds_mw 0.0
dict for {driver part} $cell_part {
  lassign [power_of $driver] master internal switching leakage
  set total [expr {($internal + $switching + $leakage) * 1e3}]
  if {$part eq "clock_gate" && [llength [dict get $gate_parts [gate_of $driver]]] == 1} {
    set single_gates_mw [expr {$single_gates_mw + $total}]
  } elseif {$part eq "leaf"} {
    set leaf_buffers_mw [expr {$leaf_buffers_mw + $total}]
  } elseif {$part eq "bank_feed" && [string match clkfeed_* $driver]} {
    set feeds_mw [expr {$feeds_mw + $total}]
  } else {
    continue
  }
  if {$part ne "clock_gate" || [llength [dict get $gate_parts [gate_of $driver]]] == 1} {
    lappend ungated [list {*}[centre $driver] $driver]
  }
}
set bank_buffers_mw 0.0
for {set bank 0} {$bank < 8} {incr bank} {
  lassign [power_of clkbuf_u_banks.u_bank$bank.u_ram] master internal switching leakage
  set bank_buffers_mw [expr {$bank_buffers_mw + ($internal + $switching + $leakage) * 1e3}]
}
foreach cluster [split_to_size $ungated $cluster_size $cluster_extent] {
  set point [mean_point $cluster]
  set members [lmap item $cluster {lindex $item 2}]
  set fixed_ss 0.0
  set fixed_tt 0.0
  set leaves {}
  foreach member $members {
    set fixed_ss [expr {$fixed_ss + [cap_of [master_of $member] ss]}]
    set fixed_tt [expr {$fixed_tt + [cap_of [master_of $member] tt]}]
    lassign [dict get $caps $member] pins wires
    if {[dict get $cell_part $member] ne "bank_feed"} {
      lappend leaves [list [master_of $member] [expr {$pins + $wires}]]
    }
  }
  lappend tap_cells [dict create kind buffer members $members x [lindex $point 0] y [lindex $point 1] \
    wire [wire_estimate [concat [list $point] $cluster]] fixed_ss $fixed_ss fixed_tt $fixed_tt leaves $leaves]
}

proc above_taps {tap_cells levels} {
  set tree [dict create]
  lassign [centre clkbuf_root] root_x root_y
  set items {}
  set index 0
  foreach cell $tap_cells {
    set name "tap_$index"
    if {[dict get $cell kind] eq "gate"} {
      set leaves [lmap part [dict get $cell members] {list BUFx5_ASAP7_75t_L [expr {[lindex [dict get $::caps $part] 0] + [lindex [dict get $::caps $part] 1]}]}]
      dict set cell leaves $leaves
    }
    dict set tree $name [dict merge $cell [dict create level [expr {$levels + 1}] parent "" children {}]]
    lappend items [list [dict get $cell x] [dict get $cell y] $name]
    incr index
  }
  dict set tree root [dict create level 0 parent "" children {} kind buffer x $root_x y $root_y fixed_ss 0.0 fixed_tt 0.0 leaves {}]
  set groups [list [list root $items]]
  set count 0
  for {set level 1} {$level <= $levels} {incr level} {
    set next {}
    foreach group $groups {
      lassign $group parent items
      foreach half [halves $items] {
        lassign [mean_point $half] x y
        set parent_x [dict get $tree $parent x]
        set parent_y [dict get $tree $parent y]
        set distance [expr {abs($x - $parent_x) + abs($y - $parent_y)}]
        set share [expr {$distance > 70.0 ? 70.0 / $distance : 1.0}]
        set name "trunk_${level}_$count"
        incr count
        dict set tree $name [dict create level $level parent $parent children {} kind buffer \
          x [expr {$parent_x + $share * ($x - $parent_x)}] y [expr {$parent_y + $share * ($y - $parent_y)}] \
          fixed_ss 0.0 fixed_tt 0.0 leaves {}]
        dict set tree $parent children [concat [dict get $tree $parent children] [list $name]]
        lappend next [list $name $half]
      }
    }
    set groups $next
  }
  foreach group $groups {
    lassign $group parent items
    foreach item $items {
      dict set tree [lindex $item 2] parent $parent
      dict set tree $parent children [concat [dict get $tree $parent children] [list [lindex $item 2]]]
    }
  }
  dict for {name node} $tree {
    if {[dict get $node level] <= $levels} {
      set points [list [list [dict get $node x] [dict get $node y]]]
      foreach child [dict get $node children] {
        lappend points [list [dict get $tree $child x] [dict get $tree $child y]]
      }
      dict set tree $name wire [wire_estimate $points]
    }
  }
  return $tree
}

set new_tree [above_taps $tap_cells 5]
set gate_copies 0
set ungated_taps 0
foreach cell $tap_cells {
  if {[dict get $cell kind] eq "gate"} {
    incr gate_copies
  } else {
    incr ungated_taps
  }
}
say ""
say [format "== d(iv). gates above the taps: %d gate copies for %d parts of %d gates, %d ungated taps for %d cells, %d trunk buffers" \
  $gate_copies [llength $part_buffers] $multi_part_gates $ungated_taps [llength $ungated] [expr {[dict size $new_tree] - [llength $tap_cells]}]]
say [format "new wire at %.3f fF a micron of half perimeter (nets of up to 3 loads) and %.3f fF (more), from the built trunk" \
  [dict get $wire_per_um few] [dict get $wire_per_um many]]
set gates_above [dict create]
foreach {label choices} [list BUFx16f {BUFx16f_ASAP7_75t_L} sized $buffer_choices] {
  set sizes [tree_sizes $new_tree $choices $gate_choices $root_slew_ss]
  set timing [tree_timing $new_tree $sizes $root_slew_ss]
  set parts_mw [dict create trunk 0.0 copies 0.0]
  set loads [tree_loads $new_tree $sizes tt]
  set tt_slews [dict create]
  foreach item [tree_order $new_tree] {
    set name [lindex $item 0]
    set node [dict get $new_tree $name]
    set parent [dict get $node parent]
    set slew_in [expr {$parent eq "" ? $root_slew_tt : [dict get $tt_slews $parent]}]
    set cell [dict get $sizes $name]
    set load [dict get $loads $name]
    if {[dict get $node kind] eq "gate"} {
      set gated [dict get $node density]
      dict set tt_slews $name $slew_in
      dict set parts_mw copies [expr {[dict get $parts_mw copies] + [gate_internal_mw $cell $gated] + [switching_mw $load $gated]}]
    } else {
      dict set tt_slews $name [tt_slew_of $cell $slew_in $load]
      dict set parts_mw trunk [expr {[dict get $parts_mw trunk] + [internal_mw [energy_of $cell $slew_in $load] $clock_density] \
        + [switching_mw $load $clock_density]}]
    }
  }
  set part_buffers_mw 0.0
  foreach part $part_buffers {
    lassign $part name load gated slew_in
    set part_buffers_mw [expr {$part_buffers_mw + [internal_mw [energy_of BUFx5_ASAP7_75t_L $slew_in $load] $gated] \
      + [switching_mw $load $gated]}]
  }
  set arrivals [leaf_arrivals $new_tree $timing]
  set late [expr {[max_of $arrivals] - [max_of $built_arrivals]}]
  set average [expr {[mean $arrivals] - [mean $built_arrivals]}]
  set gate_arrivals {}
  set tap_arrivals {}
  dict for {name node} $new_tree {
    if {[dict get $node level] == 6} {
      if {[dict get $node kind] eq "gate"} {
        lappend gate_arrivals [dict get $timing $name arrival]
      } else {
        lappend tap_arrivals [dict get $timing $name arrival]
      }
    }
  }
  set worst [max_of [lmap name [dict keys $new_tree] {dict get $timing $name slew_out}]]
  set rows [list \
    "trunk and ungated taps" [dict get $parts_mw trunk] \
    "gate copies" [dict get $parts_mw copies] \
    "leaf buffers (kept)" $leaf_buffers_mw \
    "part buffers (BUFx5)" $part_buffers_mw \
    "single-part gates (kept)" $single_gates_mw \
    "bank feeds (kept)" $feeds_mw \
    "bank gates of (i)" $bank_gate_mw]
  set total 0.0
  foreach {row value} $rows {
    set total [expr {$total + $value}]
  }
  set without_bank_gates [expr {$total - $bank_gate_mw + $bank_buffers_mw}]
  dict set gates_above $label [dict create total $total without $without_bank_gates late $late average $average slew $worst]
  say ""
  say "-- d(iv) with trunk and ungated taps $label"
  level_table $new_tree $sizes $timing
  foreach {row value} $rows {
    say [format "  %-28s %.3f mW" $row $value]
  }
  say [format "  clock cells %.3f mW with the bank gates, %.3f mW with the bank buffers; worst slew %.1f ps at SS" \
    $total $without_bank_gates $worst]
  say [format "  insertion %+.1f ps latest, %+.1f ps mean at SS; gate copies end at %.1f to %.1f ps, ungated taps at %.1f to %.1f ps" \
    $late $average [min_of $gate_arrivals] [max_of $gate_arrivals] [min_of $tap_arrivals] [max_of $tap_arrivals]]
}
say [format "  the parts replaced, as built: %.3f mW" $removed_parts_mw]

# e and f: insertion room and sums
proc lane_after {clock_mw} {
  return [expr {$::signoff_lane_mw - $::bank_saving - ($::signoff_clock_mw - $clock_mw)}]
}
proc top_after {lane_mw} {
  return [expr {$::signoff_top_mw - 4.0 * ($::signoff_lane_mw - $lane_mw)}]
}
say ""
say [format "== e. insertion room at SS: %.1f of %.1f ps in a lane (%.1f ps left), %.1f of %.1f ps from clk (%.1f ps left)" \
  $lane_insertion $lane_limit $lane_room $clk_insertion $clk_limit $clk_room]
say [format "(i) bank gates: bank clock pins %+.1f to %+.1f ps, registers unchanged" [min_of $bank_delay_changes] [max_of $bank_delay_changes]]
say [format "(ii) sized trunk: %+.1f ps latest" $sizing_late]
foreach levels {6 5} {
  foreach label {BUFx16f sized} {
    say [format "(iii) %d levels, %s: %+.1f ps latest, worst slew %.1f ps" $levels $label [dict get $fewer $levels,$label late] \
      [dict get $fewer $levels,$label slew]]
  }
}
foreach label {BUFx16f sized} {
  say [format "(iv) gates above the taps, %s: %+.1f ps latest, worst slew %.1f ps" $label [dict get $gates_above $label late] \
    [dict get $gates_above $label slew]]
}

say ""
say [format "== f. sums against the goals: clock cells %.1f mW, lane %.1f mW, top %.1f mW" $goal_clock_mw $goal_lane_mw $goal_top_mw]
say [format "release 1.1: clock cells %.3f mW, lane %.3f mW, top %.3f mW (four lanes %.3f mW)" $signoff_clock_mw $signoff_lane_mw \
  $signoff_top_mw $signoff_lanes_in_top_mw]
say "combination clock_mw lane_mw top_mw insertion_ps slew_ps meets"
set sized_slew [max_of [lmap name [dict keys $trunk] {dict get $sized_timing $name slew_out}]]
set built_slew [max_of [lmap name [dict keys $trunk] {dict get $built_timing $name slew_out}]]
set combinations [list \
  "(i)" [expr {$signoff_clock_mw - $bank_gate_saving}] 0.0 $built_slew \
  "(i)+(ii)" [expr {$signoff_clock_mw - $bank_gate_saving - $sizing_saving}] $sizing_late $sized_slew]
foreach levels {6 5} {
  foreach {label name} {BUFx16f "(i)+(iii)" sized "(i)+(ii)+(iii)"} {
    lappend combinations "$name $levels levels" [expr {$signoff_clock_mw - $bank_gate_saving - [dict get $fewer $levels,$label saving]}] \
      [dict get $fewer $levels,$label late] [dict get $fewer $levels,$label slew]
  }
}
foreach {label name} {BUFx16f "(i)+(iv)" sized "(i)+(ii)+(iv)"} {
  lappend combinations $name [expr {$signoff_clock_mw - ($model_total - [dict get $gates_above $label total])}] \
    [dict get $gates_above $label late] [dict get $gates_above $label slew]
}
foreach {label clock_mw late slew} $combinations {
  set lane_mw [lane_after $clock_mw]
  set top_mw [top_after $lane_mw]
  set meets [expr {$clock_mw <= $goal_clock_mw && $lane_mw <= $goal_lane_mw && $top_mw <= $goal_top_mw && $late <= $lane_room \
    && $slew <= $slew_limit ? "yes" : "no"}]
  say [format "%-26s %.3f %.3f %.3f %+.1f %.1f %s" [string map {" " _} $label] $clock_mw $lane_mw $top_mw $late $slew $meets]
}
say "lane = sign-off lane power less the bank clock pins' saving and the clock cells' saving; top = sign-off top less four lanes' saving"
close $report
puts [exec cat $out_file]
