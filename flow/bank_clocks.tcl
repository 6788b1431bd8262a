# Banks on the register tree
# A bank's clock pin sits at the top of its pin channel, 84 um above the logic strip where the
# register tree's buffers stand. Each bank's clock gate is moved beside its pin, where an ICGx8DC
# drives the pin's 25 fF as the BUFx8 of release 1.2 did, and gets a BUFx16f feed at the channel's mouth, which takes the clock from an ungated buffer of the register tree near the
# mouth and drives it up the channel. The source is chosen so that the bank's clock arrives
# with the registers' mean at SS: first on an estimate, then twice more with each bank's error
# from a timed pass, and the best of the three passes is kept. In the first full pass the feed
# was unbuffered and chosen on arrival alone, ran up to 120 um, and brought the banks' clocks
# 70 ps late behind 222 ps of slew.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set vt $::env(PRIMARY_VT)
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_$vt]
set feed_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$vt]

proc ungated {inst} {
  while 1 {
    set net [[$inst findITerm A] getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return 1
      }
    }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || ![string match "BUF*" [[$inst getMaster] getName]]} {
      return 0
    }
  }
}

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk SS]
set sources {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {![string match "BUF*" [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  if {[[$output getNet] getSigType] eq "CLOCK" && [ungated $inst]} {
    lappend sources $inst [pin_arrival [$inst getName]/Y]
  }
}

# Bank gates and feed buffers
# The gate's scan enable is taken from the leaf of its tree nearest the pin.
set banks {}
foreach {bank gate} $bank_gates {
  set name [$bank getName]
  set iterm [$bank findITerm clk]
  $gate swapMaster $gate_master
  lassign [centre_of [$iterm getBBox]] pin_x pin_y
  $gate setLocation $pin_x [expr {$pin_y - round(2.7 * $dbu)}]
  $gate setPlacementStatus PLACED
  set enable [[$gate findITerm SE] getNet]
  set leaf [nearest_enable_leaf $enable [list $pin_x $pin_y]]
  if {$leaf ne $enable} {
    foreach net [list $enable $leaf] {
      set kept($net) [$net isDoNotTouch]
      $net setDoNotTouch 0
    }
    [$gate findITerm SE] disconnect
    [$gate findITerm SE] connect $leaf
    foreach net [list $enable $leaf] {
      $net setDoNotTouch $kept($net)
    }
  }

  set feed [odb::dbInst_create $block $feed_master "clkfeed_$name"]
  set feed_net [odb::dbNet_create $block "clkfeed_$name"]
  $feed_net setSigType CLOCK
  [$feed findITerm Y] connect $feed_net
  [$gate findITerm CLK] connect $feed_net
  set mouth_y [expr {[[$bank getBBox] yMin] - round(($::env(LANE_HALO) + 1.0) * $dbu)}]
  $feed setLocation $pin_x $mouth_y
  $feed setPlacementStatus PLACED
  lappend banks $name $feed $pin_x $mouth_y
}

# Estimate: the source's arrival, 0.25 ps a micron to the mouth, and a fixed part for the two
# buffers and the channel, which the timed passes correct. Sources are taken within 60 um of the
# mouth and the distance weighs 0.2 ps a micron, since after routing the feeds from sources
# farther away came up to 20 ps off their estimate.
proc best_source {mouth_x mouth_y fixed} {
  global sources dbu register_mean
  set best ""
  foreach {source arrival} $sources {
    lassign [centre_of [$source getBBox]] x y
    set distance [expr {(abs($x - $mouth_x) + abs($y - $mouth_y)) / double($dbu)}]
    set estimate [expr {$arrival + 0.25 * $distance + $fixed}]
    if {$distance > 60.0} {
      continue
    }
    set cost [expr {abs($estimate - $register_mean) + 0.2 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best [list $source $estimate]
      set best_cost $cost
    }
  }
  return $best
}

proc feed_from {feed source} {
  [$feed findITerm A] disconnect
  [$feed findITerm A] connect [[$source findITerm Y] getNet]
}

set fixed [dict create]
set kept [dict create]
foreach {name feed mouth_x mouth_y} $banks {
  dict set fixed $name 80.0
}
foreach pass {1 2 3} {
  foreach {name feed mouth_x mouth_y} $banks {
    lassign [best_source $mouth_x $mouth_y [dict get $fixed $name]] source estimate
    feed_from $feed $source
    dict set chosen $name [list $source $estimate]
  }
  estimate_parasitics -placement
  foreach {name feed mouth_x mouth_y} $banks {
    lassign [dict get $chosen $name] source estimate
    set arrival [pin_arrival $name/clk]
    set error [expr {$arrival - $estimate}]
    puts [format "bank clock, pass %d: %s from %s, %.1f ps (estimate %.1f), registers' mean %.1f ps" \
      $pass $name [$source getName] $arrival $estimate $register_mean]
    dict set fixed $name [expr {[dict get $fixed $name] + $error}]
    set miss [expr {abs($arrival - $register_mean)}]
    if {![dict exists $kept $name] || $miss < [lindex [dict get $kept $name] 1]} {
      dict set kept $name [list $source $miss]
    }
  }
}
foreach {name feed mouth_x mouth_y} $banks {
  lassign [dict get $kept $name] source miss
  feed_from $feed $source
  puts [format "bank clock: %s from %s, %.1f ps off the registers' mean" $name [$source getName] $miss]
}
