# Timing repair of the ECO on its extracted wires

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/../detail_route.tcl
source [file dirname [info script]]/../resize.tcl
source [file dirname [info script]]/blocks.tcl
source [file dirname [info script]]/eco_common.tcl

# Load the routed top with its extracted parasitics
# The repair stage reads the routed patch, and the fix stage the repaired top.
set repair_input $::env(REPAIR_INPUT)
set repair_stage $::env(REPAIR_STAGE)
read_db $build_dir/$repair_input.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_eco_rc
set_dont_use $dont_use_cells

# Load the global routes, then read the extracted parasitics over their estimate
# Repair builds its buffer trees on the global routes, and an incremental route started before any
# estimate holds only the routes of the nets that it routes again. Stored guides of routed nets still
# miss pins, and repair stopped on eleven such nets (RSZ-0074), each then kept as it was.
remove_fillers
set_global_route_layers
estimate_parasitics -global_routing
foreach corner $corners {
  read_spef -corner $corner $build_dir/${repair_input}_$corner.spef
}
report_corners ${repair_stage}_before
set block [ord::get_db_block]
set start_cells [read_start_cells $build_dir/reports/9_patch_start_cells.txt]
set patch_cells [cell_places]

# Start the global router's record of changed nets
global_route -start_incremental

# Repair setup and hold of the patch's paths on the extracted wires
# The margins are the release's ECO margins. Kept cells on the failing paths may be resized.
set kept [keep_outside_patch $start_cells [cells_on_failing_paths $eco_setup_margin]]
repair_with_attempts [list repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_pin_swap \
  -skip_gate_cloning -skip_buffer_removal]
set emptied_nets [remove_buffer_chains $start_cells]
report_corners ${repair_stage}_setup
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent -skip_pin_swap \
  -skip_gate_cloning -skip_buffer_removal
release_kept $kept

# Upsize the drivers of the extracted slew and load violators, as the release's fix stage does
set violators [upsize_report_drivers $build_dir/reports/${repair_stage}_before_electrical.rpt]
puts "ECO: upsized [llength $violators] drivers of pins over their slew or load limit"
set moved [legalize_repair $start_cells $patch_cells 1]
report_corners ${repair_stage}_sized

# Unroute the nets of every cell that the repair added, resized or moved, and route them globally
# The routing rounds that follow reach the cells changed since the recorded places.
set eco_cell_places $patch_cells
unroute_changed_cells $start_cells
global_route -end_incremental -congestion_report_file $build_dir/reports/${repair_stage}_congestion.rpt
foreach net $emptied_nets {
  odb::dbNet_destroy $net
}
write_cell_places $build_dir/reports/${repair_stage}_places.txt $patch_cells
write_db $build_dir/${repair_stage}_place.odb
report_stage_time ${repair_stage}_place
