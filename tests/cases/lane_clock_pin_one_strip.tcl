# Lane clock pin without its strip half a pitch off the lane's M5 tracks, which the pin checks
# must refuse. The strip left lands on a top M5 track in the R0 and MX copies only.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] origin count pitch
set bpin [lindex [[$block findBTerm clk] getBPins] 0]
foreach box [$bpin getBoxes] {
  if {[[$box getTechLayer] getName] ne "M5"} {
    continue
  }
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {($centre - $origin) % $pitch != 0} {
    puts [format "case: clk strip at x = %.3f um removed" [expr {$centre / double($dbu)}]]
    odb::dbBox_destroy $box
  }
}
