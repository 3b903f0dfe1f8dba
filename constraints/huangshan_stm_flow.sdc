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
set test_ports [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival clk_scan] -max 10.0 $test_ports
set_input_delay {*}[at_mean_arrival clk_scan] -min 0 $test_ports

# Time the scan ports as in shift, against the scan clock
# Against the core clock, a chain whose first flop is in the control domain reads as a core-to-control
# crossing under its 8.68 ns bound, which shift never has to meet.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}[at_mean_arrival clk_scan] -max 10.0 $scan_inputs
set_input_delay {*}[at_mean_arrival clk_scan] -min 0 $scan_inputs
set_output_delay {*}[at_mean_arrival clk_scan] -max 10.0 $scan_outputs
set_output_delay {*}[at_mean_arrival clk_scan] -min 0 $scan_outputs
