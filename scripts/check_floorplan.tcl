# Floorplan and scan targets of the placed lane
# Reads CHECK_ODB and writes CHECK_REPORT; stops with an error on any miss.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set lines {}
set failures 0
proc result {ok text} {
  global lines failures
  lappend lines "[expr {$ok ? {pass} : {FAIL}}]  $text"
  if {!$ok} {
    incr failures
  }
}
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Utilization
# The target is 54% once the tree and timing repair are in. At placement we accept 50% to
# 57%: below that the outline is larger than the formula gives, above it the tree and the
# hold buffers at the SRAM pins have no room.
set cell_area 0.0
set macro_area 0.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend banks $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result [expr {$utilization >= 50.0 && $utilization <= 57.0}] \
  [format "utilization %.1f%% (cells %.0f um2, banks %.0f um2, core %.0f um2), band 50%% to 57%%" \
    $utilization $cell_area $macro_area $core_area]

# Banks: eight, legal, in facing pairs along the top edge
set halo [expr {round($::env(LANE_HALO) * $dbu)}]
set channel [expr {round($::env(LANE_CHANNEL) * $dbu)}]
set grid [expr {round([$tech getManufacturingGrid])}]
result [expr {[llength $banks] == 8}] "[llength $banks] banks"
set keyed {}
foreach bank $banks {
  lappend keyed [list [[$bank getBBox] xMin] $bank]
}
set banks {}
foreach item [lsort -integer -index 0 $keyed] {
  lappend banks [lindex $item 1]
}
foreach bank $banks {
  set box [$bank getBBox]
  set name [$bank getName]
  result [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] "$name inside the core"
  result [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 && [$box yMin] % 48 == 0}] \
    "$name on the manufacturing grid and the M4 track grid"
  result [expr {[$core yMax] - [$box yMax] <= $halo + 270}] \
    [format "%s along the top edge, %.3f um below the core" $name [um [expr {[$core yMax] - [$box yMax]}]]]
  result [expr {[$bank getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed ([$bank getPlacementStatus])"
}
for {set index 0} {$index + 1 < [llength $banks]} {incr index} {
  set left [[lindex $banks $index] getBBox]
  set right [[lindex $banks [expr {$index + 1}]] getBBox]
  result [expr {[$left xMax] <= [$right xMin]}] \
    "[[lindex $banks $index] getName] clear of [[lindex $banks [expr {$index + 1}]] getName]"
}
for {set pair 0} {$pair < [llength $banks] / 2} {incr pair} {
  set west [lindex $banks [expr {2 * $pair}]]
  set east [lindex $banks [expr {2 * $pair + 1}]]
  set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
  result [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0" &&
                [[$west getBBox] yMin] == [[$east getBBox] yMin] && abs($gap - $channel) <= $dbu}] \
    [format "pair %s (%s) and %s (%s) face a %.2f um pin channel" \
      [$west getName] [$west getOrient] [$east getName] [$east getOrient] [um $gap]]
}

# Keep-outs: no cell within the halo of a bank
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  foreach bank $banks {
    set keepout [$bank getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
        [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      incr intruders
    }
  }
}
result [expr {$intruders == 0}] "$intruders cells within [um $halo] um of a bank"

# Pins
# Signal pins on M4 alone, centred on its tracks, spine pins on the east edge and decoder pins on
# the west edge. The height is 0.024 um above a multiple of 0.048 um, so MX and R180 copies stay
# on track. clk is on M5 at the south edge (scripts/lane_clock_pin.tcl).
set height [$die dy]
result [expr {$height % 48 == 24}] [format "height %.3f um is 0.024 um above a multiple of 0.048 um" [um $height]]

source scripts/lane_clock_pin.tcl
foreach entry [lane_clock_pin $block] {
  result {*}$entry
}

set sides [dict create east 0 west 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ne "M6"} {
          result 0 "supply pin $name on $layer"
        }
      }
    }
    continue
  }
  if {$name eq "clk"} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    result 0 "$name has [llength $boxes] pin shapes"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set side [expr {[string match dec_* $name] ? "west" : "east"}]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  set on_edge [expr {$side eq "east" ? [$box xMax] == [$die xMax] : [$box xMin] == [$die xMin]}]
  if {$layer ne "M4" || !$on_edge || ($centre - 12) % 48 != 0} {
    result 0 [format "%s on %s at (%.3f, %.3f), wanted M4 on the %s edge on track" \
      $name $layer [um [$box xMin]] [um $centre] $side]
    continue
  }
  dict incr sides $side
}
result 1 "pins on M4 and on track: [dict get $sides east] east, [dict get $sides west] west"

