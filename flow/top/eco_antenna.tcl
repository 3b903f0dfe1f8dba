# Antenna repair of the ECO's routed changes

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/eco_common.tcl

# Load the routed changes and count the violations
# A session with none only records that, and the stage's loop ends.
set input $::env(ANTENNA_INPUT)
read_db $build_dir/$input.odb
set violations [check_antennas]
puts "ECO: $violations nets over the antenna ratio"
if {$violations == 0} {
  set stream [open $build_dir/reports/${input}_antenna_clean.txt w]
  puts $stream "no antenna violation"
  close $stream
  exit
}

# Record the cells before the repair, whose new diodes the next routing round reaches
set stream [open $build_dir/reports/9_repair_antenna_places.txt w]
dict for {name entry} [cell_places] {
  puts $stream "$name [lindex $entry 0] [join [lindex $entry 1]]"
}
close $stream

# Insert diodes and route their nets globally
set_routing_layers -signal [join $global_route_layers -] -clock [join $global_route_layers -]
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_margin
global_route -end_incremental
write_db $build_dir/9_repair_antenna.odb
