# Hold buffers at the D pins of 20 combine-path flops, spread over the lane

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {![string match "u_combine.*" [$inst getName]]} {
    continue
  }
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  lappend flops [$inst getName]
}
set flops [lsort -dictionary $flops]
if {[llength $flops] < 20} {
  error "change_20_buffers: only [llength $flops] combine flops found"
}

# Every nth flop in name order
set step [expr {[llength $flops] / 20}]
set micron [$block getDbUnitsPerMicron]
for {set i 0} {$i < 20} {incr i} {
  set flop [lindex $flops [expr {$i * $step}]]
  set inst [$block findInst $flop]
  set location [$inst getLocation]
  set x [expr {double([lindex $location 0]) / $micron}]
  set y [expr {double([lindex $location 1]) / $micron}]
  set buffer [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [get_pins $flop/D] \
    -location [list $x $y] -buffer_name change_hold_$i -net_name change_hold_net_$i]

  # insert_buffer appends a number to the names that it is given
  set buffer [$block findInst [get_full_name $buffer]]
  $buffer rename change_hold_$i
  [[$buffer findITerm Y] getNet] rename change_hold_net_$i
  puts "change: change_hold_$i at $flop/D"
}
