# Lane clock tree

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/../clock_delay.tcl

# Load the stitched lane, the constraints and the wire model
read_db $build_dir/5_stitch.odb
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the bank column and the capture channels between its bank pairs
# The banks' Metal2 pin obstructions and Metal4 supply pins leave no vertical track over the column,
# so a net that joins both channels detours east around it, far beyond its straight-line estimate.
# Every tree net below stays in one region: a channel, or the rows east of the column.
set banks [lsort -real -index 1 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}]]
set column_east [expr {[tcl::mathfunc::max {*}[lmap bank $banks {lindex $bank 0}]] + $bank_halo}]
set channels [dict create]
foreach lower [lrange $banks 0 end-1] upper [lrange $banks 1 end] {
  if {[lindex $upper 1] - [lindex $lower 2] > $capture_channel / 2} {
    dict set channels channel[dict size $channels] [list [lindex $lower 2] [lindex $upper 1]]
  }
}
puts [format "Bank column east edge %.2f um, channels %s" $column_east $channels]

# Name the region of a point
# Bank clock pins lie on the channel edges, so the channels reach a little into the banks.
proc region_of {x y} {
  if {$x < $::column_east} {
    dict for {channel span} $::channels {
      lassign $span low high
      if {$y > $low - 1.0 && $y < $high + 1.0} {
        return $channel
      }
    }
  }
  return east
}

# Find a pin's position in microns
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# List a net's loads, each with its position and region
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [pin_point $iterm] x y
      lappend loads [list $iterm $x $y [region_of $x $y]]
    }
  }
  return $loads
}

# Add a clock buffer at a point, its input on a net, and return its output net
proc add_buffer {master x y input_net {prefix clkbuf_lane}} {
  set name ${prefix}_[incr ::buffer_count]
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $::block clknet_lane_$::buffer_count]
  $output_net setSigType CLOCK
  [$inst findITerm X] connect $output_net
  return $output_net
}
set buffer_count 0

# Find the centre of loads
proc centre_of {loads} {
  set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / [llength $loads]}]
  return [list $x $y]
}

# Move loads onto the output of a new buffer, at their centre unless a point is given
proc drive_loads {master loads input_net {point {}}} {
  if {![llength $point]} {
    set point [centre_of $loads]
  }
  set net [add_buffer $master {*}$point $input_net]
  foreach load $loads {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $net
  }
  return $net
}

# Split loads into clusters of at most size loads within a diameter, halving along the longer side
# A split by count keeps whole clusters on one side, so that every cluster but the last is full.
proc split_loads {loads size diameter} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $loads]
  if {$count == 1 || ($count <= $size && max($width, $height) <= $diameter)} {
    return [list $loads]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  if {$count > $size} {
    set half [expr {(($count + $size - 1) / $size + 1) / 2 * $size}]
  } else {
    set half [expr {$count / 2}]
  }
  return [concat [split_loads [lrange $sorted 0 $half-1] $size $diameter] \
    [split_loads [lrange $sorted $half end] $size $diameter]]
}

# Build a net's tree from its loads up, one level of clusters at a time, each cluster in one region
# The first level gathers loads within a given diameter, the levels above within the branch diameter.
# A level that forms no cluster tries again with twice its diameter.
proc build_tree {net diameter {limit 0}} {
  if {!$limit} {
    set limit $::cts_cluster_size
  }
  set level 0
  while {[llength [set loads [net_loads $net]]] > $limit} {
    set regions [dict create]
    foreach load $loads {
      dict lappend regions [lindex $load 3] $load
    }
    set added 0
    dict for {region members} $regions {
      foreach cluster [split_loads $members $::cts_cluster_size $diameter] {
        if {[llength $cluster] > 1} {
          drive_loads $::cts_buffer $cluster $net
          incr added
        }
      }
    }
    puts [format "Clock net %s level %d: %d loads, %d buffers" [$net getName] $level [llength $loads] $added]
    set diameter [expr {$added ? $::cts_branch_diameter : 2 * $diameter}]
    incr level
  }
  feed_channels $net
}

