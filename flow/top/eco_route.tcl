# Detailed routing of the ECO's patch

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../detail_route.tcl
source [file dirname [info script]]/eco_common.tcl

# Load the patched and globally routed top
# Its changed nets have global routes and no wires, and every other net keeps the release's wires.
read_db $build_dir/9_patch_place.odb

# Route the changed nets in detail
set markers [route_and_clear 9_patch 12 3]
if {$markers > 0} {
  write_db $build_dir/9_patch_markers.odb
  error "ECO: $markers routing markers remain, database in 9_patch_markers.odb"
}

# Count the antenna violations on the new wires, which the repair stage repairs
# repair_antennas crashed in a session that had removed cells while the router's record was open
# (SIGSEGV in setDiodeLoc), so the next stage repairs them in a session of its own.
puts "ECO: [check_antennas] nets over the antenna ratio, left to the repair stage"
stop_on_wireless_nets

# Fill the rows again
filler_placement $filler_cells
global_connect
check_placement
write_db $build_dir/9_patch.odb
report_stage_time 9_patch
