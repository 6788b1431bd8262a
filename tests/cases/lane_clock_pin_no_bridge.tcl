# Lane clock pin with both strips but no M4 bridge between them, which the lane's pin checks must
# refuse. The top sees the abstract alone and can't tell.

set net [[[ord::get_db_block] findBTerm clk] getNet]
foreach swire [$net getSWires] {
  odb::dbSWire_destroy $swire
}
puts "case: special wires of [$net getName] removed"
