# Flat timing of harq with its four lanes, one mode and one corner a session (OpenSTA)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set top_run [setting FLAT_TOP_RUN build/signoff/harq]
set lane_run [setting FLAT_LANE_RUN build/signoff/harq_lane]
set top_netlist [setting FLAT_TOP_NETLIST $top_run/layout/final.v]
set lane_netlist [setting FLAT_LANE_NETLIST $lane_run/layout/final.v]
set top_spef [setting FLAT_TOP_SPEF $top_run/parasitics/$corner.spef]
set lane_spef [setting FLAT_LANE_SPEF $lane_run/parasitics/$corner.spef]
set sdc [setting FLAT_SDC constraints/harq_$mode.sdc]
set out_dir [setting FLAT_DIR build/flat_timing]
set name ${mode}_$corner
file mkdir $out_dir

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $::name: $text"
}
proc finish {} {
  set report [open $::out_dir/$::name.rpt a]
  if {[llength $::failures]} {
    puts $report "FAIL: [llength $::failures] ([join $::failures {; }])"
    close $report
    puts "flat timing $::name: FAIL ([llength $::failures])"
    exit 1
  }
  puts $report PASS
  close $report
  puts "flat timing $::name: PASS"
  exit 0
}
set report [open $out_dir/$name.rpt w]
puts $report "flat timing, mode $mode, corner $corner"
close $report
proc note {text} {
  set report [open $::out_dir/$::name.rpt a]
  puts $report $text
  close $report
  puts $text
}

foreach file [list $top_netlist $lane_netlist $top_spef $lane_spef $sdc] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
if {[llength $failures]} {
  finish
}

