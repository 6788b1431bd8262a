# Cell counts by kind and threshold flavour, with the SLVT share of logic cells
# Reads REPORT_ODB, or else REPORT_NETLIST with REPORT_TOP; writes REPORT_FILE.

if {[info exists ::env(REPORT_ODB)]} {
  read_db $::env(REPORT_ODB)
} else {
  source flow/kit.tcl
  read_verilog $::env(REPORT_NETLIST)
  link_design $::env(REPORT_TOP)
}

set block [ord::get_db_block]
set counts [dict create]
set areas [dict create]
foreach kind {logic flop scan_flop clock_gate buffer physical macro} {
  dict set counts $kind 0
  dict set areas $kind 0.0
}
foreach flavour {L R SL} {
  dict set counts vt_$flavour 0
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    set kind physical
  } elseif {[regexp {^SDF} $name]} {
    set kind scan_flop
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    set kind flop
  } elseif {[regexp {^ICG} $name]} {
    set kind clock_gate
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  if {$kind ne "macro" && $kind ne "physical" && [regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    dict incr counts vt_$flavour
  }
}

set cells 0
set cell_area 0.0
foreach kind {logic flop scan_flop clock_gate buffer} {
  incr cells [dict get $counts $kind]
  set cell_area [expr {$cell_area + [dict get $areas $kind]}]
}

set report [open $::env(REPORT_FILE) w]
puts $report [format "%-12s %8s %10s" kind cells area_um2]
foreach kind {logic buffer flop scan_flop clock_gate physical macro} {
  puts $report [format "%-12s %8d %10.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts $report [format "%-12s %8d %10.1f" "cells" $cells $cell_area]
puts $report ""
puts $report [format "%-12s %8s %8s" flavour cells share]
foreach {flavour label} {L LVT R RVT SL SLVT} {
  set count [dict get $counts vt_$flavour]
  puts $report [format "%-12s %8d %7.1f%%" $label $count [expr {$cells ? 100.0 * $count / $cells : 0}]]
}
close $report

set report [open $::env(REPORT_FILE)]
puts [read $report]
close $report

# SLVT is held to 32% of the logic cells
set slvt_share [expr {$cells ? 100.0 * [dict get $counts vt_SL] / $cells : 0}]
if {$slvt_share > 32.0} {
  error [format "SLVT is %.1f%% of cells, above 32%%" $slvt_share]
}
