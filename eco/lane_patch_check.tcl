# Change stage up to legalization, without routing, for the proof of an edits file
# The stage's own lines are run: reading and setup up to the edits, then its counts, its
# legalization with unchanged cells locked and its check that none of them moved. PATCH_EDITS=0
# leaves the edits out, so that the same proof can be seen to fail on the frozen netlist.
set stage_file flow/change_route.tcl
set file [open $stage_file]
set stage [read $file]
close $file

proc stage_lines {stage from to} {
  set start [expr {$from eq "" ? 0 : [string first $from $stage]}]
  set end [string first $to $stage]
  if {$start < 0 || $end < 0 || $end < $start} {
    error "lane_patch_check: flow/change_route.tcl has no lines from '$from' to '$to'"
  }
  return [string range $stage $start [expr {$end - 1}]]
}

set edits_line "source \$::env(CHANGE_EDITS)\n"
eval [stage_lines $stage "" $edits_line]

# Nets that the patch reads or adds
proc patch_nets {} {
  global block patch_leaves
  set nets {}
  foreach leaf $patch_leaves {
    lassign $leaf local kind name pin
    if {$kind eq "pin"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      if {$inst ne "NULL"} {
        lappend nets [[$inst findITerm $pin] getNet]
      }
    }
  }
  foreach net [$block getNets] {
    if {[string match eco_* [$net getName]]} {
      lappend nets $net
    }
  }
  return $nets
}

# Timing on placement estimates, the same before and after the edits: worst setup slack at SS,
# worst at the changed registers, worst hold slack at FF, and the largest input slew on the
# patch's nets
proc estimated_timing {pins} {
  estimate_parasitics -placement
  set worst [expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene FF] min]}]
  set slew 0.0
  foreach net [patch_nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        set pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        set pin_slew [get_property [get_pins $pin] slew_max]
        if {[string is double -strict $pin_slew]} {
          set slew [expr {max($slew, $pin_slew)}]
        }
      }
    }
  }
  set register_worst ""
  foreach pin $pins {
    set path [lindex [find_timing_paths -path_delay max -scenes SS -to [get_pins $pin]] 0]
    if {$path ne ""} {
      set slack [get_property $path slack]
      if {$register_worst eq "" || $slack < $register_worst} {
        set register_worst $slack
      }
    }
  }
  if {$register_worst eq ""} {
    error "lane_patch_check: no timing path to the changed registers"
  }
  return [list $worst $register_worst $hold $slew]
}
set patch_data build/eco/harq_lane/patch/lane_patch_data.tcl
if {[info exists ::env(ECO_PATCH_DATA)]} {
  set patch_data $::env(ECO_PATCH_DATA)
}
source $patch_data
set data_pins {}
foreach entry $patch_registers {
  lappend data_pins "[lindex $entry 0]/D"
}
set timing_before [estimated_timing $data_pins]

if {$::env(PATCH_EDITS)} {
  source $::env(CHANGE_EDITS)
} else {
  puts "lane_patch_check: edits left out"
}
step_done "edits"

# Places the edits gave, for the legalizer's displacement
set edit_places [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    dict set edit_places [$inst getName] [$inst getLocation]
  }
}

eval [stage_lines $stage "\n# Added, removed, resized" "\n# Wires of the touched nets"]

set micron [$block getDbUnitsPerMicron]
set displacements {}
dict for {name place} $edit_places {
  lassign $place x y
  lassign [[$block findInst $name] getLocation] legal_x legal_y
  lappend displacements [expr {(abs($legal_x - $x) + abs($legal_y - $y)) / double($micron)}]
}
set timing_after [estimated_timing $data_pins]

write_verilog $out_dir/$design.v
step_done "write"

set report [open $out_dir/check.rpt w]
puts $report "edits        [expr {$::env(PATCH_EDITS) ? $::env(CHANGE_EDITS) : "left out"}]"
puts $report "cells added  [llength $added], removed [llength $removed], resized [llength $resized]"
if {[llength $displacements]} {
  set total 0.0
  foreach distance $displacements {
    set total [expr {$total + $distance}]
  }
  puts $report [format "legalizer displacement of new cells: mean %.2f um, largest %.2f um" \
    [expr {$total / [llength $displacements]}] [tcl::mathfunc::max {*}$displacements]]
}
puts $report "on placement estimates (ps): setup slack at SS, the same at the changed registers,"
puts $report "hold slack at FF, largest input slew on the nets that the patch reads or adds"
puts $report [format "  %-18s %8s %8s %8s %8s" "" setup registers hold slew]
puts $report [format "  %-18s %8.1f %8.1f %8.1f %8.1f" "before the edits" {*}$timing_before]
puts $report [format "  %-18s %8.1f %8.1f %8.1f %8.1f" "after the edits" {*}$timing_after]
foreach {step seconds} $step_times {
  puts $report [format "%-28s %8.1f" $step $seconds]
}
close $report
set file [open $out_dir/check.rpt]
puts [read $file]
close $file