# Liberty of one corner
set libraries [dict get {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]
suppress_msg 1212 1111 1140
sta::set_thread_count [setting THREADS 4]

# The kit gives the clock gates' falling CLK to GCLK arc a 'when' of (ENA) + (!ENA * SE). OpenSTA
# then passes no clock through a gate whose SE is held at 1, which leaves every gated register
# unclocked in scan shift, so the flat run reads copies of the sequential views without it.
file mkdir $out_dir/liberty
foreach library $::env($libraries) {
  if {[string match "*_SEQ_*" [file tail $library]]} {
    set copy $out_dir/liberty/[file tail $library]
    set source [open $library]
    set text [read $source]
    close $source
    set target [open $copy.tmp w]
    puts -nonewline $target [regsub -all {(timing_type : combinational_fall;)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1}]
    close $target
    file rename -force $copy.tmp $copy
    set library $copy
  }
  read_liberty $library
}
read_liberty $::env(SRAM_LIB)

# Netlists
read_verilog $lane_netlist
read_verilog $top_netlist
link_design harq
set lanes [get_cells -quiet -filter "ref_name == harq_lane" *]
set lane_names [lsort [lmap lane $lanes {get_full_name $lane}]]
if {![llength $lane_names]} {
  fail "no instance of harq_lane in $top_netlist"
  finish
}
set spef_lanes [setting FLAT_LANE_INSTANCES $lane_names]
note "lanes: $lane_names; lane parasitics read for: $spef_lanes"

# Parasitics
# One SPEF for the top and the lane's for every instance. The parts of a net that crosses a lane
# pin join into one network, so every read is repeated in this order.
proc read_parasitics {} {
  sta::redirect_string_begin
  read_spef $::top_spef
  foreach lane $::spef_lanes {
    read_spef -path $lane $::lane_spef
  }
  set problems [lsearch -all -inline -regexp [split [sta::redirect_string_end] "\n"] {^(Warning|Error)}]
  if {[llength $problems]} {
    fail "[llength $problems] warnings while reading parasitics, such as [lrange $problems 0 2]"
  }
}
read_parasitics

# Constraints
# The SDC's port budgets count from the mean arrival after the tree, which sdc.tcl finds only with
# clock_tree_built set. Objects that match nothing are counted while the file is read.
set ::clock_tree_built 1
set unmatched {}
rename ::sta::sta_warn ::sta::sta_warn_flat
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    lappend ::unmatched $message
  }
  ::sta::sta_warn_flat $id $message
}
set slew_limits {}
proc record_slew_limit {command operation} {
  if {[lsearch -exact $command -clock_path] >= 0} {
    lappend ::slew_limits $command
  }
}
trace add execution set_max_transition enter record_slew_limit
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc: $message"
  finish
}
trace remove execution set_max_transition enter record_slew_limit
rename ::sta::sta_warn {}
rename ::sta::sta_warn_flat ::sta::sta_warn
foreach message $unmatched {
  fail "$sdc matches nothing: $message"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC's loads and drivers reach a net's reduced model only when its parasitics are read again
read_parasitics

# Annotation
source scripts/annotation.tcl
if {[catch {parasitic_annotation} annotation]} {
  fail $annotation
  set annotation {0 0 {}}
}
lassign $annotation unannotated partial loaded
note "parasitics: $unannotated drivers without parasitics, [llength $loaded] of them with loads; $partial partially annotated"
if {[llength $loaded]} {
  fail "[llength $loaded] loaded drivers without parasitics, such as [lrange $loaded 0 4]"
}
if {$partial} {
  fail "$partial drivers with part of their net annotated"
}

# Slack
proc ps {seconds} {
  return [format "%.1f" [expr {$seconds * 1e12}]]
}
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  if {$worst > 1e-3} {
    fail "no $check path is timed"
    continue
  }
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  note [format "%s: WNS %s ps, TNS %s ps, worst path %s to %s" $check [ps $worst] [ps $total] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out_dir/${name}_$check.rpt
  if {$worst < 0} {
    fail "$check WNS [ps $worst] ps"
  }
}

# Unconstrained endpoints and other gaps in the constraints
# check_setup counts an endpoint reached only from an unclocked port as unconstrained, also where
# set_max_delay bounds it (the first flops of the reset synchronizers). Such an endpoint is
# accepted when the timer finds a constrained path to it from one of those ports. Only the first
# 200 are traced, to bound the run time.
set asynchronous {rst_n presetn}
set unconstrained 0
set accepted 0
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set title [lindex $problem 0]
  set objects {}
  foreach object [lrange $problem 1 end] {
    if {$object in $asynchronous} {
      continue
    }
    if {[string match "*unconstrained endpoint*" $title]} {
      incr unconstrained
      set endpoint [get_pins -quiet $object]
      if {![llength $endpoint]} {
        set endpoint [get_ports -quiet $object]
      }
      if {$unconstrained <= 200 && [llength $endpoint]} {
        set path [lindex [find_timing_paths -to $endpoint -path_delay max] 0]
        if {$path ne "" && [get_full_name [get_property $path startpoint]] in $asynchronous} {
          incr unconstrained -1
          incr accepted
          continue
        }
      }
    }
    lappend objects $object
  }
  if {[llength $objects]} {
    fail "[string map {"Warning: " ""} $title] [lrange $objects 0 9]"
  }
}
note "unconstrained endpoints: $unconstrained ($accepted reset synchronizer inputs bounded by set_max_delay not counted)"

# Clock tree figures for check_hierarchy.tcl
# Arrivals are of the rising edge of clk, late (max) unless named early, with the SDC's derates.
# Sinks are the clock pins of registers and SRAM banks. Clock gates are left out, because
# their output is a clock. A sink reached only by an inverted clk counts as unmeasured.
proc arrival {pin side} {
  set found ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} {
      set time [$path arrival]
      if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
        set found $time
      }
    }
  }
  $paths finish
  return $found
}

