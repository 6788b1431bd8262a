# Hold slack of every lane endpoint on a stage's parasitic estimate against the routed parasitics
#
# Runs from the repository's root as one openroad command, which starts openroad again for each
# database, since a session holds one. Inputs: HOLD_STAGE (cts or route), HOLD_PREVIOUS_DB (the
# database before the stage, to tell the stage's own hold cells), HOLD_STAGE_DB, HOLD_FINAL_DB,
# HOLD_SPEF_DIR (SS.spef, TT.spef and FF.spef of the final database), HOLD_OUT (a folder),
# FLOW_HOME and THREADS. Writes HOLD_OUT/hold_margin_<stage>.txt and .tsv.

set script [file normalize [info script]]
set side [expr {[info exists ::env(HOLD_SIDE)] ? $::env(HOLD_SIDE) : "compare"}]
set sdc constraints/harq_lane_func.sdc

# Names as OpenSTA and OpenDB print them differ in escapes
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc read_names {file} {
  set names [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    dict set names [lindex $line 0] [lindex $line 1]
  }
  close $channel
  return $names
}

proc is_hold_cell {name master} {
  return [expr {[string match "HB*" $master] || [regexp {^(fix_)?hold} $name]}]
}

# Register, clock gate and bank inputs end a path
proc is_stop {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]}]
}

# Endpoints in the fanout of some instances, through combinational cells, and the clock pins
# that the walk reaches, which mark a cell on the clock
proc endpoints_after {insts} {
  set found [dict create]
  set clock_pins 0
  set seen [dict create]
  set queue $insts
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        set pin [[$load getMTerm] getName]
        if {![is_stop [$load_inst getMaster]]} {
          lappend queue $load_inst
        } elseif {$pin in {CLK clk}} {
          incr clock_pins
        } else {
          dict set found [plain "[$load_inst getName]/$pin"] 1
        }
      }
      foreach bterm [$net getBTerms] {
        dict set found [plain [$bterm getName]] 1
      }
    }
  }
  return [list $found $clock_pins]
}

# Worst hold slack at an endpoint over the corners once the delay of some cells is taken out.
# The five worst paths at each corner are searched, and a cell's delay is its input to output
# step on the path, so the wire that it drives stays.
proc slack_without {pin discounted} {
  set worst ""
  set cells_on_worst 0
  foreach corner {SS TT FF} {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -to $pin -group_path_count 5 \
        -endpoint_path_count 5 -unique_paths_to_endpoint] {
      set removed 0.0
      set cells 0
      set previous ""
      foreach point [get_property $path_end points] {
        set name [plain [get_full_name [$point pin]]]
        set inst [file dirname $name]
        set arrival [expr {[$point arrival] * 1e12}]
        if {$previous ne "" && [lindex $previous 0] eq $inst && [dict exists $discounted $inst]} {
          set removed [expr {$removed + $arrival - [lindex $previous 1]}]
          incr cells
        }
        set previous [list $inst $arrival]
      }
      set slack [expr {[get_property $path_end slack] - $removed}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set cells_on_worst $cells
      }
    }
  }
  return [list $worst $cells_on_worst]
}

proc endpoint_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return bank
  }
  if {[string match "ICG*" [$master getName]]} {
    return gate
  }
  set name [[$iterm getMTerm] getName]
  if {$name in {D SI SE}} {
    return $name
  }
  return other
}

# Every endpoint with its worst hold slack over SS, TT and FF, and for the endpoints behind some
# cells the slack without them. The cells come as instances and are matched by plain name.
proc write_endpoints {file insts} {
  set discounted [dict create]
  foreach inst $insts {
    dict set discounted [plain [$inst getName]] 1
  }
  lassign [endpoints_after $insts] behind clock_pins
  set table [open $file w]
  set unconstrained 0
  # The endpoint set follows the case analysis only after a timing update, so the SE pins that
  # scan_en reaches are missing until then.
  sta::worst_slack_cmd min
  set endpoints [sta::endpoints]
  if {[llength $endpoints] != [sta::endpoint_count]} {
    error "hold_margin: [llength $endpoints] endpoints listed against [sta::endpoint_count] counted"
  }
  foreach pin $endpoints {
    set name [plain [get_full_name $pin]]
    set slack [get_property $pin slack_min]
    if {$slack eq "" || abs($slack) > 1e6} {
      incr unconstrained
      puts $table [list $name [endpoint_kind $pin] none none 0]
      continue
    }
    set without $slack
    set cells 0
    if {[dict exists $behind $name]} {
      lassign [slack_without $pin $discounted] without cells
      if {$without eq ""} {
        set without $slack
      }
    }
    puts $table [list $name [endpoint_kind $pin] [format %.2f $slack] [format %.2f $without] $cells]
  }
  close $table
  puts "hold_margin: [llength $endpoints] endpoints, $unconstrained unconstrained, [dict size $behind] behind\
    [dict size $discounted] discounted cells, $clock_pins clock pins behind them"
  return $clock_pins
}

