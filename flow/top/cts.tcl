# Top clock tree

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/../clock_delay.tcl
source [file dirname [info script]]/../ties.tcl

set step $::env(CTS_STEP)

# Load the placed top, or the built tree, the constraints and the wire model
# The trunk's long nets are estimated on the layer that they are meant to take.
if {$step eq "tree"} {
  read_db $::env(CTS_INPUT)
} else {
  read_db $build_dir/6_1_cts_tree.odb
}
read_sdc $sdc_file
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Add a buffer at a point, its input on a net
proc add_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round(round($x / 0.48) * 0.48 * $dbu)}] [expr {round(round($y / 3.78) * 3.78 * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm X] connect $output_net
  return $output_net
}

# Repeat a net along a route of straight runs, with a buffer at equal steps and the last at its end
# Steps of 400 um rather than 250 um brought the lanes' pins 0.44 ns earlier at the slow corner, since
# the buffer's own delay is most of each stage's.
set trunk_step 400.0
proc add_route {name points input_net} {
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set count [expr {max(1, int(ceil($length / $::trunk_step - 0.05)))}]
  set net $input_net
  for {set k 1} {$k <= $count} {incr k} {
    set distance [expr {$length * $k / $count}]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      lassign $from x0 y0
      lassign $to x1 y1
      set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$distance <= $leg + 1e-6} {
        set share [expr {$leg > 0 ? $distance / $leg : 1.0}]
        set x [expr {$x0 + ($x1 - $x0) * $share}]
        set y [expr {$y0 + ($y1 - $y0) * $share}]
        break
      }
      set distance [expr {$distance - $leg}]
    }
    set net [add_buffer ${name}_$k $::trunk_buffer $x $y $net]
  }
  puts [format "Clock route %s: %d buffers over %.0f um" $name $count $length]
  return $net
}

# Move loads onto a net
proc move_loads {loads net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# Find a pin's centre in microns
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Find the centre of pins
proc centre_of {iterms} {
  set points [lmap iterm $iterms {pin_centre $iterm}]
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
}

# Find the output net of a tree buffer or clock gate, or NULL for a sink or a dummy load
proc tree_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} {
    return [[$inst findITerm X] getNet]
  }
  if {$master eq "sg13g2_slgcp_1"} {
    return [[$inst findITerm GCLK] getNet]
  }
  return NULL
}

