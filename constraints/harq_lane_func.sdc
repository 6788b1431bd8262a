# harq_lane, functional mode (ps, fF)

# clk
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
# Every clock-path pin, at every corner; the derivation is in the specification's clock section
set_max_transition -clock_path 60 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its arcs get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Scan enable
# scan_en is held at 0 in functional use, so no shift path is timed.
set_case_analysis 0 [get_ports scan_en]

# Port budgets count from the mean clock arrival at the lane's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Spine channels, registered at both ends
set spine_inputs [get_ports {rst_n cmd_valid cmd_data[*] beat_valid beat_data[*] stat_credit}]
set spine_outputs [get_ports {cmd_credit beat_credit stat_valid stat_data[*] busy}]
set_input_delay {*}$outside -max 300 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 300 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Decoder port
set decoder_inputs [get_ports dec_ready]
set decoder_outputs [get_ports {dec_valid dec_last dec_data[*]}]
set_input_delay {*}$outside -max 440 $decoder_inputs
set_input_delay {*}$outside -min 0 $decoder_inputs
set_output_delay {*}$outside -max 440 $decoder_outputs
set_output_delay {*}$outside -min 0 $decoder_outputs

# Scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 565 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 565 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
