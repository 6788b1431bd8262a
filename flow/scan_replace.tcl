# Swap every flop for its scan twin, SE on scan_en
# OpenROAD's scan_replace fails on ASAP7, so the swap is done in the database. A scan twin
# has the extra pins SE and SI, which swapMaster refuses, so each flop is rebuilt in place
# under its own name.

set block [ord::get_db_block]
set db [ord::get_db]

# Reset synchronizers and the first stages of crossing synchronizers stay plain flops
set scan_excluded {reset_meta reset_out sync_meta}

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_replace: the block has no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

set replaced 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(.*)$} $master_name -> edge drive flavour]} {
    continue
  }
  set excluded 0
  foreach pattern $scan_excluded {
    if {[string first $pattern $name] >= 0} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }

  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan_replace: no scan twin for $master_name"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr replaced
}

puts "scan_replace: $replaced flops swapped for scan flops, [llength $kept] kept out of the chains"
foreach name $kept {
  puts "  kept out: $name"
}
if {$replaced == 0} {
  error "scan_replace: no flop was swapped"
}
