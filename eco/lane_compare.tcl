# Next-state comparison of two lane netlists, register by register
# Flops, clock gates and banks are cut into ports named after their pins, so every register's
# data, clock and enable input is compared as a function of the state and the lane's inputs.
# Registers keep their names between the netlists, while gates and nets do not.
yosys -import

set out_dir $::env(COMPARE_DIR)
file mkdir $out_dir

# Logic cells by their Liberty functions, state and macros as boxes
foreach lib $::env(SYNTH_CELL_LIBS) {
  if {[string match *_SEQ_* $lib]} {
    read_liberty -lib $lib
  } else {
    read_liberty $lib
  }
}
read_liberty -lib $::env(SRAM_LIB)

# Both netlists
# A few flops have no name of their own, only Yosys's number. They are paired by rank, and a
# wrong pairing shows as a differing register.
set flops [dict create]
foreach {side netlist} [list gold $::env(COMPARE_GOLD) gate $::env(COMPARE_GATE)] {
  read_verilog -noblackbox $netlist
  delete harq_lane/t:DECAP* harq_lane/t:FILLER* harq_lane/t:TAPCELL*
  yosys rename harq_lane $side

  tee -q -o $out_dir/flops_$side.txt select -list $side/t:DFF* $side/t:SDF*
  set file [open $out_dir/flops_$side.txt]
  set names [split [string trim [read $file]] "\n"]
  close $file
  set numbers {}
  set named {}
  foreach name $names {
    set name [string range $name [string length $side/] end]
    if {[regexp {^_(\d+)_$} $name -> number]} {
      lappend numbers $number
    } else {
      lappend named $name
    }
  }
  yosys cd $side
  set rank 0
  foreach number [lsort -integer $numbers] {
    yosys rename _${number}_ unnamed_register_$rank
    lappend named unnamed_register_$rank
    incr rank
  }
  yosys cd
  dict set flops $side $named
  puts "compare: $netlist, [llength $names] flops, $rank without a name"
}
if {[lsort [dict get $flops gold]] ne [lsort [dict get $flops gate]]} {
  error "compare: the two netlists have different registers"
}

# Cut points
# Scan flops are compared with scan_en at 0, where they take D, so their SE and SI pins and the
# chain's outputs are left out.
hierarchy -check
flatten gold gate
expose -evert gold/t:DFF* gold/t:SDF* gold/t:ICG* gold/t:fakeram* \
  gate/t:DFF* gate/t:SDF* gate/t:ICG* gate/t:fakeram*
delete -port gold/w:*.SE gold/w:*.u_icg.SE %d gold/w:*.SI gate/w:*.SE gate/w:*.u_icg.SE %d gate/w:*.SI \
  gold/w:scan_out gate/w:scan_out
yosys rename -hide gold/w:* gate/w:*

# Proof
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
tee -q -o $out_dir/status.txt equiv_status

set file [open $out_dir/status.txt]
set status [read $file]
close $file
if {![regexp {Found (\d+) \$equiv cells} $status -> points]} {
  error "compare: no count of compared points in $out_dir/status.txt"
}
set registers [dict get $flops gold]
set differing {}
foreach line [split $status "\n"] {
  if {[regexp {^\s*Unproven \$equiv \S+ \\(\S+)_gold \\(\S+)_gate$} $line -> gold gate]} {
    if {$gold ne $gate} {
      error "compare: unexpected pair in '$line'"
    }
    if {[regexp {^(.*)\.D$} $gold -> register] && $register in $registers} {
      lappend differing "register $register"
    } else {
      lappend differing "point $gold"
    }
  } elseif {[regexp {Unproven} $line]} {
    error "compare: unparsed line '$line'"
  }
}
if {![regexp {Of those cells (\d+) are proven and (\d+) are unproven} $status -> proven unproven]} {
  if {![regexp {Equivalence successfully proven} $status] || [llength $differing]} {
    error "compare: no verdict in $out_dir/status.txt"
  }
  set proven $points
  set unproven 0
}
if {$unproven != [llength $differing]} {
  error "compare: $unproven unproven points, [llength $differing] parsed"
}

set file [open $out_dir/differing.txt w]
foreach point [lsort -dictionary $differing] {
  puts $file $point
}
close $file
puts "compare: $points points, $proven proven, $unproven differ (list in $out_dir/differing.txt)"