proc write_cells {file} {
  set channel [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $channel [list [$inst getName] [[$inst getMaster] getName]]
  }
  close $channel
}

# Cells of a database
if {$side eq "cells"} {
  read_db $::env(HOLD_DB)
  write_cells $::env(HOLD_CELLS)
  exit
}

# Stage database on the stage's own estimate
# The order of the SDC and the estimate is the stage's, since the port budgets take their
# reference register from the clock arrivals at the time the SDC is read.
if {$side eq "estimate"} {
  source flow/corners.tcl
  read_db $::env(HOLD_STAGE_DB)
  write_cells $::env(HOLD_CELLS)
  set previous [read_names $::env(HOLD_PREVIOUS_CELLS)]
  set stage_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $previous $name] && [is_hold_cell $name [[$inst getMaster] getName]]} {
      lappend stage_cells $inst
    }
  }
  puts "hold_margin: [llength $stage_cells] hold cells inserted by the $::env(HOLD_STAGE) stage"
  source $::env(PLATFORM_DIR)/setRC.tcl
  set ::clock_tree_built 1
  if {$::env(HOLD_STAGE) eq "cts"} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    read_constraints $sdc
  } else {
    read_constraints $sdc
    # The route stage's global route is not kept, but its guides are. Every routed net must
    # have them, or the estimate would mix guides with nothing.
    set routed 0
    set guided 0
    foreach net [[ord::get_db_block] getNets] {
      incr routed [expr {[$net getWire] ne "NULL"}]
      incr guided [expr {[llength [$net getGuides]] > 0}]
    }
    puts "hold_margin: $guided nets with guides, $routed with wires"
    if {$guided < $routed || ![grt::have_routes]} {
      error "hold_margin: the route stage's global route cannot be rebuilt from the guides"
    }
    estimate_parasitics -global_routing
  }
  unset_case_analysis [get_ports scan_en]
  write_endpoints $::env(HOLD_TABLE) $stage_cells
  exit
}

# Final database on the sign-off's extraction, read after the SDC as flow/report_final.tcl does
if {$side eq "routed"} {
  source flow/corners.tcl
  read_db $::env(HOLD_FINAL_DB)
  set ::clock_tree_built 1
  read_constraints $sdc
  foreach corner {SS TT FF} {
    read_spef -corner $corner $::env(HOLD_SPEF_DIR)/$corner.spef
  }
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]

  # Hold cells that later stages added are taken out of the routed slack, so that it is the
  # stage's netlist on routed wires as nearly as the paths show. Other cells added or changed
  # later are counted only.
  set stage [read_names $::env(HOLD_CELLS)]
  set later_hold {}
  set later_other {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match "FILLER*" $name] || [string match "TAP*" $name] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    if {![dict exists $stage $name]} {
      if {[is_hold_cell $name $master]} {
        lappend later_hold $inst
      } else {
        lappend later_other $inst
      }
    } elseif {[dict get $stage $name] ne $master} {
      lappend later_other $inst
    }
  }
  lassign [endpoints_after $later_other] touched clock_pins
  puts "hold_margin: [llength $later_hold] hold cells added later, [llength $later_other] other cells added or\
    changed later, reaching [dict size $touched] endpoints and $clock_pins clock pins"
  set channel [open $::env(HOLD_TOUCHED) w]
  puts $channel [list [llength $later_other] $clock_pins]
  foreach name [dict keys $touched] {
    puts $channel $name
  }
  close $channel
  write_endpoints $::env(HOLD_TABLE) $later_hold
  exit
}

# Inputs
foreach name {HOLD_STAGE HOLD_PREVIOUS_DB HOLD_STAGE_DB HOLD_FINAL_DB HOLD_SPEF_DIR HOLD_OUT FLOW_HOME THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold_margin: $name is not set"
  }
}
set stage $::env(HOLD_STAGE)
if {$stage ni {cts route}} {
  error "hold_margin: HOLD_STAGE is $stage, not cts or route"
}
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set ::env(SRAM_LIB) $lib_dir/fakeram_256x128.lib
foreach {corner variable} {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} {
  set libs {}
  foreach vt {LVT RVT SLVT} {
    foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp
    }
  }
  set ::env($variable) $libs
}
set inputs [list $::env(HOLD_PREVIOUS_DB) $::env(HOLD_STAGE_DB) $::env(HOLD_FINAL_DB) $sdc flow/corners.tcl \
  $::env(PLATFORM_DIR)/setRC.tcl $::env(SRAM_LIB) {*}$::env(SLOW_LIBS) {*}$::env(TYPICAL_LIBS) {*}$::env(FAST_LIBS)]
