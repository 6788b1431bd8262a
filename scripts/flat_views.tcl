# Timing of the flat netlist and flat SPEF of harq at one corner, functional mode (OpenSTA)

set top [expr {[info exists ::env(FLAT_VIEWS_TOP)] ? $::env(FLAT_VIEWS_TOP) : "harq"}]
set netlist $::env(FLAT_VIEWS_NETLIST)
set spef $::env(FLAT_VIEWS_SPEF)
set corner $::env(FLAT_VIEWS_CORNER)
set sdc $::env(FLAT_VIEWS_SDC)
set result $::env(FLAT_VIEWS_RESULT)
file delete -force $result
set figures [open $result.tmp w]
proc figure {key value} {
  puts $::figures "$key $value"
  puts "$key $value"
}

# Liberty of the corner
foreach file [list $netlist $spef $sdc] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}
set libraries [dict get {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]
suppress_msg 1212 1111 1140
foreach library $::env($libraries) {
  read_liberty $library
}
read_liberty $::env(SRAM_LIB)

read_verilog $netlist
link_design $top

# Parasitics
proc read_parasitics {} {
  sta::redirect_string_begin
  read_spef $::spef
  set problems [lsearch -all -inline -regexp [split [sta::redirect_string_end] "\n"] {^(Warning|Error)}]
  foreach problem [lrange $problems 0 9] {
    puts $problem
  }
  return [llength $problems]
}
set warnings [read_parasitics]

# Constraints
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC's port loads and drivers reach a net's reduced model only when its parasitics are read
# again, as in the hierarchical flat timing.
incr warnings [read_parasitics]
figure spef_warnings $warnings

# Annotation
source scripts/annotation.tcl
lassign [parasitic_annotation] unannotated partial loaded
figure unannotated $unannotated
figure unannotated_loaded [llength $loaded]
figure partially_annotated $partial
foreach pin_name [lrange $loaded 0 9] {
  puts "loaded driver without parasitics: $pin_name"
}

# Slack
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e-3} {
    error "no $check path is timed"
  }
  figure ${check}_wns [format %.3f [expr {$worst * 1e12}]]
  figure ${check}_tns [format %.3f [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  figure ${check}_endpoint [get_full_name [get_property $path endpoint]]
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 2 \
    > [file rootname $result]_$check.rpt
}

figure result done
close $figures
file rename -force $result.tmp $result
