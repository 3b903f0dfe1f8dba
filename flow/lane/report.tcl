# Lane timing reports

# Report setup and hold slack at each corner in functional mode
# Test ports are held at 0 for the report, as sign-off's functional mode holds them.
proc report_corners {stage} {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" $stage $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
    report_checks -path_delay max -scenes $corner -group_path_count 5 -sort_by_slack -fields {fanout} \
      > $::build_dir/reports/${stage}_${corner}_setup.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -sort_by_slack \
      > $::build_dir/reports/${stage}_${corner}_hold.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 \
    > $::build_dir/reports/${stage}_electrical.rpt
  puts "$stage slew, capacitance and fanout violators: [sta::max_slew_violation_count],\
    [sta::max_capacitance_violation_count], [sta::max_fanout_violation_count]"
  unset_case_analysis [get_ports {test_mode scan_en}]
}

# Find the latest rising clock arrival at a pin in one corner, in ns
proc clock_arrival {pin corner} {
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $corner} {
      set arrival [expr {[$path arrival] * 1e9}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

# Report the insertion delay from the clock pin to the flops and to the bank clock pins
# The top balances its tree against these figures.
proc report_insertion_delay {stage} {
  report_worst_slack -max
  set flop_pins {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[string match sg13g2_sdf* [[[$pin instance] cell] name]]} {
      lappend flop_pins $pin
    }
  }
  set bank_pins [get_pins -hierarchical */A_CLK]
  set stream [open $::build_dir/reports/${stage}_insertion.rpt w]
  foreach corner $::corners {
    set all {}
    foreach group {flops banks} {
      set times {}
      if {$group eq "flops"} {
        foreach pin $flop_pins {
          lappend times [clock_arrival $pin $corner]
        }
      } else {
        foreach pin $bank_pins {
          set time [clock_arrival $pin $corner]
          lappend times $time
          puts $stream [format "%s %s %.3f" $corner [get_full_name $pin] $time]
        }
      }
      set times [lsort -real $times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set line [format "%s %s %s: %d pins, insertion min %.3f mean %.3f max %.3f ns" $stage $corner $group \
        [llength $times] [lindex $times 0] $mean [lindex $times end]]
      puts $line
      puts $stream $line
      lappend all {*}$times
    }
    set all [lsort -real $all]
    set line [format "%s %s: skew over flops and banks %.3f ns" $stage $corner \
      [expr {[lindex $all end] - [lindex $all 0]}]]
    puts $line
    puts $stream $line
  }
  close $stream
}