foreach corner {SS TT FF} {
  lappend inputs $::env(HOLD_SPEF_DIR)/$corner.spef
}
foreach file $inputs {
  if {![file readable $file]} {
    error "hold_margin: cannot read $file"
  }
}
set out $::env(HOLD_OUT)
file mkdir $out

# One openroad session a database
proc run_side {side log} {
  set ::env(HOLD_SIDE) $side
  if {[catch {exec openroad -no_splash -no_init -threads $::env(THREADS) -exit $::script >& $log} message]} {
    error "hold_margin: the $side session failed, see $log"
  }
  unset ::env(HOLD_SIDE)
  set channel [open $log]
  set text [read $channel]
  close $channel
  # A SPEF or SDC line that names nothing leaves a net on no parasitics or a constraint unset
  foreach pattern {{STA-1652} {ERROR} {STA-0\d+.*not found}} {
    if {[regexp -line "^.*$pattern.*$" $text line]} {
      error "hold_margin: $log: $line"
    }
  }
  return [regexp -all -inline -line {^hold_margin: .*$} $text]
}

set started [clock seconds]
set ::env(HOLD_DB) $::env(HOLD_PREVIOUS_DB)
set ::env(HOLD_CELLS) $out/${stage}_previous_cells.txt
set notes [run_side cells $out/${stage}_previous.log]
set ::env(HOLD_PREVIOUS_CELLS) $::env(HOLD_CELLS)
set ::env(HOLD_CELLS) $out/${stage}_stage_cells.txt
set ::env(HOLD_TABLE) $out/${stage}_estimate.tsv
lappend notes {*}[run_side estimate $out/${stage}_estimate.log]
set ::env(HOLD_TABLE) $out/${stage}_routed.tsv
set ::env(HOLD_TOUCHED) $out/${stage}_touched.txt
lappend notes {*}[run_side routed $out/${stage}_routed.log]