set figures [open $out_dir/${name}_clock.txt.tmp w]
puts $figures "mode $mode"
puts $figures "corner $corner"
set source_time [arrival [sta::get_port_pin_error pin [get_ports clk]] max]
set sinks 0
set missing {}
set latest [dict create]
set soonest [dict create]
set early_time ""
foreach pin [all_registers -clock_pins] {
  set tree 0
  foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set tree 1
    }
  }
  if {$tree || "clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    continue
  }
  incr sinks
  set pin_name [get_full_name $pin]
  set late [arrival $pin max]
  set early [arrival $pin min]
  if {$late eq "" || $early eq ""} {
    lappend missing $pin_name
    continue
  }
  set level spine
  regexp {^(u_lane\d+)/} $pin_name -> level
  if {![dict exists $latest $level] || $late > [lindex [dict get $latest $level] 0]} {
    dict set latest $level [list $late $pin_name]
  }
  if {![dict exists $soonest $level] || $late < [lindex [dict get $soonest $level] 0]} {
    dict set soonest $level [list $late $pin_name]
  }
  if {$early_time eq "" || $early < $early_time} {
    set early_time $early
    set early_pin $pin_name
  }
}
puts $figures "sinks $sinks"
puts $figures "sinks_without_arrival [llength $missing] [lrange $missing 0 4]"
dict for {level entry} $latest {
  puts $figures "level_arrival $level [ps [lindex [dict get $soonest $level] 0]] [ps [lindex $entry 0]]"
}

# Insertion within each lane, counted from the top cell that drives the lane's clk pin, since a
# hierarchical pin has no arrival of its own. The top's wire to the pin is thereby counted in.
foreach lane $lane_names {
  set driver ""
  foreach load [get_pins -quiet -of_objects [get_nets -quiet $lane/clk] -filter "direction == input"] {
    set edges [[lindex [$load vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        set driver [$edge from_pin]
      }
    }
    $edges finish
  }
  set start [expr {$driver eq "" ? "" : [arrival $driver max]}]
  if {$start eq "" || ![dict exists $latest $lane]} {
    puts $figures "lane_insertion $lane unmeasured"
    continue
  }
  lassign [dict get $latest $lane] late sink
  puts $figures "lane_insertion $lane [ps [expr {$late - $start}]] [get_full_name $driver] $sink"
}

# Insertion from the clk port and the spread of arrivals over every sink of clk
if {[dict size $latest] && $source_time ne ""} {
  lassign [lindex [lsort -real -index 0 -decreasing [dict values $latest]] 0] late late_pin
  lassign [lindex [lsort -real -index 0 [dict values $soonest]] 0] soon soon_pin
  puts $figures "block_insertion [ps [expr {$late - $source_time}]] $late_pin"
  puts $figures "skew [ps [expr {$late - $soon}]] $late_pin $soon_pin"
  puts $figures "skew_early_late [ps [expr {$late - $early_time}]] $late_pin $early_pin"
} else {
  puts $figures "block_insertion unmeasured"
  puts $figures "skew unmeasured"
}

# Clock network slew: every pin from the clock ports through buffers and gates to the sinks
set worst_slew 0.0
set worst_slew_pin ""
set seen [dict create]
set queue {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    lappend queue [lindex [$pin vertices] 0]
  }
}
while {[llength $queue]} {
  set vertex [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  set pin [$vertex pin]
  if {[dict exists $seen $pin]} {
    continue
  }
  dict set seen $pin 1
  foreach edge_name {rise fall} {
    set slew [$vertex slew $edge_name max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
  }
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {wire combinational} && [sta::is_clock [$edge to_pin]]} {
      lappend queue [$edge to]
    }
  }
  $edges finish
}
puts $figures "clock_pins [dict size $seen]"
puts $figures "clock_slew [ps $worst_slew] $worst_slew_pin"
puts $figures "clock_slew_limit [expr {[llength $slew_limits] ? [lindex $slew_limits end end-1] : {none}}]"
close $figures
file rename -force $out_dir/${name}_clock.txt.tmp $out_dir/${name}_clock.txt

set figures [open $out_dir/${name}_clock.txt]
note [string trim [read $figures]]
close $figures

finish