# Give each channel its own tap at the channel mouth where one net reaches into both channels
proc feed_channels {net} {
  set reached [dict create]
  foreach load [net_loads $net] {
    if {[lindex $load 3] ne "east"} {
      dict lappend reached [lindex $load 3] $load
    }
  }
  if {[dict size $reached] < 2} {
    return
  }
  dict for {region members} $reached {
    lassign [dict get $::channels $region] low high
    set tap [add_buffer $::cts_root_buffer [expr {$::column_east + 3.0}] [expr {($low + $high) / 2}] $net]
    foreach load $members {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $tap
    }
    puts [format "Clock net %s: tap for %s with %d loads" [$net getName] $region [llength $members]]
  }
}

# Find the corners of a route between two points that keeps its vertical run east of the column
proc route_corners {x0 y0 x1 y1} {
  set corners [list [list $x0 $y0]]
  set start [region_of $x0 $y0]
  set end [region_of $x1 $y1]
  if {$start ne $end && $start ne "east"} {
    set x0 [expr {$::column_east + 3.0}]
    lappend corners [list $x0 $y0]
  }
  if {$end ne "east" && $start ne $end} {
    lappend corners [list $x0 $y1]
  } else {
    lappend corners [list $x1 $y0]
  }
  lappend corners [list $x1 $y1]
  return $corners
}

# Find the point at a distance along a route
proc route_point {corners distance} {
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length && $length > 0} {
      set share [expr {$distance / $length}]
      return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    }
    set distance [expr {$distance - $length}]
  }
  return [lindex $corners end]
}

# Repeat each load of a net that lies beyond the buffer distance from its driver
# Each such load gets its own run of buffers at equal steps along its route.
proc repeat_long_loads {net} {
  lassign [pin_point [$net getFirstOutput]] x0 y0
  foreach load [net_loads $net] {
    lassign $load iterm x1 y1
    set corners [route_corners $x0 $y0 $x1 $y1]
    set length 0.0
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
      set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set count [expr {int(ceil($length / $::cts_buffer_distance)) - 1}]
    if {$count < 1} {
      continue
    }
    $iterm disconnect
    set run $net
    for {set k 1} {$k <= $count} {incr k} {
      set run [add_buffer $::cts_buffer {*}[route_point $corners [expr {$length * $k / ($count + 1)}]] $run]
    }
    $iterm connect $run
    incr ::repeater_count $count
  }
}
set repeater_count 0