if {$step eq "tree"} {
  # Find the PLL output, the two clock muxes and the core clock's loads
  set pll_output [[$block findInst u_pll] findITerm CLKOUT]
  set pll_net [$pll_output getNet]
  set core_mux [$block findInst u_core_clock_mux.u_cell]
  set ctrl_mux [$block findInst u_ctrl_clock_mux.u_cell]
  set core_net [[$core_mux findITerm X] getNet]
  set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
  puts "Core clock net [$core_net getName]: [expr {[llength [$core_net getITerms]] - 1}] loads"

  # Take every load off the mux output
  set top_loads {}
  foreach iterm [$core_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getInst] getName] ni $lanes} {
      lappend top_loads $iterm
    }
    $iterm disconnect
  }

  # Put the root buffer just outside the PLL halo, above the output pin, with the mux beside it
  # The PLL's output may carry at most 0.1 pF, so it drives this one buffer only.
  lassign [pin_centre $pll_output] pll_x pll_y
  set root_y [expr {$pll_y + $pll_halo + 3.78}]
  [$core_mux findITerm A0] disconnect
  set root_net [add_buffer clock_root $clock_root_buffer $pll_x $root_y $pll_net]
  [$core_mux findITerm A0] connect $root_net
  $core_mux setLocation [expr {round(round(($pll_x + 6.0) / 0.48) * 0.48 * $dbu)}] \
    [expr {round(round($root_y / 3.78) * 3.78 * $dbu)}]

  # Drive the trunk from a buffer beside the mux
  # Driving the first run itself, the mux took 0.32 ns at the slow corner.
  set driver_x [expr {$pll_x + 12.0}]
  set trunk_net [add_buffer clock_trunk_driver $trunk_buffer $driver_x $root_y $core_net]

  # Run the trunk north along the west strip to the spine, then east to the spine's centre
  # The centre lies midway between the clock pins of the west and east lane columns, so an H from it
  # reaches all four lanes over equal wire.
  set lane_pins [dict create]
  foreach lane $lanes {
    dict set lane_pins $lane [pin_centre [[$block findInst $lane] findITerm clk]]
  }
  lassign [dict get $lane_pins u_lane0] west_x upper_y
  lassign [dict get $lane_pins u_lane3] east_x lower_y
  set spine_y [expr {($upper_y + $lower_y) / 2.0}]
  set centre_x [expr {($west_x + $east_x) / 2.0}]
  set centre_net [add_route clock_trunk [list [list $driver_x $root_y] [list $trunk_x $root_y] \
    [list $trunk_x $spine_y] [list $centre_x $spine_y]] $trunk_net]

  # Branch west and east from the centre, then to each lane's clock pin through its own driver
  set west_net [add_route clock_trunk_west [list [list $centre_x $spine_y] [list $west_x $spine_y]] \
    $centre_net]
  set east_net [add_route clock_trunk_east [list [list $centre_x $spine_y] [list $east_x $spine_y]] \
    $centre_net]
  foreach lane $lanes arm [list $west_net $east_net $west_net $east_net] {
    lassign [dict get $lane_pins $lane] x y
    set box [[$block findInst $lane] getBBox]
    set driver_y [expr {$y > $spine_y ? [$box yMin] / double($dbu) - 7.56 : [$box yMax] / double($dbu) + 3.78}]
    set lane_net [add_buffer clock_${lane} $tap_buffer $x $driver_y $arm]
    [[$block findInst $lane] findITerm clk] connect $lane_net
  }

  # Sort the top's own sinks into regions of the floorplan
  # The spine between the lanes' clock pins is cut at the lane columns' pins and the centre, and the
  # register port below the spine and the camera registers and forwarded clock in the channel above
  # it are regions of their own. Two trees, one over each half of the top, spread its registers by
  # 1.2 ns, from the ungated registers beside the east root to the register port 2,000 um from the
  # west root.
  set regions [dict create]
  foreach iterm $top_loads {
    lassign [pin_centre $iterm] x y
    if {$y < $lower_y} {
      set region south
    } elseif {$y > $upper_y} {
      set region north
    } else {
      set region spine3
      foreach cut [list $west_x $centre_x $east_x] name {spine0 spine1 spine2} {
        if {$x < $cut} {
          set region $name
          break
        }
      }
    }
    dict lappend regions $region $iterm
  }

  # Feed each region from the nearest end or centre of the H, through a route to its sinks' centre
  # The route runs along the spine's middle line first. Every region is fed earlier than its sinks
  # need, and balancing pads it to the lanes.
  set taps [list $west_x $west_net $centre_x $centre_net $east_x $east_net]
  set region_nets {}
  dict for {region loads} $regions {
    lassign [centre_of $loads] x y
    set tap_x ""
    foreach {point net} $taps {
      if {$tap_x eq "" || abs($x - $point) < abs($x - $tap_x)} {
        set tap_x $point
        set tap_net $net
      }
    }
    set route [list [list $tap_x $spine_y] [list $x $spine_y] [list $x $y]]
    set root_net [add_route clock_region_$region $route $tap_net]
    move_loads $loads $root_net
    lappend region_nets [$root_net getName]
    puts [format "Region %s: root at (%.0f, %.0f) um, %d loads" $region $x $y [llength $loads]]
  }

  # List the nets that get a tree: the region roots, the gated clocks below them and the control clock
  set tree_nets [list {*}$region_nets [[[$ctrl_mux findITerm X] getNet] getName]]
  foreach iterm $top_loads {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  global_connect

  # Build the top's trees below the trunk
  # Liberty's fanout limit of 8 holds on clock nets too, so each leaf buffer drives at most 8 sinks.
  # The net names go in as one plain string, since a Tcl list would escape their brackets again.
  estimate_parasitics -placement
  clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -repair_clock_nets
  global_connect
  write_db $build_dir/6_1_cts_tree.odb
  report_stage_time cts_tree
  exit
}

# Split the leaves with registers beyond reach, and copy buffers over the fanout limit
# A session that has just built the tree times it very slowly, so this one reads the saved tree. The
# tree builder left leaves with registers in two groups up to 860 um apart, and global routing read
# 2.2 ns more at the far group. Its first level under each clock gate drives 16 branches.
set leaf_reach 250.0
set far_group_span [expr {round(2 * $cts_cluster_diameter * [$block getDbUnitsPerMicron])}]
set copies 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  lassign [pin_centre [$inst findITerm X]] x y
  set branches {}
  set near {}
  set far {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [pin_centre $iterm] load_x load_y
    if {[tree_output [$iterm getInst]] ne "NULL"} {
      lappend branches $iterm
    } elseif {abs($load_x - $x) + abs($load_y - $y) > $leaf_reach} {
      lappend far $iterm
    } else {
      lappend near $iterm
    }
  }

  # Route the near and far registers of a split leaf from its buffer
  # The far registers are grouped by location. Grouped by list order, one group joined registers
  # 860 um apart behind one buffer, with 223 ps of clock slew at the typical corner (limit 150 ps).
  if {[llength $far]} {
    set groups [list $near]
    set points [lmap iterm $far {
      set box [$iterm getBBox]
      list [$box xMin] [$box yMin] $iterm
    }]
    foreach cluster [split_by_location $points $cts_cluster_size $far_group_span] {
      lappend groups [lmap point $cluster {lindex $point 2}]
    }
    foreach group $groups {
      if {[llength $group]} {
        lassign [centre_of $group] group_x group_y
        move_loads $group [add_route [$inst getName]_group[incr copies] \
          [list [list $x $y] [list $group_x $y] [list $group_x $group_y]] $output]
      }
    }
    continue
  }

  # Copy a buffer beyond the fanout limit
  set loads [concat $branches $near]
  for {set first $cts_cluster_size} {$first < [llength $loads]} {incr first $cts_cluster_size} {
    move_loads [lrange $loads $first [expr {$first + $cts_cluster_size - 1}]] \
      [add_buffer [$inst getName]_copy[incr copies] [[$inst getMaster] getName] $x $y \
      [[$inst findITerm A] getNet]]
  }
}
puts "Added $copies tree buffer groups and copies for far registers and the fanout limit"
global_connect

