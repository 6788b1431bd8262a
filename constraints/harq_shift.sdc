# harq, scan shift mode (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]
# Every clock-path pin, at every corner; the derivation is in the specification's clock section
set_max_transition -clock_path 60 [get_clocks {clk pclk}]

# Mode
# Chains shift with the reset synchronizers bypassed and every clock gate held open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Interfaces on clk
set llr_inputs [get_ports {llr_valid llr_data[*]}]
set llr_outputs [get_ports llr_ready]
set desc_inputs [get_ports {desc_valid desc_data[*]}]
set desc_outputs [get_ports desc_ready]
set stat_inputs [get_ports stat_ready]
set stat_outputs [get_ports {stat_valid stat_data[*]}]
set dec_inputs [get_ports {dec0_ready dec1_ready dec2_ready dec3_ready}]
set dec_outputs [get_ports {dec*_valid dec*_last dec*_data[*]}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in scan_in[$chain]
  lappend core_scan_out scan_out[$chain]
}
set core_scan_inputs [get_ports $core_scan_in]
set core_scan_outputs [get_ports $core_scan_out]

# Interfaces on pclk
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set apb_scan_inputs [get_ports {scan_in[39]}]
set apb_scan_outputs [get_ports {scan_out[39]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rst_n presetn test_mode scan_en}]
foreach inputs [list $llr_inputs $desc_inputs $stat_inputs $dec_inputs $core_scan_inputs $apb_inputs $apb_scan_inputs] {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
}
set_load 10 [all_outputs]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Every port gets 40% of the 10 ns shift period
foreach inputs [list $llr_inputs $desc_inputs $stat_inputs $dec_inputs $core_scan_inputs] {
  set_input_delay {*}$core -max 4000 $inputs
  set_input_delay {*}$core -min 0 $inputs
}
foreach outputs [list $llr_outputs $desc_outputs $stat_outputs $dec_outputs $core_scan_outputs] {
  set_output_delay {*}$core -max 4000 $outputs
  set_output_delay {*}$core -min 0 $outputs
}
foreach inputs [list $apb_inputs $apb_scan_inputs] {
  set_input_delay {*}$apb -max 4000 $inputs
  set_input_delay {*}$apb -min 0 $inputs
}
foreach outputs [list $apb_outputs $apb_scan_outputs] {
  set_output_delay {*}$apb -max 4000 $outputs
  set_output_delay {*}$apb -min 0 $outputs
}

# Crossings between clk and pclk
# The clocks stay asynchronous in shift, and no chain crosses between them. Functional paths between
# the domains are bounded as in functional mode, by one clk period with clock latency ignored, and
# have no hold requirement.
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Asynchronous resets
# The tester holds rst_n and presetn while the chains shift. With the synchronizers bypassed they are
# still asynchronous inputs, so every register that they reach gets the one-period bound and no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
