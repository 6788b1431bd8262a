# ASAP7 views at the slow, typical and fast corners, read by the stages after placement

set_thread_count $::env(THREADS)
suppress_message STA 1212

# The FF view of a few RVT cells has arcs that the SS view lacks, and the SRAM view is read
# once a corner. Both warnings repeat for every corner.
suppress_message STA 1111
suppress_message STA 1140

# SS comes first, so reports without -corner are at the slow corner. The SRAM has a typical
# view only, which serves every corner under the SDC's 10% derate.
define_corners SS TT FF
foreach {corner libs} [list SS $::env(SLOW_LIBS) TT $::env(TYPICAL_LIBS) FF $::env(FAST_LIBS)] {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $::env(SRAM_LIB)
}

# Constraint objects that match nothing stop the stage, as in flow/kit.tcl
set ::unmatched_constraints {}
rename ::sta::sta_warn ::sta::sta_warn_kit
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    lappend ::unmatched_constraints $message
  }
  ::sta::sta_warn_kit $id $message
}

proc read_constraints {file} {
  set ::unmatched_constraints {}
  read_sdc $file
  if {[llength $::unmatched_constraints]} {
    error "$file matches nothing for: [join $::unmatched_constraints {; }]"
  }
}
