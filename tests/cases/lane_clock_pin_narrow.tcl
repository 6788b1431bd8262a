# Lane clock pin narrowed to 0.048 um on its own track, which the pin checks must refuse. It still
# covers a whole top M5 track in the R0 and MX copies, but none in the MY and R180 copies, where
# the lane's tracks fall half a pitch off the top's.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set length [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
place_pin -pin_name clk -layer M5 -location [list $centre_x [expr {$length / 2.0}]] \
  -pin_size [list 0.048 $length] -placed_status
puts [format "case: clk narrowed to 0.048 um at x = %.3f um" $centre_x]
