# Timing repair of the ECO on its extracted wires

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/../detail_route.tcl
source [file dirname [info script]]/blocks.tcl
source [file dirname [info script]]/eco_common.tcl

# Load the patched top with its extracted parasitics
read_db $build_dir/9_patch.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells
foreach corner $corners {
  read_spef -corner $corner $build_dir/9_patch_$corner.spef
}
report_corners 9_repair_before
set block [ord::get_db_block]
set start_cells [read_start_cells $build_dir/reports/9_patch_start_cells.txt]
set patch_cells [cell_places]

# Start the global router's record of changed nets
remove_fillers
set_routing_layers -signal [join $global_route_layers -] -clock [join $global_route_layers -]
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Repair setup and hold of the patch's paths on the extracted wires
# The placement's estimate put the patch's worst path at -0.23 ns, and the routed wires at -2.1 ns.
# The margins are the release's ECO margins.
set kept [keep_outside_patch $start_cells]
repair_with_attempts [list repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_pin_swap \
  -skip_gate_cloning -skip_buffer_removal]
report_corners 9_repair_setup
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent -skip_pin_swap \
  -skip_gate_cloning -skip_buffer_removal
release_kept $kept
set moved [legalize_repair $start_cells]
report_corners 9_repair_sized

# Unroute the nets of every cell that the repair added, resized or moved, and route them globally
# The routing rounds that follow reach the cells changed since the recorded places.
set eco_cell_places $patch_cells
unroute_changed_cells $start_cells
global_route -end_incremental -congestion_report_file $build_dir/reports/9_repair_congestion.rpt
write_cell_places $build_dir/reports/9_repair_places.txt $patch_cells
write_db $build_dir/9_repair_place.odb
report_stage_time 9_repair_place
