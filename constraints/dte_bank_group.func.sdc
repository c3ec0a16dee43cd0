# Bank-group partition, functional mode

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# The SRAMs have a typical view only, so they take 10% each way instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# Port budget
# Every input is launched by a spine register of the top and every output is
# caught by a column merge register in the spine, both beside this edge. The
# top's share of such a path is about 70 ps of clock-to-output, up to 100 um
# of buffered wire across the spine (about 120 ps) and the 100 ps of skew
# allowed between the two levels, which is 290 ps. Rounded up to 400 ps, it
# leaves 909 - 27 - 400 = 482 ps inside the partition for the port register
# beside the pin. The scan ports take the same budget in this mode, which
# costs nothing and needs no exception.
set port_budget 400
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Partition inputs
set data_inputs [get_ports -filter "direction == input" {cmd* launch_valid wr_* bd_req_* cfg_* rst_n scan_in*}]
set_input_delay {*}$outside -max $port_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

# Partition outputs
set data_outputs [get_ports -filter "direction == output" {rd_* bd_req_ready bd_rsp_* cfg_rdata viol_* scan_out*}]
set_output_delay {*}$outside -max $port_budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
