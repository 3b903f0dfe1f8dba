# Top constraints, functional mode

# Core clock. It is created on the PLL's output pin because the PLL is a black box without an arc from REF.
create_clock -name clk_core -period 8.6806 [get_pins u_pll/CLKOUT]

# Control, reference and scan clocks
create_clock -name clk_ctrl -period 20.0 [get_ports ctrl_clk]
create_clock -name clk_ref -period 34.7223 [get_ports ref_clk]
create_clock -name clk_scan -period 40.0 [get_ports scan_clk]

# Forwarded core clock. The port carries the clock itself, so it gets a generated clock and no output delay.
# The specification's budget for other ports applies to data, and the edge that leaves here is bounded by
# the clock tree's insertion and skew limits instead.
create_generated_clock -name clk_core_out -source [get_pins u_pll/CLKOUT] -divide_by 1 [get_ports clk_core_out]

# Uncertainty, which covers the PLL's jitter
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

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

# Count port delays from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set control [at_mean_arrival clk_ctrl]

# Camera inputs
set camera_inputs [get_ports {cam_l_* cam_r_*}]
set_input_delay {*}$core -max 3.5 $camera_inputs
set_input_delay {*}$core -min 0 $camera_inputs

# Result stream
set stream_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$core -max 4.3 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs
set_input_delay {*}$core -max 4.3 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# Scan ports at half the core period, the clock of the chains' registers in functional use
# The flow's constraints time these ports against the scan clock instead, and OpenSTA cannot
# replace a delay with a reference pin, so they skip this step.
if {![info exists ::scan_ports_on_scan_clock]} {
  set_input_delay {*}$core -max 4.3403 [get_ports scan_in*]
  set_input_delay {*}$core -min 0 [get_ports scan_in*]
  set_output_delay {*}$core -max 4.3403 [get_ports scan_out*]
  set_output_delay {*}$core -min 0 [get_ports scan_out*]
}

# Register port
set register_inputs [get_ports {reg_req reg_wr reg_addr* reg_wdata*}]
set_input_delay {*}$control -max 9.0 $register_inputs
set_input_delay {*}$control -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$control -max 9.0 $register_outputs
set_output_delay {*}$control -min 0 $register_outputs

# Bound every path between the control and core domains within one core period. The two clocks are
# asynchronous, and each such path ends at a synchronizer's first stage, at configuration registers
# that load only after the request toggle has been synchronized, or at a reset synchronizer that the
# other domain's reset clears. None of them has a hold requirement.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_ctrl] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ctrl] -to [get_clocks clk_core]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ctrl]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ctrl]

# Bound the asynchronous resets to their synchronizers. Their release is resynchronized, so they
# have no hold requirement.
set reset_ports [get_ports {ctrl_rst_n core_rst_n}]
set_max_delay 8.68 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Bound the PLL's lock output, which is asynchronous to every clock, to its synchronizer and to
# the core's reset synchronizer
set_max_delay 8.68 -ignore_clock_latency -from [get_pins u_pll/LOCK]
set_false_path -hold -from [get_pins u_pll/LOCK]
