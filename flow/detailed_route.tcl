# Detailed routing of a changed database
# On a routed database the router can stop with DRT-1231, a pin without an access point, on a
# net next to the changes. That net's wires are removed and the router runs again. The stopped
# pass can leave wiring that later passes cannot mend, so the caller still counts the violations
# and the stage fails on any.
proc detailed_route_changed {drc_file {attempts 5}} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_file -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![llength $pins]} {
      error "detailed route: $message"
    }
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "detailed route: no instance for $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "detailed route, attempt $attempt: [$net getName] is routed again, since $pin had no access point"
    }
  }
  error "detailed route: still failing after $attempts attempts"
}
