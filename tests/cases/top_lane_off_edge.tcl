# u_lane0 moved down off the north die edge with its partner u_lane2 left in place, which the
# top's channel check must refuse on u_lane0 alone

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set lane [$block findInst u_lane0]
set below [$block findInst u_lane1]
if {$lane eq "NULL" || $below eq "NULL"} {
  error "top_lane_off_edge: no u_lane0 or u_lane1"
}

# Move just past 12 um, in whole M4 pitches so that the lane's pins stay on the top's tracks. A
# larger move would overlap u_lane1, and a sideways move narrows the spine, which the pin side
# item refuses on its own.
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] origin count pitch
set channel [expr {[$die yMax] - [[$lane getBBox] yMax]}]
set shift [expr {(12 * $dbu - $channel) / $pitch * $pitch + $pitch}]
if {[[$lane getBBox] yMin] - $shift <= [[$below getBBox] yMax]} {
  error "top_lane_off_edge: a move of $shift would overlap u_lane1"
}

lassign [$lane getLocation] x y
set status [$lane getPlacementStatus]
$lane setPlacementStatus PLACED
$lane setLocation $x [expr {$y - $shift}]
$lane setPlacementStatus $status
puts [format "case: u_lane0 moved %.3f um south, north channel %.3f to %.3f um" [expr {$shift / double($dbu)}] \
  [expr {$channel / double($dbu)}] [expr {($channel + $shift) / double($dbu)}]]
