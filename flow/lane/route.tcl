# Lane routing

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/../detail_route.tcl

# Load the clock tree, the constraints with the built tree and the wire model
read_db $build_dir/6_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Route globally on Metal2 to Metal5 with the derated layers
# The route stops here on any overflow, since detailed routing would not close it.
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/reports/7_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 7_global_route
report_stage_time global_route

# Repair slew, load and timing on the routed wires, and reroute what changed
# Global-route wires read nets that detour round the bank column up to 45% below their extracted
# load, so slew and load are repaired with wide margins. Capture registers' nets that this left
# under 180 fF read up to 340 fF extracted (limit 300 fF), so load has the wider margin.
set repair_slew_margin 40
set repair_cap_margin 60
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/7_route_congestion_repair.rpt
estimate_parasitics -global_routing
report_corners 7_global_repair
report_stage_time global_repair

# Repair antennas with diodes and reroute the changed nets
repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
check_antennas
report_stage_time antennas

# Route in detail
# The router stops after a set number of iterations: on this lane the markers stayed between 14
# and 34 from the 12th iteration to the 46th, at up to 5 minutes an iteration.
route_in_detail 7_route
check_antennas
report_stage_time detailed_route

# Fill the empty sites without decap
# Decap cells break the kit's rule M1.b beside routed Metal1, so only plain fill is used.
filler_placement $filler_cells
global_connect
check_placement

write_db $build_dir/7_route.odb
report_stage_time route
