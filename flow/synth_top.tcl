# Top synthesis at the slow corner, with harq_lane as a hardened block
yosys -import

set out_dir $::env(SYNTH_DIR)

# Kit cells and the SRAM as black boxes; the lane's RTL must still elaborate
foreach lib [concat $::env(SYNTH_CELL_LIBS) $::env(SRAM_LIB)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL, with the lanes left as black boxes from their own ports
read_slang -D SYNTHESIS --top harq --blackboxed-module harq_lane --ignore-assertions {*}$::env(TOP_RTL)
setattr -unset init
hierarchy -check -top harq

# Generic synthesis
# Carry chains are mapped as Kogge-Stone trees. The spine's counters and setup arithmetic sit on
# one-cycle paths, and ripple carries left the 32-bit counters 280 ps short at the slow corner.
set carry_map $::env(PLATFORM_DIR)/../common/lcu_kogge_stone.v
# State registers keep their RTL encoding, as in the lane
synth -flatten -nofsm -top harq -run :fine -extra-map $carry_map
synth -top harq -run fine:check -noabc -extra-map $carry_map
opt -purge
yosys rename -wire

# Flip-flops
set dont_use_args {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $::env(SYNTH_FLOP_LIB) {*}$dont_use_args
opt

# Logic
setundef -zero
set liberty_args {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty_args -liberty $lib
}
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx4_ASAP7_75t_$::env(PRIMARY_VT)"
puts $file "set_load 3.9"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $::env(TOP_PERIOD_PS) -constr $constraints \
  {*}$liberty_args {*}$dont_use_args

# Clean netlist
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell TIEHIx1_ASAP7_75t_$::env(PRIMARY_VT) H \
  -locell TIELOx1_ASAP7_75t_$::env(PRIMARY_VT) L
insbuf -buf BUFx2_ASAP7_75t_$::env(PRIMARY_VT) A Y
check -assert -mapped

# Reports and netlist
set stat_args {}
foreach lib [concat $::env(SYNTH_CELL_LIBS) $::env(SRAM_LIB)] {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/harq.v.tmp
file rename -force $out_dir/harq.v.tmp $out_dir/harq.v
