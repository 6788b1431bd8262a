# Scan chains stitched again after the clock tree, in the order of its leaves

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(LANE_CHAINS)

# Clock root and edge of a clock pin, through buffers, inverters and clock gates
proc clock_domain {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^INV} $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      return [list [$inst getName] $inverted]
    }
  }
  error "scan_restitch: no clock reaches [[$iterm getInst] getName]"
}

# Scan flops by clock leaf
set leaves [dict create]
set domains {}
set flop_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])} $master -> edge]} {
    continue
  }
  lassign [clock_domain [$inst findITerm CLK]] clock_source inverted
  set falling [expr {($edge eq "L") != $inverted}]
  set domain "$clock_source [expr {$falling ? {fall} : {rise}}]"
  if {$domain ni $domains} {
    lappend domains $domain
  }
  dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  incr flop_count
}
if {$flop_count == 0} {
  error "scan_restitch: no scan flops"
}
if {[llength $domains] != 1} {
  error "scan_restitch: the chains are cut for one clock domain, found [join $domains {, }]"
}

# Scan inputs and scan_out ports reached from a net through buffers and inverters
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# A chain as wired: the net at its first SI pin, and its flops
proc trace_chain {block chain flop_count} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head NULL
  set flops {}
  while {[llength $flops] <= $flop_count} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "scan_restitch: chain $chain has [llength $loads] scan loads after [llength $flops] flops"
    }
    set load [lindex $loads 0]
    if {[string match "*dbBTerm*" $load]} {
      if {[$load getName] ne "scan_out\[$chain\]"} {
        error "scan_restitch: chain $chain ends on [$load getName]"
      }
      return [list $head $flops]
    }
    if {$head eq "NULL"} {
      set head [$load getNet]
    }
    lappend flops [$load getInst]
    set net [[[$load getInst] findITerm QN] getNet]
  }
  error "scan_restitch: chain $chain loops"
}

# Chains as stitched at placement
set heads {}
set stitched {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [trace_chain $block $chain $flop_count] head flops
  lappend heads $head
  lappend stitched $flops
}
if {[llength [concat {*}$stitched]] != $flop_count} {
  error "scan_restitch: [llength [concat {*}$stitched]] of $flop_count scan flops are on a chain"
}

# Clock tree above the leaves, from each clock net to the net that feeds its driver
proc feeding_net {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return NULL
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match "ICG*" [[$inst getMaster] getName]]} {
        return [[$inst findITerm CLK] getNet]
      }
      return [[$inst findITerm A] getNet]
    }
  }
  error "scan_restitch: clock net [$net getName] has no driver"
}

# Children of every clock net, and the summed positions of the scan flops on it (flops) and
# below it (tree)
proc add_position {kind net x y count} {
  global sums
  if {[dict exists $sums $kind $net]} {
    lassign [dict get $sums $kind $net] sum_x sum_y sum_count
    set x [expr {$x + $sum_x}]
    set y [expr {$y + $sum_y}]
    incr count $sum_count
  }
  dict set sums $kind $net [list $x $y $count]
}

set children [dict create]
set sums [dict create flops {} tree {}]
dict for {net members} $leaves {
  set x 0
  set y 0
  foreach inst $members {
    lassign [$inst getLocation] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
  }
  set count [llength $members]
  add_position flops $net $x $y $count
  set below ""
  while {$net ne "NULL"} {
    set known [dict exists $sums tree $net]
    if {$below ne ""} {
      dict lappend children $net $below
    }
    add_position tree $net $x $y $count
    set below [expr {$known ? "" : $net}]
    set tree_root $net
    set net [feeding_net $net]
  }
}

