# Clock arrivals at the lane's registers and banks alone, and the mean that its SDC counts from (OpenROAD)

foreach name {ARRIVALS_ODB ARRIVALS_SPEF ARRIVALS_SDC ARRIVALS_OUT SLOW_LIBS SRAM_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "lane_arrivals: $name is not set"
  }
}
set out $::env(ARRIVALS_OUT)
file delete $out
foreach file [list $::env(ARRIVALS_ODB) $::env(ARRIVALS_SPEF) $::env(ARRIVALS_SDC)] {
  if {![file readable $file]} {
    error "lane_arrivals: cannot read $file"
  }
}

# Views at SS
suppress_message STA 1212
foreach library [concat $::env(SLOW_LIBS) [list $::env(SRAM_LIB)]] {
  read_liberty $library
}
read_db $::env(ARRIVALS_ODB)
if {[info exists ::env(THREADS)]} {
  sta::set_thread_count $::env(THREADS)
}

# A net left without its extracted wires would arrive early, so any warning stops here.
sta::redirect_string_begin
read_spef $::env(ARRIVALS_SPEF)
set problems [lsearch -all -inline -regexp [split [sta::redirect_string_end] "\n"] {^(Warning|Error)}]
if {[llength $problems]} {
  error "lane_arrivals: [llength $problems] warnings while reading $::env(ARRIVALS_SPEF), such as [lindex $problems 0]"
}

# The SDC's mean
# sdc.tcl gives the mean after the tree only with clock_tree_built set. Under OpenROAD it leaves
# the macros out, so the banks' clock pins are measured but not part of the mean.
set ::clock_tree_built 1
read_sdc $::env(ARRIVALS_SDC)
set mean [mean_clock_arrival clk]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $latencies clk]} {
  error "lane_arrivals: clk reaches no register with a propagated arrival"
}
set counted [dict get $latencies clk]

# Early and late arrival of each register's active edge, as the mean takes them
set lines [list [list mean [format %.3f $mean]]]
set registers 0
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  set late [dict values [::clock_arrival::edges $vertex $edge max]]
  set early [dict values [::clock_arrival::edges $vertex $edge min]]
  if {[[[$pin instance] cell] name] in [::clock_arrival::macros]} {
    set kind bank
  } else {
    set kind register
    incr registers
    if {![dict exists $counted $pin]} {
      lappend lines [list uncounted [get_full_name $pin]]
      continue
    }
  }
  if {$edge eq "" || ![llength $late] || ![llength $early]} {
    lappend lines [list unclocked $kind [get_full_name $pin]]
    continue
  }
  lappend lines [list $kind [get_full_name $pin] [format %.3f [sta::time_sta_ui [tcl::mathfunc::max {*}$late]]] \
    [format %.3f [sta::time_sta_ui [tcl::mathfunc::min {*}$early]]]]
}
lappend lines [list registers $registers [dict size $counted]]

set target [open $out.tmp w]
puts $target [join $lines "\n"]
close $target
file rename -force $out.tmp $out
puts "lane_arrivals: $registers registers, [dict size $counted] in the mean of [format %.1f $mean] ps"
