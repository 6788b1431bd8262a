# Drawn bridge between the two strips of the lane's clock pin
# The bar and cuts are shapes of the pin (flow/floorplan_lane.tcl), which the stream writes on
# pin and label datatypes only. The same M4 bar and VIA45 cuts are drawn here as special wiring
# of clk, so that the layout joins the strips, whichever of them the top reaches. They are added
# after routing, because the global router leaves a net with special wiring unrouted.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set clock_term [$block findBTerm clk]
set strips {}
foreach bpin [$clock_term getBPins] {
  foreach box [$bpin getBoxes] {
    if {[[$box getTechLayer] getName] eq "M5"} {
      lappend strips [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
if {[llength $strips] != 2} {
  error "clock_pin_bridge: clk has [llength $strips] M5 strips, two expected"
}
set strips [lsort -integer $strips]
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] track_origin track_count track_pitch
set bridge_y [expr {$track_origin + 2 * $track_pitch}]
set via [$tech findVia VIA45]
set enclosure [expr {[[$via getBBox] xMax]}]
set half_width [expr {[[$tech findLayer M4] getWidth] / 2}]
set bridge [odb::dbSWire_create [$clock_term getNet] ROUTED]
odb::dbSBox_create $bridge [$tech findLayer M4] [expr {[lindex $strips 0] - $enclosure}] \
  [expr {$bridge_y - $half_width}] [expr {[lindex $strips 1] + $enclosure}] [expr {$bridge_y + $half_width}] NONE
foreach x $strips {
  odb::dbSBox_create $bridge $via $x $bridge_y NONE
}
puts [format "clock pin bridge: M4 at y = %.3f um from %.3f to %.3f um" [expr {$bridge_y / 1000.0}] \
  [expr {([lindex $strips 0] - $enclosure) / 1000.0}] [expr {([lindex $strips 1] + $enclosure) / 1000.0}]]