# Within a leaf, from the flop nearest the last one placed in the chain to its nearest
# neighbour, and so on
proc nearest_walk {members x y} {
  set ordered {}
  while {[llength $members]} {
    set best ""
    set index 0
    foreach inst $members {
      lassign [$inst getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $members $best]
    lappend ordered $inst
    set members [lreplace $members $best $best]
    lassign [$inst getLocation] x y
  }
  return $ordered
}

# Leaf order
# A shift path from QN to SI has no logic, so its hold slack is the clock-to-QN delay less
# the skew and the on-chip variation of the clock stages that its two flops do not share.
# Flops of one leaf share every stage, and neighbouring leaves under one buffer all but the
# last. In the placement order four steps in five changed leaf, and hold repair buffered
# about 7,000 SI pins. So each chain walks one leaf's flops in a row, and the leaves in the
# order of a walk down the tree from the clock port. At every net the walk takes the nearest
# of the flops on the net itself and the subtrees below it, by the mean position of their
# flops.
proc tree_walk {net x y} {
  global children sums leaves order
  set groups {}
  if {[dict exists $leaves $net]} {
    lappend groups [list flops $net]
  }
  if {[dict exists $children $net]} {
    foreach child [dict get $children $net] {
      lappend groups [list tree $child]
    }
  }
  while {[llength $groups]} {
    set best ""
    set index 0
    foreach group $groups {
      lassign [dict get $sums {*}$group] sum_x sum_y count
      set distance [expr {abs(double($sum_x) / $count - $x) + abs(double($sum_y) / $count - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $groups $best] kind next
    set groups [lreplace $groups $best $best]
    if {$kind eq "flops"} {
      set walk [nearest_walk [dict get $leaves $next] $x $y]
      lappend order {*}$walk
      lassign [[lindex $walk end] getLocation] x y
    } else {
      lassign [tree_walk $next $x $y] x y
    }
  }
  return [list $x $y]
}

set box [[$block findBTerm "scan_in\[0\]"] getBBox]
set order {}
tree_walk $tree_root [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
if {[llength $order] != $flop_count} {
  error "scan_restitch: the clock tree walk reaches [llength $order] of $flop_count scan flops"
}

# Chains of nearly equal length
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  lappend chains [lrange $order $first $last]
}

# Rewiring
# A chain starts on the net that fed its first SI pin before, which keeps the scan_in port
# buffer. Its last flop drives scan_out_buffer_N, which is moved beside it.
set out_buffers {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set buffer [$block findInst "scan_out_buffer_$chain"]
  if {$buffer eq "NULL"} {
    error "scan_restitch: no scan_out_buffer_$chain"
  }
  lappend out_buffers $buffer
}

set old_nets {}
foreach inst $order {
  lappend old_nets [[[$inst findITerm SI] getNet] getName]
}
foreach members $chains head $heads buffer $out_buffers {
  set previous $head
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }
  lappend old_nets [[[$buffer findITerm A] getNet] getName]
  [$buffer findITerm A] connect $previous
  lassign [[lindex $members end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Nets left without loads
# A buffer that repair put on a shift path of the old order is removed with its output net.
# A QN net goes only where scan stitching created it (*_scan_qn) and it now drives nothing.
set removed_buffers 0
set removed_nets 0
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        set loaded 1
      }
    }
    if {$loaded || $driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed_buffers
      set net $input
    } elseif {[regexp {^SDF} $master] && [string match "*_scan_qn" [$net getName]]} {
      $driver disconnect
      odb::dbNet_destroy $net
      incr removed_nets
      break
    } else {
      break
    }
  }
}

# Chains as rewired, traced again from their ports
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [trace_chain $block $chain $flop_count] head flops
  if {$flops ne [lindex $chains $chain]} {
    error "scan_restitch: chain $chain does not trace as rewired"
  }
}

# Steps between leaves, those between leaves of one buffer, and wire between neighbours in um
proc chain_figures {chains dbu} {
  set steps 0
  set sibling_steps 0
  set wire 0
  foreach members $chains {
    set previous ""
    foreach inst $members {
      if {$previous ne ""} {
        set leaf [[$inst findITerm CLK] getNet]
        set previous_leaf [[$previous findITerm CLK] getNet]
        if {$leaf ne $previous_leaf} {
          incr steps
          if {[feeding_net $leaf] eq [feeding_net $previous_leaf]} {
            incr sibling_steps
          }
        }
        lassign [$inst getLocation] x y
        lassign [$previous getLocation] previous_x previous_y
        incr wire [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
      }
      set previous $inst
    }
  }
  return [list $steps $sibling_steps [expr {double($wire) / $dbu}]]
}

lassign [chain_figures $stitched $dbu] steps_before siblings_before wire_before
lassign [chain_figures $chains $dbu] steps_after siblings_after wire_after
puts "scan_restitch: $flop_count flops on [dict size $leaves] clock leaves"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts [format "  chain %d  %5d flops, %5d before" $chain [llength [lindex $chains $chain]] \
    [llength [lindex $stitched $chain]]]
}
puts [format "scan_restitch: %d steps between leaves before, %d after" $steps_before $steps_after]
puts [format "scan_restitch: %d of them between leaves of one buffer before, %d after" \
  $siblings_before $siblings_after]
puts [format "scan_restitch: %.0f um of SI wire before, %.0f um after" $wire_before $wire_after]
puts "scan_restitch: $removed_buffers buffers and $removed_nets QN nets left without loads removed"