# Map the sinks' pins to their timing pins, each with the time by which it is aimed early
# A lane's registers see its clk pin plus the lane's own insertion, so its pin aims that much early.
# The SRAMs are clocked a little early, since their write inputs need about 1 ns of hold at the
# slow corner. The forwarded clock's output buffer aims by its output, 50 um from the port.
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en}]
set lane_insertion_report $::env(LANE_TREE_REPORT)
set lane_latest [lindex [dict get [lane_insertion $lane_insertion_report] slow] 2]
set sinks [core_sinks]
set sink_pins [dict create]
set register_pins [dict create]
foreach pin [dict get $sinks flops] {
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  dict set sink_pins $iterm [list $pin 0.0]
  dict set register_pins $iterm 1
}
foreach pin [dict get $sinks srams] {
  dict set sink_pins [lindex [sta::sta_to_db_pin $pin] 0] [list $pin $sram_lead]
}
foreach pin [dict get $sinks lanes] {
  dict set sink_pins [lindex [sta::sta_to_db_pin $pin] 0] [list $pin $lane_latest]
}
set port_driver [[[[$block findBTerm clk_core_out] getNet] getFirstOutput] getInst]
dict set sink_pins [$port_driver findITerm A] [list [get_pins [$port_driver getName]/X] 0.0]

# Find the latest slow-corner arrival, with its aim, at the sinks below a pin
# A pin with no sink below, such as a dummy load of the tree builder, gives an empty time. Times are
# kept until the next pass, since a net that padding changes has no parasitics until the next estimate.
proc latest_below {iterm} {
  if {[dict exists $::sink_pins $iterm]} {
    if {![info exists ::latest($iterm)]} {
      lassign [dict get $::sink_pins $iterm] pin offset
      set ::latest($iterm) [expr {[get_property $pin arrival_max_rise] + $offset}]
    }
    return $::latest($iterm)
  }
  set inst [$iterm getInst]
  set name [$inst getName]
  if {![info exists ::latest($name)]} {
    set times {}
    set output [tree_output $inst]
    if {$output ne "NULL"} {
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [set time [latest_below $load]] ne ""} {
          lappend times $time
        }
      }
    }
    set ::latest($name) [expr {[llength $times] ? [tcl::mathfunc::max {*}$times] : ""}]
  }
  return $::latest($name)
}

# Find the earliest of the latest arrivals of the branches below a pin
proc earliest_branch {iterm} {
  set output [tree_output [$iterm getInst]]
  if {[dict exists $::sink_pins $iterm] || $output eq "NULL"} {
    return [latest_below $iterm]
  }
  set times {}
  foreach load [$output getITerms] {
    if {[$load isInputSignal] && [set time [latest_below $load]] ne ""} {
      lappend times $time
    }
  }
  return [tcl::mathfunc::min {*}$times]
}

# Delay a pin by a chain of pad buffers placed at it
proc add_delay {iterm count} {
  lassign [pin_centre $iterm] x y
  set net [$iterm getNet]
  $iterm disconnect
  for {set k 0} {$k < $count} {incr k} {
    set net [add_buffer clock_pad_[incr ::pad_count] $::pad_buffer $x $y $net]
  }
  $iterm connect $net
  incr ::pads_added $count
}
set pad_count 0

