# Lane scan stitching

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../scan_stitch.tcl

# Load the placed block, the constraints and the wire model
read_db $build_dir/5_place.odb
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Find the clock root of every scan flop
set flops [scan_flops]
set roots {}
foreach flop $flops {
  dict set roots $flop [clock_root [$flop findITerm CLK]]
}
puts "Scan flops [llength $flops], clock roots: [lsort -unique [dict values $roots]]"

# Order the flops by location and cut four chains
set chain_count 4
set pieces [domain_pieces $flops $roots clk $chain_count]

# Stitch each chain from its scan input to its scan output
set scan_en_net [port_inner_net scan_en]
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [stitch_chain chain$k [buffered_port_net scan_in\[$k\]] $scan_en_net [lindex $pieces $k] $roots clk]
  drive_port scan_out\[$k\] [dict get $chain end_net]
  lappend chains $chain
  puts "Chain $k: [dict get $chain length] flops, [dict get $chain latches] lockup latches,\
    [dict get $chain wire] um between flops"
}
write_chains $build_dir/scan_chains.txt $chains
global_connect

# Buffer the scan enable and the new loads, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
report_stage_time stitch_repair_design

# Report setup in functional mode, then with both test ports free as the flow constrains them
set_case_analysis 0 [get_ports {test_mode scan_en}]
puts "== 5_stitch timing, slow corner, func mode"
report_worst_slack -max
report_tns -max
unset_case_analysis [get_ports {test_mode scan_en}]
puts "== 5_stitch timing, slow corner, test ports free"
report_worst_slack -max
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/5_stitch_electrical.rpt
puts "Slew, capacitance and fanout violators: [sta::max_slew_violation_count],\
  [sta::max_capacitance_violation_count], [sta::max_fanout_violation_count]"
report_design_area

write_db $build_dir/5_stitch.odb
report_stage_time stitch
