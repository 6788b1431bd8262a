# Hold buffers of a lane: the path behind each chain and where its clocks part
# Reads STUDY_ODB, STUDY_SPEF_DIR (SS.spef, TT.spef, FF.spef) and STUDY_SDC, runs from the
# repository's root, writes STUDY_OUT and STUDY_OUT.tsv.

foreach file [list $::env(STUDY_ODB) $::env(STUDY_SDC) {*}[lmap corner {SS TT FF} {string cat $::env(STUDY_SPEF_DIR) /$corner.spef}]] {
  if {![file readable $file]} {
    error "clock_study_hold: cannot read $file"
  }
}
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
}
read_db $::env(STUDY_ODB)
foreach corner {SS TT FF} {
  read_spef -corner $corner $::env(STUDY_SPEF_DIR)/$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(STUDY_SDC)
set_propagated_clock [all_clocks]

# Shift paths are timed as hold repair saw them, with scan_en free.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
# The SDC's hold uncertainty, which the required time holds
set uncertainty 10.0

# Chains
# A chain is a run of hold buffers and delay cells, each driving the next, from the net of the
# cell that it delays to the pins that it serves.
proc is_hold {inst} {
  return [expr {[regexp {^(hold|fix_hold)} [$inst getName]] && [string match "HB*" [[$inst getMaster] getName]]}]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set heads {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set driver [net_driver [[$inst findITerm A] getNet]]
  if {$driver eq "" || ![is_hold [$driver getInst]]} {
    lappend heads $inst
  }
}

# Cells of a chain and the pins after it
proc chain_of {head} {
  set cells {}
  set sinks {}
  set queue [list $head]
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend cells $inst
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_hold [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      } else {
        lappend sinks $iterm
      }
    }
    foreach bterm [[[$inst findITerm Y] getNet] getBTerms] {
      lappend sinks $bterm
    }
  }
  return [list $cells $sinks]
}

