# Lane constraints, functional mode

# Core clock
create_clock -name clk_core -period 8.6806 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan and test mode off in functional use
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drive and load at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.025 [all_outputs]

# Count port delays from the mean clock arrival at the lane's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Budgets at the lane's edge, from flat timing of the routed design
# Link inputs arrived by 1.29 ns and the configuration inputs by 2.24 ns, and the latest output was
# taken 2.86 ns after the clock, so links and configuration keep 2.5 ns in and outputs 3.0 ns.
set link_input_ns 2.5
set link_output_ns 3.0
set config_input_ns 2.5

# Right-row write and left feed
set link_inputs [get_ports {rw_valid rw_addr* rw_data* rw_last lf_valid lf_data* lf_group* lf_half lf_last res_ready}]
set_input_delay {*}$core -max $link_input_ns $link_inputs
set_input_delay {*}$core -min 0 $link_inputs

# Results and ready outputs
set link_outputs [get_ports {rw_ready lf_ready res_valid res_data* res_last}]
set_output_delay {*}$core -max $link_output_ns $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# Configuration
set config_inputs [get_ports {cfg_offset* cfg_t1* cfg_t2*}]
set_input_delay {*}$core -max $config_input_ns $config_inputs
set_input_delay {*}$core -min 0 $config_inputs

# Scan ports, which the chains of the top join in the spine
set_input_delay {*}$core -max $link_input_ns [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $link_output_ns [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Bound the asynchronous reset to its synchronizer within one core period. Its release is
# resynchronized inside the lane, so it has no hold requirement.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
