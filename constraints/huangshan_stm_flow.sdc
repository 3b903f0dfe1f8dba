# Top constraints for placement and repair

# Read the functional constraints, leaving the scan ports to the last step
set ::scan_ports_on_scan_clock 1
source [file join [file dirname [info script]] huangshan_stm.sdc]

# Free the test ports, so that placement, clock-tree and hold repair see the shift paths as well as
# the functional ones. Sign-off reads the two mode files instead, which hold these ports by case analysis.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# Keep the functional and scan clocks apart behind the clock muxes, where only one of them passes
set_clock_groups -logically_exclusive -group {clk_core clk_core_out} -group clk_scan
set_clock_groups -logically_exclusive -group clk_ctrl -group clk_scan

# Time the freed test ports as in shift, against the scan clock
set scan [at_mean_arrival clk_scan]
set test_ports [get_ports {scan_en test_mode}]
set_input_delay {*}$scan -max 10.0 $test_ports
set_input_delay {*}$scan -min 0 $test_ports

# Leave hold room for the mean that flat timing takes
# Flat timing counts port delays from the mean clock arrival over the registers of both levels, and
# the lanes' registers, which the top sees only as views, move that mean 38 ps earlier than the top's
# own in shift at the fast corner (Flat timing across both levels, section Shift-mode hold at the fast
# corner). The earliest arrival of the shift inputs below therefore counts from 50 ps before the top's
# mean. Sign-off keeps the mode files' minimum of zero.
set flat_hold_allowance 0.05

# Time the scan ports as in shift, against the scan clock
# Against the core clock, a chain whose first flop is in the control domain reads as a core-to-control
# crossing under its 8.68 ns bound, which shift never has to meet.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$scan -max 10.0 $scan_inputs
set_input_delay {*}$scan -min -$flat_hold_allowance $scan_inputs
set_output_delay {*}$scan -max 10.0 $scan_outputs
set_output_delay {*}$scan -min 0 $scan_outputs

# Time the scan outputs in functional use as well
# The chains end in the lanes, and in functional mode the specification holds the scan outputs to
# half the core period. Against the scan clock alone, repair left lane 3's chain end 0.31 ns late.
set_output_delay {*}$core -max 4.3403 -add_delay $scan_outputs

# Time the resets' release as in shift, against the scan clock
# In test mode each reset port reaches its flops directly, so its release meets a removal check
# there. The functional file cuts hold from these ports, which hid that check from hold repair. A
# clocked input delay also ends the unclocked start that the functional maximum delay bounds, so an
# unclocked maximum of zero keeps it.
set reset_ports [get_ports {ctrl_rst_n core_rst_n}]
unset_path_exceptions -hold -from $reset_ports
set_input_delay -max 0 $reset_ports
set_input_delay {*}$scan -min -$flat_hold_allowance -add_delay $reset_ports

# Time the other inputs' hold as in shift, against the scan clock
# Their functional delays count from the core or control clock, which the clock groups keep apart
# from the registers that the scan clock reaches.
set shift_inputs [get_ports {cam_* m_axis_tready reg_req reg_wr reg_addr* reg_wdata*}]
set_input_delay {*}$scan -min -$flat_hold_allowance -add_delay $shift_inputs
