# Lane constraints, scan shift mode

# Scan clock on the lane's clock port
create_clock -name clk_scan -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Hold the lane in test mode with the chains shifting
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drive and load at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.025 [all_outputs]

# Count port delays from the mean clock arrival at the lane's registers
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival clk_scan]

# Hold every port to 10 ns each way, as the top does in shift. The reset port is timed too,
# because in test mode it reaches every flop directly.
set shift_inputs [get_ports {rst_n rw_valid rw_addr* rw_data* rw_last lf_valid lf_data* lf_group* lf_half lf_last res_ready cfg_* scan_in*}]
set_input_delay {*}$scan -max 10.0 $shift_inputs
set_input_delay {*}$scan -min 0 $shift_inputs
set_output_delay {*}$scan -max 10.0 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]
