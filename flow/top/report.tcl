# Top timing reports

# Take report_corners from the lane's reports
source [file dirname [info script]]/../lane/report.tcl

# Find a pin's clock arrival in ns, the late one at the slow corner and the early one at the fast
# With both corners loaded, the pin's latest arrival is the slow corner's and its earliest the fast one's.
proc clock_time {pin corner} {
  if {$corner eq "slow"} {
    return [get_property $pin arrival_max_rise]
  }
  return [get_property $pin arrival_min_rise]
}

# Read the lane's insertion at each corner from its clock tree report
# Returns a dict of corner to {min mean max} over the lane's flops and bank clock pins.
proc lane_insertion {report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set result [dict create]
  foreach corner {slow fast} {
    set pattern "\\S+ $corner (flops|banks): \\d+ pins, insertion min (\\S+) mean (\\S+) max (\\S+) ns"
    set low ""
    set high ""
    set mean ""
    foreach {line group min average max} [regexp -all -inline $pattern $text] {
      set low [expr {$low eq "" ? $min : min($low, $min)}]
      set high [expr {$high eq "" ? $max : max($high, $max)}]
      if {$group eq "flops"} {
        set mean $average
      }
    }
    if {$mean eq ""} {
      error "no $corner insertion in $report"
    }
    dict set result $corner [list $low $mean $high]
  }
  return $result
}

# Sort the core clock's sinks into top flops, staging SRAM pins and lane clock pins
proc core_sinks {} {
  set sinks [dict create flops {} srams {} lanes {}]
  foreach pin [get_pins -quiet [all_registers -clock_pins -clock clk_core]] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    switch -glob -- $master {
      stm_lane {dict lappend sinks lanes $pin}
      RM_IHPSG13* {dict lappend sinks srams $pin}
      default {dict lappend sinks flops $pin}
    }
  }
  return $sinks
}

# Find the least, mean and greatest clock arrival over pins in one corner
proc arrival_spread {pins corner} {
  set times {}
  foreach pin $pins {
    lappend times [clock_time $pin $corner]
  }
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [lindex $times 0] $mean [lindex $times end] [llength $times]]
}

# Report insertion and skew of the core clock across both levels
# A lane's registers see the arrival at its clk pin plus the lane's own insertion.
proc report_top_insertion {stage lane_report} {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  set lane_tree [lane_insertion $lane_report]
  set sinks [core_sinks]
  set stream [open $::build_dir/reports/${stage}_insertion.rpt w]
  foreach corner $::corners {
    lassign [dict get $lane_tree $corner] lane_min lane_mean lane_max
    set lows {}
    set highs {}
    foreach group {flops srams} {
      lassign [arrival_spread [dict get $sinks $group] $corner] low mean high count
      set line [format "%s %s top %s: %d pins, insertion min %.3f mean %.3f max %.3f ns" \
        $stage $corner $group $count $low $mean $high]
      puts $line
      puts $stream $line
      lappend lows $low
      lappend highs $high
    }
    foreach pin [dict get $sinks lanes] {
      set time [clock_time $pin $corner]
      set line [format "%s %s %s: pin %.3f ns, lane registers %.3f to %.3f ns, mean %.3f ns" \
        $stage $corner [get_full_name $pin] $time [expr {$time + $lane_min}] [expr {$time + $lane_max}] \
        [expr {$time + $lane_mean}]]
      puts $line
      puts $stream $line
      lappend lows [expr {$time + $lane_min}]
      lappend highs [expr {$time + $lane_max}]
    }
    set low [tcl::mathfunc::min {*}$lows]
    set high [tcl::mathfunc::max {*}$highs]
    set line [format "%s %s across both levels: insertion %.3f to %.3f ns, skew %.3f ns" \
      $stage $corner $low $high [expr {$high - $low}]]
    puts $line
    puts $stream $line
  }
  close $stream
  unset_case_analysis [get_ports {test_mode scan_en}]
}