# Tables of both sides
proc read_table {file} {
  set rows [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    dict set rows [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $rows
}
set estimate [read_table $out/${stage}_estimate.tsv]
set routed [read_table $out/${stage}_routed.tsv]
set channel [open $out/${stage}_touched.txt]
lassign [gets $channel] later_other later_clock_pins
set touched [dict create]
while {[gets $channel line] >= 0} {
  dict set touched $line 1
}
close $channel

# Matched endpoints
# A row holds the kind, the estimated slack and the slack without the stage's hold cells, the
# stage's cells on that path, the routed slack, and the routed slack without later hold cells.
set matched {}
set estimate_only 0
set routed_only 0
set unconstrained 0
set touched_matched 0
dict for {name row} $estimate {
  if {![dict exists $routed $name]} {
    incr estimate_only
    continue
  }
  lassign $row kind slack without cells
  lassign [dict get $routed $name] - routed_slack routed_without
  if {$slack eq "none" || $routed_slack eq "none"} {
    incr unconstrained
    continue
  }
  incr touched_matched [dict exists $touched $name]
  lappend matched [list $name $kind $slack $without $cells $routed_slack $routed_without]
}
dict for {name row} $routed {
  incr routed_only [expr {![dict exists $estimate $name]}]
}

# Nearest-rank percentile of a sorted list
proc percentile {values share} {
  set rank [expr {max(1, int(ceil($share / 100.0 * [llength $values])))}]
  return [lindex $values [expr {$rank - 1}]]
}

proc statistics {values} {
  set values [lsort -real $values]
  if {![llength $values]} {
    return [list 0 - - - - - - -]
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [format %.1f [expr {$sum / [llength $values]}]] \
    {*}[lmap share {1 5 50 95 99} {format %.1f [percentile $values $share]}] [format %.1f [lindex $values 0]]]
}

# Routed slack less estimated slack, on the routed slack without later hold cells, and as read
proc differences {rows {kinds *} {low -1e9} {high 1e9} {column 6}} {
  set values {}
  foreach row $rows {
    lassign $row name kind slack
    if {($kinds eq "*" || $kind in $kinds) && $slack >= $low && $slack <= $high} {
      lappend values [expr {[lindex $row $column] - $slack}]
    }
  }
  return $values
}

set report [open $out/hold_margin_$stage.txt w]
puts $report "stage $stage: [file normalize $::env(HOLD_STAGE_DB)]"
puts $report "routed: [file normalize $::env(HOLD_FINAL_DB)] with [file normalize $::env(HOLD_SPEF_DIR)]/{SS,TT,FF}.spef"
puts $report "estimate: [expr {$stage eq "cts" ? "placement, clock wires as M5" : "global route from the database's guides"}]"
foreach note $notes {
  puts $report $note
}
puts $report "endpoints: [llength $matched] matched and timed, $unconstrained matched but unconstrained on a side,\
  $estimate_only on the stage's side only, $routed_only on the routed side only"
puts $report "endpoints reached by cells other than hold cells that later stages added or changed: $touched_matched\
  (of $later_other cells, reaching $later_clock_pins clock pins)"

set under 0
set worst ""
foreach row $matched {
  set slack [lindex $row 2]
  incr under [expr {$slack < 15.0}]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
puts $report [format "estimate: %d endpoints under 15 ps, worst %.1f ps" $under $worst]

puts $report "\nrouted less estimated hold slack (ps), worst over SS, TT and FF, scan_en free"
puts $report [format "%-34s %6s %6s %6s %6s %6s %6s %6s %6s" endpoints count mean p1 p5 p50 p95 p99 worst]
foreach {title kinds low high column} {
  "all" * -1e9 1e9 6
  "all, as read" * -1e9 1e9 5
  "estimate 0 to 20 ps" * 0 20 6
  "estimate 0 to 20 ps, as read" * 0 20 5
  "estimate 0 to 20 ps, D" D 0 20 6
  "estimate 0 to 20 ps, SI" SI 0 20 6
  "estimate 0 to 20 ps, SE" SE 0 20 6
  "estimate 0 to 20 ps, gates" gate 0 20 6
  "estimate 0 to 20 ps, banks" bank 0 20 6
  "estimate 0 to 20 ps, ports" port 0 20 6
} {
  puts $report [format "%-34s %6s %6s %6s %6s %6s %6s %6s %6s" $title \
    {*}[statistics [differences $matched $kinds $low $high $column]]]
}

# Margin
# An endpoint repaired to the margin on the estimate ends at the margin plus its difference, so
# the margin that keeps 99% of the endpoints that a margin decides at or above the repair
# stage's 10 ps is 10 ps less the first percentile of their difference, rounded up.
set decided [lsort -real [differences $matched * 0 20 6]]
set first [percentile $decided 1]
set margin [expr {int(ceil(10.0 - $first))}]
set short 0
set short_15 0
foreach value $decided {
  incr short [expr {$margin + $value < 10.0}]
  incr short_15 [expr {15.0 + $value < 10.0}]
}
puts $report [format "\nproposed margin %d ps: 10 ps less the 1%% point of %.1f ps" $margin $first]
puts $report [format "endpoints of the 0 to 20 ps band that would end under 10 ps routed: %d of %d at %d ps, %d at 15 ps" \
  $short [llength $decided] $margin $short_15]

# Hold cells against 15 ps
# An endpoint behind the stage's hold cells whose estimated slack without them lies between the
# margin and 15 ps needs none at the margin. Below 15 ps the other way, an endpoint whose slack
# lies between 15 ps and the margin needs one more.
set gone_endpoints 0
set gone_cells 0
set added 0
set between 0
foreach row $matched {
  lassign $row name kind slack without cells
  if {$slack >= min($margin, 15) && $slack < max($margin, 15)} {
    incr between
  }
  if {$margin < 15 && $cells > 0 && $without >= $margin && $without < 15} {
    incr gone_endpoints
    incr gone_cells $cells
  }
  if {$margin > 15 && $slack >= 15 && $slack < $margin} {
    incr added
  }
}
set behind 0
set stage_cells_on_paths 0
foreach row $matched {
  if {[lindex $row 4] > 0} {
    incr behind
    incr stage_cells_on_paths [lindex $row 4]
  }
}
puts $report "endpoints behind the stage's hold cells: $behind, with $stage_cells_on_paths of the cells on their worst paths"
puts $report "endpoints whose estimated slack lies between [expr {min($margin, 15)}] and [expr {max($margin, 15)}] ps: $between"
if {$margin < 15} {
  puts $report "at $margin ps against 15 ps: $gone_endpoints endpoints need no hold cell, $gone_cells cells on their worst paths"
} else {
  puts $report "at $margin ps against 15 ps: $added more endpoints under the margin"
}
puts $report [format "run time %d s" [expr {[clock seconds] - $started}]]
close $report

# Endpoint table
set table [open $out/hold_margin_$stage.tsv w]
puts $table [join {endpoint kind estimate estimate_without_stage_cells stage_cells routed_as_read routed} \t]
foreach row $matched {
  puts $table [join $row \t]
}
close $table
puts [exec cat $out/hold_margin_$stage.txt]
