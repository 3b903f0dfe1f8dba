# Fill of the ECO's routed top

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../detail_route.tcl

# Load the routed changes
read_db $build_dir/$::env(FILL_INPUT).odb
puts "ECO: [check_antennas] nets over the antenna ratio"
stop_on_wireless_nets

# Fill the rows again
filler_placement $filler_cells
global_connect
check_placement
write_db $build_dir/$::env(FILL_OUTPUT).odb
report_stage_time $::env(FILL_OUTPUT)
