# Spine scan chains, 32 to 38 on clk and 39 on pclk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {round(5.4 * $dbu)}]
set chains_by_clock {clk {32 33 34 35 36 37 38} pclk {39}}

# Serpentine order over 5.4 um bands from the north edge, where the scan ports are
proc serpentine {flops band_height} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {-$y / $band_height}]
    set along [expr {$band % 2 ? $x : -$x}]
    lappend keyed [list $band $along [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch_top: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties the spine's scan outputs low. Synthesis left a buffer on each, fed by a tie cell;
# both go once they drive nothing else.
proc free_output {net} {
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
        if {[$pin getSigType] in {POWER GROUND} || [$pin getNet] eq "NULL"} {
          continue
        }
        if {[$pin isOutputSignal]} {
          set used 1
        } elseif {[$pin isInputSignal]} {
          lappend inputs [$pin getNet]
        }
      }
      if {$used} {
        break
      }
      odb::dbInst_destroy $inst
      set inst NULL
      foreach input $inputs {
        set loads [$input getITerms]
        if {[llength $loads] == 1 && [[lindex $loads 0] isOutputSignal]} {
          set inst [[lindex $loads 0] getInst]
        }
      }
    }
  }
}

set stitched 0
dict for {clock chains} $chains_by_clock {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  if {![llength $flops]} {
    error "scan_stitch_top: no scan flops on $clock"
  }
  # ASAP7 scan flops have QN only, so every stage inverts, as in the lane's chains.
  set ordered [serpentine $flops $band_height]
  set total [llength $ordered]
  set parts [llength $chains]
  for {set part 0} {$part < $parts} {incr part} {
    set chain [lindex $chains $part]
    set members [lrange $ordered [expr {$part * $total / $parts}] [expr {($part + 1) * $total / $parts - 1}]]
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
    free_output $out_net
    set buffer [odb::dbInst_create $block \
      [[ord::get_db] findMaster BUFx2_ASAP7_75t_$::env(PRIMARY_VT)] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $members end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "scan_stitch_top: chain %d on %s, %d flops" $chain $clock [llength $members]]
    incr stitched [llength $members]
  }
}

set unstitched 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr unstitched
  }
}
if {$unstitched} {
  error "scan_stitch_top: $unstitched scan flops on no chain"
}
puts "scan_stitch_top: $stitched flops in [llength [concat {*}[dict values $chains_by_clock]]] chains"