# Routing layers
set top_layer [$block getMaxRoutingLayer]
result [expr {$top_layer == 6}] "top routing layer M$top_layer"
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > 6} {
        incr high
      }
    }
  }
}
result [expr {$high == 0}] "$high supply shapes above M6"

# Scan chains
# From scan_in[i] along SI and QN, through repair buffers, to scan_out[i]
set excluded {reset_meta reset_out sync_meta}
proc clock_root {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "[$bterm getName] [expr {$inverted ? {fall} : {rise}}]"
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      if {[regexp {^INV} $master]} {
        set inverted [expr {!$inverted}]
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return none
}

# Scan inputs and ports reached from a net through buffers and inverters
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDF} $master] && $pin eq "SI"} {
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

set chain_count $::env(LANE_CHAINS)
set chained [dict create]
set lengths {}
set chain_domains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    result 0 "chain $chain has no scan_in"
    continue
  }
  set net [$port getNet]
  set length 0
  set domains {}
  set broken ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set broken "[llength $loads] scan loads after $length flops"
      break
    }
    set load [lindex $loads 0]
    if {[string match "*dbBTerm*" $load]} {
      if {[$load getName] ne "scan_out\[$chain\]"} {
        set broken "ends on [$load getName]"
      }
      break
    }
    set inst [$load getInst]
    if {[dict exists $chained [$inst getName]]} {
      set broken "loops at [$inst getName]"
      break
    }
    dict set chained [$inst getName] $chain
    foreach pattern $excluded {
      if {[string first $pattern [$inst getName]] >= 0} {
        set broken "holds the synchronizer flop [$inst getName]"
      }
    }
    set domain [clock_root [$inst findITerm CLK]]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set broken "QN of [$inst getName] is open"
      break
    }
  }
  result [expr {$broken eq "" && [llength $domains] == 1}] \
    "chain $chain: $length flops, domain [join $domains {, }] $broken"
  lappend lengths $length
  lappend chain_domains [lindex $domains 0]
}

set unchained 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF} $master] && ![dict exists $chained [$inst getName]]} {
    incr unchained
  }
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    set kept 0
    foreach pattern $excluded {
      if {[string first $pattern [$inst getName]] >= 0} {
        set kept 1
      }
    }
    if {!$kept} {
      incr plain
    }
  }
}
result [expr {$unchained == 0 && $plain == 0}] \
  "[dict size $chained] flops chained, $unchained scan flops outside the chains, $plain plain flops not excluded by name"
foreach domain [lsort -unique $chain_domains] {
  set members {}
  foreach length $lengths chain_domain $chain_domains {
    if {$chain_domain eq $domain} {
      lappend members $length
    }
  }
  set longest [tcl::mathfunc::max {*}$members]
  set shortest [tcl::mathfunc::min {*}$members]
  result [expr {$longest - $shortest <= 1}] "domain $domain: chains of $shortest to $longest flops"
}

# Data flow, for the record: unit centres from the spine edge (east) to the decoder edge (west)
set centres [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(u_[a-z]+)\.} [$inst getName] -> unit]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend centres $unit $x
}
dict for {unit xs} $centres {
  lappend lines [format "info  %-10s centre x = %6.1f um over %d cells" $unit \
    [um [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]] [llength $xs]]
}

set report [open $::env(CHECK_REPORT) w]
puts $report [join $lines "\n"]
puts $report [expr {$failures ? "FAIL: $failures checks" : "PASS"}]
close $report
puts [join $lines "\n"]
if {$failures} {
  error "check_floorplan: $failures checks failed"
}
puts PASS
