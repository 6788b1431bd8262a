# Lane synthesis at the slow corner
yosys -import

set top $::env(LANE_TOP)
set out_dir $::env(SYNTH_DIR)

# Kit cells and the SRAM as black boxes
foreach lib [concat $::env(SYNTH_CELL_LIBS) $::env(SRAM_LIB)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
read_slang -D SYNTHESIS --top $top --ignore-assertions {*}$::env(LANE_RTL)
# Initial values have no meaning in silicon and upset the flop mapping
setattr -unset init
hierarchy -check -top $top

# Generic synthesis
# Adders and comparators get Kogge-Stone carry lookahead and are never mapped to the kit's
# FAx1 and HAxp5, which are slow at the slow corner. State registers keep their RTL
# encoding, since a recoded state register no longer matches the RTL register of its name.
synth -flatten -nofsm -top $top -run :fine
synth -top $top -run fine:check -noabc {*}$::env(SYNTH_EXTRA_MAP)
opt -purge
yosys rename -wire

# Flip-flops
# DFFHQx4 has no scan twin, so flops map to DFFHQN in the first flavour alone.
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
# ABC sizes against the load of about four small buffer inputs
puts $file "set_load 3.9"
close $file
abc -D $::env(LANE_PERIOD_PS) -constr $constraints {*}$liberty_args {*}$dont_use_args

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
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v.tmp
file rename -force $out_dir/$top.v.tmp $out_dir/$top.v
