# Top level, functional mode, DDR5-4800 grade (clk at 833 ps)

# Core clock from the PHY
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register-port clock
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Keep scan shift and test mode off, as in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# DFI
set dfi_inputs [get_ports -filter "direction == input" dfi_*]
set_input_delay {*}$core_outside -max 320 $dfi_inputs
set_input_delay {*}$core_outside -min 0 $dfi_inputs
set dfi_outputs [get_ports -filter "direction == output" dfi_*]
set_output_delay {*}$core_outside -max 320 $dfi_outputs
set_output_delay {*}$core_outside -min 0 $dfi_outputs

# Backdoor
set backdoor_inputs [get_ports -filter "direction == input" bd_*]
set_input_delay {*}$core_outside -max 500 $backdoor_inputs
set_input_delay {*}$core_outside -min 0 $backdoor_inputs
set backdoor_outputs [get_ports -filter "direction == output" bd_*]
set_output_delay {*}$core_outside -max 500 $backdoor_outputs
set_output_delay {*}$core_outside -min 0 $backdoor_outputs

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register_outside -max 1600 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_outside -max 1600 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# Scan ports
# Give them 100 ps outside, the tester's register beside the pins, because
# they carry no data in this mode, where the tester holds scan_in and ignores
# scan_out. The shift mode gives them their 2.5 ns budget.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core_outside -max 100 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 100 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$register_outside -max 100 [get_ports {scan_in[9]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$register_outside -max 100 [get_ports {scan_out[9]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[9]}]

# Resets
# Bound both resets by one core cycle in place of a clocked check, with no
# hold check, because they are asserted asynchronously and reach only the
# asynchronous clears of synchronisers.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Register-port crossing
# Bound every path between the clocks by one core cycle, so that the held
# words settle before the strobe that qualifies them, and check no hold
# between the asynchronous clocks. The request and acknowledge pass two-flop
# synchronisers, and the address, data and read data beside them are held
# until the other side has seen the synchronised strobe.
set_max_delay 833 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
