# Clock path slew of one level's final layout against the SDC's clock path limit, one mode and corner a session

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set level [setting CLOCK_SLEW_LEVEL harq_lane]
set mode [setting CLOCK_SLEW_MODE func]
set corner [setting CLOCK_SLEW_CORNER SS]
set run [setting CLOCK_SLEW_RUN build/signoff/$level]
set odb [setting CLOCK_SLEW_ODB $run/layout/final.odb]
set spef [setting CLOCK_SLEW_SPEF $run/parasitics/$corner.spef]
set sdc [setting CLOCK_SLEW_SDC constraints/${level}_$mode.sdc]
set lane_lib [setting CLOCK_SLEW_LANE_VIEWS build/harq_lane/views]/harq_lane_$corner.lib
set out_dir [setting CLOCK_SLEW_DIR build/clock_slew_check/$level]
set name ${mode}_$corner
file mkdir $out_dir
file delete $out_dir/$name.rpt $out_dir/$name.slews

set lines [list "clock path slew, $level, mode $mode, corner $corner" "layout $odb" "parasitics $spef" "constraints $sdc"]
set failures {}
proc fail {text} {
  lappend ::failures $text
  lappend ::lines "FAIL  $text"
}
proc finish {} {
  set verdict [expr {[llength $::failures] ? "FAIL: [llength $::failures] ([join $::failures {; }])" : "PASS"}]
  set report [open $::out_dir/$::name.rpt w]
  puts $report [join $::lines "\n"]
  puts $report $verdict
  close $report
  puts [join $::lines "\n"]
  puts "clock path slew $::level $::name: $verdict"
  exit [expr {[llength $::failures] ? 1 : 0}]
}

# Inputs
if {$corner ni {SS TT FF}} {
  fail "unknown corner $corner"
  finish
}
set inputs [list $odb $spef $sdc $::env(SRAM_LIB)]
if {$level eq "harq"} {
  lappend inputs $lane_lib
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
if {[llength $failures]} {
  finish
}

# Layout and Liberty of one corner
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
read_db $odb
foreach library $::env([dict get {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]) {
  read_liberty $library
}
read_liberty $::env(SRAM_LIB)
if {$level eq "harq"} {
  read_liberty $lane_lib
  lappend lines "lane view $lane_lib"
}

# Constraints
# Every set_max_transition is recorded as the file is read, so the limit is the SDC's own. Objects
# that match nothing are counted as in the flow's stages.
set limit_commands {}
proc record_limit {command operation} {
  lappend ::limit_commands [lrange $command 1 end]
}
set unmatched {}
rename ::sta::sta_warn ::sta::sta_warn_slew
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    lappend ::unmatched $message
  }
  ::sta::sta_warn_slew $id $message
}
set ::clock_tree_built 1
trace add execution set_max_transition enter record_limit
set sdc_error [catch {read_sdc $sdc} message]
trace remove execution set_max_transition enter record_limit
rename ::sta::sta_warn {}
rename ::sta::sta_warn_slew ::sta::sta_warn
if {$sdc_error} {
  fail "$sdc: $message"
  finish
}
foreach message $unmatched {
  fail "$sdc matches nothing: $message"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# Clock path limits by clock and edge, in seconds
# A limit given on a clock without -data_path covers its clock path too. Where a clock gets
# several, the last one holds, as in the timer.
set limits [dict create]
foreach arguments $limit_commands {
  set words {}
  set flags {}
  foreach word $arguments {
    if {$word in {-clock_path -data_path -rise -fall}} {
      lappend flags $word
    } else {
      lappend words $word
    }
  }
  if {"-data_path" in $flags && "-clock_path" ni $flags} {
    continue
  }
  lassign $words value objects
  set edges {}
  foreach edge {rise fall} {
    if {"-$edge" in $flags || ("-rise" ni $flags && "-fall" ni $flags)} {
      lappend edges $edge
    }
  }
  foreach object $objects {
    if {![sta::is_object $object] || [sta::object_type $object] ne "Clock"} {
      if {"-clock_path" in $flags} {
        fail "set_max_transition -clock_path on something other than a clock: $arguments"
      }
      continue
    }
    foreach edge $edges {
      dict set limits [get_name $object] $edge [sta::time_ui_sta $value]
    }
  }
}
proc ps {seconds} {
  return [format "%.1f" [expr {$seconds * 1e12}]]
}
dict for {clock edges} $limits {
  lappend lines "limit $clock: [join [lmap {edge value} $edges {list $edge [ps $value] ps}] {, }]"
}
if {![dict size $limits]} {
  fail "$sdc sets no set_max_transition -clock_path"
}

# Parasitics
if {[catch {read_spef $spef} message]} {
  fail "$spef: $message"
  finish
}

# Clock network
# From each clock's source through wires and cell arcs that carry a clock (buffers, inverters,
# clock gates, muxes) to the clock pins of registers, banks and lanes, where the search stops.
set network [dict create]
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
  if {[dict exists $network $pin]} {
    continue
  }
  dict set network $pin $vertex
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {wire combinational} && [sta::is_clock [$edge to_pin]]} {
      lappend queue [$edge to]
    }
  }
  $edges finish
}

