# Detailed routing with a marker count

# Route in detail on the signal layers, and report the markers left
proc route_in_detail {stage} {
  set report $::build_dir/reports/${stage}_drc.rpt
  file delete $report
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::signal_layers -]
  detailed_route -output_drc $report -droute_end_iter $::route_iterations -verbose 1
  set markers 0
  if {[file exists $report]} {
    set stream [open $report]
    set markers [regexp -all {violation type} [read $stream]]
    close $stream
  }
  puts "Detailed routing left $markers markers"
  return $markers
}
