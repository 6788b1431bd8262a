# Lane clock pin with both strips but no M4 bar or cuts between them, which the lane's pin checks
# must refuse. The top's router reaches either strip and can't tell.

set tech [ord::get_db_tech]
set bpin [lindex [[[ord::get_db_block] findBTerm clk] getBPins] 0]
foreach box [$bpin getBoxes] {
  set layer [$box getTechLayer]
  if {$layer ne [$tech findLayer M5]} {
    puts "case: clk shape on [$layer getName] removed"
    odb::dbBox_destroy $box
  }
}
