# Lane constraints for placement and repair

# Read the functional constraints
source [file join [file dirname [info script]] stm_lane.sdc]

# Free the test ports, so that placement, clock-tree and hold repair see the shift paths as well as
# the functional ones. Sign-off reads the two mode files instead, which hold these ports by case analysis.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# Time the freed test ports like the link inputs
set test_ports [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max $link_input_ns $test_ports
set_input_delay {*}$core -min 0 $test_ports
