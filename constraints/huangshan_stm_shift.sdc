# Top constraints, scan shift mode

# Core clock. It is created on the PLL's output pin because the PLL is a black box without an arc
# from REF. In shift the PLL is held in reset and the clock muxes pass the scan clock instead.
create_clock -name clk_core -period 8.6806 [get_pins u_pll/CLKOUT]

# Control, reference and scan clocks
create_clock -name clk_ctrl -period 20.0 [get_ports ctrl_clk]
create_clock -name clk_ref -period 34.7223 [get_ports ref_clk]
create_clock -name clk_scan -period 40.0 [get_ports scan_clk]

# Forwarded core clock, which carries the scan clock in test mode. The port carries a clock, so it
# gets a generated clock and no output delay.
create_generated_clock -name clk_core_out -source [get_ports scan_clk] -master_clock clk_scan -divide_by 1 [get_ports clk_core_out]

# Uncertainty
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Hold the block in test mode with the chains shifting
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drive and load at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.025 [all_outputs]

# Count port delays from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival clk_scan]

# Hold every port to 10 ns each way. The resets are timed too, because in test mode they reach
# every flop directly.
set shift_inputs [get_ports {cam_* m_axis_tready reg_req reg_wr reg_addr* reg_wdata* ctrl_rst_n core_rst_n scan_in*}]
set_input_delay {*}$scan -max 10.0 $shift_inputs
set_input_delay {*}$scan -min 0 $shift_inputs
set shift_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser reg_ack reg_rdata* scan_out*}]
set_output_delay {*}$scan -max 10.0 $shift_outputs
set_output_delay {*}$scan -min 0 $shift_outputs

# Bound the PLL's lock output, which is asynchronous to every clock. In test mode the PLL is held in
# reset and lock is ignored, but its synchronizer still samples it. Both of its loads run on the scan
# clock here, and an unclocked start has no hold check to cut.
set_max_delay 8.68 -ignore_clock_latency -from [get_pins u_pll/LOCK]