# Collect the clock gates and the sinks of the clock pin
set clock_net [[$block findBTerm clk] getNet]
set gates {}
set sinks {}
foreach load [net_loads $clock_net] {
  if {[[[[lindex $load 0] getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates [[lindex $load 0] getInst]
  } else {
    lappend sinks $load
  }
}
puts "Clock pin: [llength $gates] clock gates, [llength $sinks] registers and banks"

# Place each clock gate at the centre of its registers in their main region, and build its tree
# The gate drives one root buffer beside it, which drives the regions' branches.
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads [net_loads $gated_net]
  set regions [dict create]
  foreach load $loads {
    dict lappend regions [lindex $load 3] $load
  }
  set main [lindex [lsort -integer -decreasing -index 1 [lmap {region members} $regions {
    list $region [llength $members]
  }]] 0 0]
  lassign [centre_of [dict get $regions $main]] x y
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  build_tree [drive_loads $cts_root_buffer $loads $gated_net [list $x $y]] $cts_cluster_diameter
}

# Put the root buffer beside the clock pin, and the head of the sinks' branch beside it
# The gated registers sit a gate and a root buffer deeper, so the sinks' branch is the one that is
# delayed to meet them.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_point [list [expr {$column_east + 3.0}] [expr {[$pin_box yMin] / double($dbu) - 8.0}]]
set root_net [drive_loads $cts_root_buffer [net_loads $clock_net] $clock_net $root_point]
set sink_net [drive_loads $cts_root_buffer $sinks $root_net $root_point]

# Build the clock gates' tree below the root, leaving the root one load for the sinks' branch
set sink_head [[$sink_net getFirstOutput] getInst]
[$sink_head findITerm A] disconnect
build_tree $root_net $cts_branch_diameter [expr {$cts_cluster_size - 1}]
[$sink_head findITerm A] connect $root_net

# Build the sinks' tree
build_tree $sink_net $cts_cluster_diameter
puts "Built the clock tree with $buffer_count buffers"

# Repeat every long connection of the tree
foreach net [lsearch -all -inline -glob [lmap net [$block getNets] {$net getName}] clknet_lane_*] {
  repeat_long_loads [$block findNet $net]
}
puts "Added $repeater_count repeaters"
global_connect
detailed_placement
check_placement
report_stage_time cts_tree

# Map the sinks' pins to their timing pins
set_propagated_clock [all_clocks]
set sink_pins [dict create]
foreach pin [concat [sta::all_registers -clock_pins] [get_pins -hierarchical */A_CLK]] {
  dict set sink_pins [lindex [sta::sta_to_db_pin $pin] 0] $pin
}

# Find the latest slow-corner arrival at the sinks below a pin
proc latest_below {iterm} {
  if {[dict exists $::sink_pins $iterm]} {
    return [clock_arrival [dict get $::sink_pins $iterm] slow]
  }
  set inst [$iterm getInst]
  set name [$inst getName]
  if {![info exists ::latest($name)]} {
    set ::latest($name) [tcl::mathfunc::max {*}[lmap load [net_loads [[$inst getFirstOutput] getNet]] {
      latest_below [lindex $load 0]
    }]]
  }
  return $::latest($name)
}

# Delay a pin by a chain of buffers placed at it
proc add_delay {iterm count} {
  lassign [pin_point $iterm] x y
  set net [$iterm getNet]
  $iterm disconnect
  for {set k 0} {$k < $count} {incr k} {
    set net [add_buffer $::cts_delay_buffer $x $y $net clkdelay_lane]
  }
  $iterm connect $net
  incr ::delays_added $count
}

# Bring the latest sink below each load of a net to the target, from the root down
# A load's padding shifts everything below it, so its branches aim that much lower. A branch is
# padded from 0.6 of a step short of the target and unpadded from 0.4 of a step beyond it, since a
# buffer at the end of a chain often takes a little more than a step.
proc balance_below {net target} {
  foreach load [net_loads $net] {
    set iterm [lindex $load 0]
    set steps [expr {($target - [latest_below $iterm]) / $::cts_delay_step}]
    set count [expr {$steps > 0 ? int(floor($steps + 0.4)) : -int(floor(0.6 - $steps))}]
    if {$count > 0} {
      add_delay $iterm $count
    } elseif {$count < 0} {
      set count [expr {-[remove_delay $iterm [expr {-$count}] clkdelay_lane_ delays_removed]}]
    }
    if {![dict exists $::sink_pins $iterm]} {
      balance_below [[[$iterm getInst] getFirstOutput] getNet] [expr {$target - $count * $::cts_delay_step}]
    }
  }
}

# Route the lane globally, so that balancing sees the routed clock wires
# Placement estimates miss the detours around the bank column and the layers that long runs take.
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route
estimate_parasitics -global_routing

# Balance the tree at the slow corner on the routed wires, aiming all branches at the latest sink
# Each pass pads or unpads branches by whole delay buffers, then routes the whole lane again.
# Balanced on incremental routes instead, the channels' branches came out up to 0.15 ns early on
# a full route of the same tree.
sta::worst_slack_cmd max
set target [latest_below [lindex [net_loads $clock_net] 0 0]]
for {set pass 1} {$pass <= $cts_balance_passes} {incr pass} {
  array unset latest
  set delays_added 0
  set delays_removed 0
  balance_below $root_net $target
  global_connect
  detailed_placement
  global_route
  estimate_parasitics -global_routing
  sta::worst_slack_cmd max
  array unset latest
  puts [format "Balance pass %d: target %.3f ns, latest sink %.3f ns, %d delay buffers added, %d removed" \
    $pass $target [latest_below [lindex [net_loads $clock_net] 0 0]] $delays_added $delays_removed]
}
check_placement
report_insertion_delay 6_cts_tree
report_stage_time cts_balance

# Count the port budgets from the built tree
# The SDC takes its port delays from the mean clock arrival at the registers once the tree exists.
set ::clock_tree_built 1
source $sdc_file
estimate_parasitics -placement

# Report the tree
report_clock_skew -setup
report_clock_skew -hold
report_clock_min_period

# Repair slew and load, then setup and hold at both corners
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
optimize_mirroring
check_placement
report_stage_time cts_repair

# Report timing at each corner, and the insertion delay
estimate_parasitics -placement
report_corners 6_cts
report_insertion_delay 6_cts
report_design_area

write_db $build_dir/6_cts.odb
report_stage_time cts
