# Decap and filler cells of every threshold flavour in the database, since a row's implant must
# match its neighbours
proc place_fill {} {
  set fillers {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(DECAPx|FILLER)} [$master getName]]} {
        lappend fillers [$master getName]
      }
    }
  }
  filler_placement $fillers
  check_placement -verbose
  global_connect
}
