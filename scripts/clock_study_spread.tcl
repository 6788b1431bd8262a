# Late clock arrivals of a lane at SS, stage by stage from the clock pin
# Reads STUDY_ODB, STUDY_SPEF (SS) and STUDY_SDC, runs from the repository's root, writes STUDY_OUT.

foreach file [list $::env(STUDY_ODB) $::env(STUDY_SPEF) $::env(STUDY_SDC)] {
  if {![file readable $file]} {
    error "clock_study_spread: cannot read $file"
  }
}
suppress_message STA 1212
suppress_message STA 1140
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$stamp
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_db $::env(STUDY_ODB)
read_spef $::env(STUDY_SPEF)
set ::clock_tree_built 1
read_sdc $::env(STUDY_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report [open $::env(STUDY_OUT) w]
proc arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}
proc slew {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin slew_max_rise]
}

# Wire capacitance in fF and half perimeter of the pins' box in um of the net on a pin
proc net_wire {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set capacitance [expr {[[$pin net] wire_capacitance [sta::cmd_scene] max] * 1e15}]
  set net [$iterm getNet]
  set xs {}
  set ys {}
  foreach other [$net getITerms] {
    set box [[$other getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list $capacitance $span]
}

# Stages from the clock port to a clock pin: each is {cell input_iterm output_iterm}
proc clock_stages {iterm} {
  set stages {}
  set net [$iterm getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "clock_study_spread: no driver on [$net getName]"
    }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match "ICG*" [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set stages [linsert $stages 0 [list $inst $input $driver]]
    set net [$input getNet]
  }
  return $stages
}

# Kind of a stage, by the names that the tree scripts give
proc stage_kind {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$name eq "clkbuf_root"} {
    return root
  }
  if {[regexp {^clkbuf_trunk_(\d+)_} $name -> level]} {
    return trunk_$level
  }
  if {[string match "ICG*" $master]} {
    return gate
  }
  if {[string match "clkbuf_leaf_regs_*" $name]} {
    return leaf
  }
  if {[string match "clkfeed_*" $name]} {
    return feed
  }
  if {[string match "clkbuf_u_banks*" $name]} {
    return bank_buffer
  }
  return other
}

# Late arrival at every register and bank clock pin
set sinks {}
foreach pin [get_pins -of [all_registers] -filter "is_clock==1"] {
  set iterm [sta::sta_to_db_pin $pin]
  lappend sinks [list [get_property $pin arrival_max_rise] $iterm]
}
set sinks [lsort -real -index 0 $sinks]
set mean [mean_clock_arrival clk]
set count [llength $sinks]
puts $report [format "sinks %d, late arrival %.1f to %.1f ps, mean %.1f ps (%.1f before, %.1f after)" $count \
  [lindex $sinks 0 0] [lindex $sinks end 0] $mean [expr {$mean - [lindex $sinks 0 0]}] [expr {[lindex $sinks end 0] - $mean}]]

# Distribution after the mean
puts $report "\nafter the mean (ps)  sinks"
foreach {low high} {40 45 45 50 50 52 52 54 54 56 56 58 58 60 60 62 62 64 64 66} {
  set number 0
  foreach sink $sinks {
    set offset [expr {[lindex $sink 0] - $mean}]
    if {$offset >= $low && $offset < $high} {
      incr number
    }
  }
  puts $report [format "%2d to %2d  %5d" $low $high $number]
}

# Mean arrival at each stage's output over every register, as the typical path
proc add_to {name key value} {
  upvar 1 $name table
  dict set table $key [expr {([dict exists $table $key] ? [dict get $table $key] : 0.0) + $value}]
}
set stage_sum [dict create]
set stage_count [dict create]
set paths [dict create]
foreach sink $sinks {
  lassign $sink late iterm
  set stages [clock_stages $iterm]
  dict set paths [$iterm getInst] $stages
  foreach stage $stages {
    lassign $stage inst input output
    set kind [stage_kind $inst]
    add_to stage_sum $kind,in [arrival $input]
    add_to stage_sum $kind,out [arrival $output]
    dict incr stage_count $kind
  }
  add_to stage_sum sink $late
  add_to stage_sum last [arrival [lindex $stages end 2]]
}
puts $report "\ntypical path: mean arrival over the sinks that pass each stage (ps)"
puts $report "stage        sinks   input  output"
foreach kind {root trunk_1 trunk_2 trunk_3 trunk_4 trunk_5 trunk_6 trunk_7 leaf gate feed bank_buffer other} {
  if {[dict exists $stage_count $kind]} {
    set number [dict get $stage_count $kind]
    puts $report [format "%-12s %5d  %6.1f  %6.1f" $kind $number [expr {[dict get $stage_sum $kind,in] / $number}] \
      [expr {[dict get $stage_sum $kind,out] / $number}]]
  }
}
puts $report [format "%-12s %5d  %6.1f" pin $count [expr {[dict get $stage_sum sink] / $count}]]

# Sinks beyond 60 ps after the mean, with the tap and the last stage that feed them
puts $report "\nsinks more than 60 ps after the mean"
puts $report "offset  sink  tap  leaf"
set late_sinks {}
foreach sink [lreverse $sinks] {
  lassign $sink late iterm
  if {$late - $mean <= 60.0} {
    break
  }
  set stages [dict get $paths [$iterm getInst]]
  set tap ""
  foreach stage $stages {
    if {[stage_kind [lindex $stage 0]] eq "trunk_7"} {
      set tap [[lindex $stage 0] getName]
    }
  }
  puts $report [format "%5.1f  %s  %s  %s" [expr {$late - $mean}] [[$iterm getInst] getName] $tap [[lindex $stages end 0] getName]]
  lappend late_sinks $sink
}

# Shared stages of the late sinks
proc latest_outside {name} {
  global sinks paths
  set outside 0.0
  foreach sink $sinks {
    set inside 0
    foreach stage [dict get $paths [[lindex $sink 1] getInst]] {
      if {[[lindex $stage 0] getName] eq $name} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      set outside [expr {max($outside, [lindex $sink 0])}]
    }
  }
  return $outside
}

puts $report "\nstages shared by the sinks after +55 ps: sinks under each, and all sinks under it"
set below [dict create]
foreach sink $sinks {
  foreach stage [dict get $paths [[lindex $sink 1] getInst]] {
    dict incr below [[lindex $stage 0] getName]
  }
}
set shared [dict create]
foreach sink $sinks {
  lassign $sink late iterm
  if {$late - $mean <= 55.0} {
    continue
  }
  foreach stage [dict get $paths [$iterm getInst]] {
    dict incr shared [[lindex $stage 0] getName]
  }
}
puts $report "The latest sink outside a stage's subtree is the lane's late side if that subtree came in far enough."
foreach {name number} [lsort -stride 2 -index 1 -integer -decreasing $shared] {
  if {$number < 3 || [dict get $below $name] == $count} {
    continue
  }
  set outside [latest_outside $name]
  set cell [$block findInst $name]
  puts $report [format "%-44s %4d of %4d  latest outside %+5.1f  at (%.1f, %.1f)" $name $number [dict get $below $name] \
    [expr {$outside - $mean}] {*}[lmap value [$cell getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}]]
}

# Latest sink under each stage
set latest_under [dict create]
foreach sink $sinks {
  foreach stage [dict get $paths [[lindex $sink 1] getInst]] {
    dict set latest_under [[lindex $stage 0] getName] [lindex $sink 0]
  }
}

# Stage by stage against the typical path
# A stage's excess is its wire and cell delay less the typical path's at the same kind of stage.
set typical [dict create]
foreach kind [dict keys $stage_count] {
  set number [dict get $stage_count $kind]
  dict set typical $kind,in [expr {[dict get $stage_sum $kind,in] / $number}]
  dict set typical $kind,out [expr {[dict get $stage_sum $kind,out] / $number}]
}
dict set typical pin,in [expr {[dict get $stage_sum sink] / $count}]
dict set typical last,out [expr {[dict get $stage_sum last] / $count}]
proc stage_table {report iterm title} {
  global typical
  puts $report "\n$title: [[$iterm getInst] getName]"
  puts $report "stage        cell                 master                in_ps wire_ps cell_ps  out_ps excess  slew_in net_ff box_um fanout   x_um   y_um  without"
  set stages [clock_stages $iterm]
  set previous ""
  set previous_kind ""
  foreach stage $stages {
    lassign $stage inst input output
    set kind [stage_kind $inst]
    set wire [expr {$previous eq "" ? 0.0 : [arrival $input] - $previous}]
    set cell [expr {[arrival $output] - [arrival $input]}]
    set typical_wire [expr {$previous eq "" ? 0.0 : [dict get $typical $kind,in] - [dict get $typical $previous_kind,out]}]
    set excess [expr {$wire + $cell - $typical_wire - ([dict get $typical $kind,out] - [dict get $typical $kind,in])}]
    set net [$output getNet]

    # The lane's late side after the mean if this stage lost its excess, the mean moving by the
    # excess times the share of the sinks under the stage
    global latest_under below count mean
    set name [$inst getName]
    set without ""
    if {$excess > 0 && [dict get $below $name] < $count} {
      set moved_mean [expr {$mean - $excess * [dict get $below $name] / double($count)}]
      set latest [expr {max([latest_outside $name], [dict get $latest_under $name] - $excess)}]
      set without [format %+.1f [expr {$latest - $moved_mean}]]
    }
    puts $report [format "%-12s %-20s %-20s %6.1f %7.1f %7.1f %7.1f %+6.1f %7.1f %6.1f %6.1f %6d %6.1f %6.1f %8s" $kind \
      [string range [$inst getName] end-19 end] [string range [[$inst getMaster] getName] 0 19] [arrival $input] \
      $wire $cell [arrival $output] $excess [slew $input] {*}[net_wire $output] [expr {[llength [$net getITerms]] - 1}] \
      {*}[lmap value [$inst getLocation] {expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}}] $without]
    set previous [arrival $output]
    set previous_kind $kind
  }
  set wire [expr {[arrival $iterm] - $previous}]
  set excess [expr {$wire - ([dict get $typical pin,in] - [dict get $typical last,out])}]
  puts $report [format "%-12s %-20s %-20s %6.1f %7.1f %7s %7s %+6.1f %7.1f" pin [string range [[$iterm getInst] getName] end-19 end] \
    [string range [[[$iterm getInst] getMaster] getName] 0 19] [arrival $iterm] $wire "" "" $excess [slew $iterm]]
}
# The latest sink of each leaf that has one beyond +60 ps
set leaves_seen {}
foreach sink $late_sinks {
  set leaf [[lindex [dict get $paths [[lindex $sink 1] getInst]] end 0] getName]
  if {$leaf in $leaves_seen} {
    continue
  }
  lappend leaves_seen $leaf
  stage_table $report [lindex $sink 1] [format "latest sink on %s, %+.1f ps" $leaf [expr {[lindex $sink 0] - $mean}]]
}
set nearest [lindex [lsort -real -index 0 [lmap sink $sinks {list [expr {abs([lindex $sink 0] - $mean)}] [lindex $sink 1]}]] 0 1]
stage_table $report $nearest "sink nearest the mean"