# Clock stages from the port to a clock pin, as cell names
proc clock_cells {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set cells [linsert $cells 0 [$inst getName]]
    set net [[$inst findITerm [expr {[string match "ICG*" [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  return $cells
}

# Where two clock paths part, by the kind of their last common cell
proc parting {launch capture} {
  set common ""
  foreach a $launch b $capture {
    if {$a ne $b} {
      break
    }
    set common $a
  }
  if {$common eq ""} {
    return [list port ""]
  }
  if {$common eq [lindex $launch end] && $common eq [lindex $capture end]} {
    return [list leaf $common]
  }
  if {[regexp {^clkbuf_trunk_(\d+)_} $common -> level]} {
    return [list [expr {$level == 7 ? "tap" : "trunk_$level"}] $common]
  }
  if {$common eq "clkbuf_root"} {
    return [list root $common]
  }
  return [list other $common]
}

# Early or late clock arrival at a clock pin at one corner, in ps
proc clock_arrival {iterm corner side} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) } [$path tag] -> tag_corner] && $tag_corner eq $corner} {
      set found [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $found
}

proc pin_name {object} {
  if {[catch {$object getInst}]} {
    return [$object getName]
  }
  return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

# Kind of the path behind a sink
proc path_kind {start_pin end_pin} {
  if {[$start_pin is_top_level_port]} {
    return from_port
  }
  if {[$end_pin is_top_level_port]} {
    return to_port
  }
  set end_cell [[sta::sta_to_db_pin $end_pin] getInst]
  if {[[$end_cell getMaster] isBlock]} {
    return sram_input
  }
  set master [[$end_cell getMaster] getName]
  set pin [[[sta::sta_to_db_pin $end_pin] getMTerm] getName]
  if {[string match "SDF*" $master] && $pin eq "SI"} {
    return scan_shift
  }
  if {[regexp {^(SDF|DFF)} $master] && $pin eq "D"} {
    if {[[[[sta::sta_to_db_pin $start_pin] getInst] getMaster] isBlock]} {
      return flop_d_from_sram
    }
    return flop_d
  }
  if {[string match "ICG*" $master]} {
    return gate_enable
  }
  return other
}

# Every chain against the worst hold path through the pin that it serves
set table [open $::env(STUDY_OUT).tsv w]
puts $table [join {chain cells masters sink kind corner slack chain_delay without launch capture crpr parting common startpoint endpoint} \t]
set rows {}
set samples {}
set sampled [dict create]
set chain_index 0
foreach head $heads {
  lassign [chain_of $head] cells sinks
  set masters [dict create]
  foreach cell $cells {
    dict incr masters [[$cell getMaster] getName]
  }
  set cell_names [lmap cell $cells {$cell getName}]
  set worst ""
  foreach sink $sinks {
    set pin [sta::find_pin [pin_name $sink]]
    if {$pin eq "NULL"} {
      set pin [sta::find_port [pin_name $sink]]
    }
    set path_end [lindex [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end eq ""} {
      continue
    }
    set slack [expr {[get_property $path_end slack]}]
    set path [$path_end path]
    regexp {^\S+ (\S+) } [$path tag] -> corner

    # Arrivals along the path at the start, the chain's input and the sink
    # Path points give their arrivals in seconds.
    set points [get_property $path_end points]
    set start_pin [get_property $path_end startpoint]
    set start_name [get_full_name $start_pin]
    set launch ""
    set chain_in ""
    set sink_arrival ""
    set sink_name [string map {\\ {}} [pin_name $sink]]
    foreach point $points {
      set name [get_full_name [$point pin]]
      if {$launch eq "" && $name eq $start_name} {
        set launch [expr {[$point arrival] * 1e12}]
      }
      if {$chain_in eq "" && [lsearch -exact [lmap cell $cell_names {string map {\\ {}} $cell}] [lindex [split $name /] 0]] >= 0} {
        set chain_in [expr {[$point arrival] * 1e12}]
      }
      if {$name eq $sink_name} {
        set sink_arrival [expr {[$point arrival] * 1e12}]
      }
    }
    if {$launch eq "" || $chain_in eq "" || $sink_arrival eq ""} {
      puts "clock_study_hold: path through [pin_name $sink] not read"
      continue
    }
    set chain_delay [expr {$sink_arrival - $chain_in}]
    set capture [expr {[[$path_end target_clk_path] arrival] * 1e12}]
    set crpr [expr {$capture + $uncertainty + ([$path_end margin] - [$path_end data_required_time]) * 1e12}]
    set without [expr {$slack - $chain_delay}]
    if {$worst ne "" && $without >= [lindex $worst 2]} {
      continue
    }
    set end_pin [get_property $path_end endpoint]
    set kind [path_kind $start_pin $end_pin]
    # The path starts at a register's output, so its launch is the early arrival at its clock pin.
    set launch_cells {}
    if {![$start_pin is_top_level_port]} {
      set start_inst [[sta::sta_to_db_pin $start_pin] getInst]
      set clock_pin [$start_inst findITerm [expr {[[$start_inst getMaster] isBlock] ? "clk" : "CLK"}]]
      set launch_cells [clock_cells $clock_pin]
      set launch [clock_arrival $clock_pin $corner min]
    }
    set capture_cells {}
    if {![$end_pin is_top_level_port]} {
      set end_inst [[sta::sta_to_db_pin $end_pin] getInst]
      set clock_pin [$end_inst findITerm [expr {[[$end_inst getMaster] isBlock] ? "clk" : "CLK"}]]
      set capture_cells [clock_cells $clock_pin]
    }
    lassign [parting $launch_cells $capture_cells] parting common
    set worst [list $sink_name $kind $without $corner $slack $chain_delay $launch $capture $crpr $parting $common \
      [get_full_name $start_pin] [get_full_name $end_pin]]
  }
  if {$worst eq ""} {
    puts "clock_study_hold: no hold path through the chain at [$head getName]"
    continue
  }
  lassign $worst sink_name kind without corner slack chain_delay launch capture crpr parting common start end
  set listed [join [lmap {master count} $masters {string cat $master : $count}] ,]
  puts $table [join [list $chain_index [llength $cells] $listed $sink_name $kind $corner [format %.2f $slack] \
    [format %.2f $chain_delay] [format %.2f $without] [format %.2f $launch] [format %.2f $capture] [format %.2f $crpr] \
    $parting $common $start $end] \t]
  lappend rows [list [llength $cells] $kind $parting $without $chain_delay [expr {$launch - $capture + $crpr}] $corner]
  dict incr sampled $kind/$parting
  if {[dict get $sampled $kind/$parting] <= 3} {
    lappend samples [list $sink_name $cells $without]
  }
  incr chain_index
}
close $table

# Area of the hold cells
set cell_area [dict create]
foreach inst [$block getInsts] {
  if {[is_hold $inst]} {
    set master [$inst getMaster]
    dict set cell_area [$master getName] [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  }
}

# Summary
# A chain is counted by the kind of the path behind its worst sink and by where that path's
# clocks part. Skew is launch minus capture arrival with the common part's pessimism given back;
# negative skew is what the chain pays for.
set report [open $::env(STUDY_OUT) w]
set total_cells 0
foreach row $rows {
  incr total_cells [lindex $row 0]
}
set hold_cells 0
foreach inst [$block getInsts] {
  incr hold_cells [is_hold $inst]
}
puts $report "chains [llength $rows] of [llength $heads], cells $hold_cells, $total_cells of them on the chains timed"
dict for {master area} $cell_area {
  set count 0
  foreach inst [$block getInsts] {
    if {[is_hold $inst] && [[$inst getMaster] getName] eq $master} {
      incr count
    }
  }
  puts $report [format "%-22s %5d cells, %.4f um2 each" $master $count $area]
}

proc summary {report rows field title} {
  set groups [dict create]
  foreach row $rows {
    lassign $row cells kind parting without delay skew corner
    set key [lindex $row $field]
    dict incr groups $key,chains
    dict incr groups $key,cells $cells
    dict set groups $key,skew [expr {([dict exists $groups $key,skew] ? [dict get $groups $key,skew] : 0.0) + $skew}]
    dict set groups $key,without [expr {([dict exists $groups $key,without] ? [dict get $groups $key,without] : 0.0) + $without}]
    dict lappend groups keys $key
  }
  puts $report "\n$title"
  puts $report [format "%-18s %7s %7s %12s %16s" group chains cells mean_skew_ps mean_without_ps]
  foreach key [lsort -unique [dict get $groups keys]] {
    set chains [dict get $groups $key,chains]
    puts $report [format "%-18s %7d %7d %12.1f %16.1f" $key $chains [dict get $groups $key,cells] \
      [expr {[dict get $groups $key,skew] / $chains}] [expr {[dict get $groups $key,without] / $chains}]]
  }
}
summary $report $rows 1 "by the kind of path"
summary $report $rows 2 "by where the clocks part"
set crossed {}
foreach row $rows {
  lappend crossed [lreplace $row 1 1 "[lindex $row 1]/[lindex $row 2]"]
}
summary $report $crossed 1 "by kind and parting"
summary $report $rows 6 "by the corner of the worst path"

# Cells that a chain still needs with a given skew and margin, at its own mean delay a cell.
# The SRAM rows keep the skew as built and give the path the bank clock's advance instead.
proc still_needed {row skew margin} {
  lassign $row cells kind parting without delay built
  set slack [expr {$skew eq "built" ? $without : $without - $built + $skew}]
  if {$slack >= $margin} {
    return 0
  }
  set each [expr {$delay / $cells}]
  if {$each <= 0} {
    return $cells
  }
  return [expr {min($cells, int(ceil(($margin - $slack) / $each)))}]
}

# Skew of paths whose clocks part at one leaf or one tap, as reordered chains would see it
foreach scope {leaf tap} {
  set values {}
  foreach row $rows {
    if {[lindex $row 2] eq $scope} {
      lappend values [lindex $row 5]
    }
  }
  set values [lsort -real $values]
  set median($scope) [expr {[llength $values] ? [lindex $values [expr {[llength $values] / 2}]] : 0.0}]
  puts $report [format "\nmedian skew of chained paths parting at a %s: %.1f ps over %d chains" $scope $median($scope) [llength $values]]
}

set above_leaf {tap trunk_1 trunk_2 trunk_3 trunk_4 trunk_5 trunk_6 root}
set above_tap {trunk_1 trunk_2 trunk_3 trunk_4 trunk_5 trunk_6 root}
puts $report "\ncells that would go, with the hold margin of 15 ps (clock tree stage), 10 ps (repair stage) and 0 ps"
puts $report [format "%-46s %7s %7s %8s %8s %8s" case chains cells gone_15 gone_10 gone_0]
foreach {case kinds partings skew} [list \
    "as built" * * built \
    "scan steps within one leaf" scan_shift $above_leaf $median(leaf) \
    "scan steps within one tap" scan_shift $above_tap $median(tap) \
    "SRAM inputs, bank clock 10 ps earlier" sram_input * advance_10 \
    "port paths with no skew" {from_port to_port} * 0.0 \
    "functional D paths with no skew" {flop_d flop_d_from_sram} * 0.0 \
    "every chain with no skew" * * 0.0] {
  set chains 0
  set cells 0
  set gone [dict create 15 0 10 0 0 0]
  foreach row $rows {
    lassign $row count kind parting
    if {($kinds ne "*" && $kind ni $kinds) || ($partings ne "*" && $parting ni $partings)} {
      continue
    }
    incr chains
    incr cells $count
    foreach margin {15 10 0} {
      if {[regexp {^advance_(\d+)} $skew -> advance]} {
        set kept [still_needed $row [expr {[lindex $row 5] + $advance}] $margin]
      } else {
        set kept [still_needed $row $skew $margin]
      }
      dict incr gone $margin [expr {$count - $kept}]
    }
  }
  puts $report [format "%-46s %7d %7d %8d %8d %8d" $case $chains $cells [dict get $gone 15] [dict get $gone 10] [dict get $gone 0]]
}

# Check of the slack without a chain
# Up to three chains of each kind and parting are timed again with their cells at zero delay at
# every corner, which keeps their wires. The annotation is removed after each chain.
set close 0
set worst_gap 0.0
foreach sample $samples {
  lassign $sample sink_name cells without
  foreach cell $cells {
    set edges [[lindex [[sta::find_pin "[$cell getName]/A"] vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      foreach arc [$edge timing_arcs] {
        foreach corner {SS TT FF} {
          sta::set_arc_delay $edge $arc [sta::find_scene $corner] all 0.0
        }
      }
    }
    $edges finish
  }
  set path_end [lindex [find_timing_paths -path_delay min -through [sta::find_pin $sink_name] -group_path_count 1 \
    -endpoint_path_count 1] 0]
  set gap [expr {abs([get_property $path_end slack] - $without)}]
  incr close [expr {$gap <= 0.4}]
  set worst_gap [expr {max($worst_gap, $gap)}]
  sta::remove_delay_slew_annotations
}
puts $report [format "\ncheck: %d chains timed with their cells at zero delay, %d within 0.4 ps of the estimate, at most %.2f ps from it" \
  [llength $samples] $close $worst_gap]
close $report
puts [exec cat $::env(STUDY_OUT)]
