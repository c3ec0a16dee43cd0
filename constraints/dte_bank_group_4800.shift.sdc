# Bank-group partition, scan shift, DDR5-4800 grade (the same 10 ns shift as 1.0)

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en and test_mode high, as the tester does while it shifts
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs further
# They take 10% each way instead of 5%, because they have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# Port budget of the tester
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Inputs
set data_inputs [get_ports -filter "direction == input" {cmd* launch_valid wr_* bd_req_* cfg_* rst_n scan_in*}]
set_input_delay {*}$outside -max 2500 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

# Outputs
set data_outputs [get_ports -filter "direction == output" {rd_* bd_req_ready bd_rsp_* cfg_rdata viol_* scan_out*}]
set_output_delay {*}$outside -max 2500 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
