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

# Stop on any signal net that has pins but no wire
# The global router's incremental mode routes only the nets that it holds guides for or that were
# made after its start, and leaves any other new net without a wire and without a warning.
proc stop_on_wireless_nets {} {
  set open_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend open_nets [$net getName]
    }
  }
  if {[llength $open_nets]} {
    error "[llength $open_nets] nets have no wire: [lrange $open_nets 0 9]"
  }
  puts "Every signal net has a wire"
}

# Return a net's span in um, the half perimeter of its pins
proc net_span {net} {
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]}]
  return [expr {double($span) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
