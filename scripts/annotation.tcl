# Parasitic annotation after read_spef, for our OpenSTA sessions

# Returns the counts of unannotated and partially annotated drivers, and the unannotated drivers
# whose nets have a load. A driver without parasitics is accepted only where its net has no load
# (unused inputs, spare ties).
proc parasitic_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "report_parasitic_annotation gave no counts"
  }
  set loaded {}
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
      set section [expr {$part eq "" ? "whole" : "partial"}]
      continue
    }
    set pin_name [string trim $line]
    if {$section ne "whole" || $pin_name eq ""} {
      continue
    }
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      set pin [sta::get_port_pin_error pin [get_ports -quiet $pin_name]]
    }
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
          lappend loaded $pin_name
          break
        }
      }
      $edges finish
    }
  }
  return [list $unannotated $partial [lsort -unique $loaded]]
}
