# Standalone SDC: the port budgets' reference pins as at_mean_arrival picks them on the final layout at SS
# With SDC_READ=original, reads SDC_ORIGINAL and writes SDC_STANDALONE; with SDC_READ=standalone,
# reads SDC_STANDALONE. Both print the worst setup and hold slack, which must agree.

read_db $::env(SDC_ODB)
source flow/kit.tcl
foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
read_spef $::env(SDC_SPEF)
set ::clock_tree_built 1
set signoff_sdc /opt/signoff/sdc.tcl

proc worst {side} {
  return [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}

if {$::env(SDC_READ) eq "standalone"} {
  read_constraints $::env(SDC_STANDALONE)
  set_propagated_clock [all_clocks]
  puts "standalone_sdc: standalone setup [worst max] hold [worst min] ps"
  exit 0
}

# Each at_mean_arrival call, in order. The SDC sources the sign-off's file itself, which defines
# the command anew, so the recorder goes in after every such source.
set resolved {}
proc record_arrival {command code result operation} {
  if {[lindex $command end] ne $::signoff_sdc} {
    return
  }
  catch {rename ::signoff_at_mean_arrival ""}
  rename ::at_mean_arrival ::signoff_at_mean_arrival
  proc ::at_mean_arrival {clock} {
    set words [::signoff_at_mean_arrival $clock]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
      error "standalone_sdc: at_mean_arrival $clock gave no reference pin ($words)"
    }
    lappend ::resolved [list [lindex $words 1] [sta::get_full_name [lindex $words $index+1]]]
    return $words
  }
}
trace add execution source leave record_arrival

read_constraints $::env(SDC_ORIGINAL)
set_propagated_clock [all_clocks]
foreach call $resolved {
  puts "standalone_sdc: at_mean_arrival [lindex $call 0] chose [lindex $call 1]"
}
puts "standalone_sdc: original setup [worst max] hold [worst min] ps"

# The copy: the source line dropped, and each at_mean_arrival replaced by the words it returned
set source [open $::env(SDC_ORIGINAL)]
set lines [split [read -nonewline $source] "\n"]
close $source
set calls $resolved
set copy {}
foreach line $lines {
  if {[regexp {^\s*source\s+(\S+)\s*$} $line -> path] && $path eq $signoff_sdc} {
    lappend copy "# Reference pins as at_mean_arrival chose them on the final layout at SS"
    continue
  }
  if {[regexp {^(\s*)set\s+(\S+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> indent variable clock]} {
    if {![llength $calls]} {
      error "standalone_sdc: more at_mean_arrival lines than calls: $line"
    }
    set calls [lassign $calls call]
    lassign $call called_clock pin
    if {$called_clock ne $clock} {
      error "standalone_sdc: $line was resolved for clock $called_clock"
    }
    lappend copy "$indent[list set $variable [list -clock $clock -reference_pin $pin]]"
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} $line]} {
    error "standalone_sdc: no standalone form for: $line"
  }
  lappend copy $line
}
if {[llength $calls] || ![llength $resolved]} {
  error "standalone_sdc: [llength $resolved] at_mean_arrival calls, [llength $calls] of them without a line of their own form"
}
set file [open $::env(SDC_STANDALONE) w]
puts $file [join $copy "\n"]
close $file