# Every Liberty clock pin (register, bank, clock gate and lane clk) must be reached
set sinks [get_pins -hierarchical * -filter "is_clock==1"]
set unreached {}
foreach pin $sinks {
  if {![dict exists $network $pin]} {
    lappend unreached [get_full_name $pin]
  }
}
lappend lines "clock network: [dict size $network] pins, [llength $sinks] of them clock pins of cells"
if {![llength $sinks] || ![dict size $network]} {
  fail "no clock pin found"
}
if {[llength $unreached]} {
  fail "[llength $unreached] clock pins outside the clock network, such as [lrange $unreached 0 4]"
}

# Annotation
# A clock net without parasitics would give an optimistic slew, so every driver in the network must
# have its net read from the SPEF.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation] || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
  fail "report_parasitic_annotation gave no counts"
}
set bare {}
foreach line [split $annotation "\n"] {
  set pin [get_pins -quiet [string trim $line]]
  if {![llength $pin] && [llength [get_ports -quiet [string trim $line]]] == 1} {
    set pin [sta::get_port_pin [get_ports [string trim $line]]]
  }
  if {[llength $pin] == 1 && [dict exists $network $pin]} {
    lappend bare [get_full_name $pin]
  }
}
if {[llength $bare]} {
  fail "[llength $bare] clock network drivers without complete parasitics, such as [lrange $bare 0 4]"
}

# Slew at every pin, rise and fall, against the lowest limit of the clocks that reach it
set slews [open $out_dir/$name.slews.tmp w]
puts $slews "# pin rise_ps fall_ps limit_ps clocks"
set worst [dict create rise {0.0 {} {}} fall {0.0 {} {}}]
set over {}
set unjudged [dict create]
dict for {pin vertex} $network {
  set pin_name [get_full_name $pin]
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  if {![llength $clocks]} {
    dict lappend unjudged "no clock" $pin_name
  }
  set figures {}
  set pin_limit ""
  set pin_worst ""
  foreach edge {rise fall} {
    set slew [$vertex slew $edge max]
    set limit ""
    foreach clock $clocks {
      if {![dict exists $limits $clock $edge]} {
        dict lappend unjudged $clock $pin_name
      } elseif {$limit eq "" || [dict get $limits $clock $edge] < $limit} {
        set limit [dict get $limits $clock $edge]
      }
    }
    lappend figures [ps $slew]
    if {$slew > [lindex [dict get $worst $edge] 0]} {
      dict set worst $edge [list $slew $pin_name $limit]
    }
    if {$limit eq ""} {
      continue
    }
    if {$pin_limit eq "" || $limit < $pin_limit} {
      set pin_limit $limit
    }
    if {$slew > $limit && ($pin_worst eq "" || $slew - $limit > [lindex $pin_worst 0])} {
      set pin_worst [list [expr {$slew - $limit}] $pin_name $edge $slew $limit]
    }
  }
  puts $slews "$pin_name $figures [expr {$pin_limit eq "" ? "-" : [ps $pin_limit]}] [join $clocks ,]"
  if {$pin_worst ne ""} {
    lappend over $pin_worst
  }
}
close $slews
file rename -force $out_dir/$name.slews.tmp $out_dir/$name.slews

dict for {clock pins} $unjudged {
  set reason [expr {$clock eq "no clock" ? "no clock reaches them" : "the SDC gives $clock no clock path limit"}]
  fail "[llength [lsort -unique $pins]] pins are not judged, because $reason"
}
foreach edge {rise fall} {
  lassign [dict get $worst $edge] slew pin_name limit
  lappend lines "worst $edge [ps $slew] ps at $pin_name[expr {$limit eq "" ? "" : ", limit [ps $limit] ps"}]"
}
lappend lines "over the limit: [llength $over] pins"
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 49] {
  lassign $entry excess pin_name edge slew limit
  lappend lines "  $pin_name $edge [ps $slew] ps, limit [ps $limit] ps"
}
if {[llength $over]} {
  fail "[llength $over] clock network pins over the limit"
}

finish
