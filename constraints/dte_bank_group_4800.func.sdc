# Bank-group partition, functional mode, DDR5-4800 grade (clk at 833 ps)

# Core clock
create_clock -name clk -period 833 [get_ports clk]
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

# Derate the SRAMs further
# They take 10% each way instead of 5%, because they have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# Port budgets
# Each group's share outside comes from flat timing of the grade's fourth
# layout at SS, worst of the eight placements: the top's need rounded up to
# 1 ps, plus the 30 ps margin of release 1.0's budgets, plus half of what the
# partition's own slack would keep beyond that. An input needs its latest
# arrival at the pin after the reference register's clock, and an output the
# time from the pin to the capturing register with its setup. The partition
# keeps the rest of 806 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Command lanes
set command_inputs [get_ports -filter "direction == input" cmd*]
set_input_delay {*}$outside -max 541 $command_inputs
set_input_delay {*}$outside -min 0 $command_inputs

# Read launch
set launch_input [get_ports launch_valid]
set_input_delay {*}$outside -max 530 $launch_input
set_input_delay {*}$outside -min 0 $launch_input

# Write data
set write_inputs [get_ports -filter "direction == input" wr_*]
set_input_delay {*}$outside -max 553 $write_inputs
set_input_delay {*}$outside -min 0 $write_inputs

# Backdoor requests
set backdoor_inputs [get_ports -filter "direction == input" bd_req_*]
set_input_delay {*}$outside -max 582 $backdoor_inputs
set_input_delay {*}$outside -min 0 $backdoor_inputs

# Configuration writes
set config_inputs [get_ports -filter "direction == input" cfg_*]
set_input_delay {*}$outside -max 555 $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs

# Reset
set reset_input [get_ports rst_n]
set_input_delay {*}$outside -max 508 $reset_input
set_input_delay {*}$outside -min 0 $reset_input

# Read data
set read_outputs [get_ports -filter "direction == output" rd_*]
set_output_delay {*}$outside -max 532 $read_outputs
set_output_delay {*}$outside -min 0 $read_outputs

# Backdoor ready
set ready_output [get_ports bd_req_ready]
set_output_delay {*}$outside -max 594 $ready_output
set_output_delay {*}$outside -min 0 $ready_output

# Backdoor responses
set response_outputs [get_ports -filter "direction == output" bd_rsp_*]
set_output_delay {*}$outside -max 676 $response_outputs
set_output_delay {*}$outside -min 0 $response_outputs

# Configuration reads
set config_outputs [get_ports -filter "direction == output" cfg_rdata*]
set_output_delay {*}$outside -max 676 $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

# Violations
set violation_outputs [get_ports -filter "direction == output" viol_*]
set_output_delay {*}$outside -max 699 $violation_outputs
set_output_delay {*}$outside -min 0 $violation_outputs

# Scan ports
# Budget them from their own need in the same way, although they carry no
# data in this mode.
set scan_inputs [get_ports -filter "direction == input" scan_in*]
set_input_delay {*}$outside -max 529 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set scan_outputs [get_ports -filter "direction == output" scan_out*]
set_output_delay {*}$outside -max 636 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