# Bring the latest sink below each load of a net to the target, from the root down
# A load's pads shift everything below it, so its branches aim that much lower. A load is padded
# from 0.6 of a step short of the target, and unpadded only as far as its earliest branch is late,
# since one late branch would otherwise take the pads of all the others. A register is padded by
# its leaf buffer only, so that no leaf drives a mix of registers and pads.
proc balance_below {net target} {
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || [dict exists $::register_pins $load]} {
      continue
    }
    set latest [latest_below $load]
    if {$latest eq ""} {
      continue
    }
    set count [expr {int(floor(($target - $latest) / $::pad_delay + 0.4))}]
    if {$count > 0} {
      add_delay $load $count
    } else {
      set late [expr {int(floor(([earliest_branch $load] - $target) / $::pad_delay + 0.4))}]
      set count [expr {$late > 0 ? -[remove_delay $load $late clock_pad_ pads_removed] : 0}]
    }
    set output [tree_output [$load getInst]]
    if {![dict exists $::sink_pins $load] && $output ne "NULL"} {
      balance_below $output [expr {$target - $count * $::pad_delay}]
    }
  }
}

# Balance the whole core tree at the slow corner against the lanes' latest registers
# Each pass pads or unpads branches by whole pad buffers, legalizes them and times the tree again.
# Pads stacked at one point and timed before legalization came out 0.13 ns late on average.
set pad_delay 0.13
set balance_passes 5
set core_net [[[$block findInst u_core_clock_mux.u_cell] findITerm X] getNet]
set lane_pins [lmap lane {u_lane0 u_lane1 u_lane2 u_lane3} {[$block findInst $lane] findITerm clk}]
detailed_placement
estimate_parasitics -placement
for {set pass 1} {$pass <= $balance_passes} {incr pass} {
  array unset latest
  set target [tcl::mathfunc::max {*}[lmap pin $lane_pins {latest_below $pin}]]
  set pads_added 0
  set pads_removed 0
  balance_below $core_net $target
  global_connect
  detailed_placement
  estimate_parasitics -placement
  array unset latest
  puts [format "Balance pass %d: target %.3f ns, latest sink %.3f ns, %d pad buffers added, %d removed" \
    $pass $target [latest_below [[$block findInst clock_trunk_driver] findITerm A]] $pads_added $pads_removed]
}
puts "Added $pad_count pad buffers"

# Pad the control tree to the core registers' arrival in shift
# In shift both clock muxes pass the scan clock, and the register port's budgets count from the mean
# arrival over all of the top's registers, most of them on the core's tree. The control tree alone
# reached its registers 3 ns before the core's at the slow corner, so a chain of pads at the control
# mux's output brings them to the core registers' mean. In functional use the pads only delay the
# control clock, whose ports count from its own registers' mean.
set control_pins [get_pins [all_registers -clock_pins -clock clk_ctrl]]
set core_pins [dict get [core_sinks] flops]
set control_output [[$block findInst u_ctrl_clock_mux.u_cell] findITerm X]
set control_net [$control_output getNet]
set control_loads {}
foreach iterm [$control_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend control_loads $iterm
  }
}
lassign [pin_centre $control_output] control_x control_y
set core_pad_count $pad_count
set_case_analysis 1 [get_ports {test_mode scan_en}]
for {set pass 1} {$pass <= $balance_passes} {incr pass} {
  estimate_parasitics -placement
  set control_mean [lindex [arrival_spread $control_pins slow] 1]
  set core_mean [lindex [arrival_spread $core_pins slow] 1]
  set count [expr {int(floor(($core_mean - $control_mean) / $pad_delay))}]
  puts [format "Control pass %d: control registers %.3f ns, core registers %.3f ns, %d pads to add" \
    $pass $control_mean $core_mean [expr {max($count, 0)}]]
  if {$count <= 0} {
    break
  }
  for {set k 0} {$k < $count} {incr k} {
    set control_net [add_buffer clock_pad_[incr pad_count] $pad_buffer $control_x $control_y $control_net]
  }
  move_loads $control_loads $control_net
  global_connect
  detailed_placement
}
puts "Added [expr {$pad_count - $core_pad_count}] pad buffers ahead of the control tree"
unset_case_analysis [get_ports {test_mode scan_en}]
check_placement
report_stage_time cts_balance

# Count the port budgets from the built tree
# The SDC takes its port delays from the mean clock arrival at the registers once the tree exists.
set ::clock_tree_built 1
source $sdc_file
estimate_parasitics -placement
report_top_insertion 6_cts_tree $lane_insertion_report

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

# Report timing at each corner, the insertion across both levels and the forwarded clock's edge
estimate_parasitics -placement
report_corners 6_cts
report_top_insertion 6_cts $lane_insertion_report
set_case_analysis 0 [get_ports {test_mode scan_en}]
foreach corner $corners {
  puts [format "6_cts %s clk_core_out: %.3f ns at its output buffer" $corner \
    [clock_time [get_pins [$port_driver getName]/X] $corner]]
}
unset_case_analysis [get_ports {test_mode scan_en}]
report_design_area

write_db $build_dir/6_cts.odb
report_stage_time cts
