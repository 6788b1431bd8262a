# One hold buffer, and one unchanged cell shifted by a site into free space, which the change
# stage must refuse

set block [ord::get_db_block]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

# Free space to the right of each cell, row by row
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
set moved ""
foreach row [lsort -integer [dict keys $rows]] {
  set cells [lsort -integer -index 0 [dict get $rows $row]]
  for {set i 0} {$i < [llength $cells] - 1} {incr i} {
    lassign [lindex $cells $i] left right name
    if {[lindex $cells [expr {$i + 1}] 0] - $right >= $site && [string match "_*_" $name]} {
      set moved $name
      break
    }
  }
  if {$moved ne ""} {
    break
  }
}
if {$moved eq ""} {
  error "change_moved_cell: no cell with free space beside it"
}
set inst [$block findInst $moved]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + $site}] $y
puts "change: $moved shifted by one site"

# A hold buffer at the first combine flop
set flops {}
foreach inst [$block getInsts] {
  if {[string match "u_combine.*" [$inst getName]] && [string match "SDFH*" [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
set flop [lindex [lsort -dictionary $flops] 0]
set micron [$block getDbUnitsPerMicron]
lassign [[$block findInst $flop] getLocation] x y
insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [get_pins $flop/D] \
  -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] -buffer_name change_hold
