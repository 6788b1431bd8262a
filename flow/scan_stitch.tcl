# Stitch the scan flops into LANE_CHAINS chains by location, scan_in[i] to scan_out[i]
# Chains never mix clock domains. Within a domain the flops are walked in a serpentine over
# bands of the die and cut into chains of nearly equal length. The ASAP7 scan flops have QN
# only, so every stage inverts: a pattern shifted in arrives at scan_out inverted once for
# each flop it passed, and the shift test must expect that.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(LANE_CHAINS)
set band_height [expr {round(5.4 * $dbu)}]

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
  error "scan_stitch: no clock reaches [[$iterm getInst] getName]"
}

# Scan flops by domain
set domains [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])} $master -> edge]} {
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    error "scan_stitch: [$inst getName] is not placed"
  }
  lassign [clock_domain [$inst findITerm CLK]] root inverted
  set falling [expr {($edge eq "L") != $inverted}]
  dict lappend domains "$root [expr {$falling ? {fall} : {rise}}]" $inst
}
set flop_count 0
dict for {domain flops} $domains {
  incr flop_count [llength $flops]
}
if {$flop_count == 0} {
  error "scan_stitch: no scan flops"
}
if {[dict size $domains] > $chain_count} {
  error "scan_stitch: [dict size $domains] clock domains for $chain_count chains"
}

# Chains for each domain, in proportion to its flops, at least one each
set shares {}
set given 0
dict for {domain flops} $domains {
  set share [expr {max(1, int(double($chain_count) * [llength $flops] / $flop_count))}]
  dict set shares $domain $share
  incr given $share
}
while {$given < $chain_count} {
  set largest ""
  dict for {domain flops} $domains {
    set ratio [expr {double([llength $flops]) / [dict get $shares $domain]}]
    if {$largest eq "" || $ratio > $largest_ratio} {
      set largest $domain
      set largest_ratio $ratio
    }
  }
  dict incr shares $largest
  incr given
}

# Serpentine order: bands from the bottom, east to west in even bands and back in odd ones
proc serpentine {flops band_height} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? $x : -$x}]
    lappend keyed [list $band $along [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# Within a chain, out westward through its lower half and back east through its upper half,
# so that it starts and ends near its ports on the spine edge
proc loop_order {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend keyed [list $y $x $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set ordered {}
  foreach item [lsort -integer -decreasing -index 1 [lrange $keyed 0 [expr {$half - 1}]]] {
    lappend ordered [lindex $item 2]
  }
  foreach item [lsort -integer -index 1 [lrange $keyed $half end]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A scan output port keeps only the chain's driver. Whatever drove it before (a tie cell or a
# buffer from synthesis) is removed once it drives nothing else.
proc free_output {block net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    while {$inst ne "NULL"} {
      set used 0
      set inputs {}
      foreach pin [$inst getITerms] {
        if {[$pin getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set used 1
        } elseif {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend inputs [$pin getNet]
        }
      }
      if {$used} {
        break
      }
      odb::dbInst_destroy $inst
      set inst NULL
      foreach input $inputs {
        if {[llength [$input getITerms]] == 1} {
          set driver [lindex [$input getITerms] 0]
          if {[$driver isOutputSignal]} {
            set inst [$driver getInst]
          }
        }
      }
    }
  }
}

set chain 0
set report {}
dict for {domain flops} $domains {
  set ordered [serpentine $flops $band_height]
  set parts [dict get $shares $domain]
  set total [llength $ordered]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $total / $parts}]
    set last [expr {($part + 1) * $total / $parts - 1}]
    set members [loop_order [lrange $ordered $first $last]]

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $previous
      }
    }

    # The last flop drives scan_out through a buffer, so its QN net keeps its own loads
    set out_net [port_net $block "scan_out\[$chain\]"]
    free_output $block $out_net
    set buffer [odb::dbInst_create $block \
      [[ord::get_db] findMaster BUFx2_ASAP7_75t_$::env(PRIMARY_VT)] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $members end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    lappend report [list $chain $domain [llength $members]]
    incr chain
  }
}

puts "scan_stitch: $flop_count flops in $chain chains"
foreach item $report {
  lassign $item index domain length
  puts [format "  chain %d  %-12s %5d flops" $index $domain $length]
}
