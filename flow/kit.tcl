# ASAP7 views at the slow corner, read by every OpenROAD stage

set_thread_count $::env(THREADS)

# The kit's Liberty warns on every output timing group
suppress_message STA 1212

# A stage that starts from a database has its LEF views already
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_lef $::env(SRAM_LEF)
}

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(SRAM_LIB)

# Constraint objects that match nothing stop the stage. OpenSTA only warns about them, so
# the warnings are counted while a constraint file is read.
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