# Taps by the latest sink under them
puts $report "\ntaps with a sink after +50 ps: tap input and output, latest leaf output, sinks after +50 ps and in all"
set taps [dict create]
foreach sink $sinks {
  lassign $sink late iterm
  foreach stage [dict get $paths [$iterm getInst]] {
    if {[stage_kind [lindex $stage 0]] eq "trunk_7"} {
      set tap [lindex $stage 0]
      dict lappend taps [$tap getName] [list $late [lindex [dict get $paths [$iterm getInst]] end]]
    }
  }
}
dict for {name members} $taps {
  set late_count 0
  set latest 0.0
  set leaf_out 0.0
  foreach member $members {
    if {[lindex $member 0] - $mean > 50.0} {
      incr late_count
    }
    set latest [expr {max($latest, [lindex $member 0])}]
    set leaf_out [expr {max($leaf_out, [arrival [lindex $member 1 2]])}]
  }
  if {$late_count} {
    set tap [$block findInst $name]
    puts $report [format "%-20s in %6.1f out %6.1f leaf out %6.1f latest %+5.1f  %3d of %4d  net %.1f fF %.1f um  at (%.1f, %.1f)" $name \
      [arrival [$tap findITerm A]] [arrival [$tap findITerm Y]] $leaf_out [expr {$latest - $mean}] $late_count [llength $members] \
      {*}[net_wire [$tap findITerm Y]] {*}[lmap value [$tap getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}]]
  }
}
close $report
puts [exec cat $::env(STUDY_OUT)]
