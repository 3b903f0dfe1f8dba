# Top clock tree

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/report.tcl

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

# Repeat a net along a straight run, a buffer every trunk_spacing
proc add_run {name x0 y0 x1 y1 input_net} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $::trunk_spacing)))}]
  set net $input_net
  for {set k 1} {$k <= $count} {incr k} {
    set x [expr {$x0 + ($x1 - $x0) * $k / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $k / double($count)}]
    set net [add_buffer ${name}_$k $::trunk_buffer $x $y $net]
  }
  puts [format "Clock run %s: %d buffers over %.0f um" $name $count $length]
  return $net
}

# Find a pin's centre in microns
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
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
  set net [add_run clock_trunk_north $trunk_x $root_y $trunk_x $spine_y $core_net]
  set centre_net [add_run clock_trunk_east $trunk_x $spine_y $centre_x $spine_y $net]

  # Branch west and east from the centre, then to each lane's clock pin through its own driver
  set west_net [add_run clock_trunk_west $centre_x $spine_y $west_x $spine_y $centre_net]
  set east_net [add_run clock_trunk_east_arm $centre_x $spine_y $east_x $spine_y $centre_net]
  set lane_drivers [dict create]
  foreach lane $lanes arm [list $west_net $east_net $west_net $east_net] {
    lassign [dict get $lane_pins $lane] x y
    set box [[$block findInst $lane] getBBox]
    set driver_y [expr {$y > $spine_y ? [$box yMin] / double($dbu) - 7.56 : [$box yMax] / double($dbu) + 3.78}]
    set lane_net [add_buffer clock_${lane} $tap_buffer $x $driver_y $arm]
    [[$block findInst $lane] findITerm clk] connect $lane_net
    dict set lane_drivers $lane [$block findInst clock_${lane}]
  }

  # Split the top's own sinks into a west and an east half, each with a root at its sinks' centre
  # One tree from the spine's centre reached the east end 0.9 ns after its nearest registers. Each half
  # is fed from the end of its trunk arm, which also feeds that column's lanes.
  set halves [dict create west {} east {}]
  foreach iterm $top_loads {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend halves [expr {$x < $centre_x * $dbu ? "west" : "east"}] $iterm
  }
  set top_root_nets {}
  foreach half {west east} arm [list $west_net $east_net] {
    set loads [dict get $halves $half]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x / double($dbu)}]
      set sum_y [expr {$sum_y + $y / double($dbu)}]
    }
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    set root_net [add_buffer clock_top_${half} $cts_root_buffer $x $y $arm]
    foreach iterm $loads {
      $iterm connect $root_net
    }
    lappend top_root_nets [$root_net getName]
    puts [format "Top %s root at (%.0f, %.0f) um: %d loads" $half $x $y [llength $loads]]
  }

  # List the nets that get a tree: the top root, the gated clocks behind it and the control clock
  set tree_nets [list {*}$top_root_nets [[[$ctrl_mux findITerm X] getNet] getName]]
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

# Find the trunk's lane drivers and the top's two roots
# A session that has just built the tree times it very slowly, so balancing and repair read the
# saved tree in a session of their own.
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set lane_drivers [dict create]
foreach lane $lanes {
  dict set lane_drivers $lane [$block findInst clock_${lane}]
}

# Pad a branch with one more buffer ahead of a pin, placed at the pin
# An SRAM's origin lies up to 784 um from its clock pin, so the pin and not the instance sets the place.
proc add_pad {iterm} {
  set net [$iterm getNet]
  lassign [pin_centre $iterm] x y
  $iterm disconnect
  set pad_net [add_buffer clock_pad_[incr ::pad_count] $::pad_buffer $x $y $net]
  $iterm connect $pad_net
}
set pad_count 0

# Collect the register clock pins below a net, through the tree's buffers and clock gates
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || $master eq "sg13g2_slgcp_1"} {
        set output [[$inst findITerm [expr {$master eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Find the mean slow-corner arrival over pins
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Share out the loads of every tree buffer that drives more than the fanout limit
# The tree builder's first level under each clock gate drives 16 branches. A copy of the buffer
# beside it, on the same input, takes the loads beyond the eighth.
set copies 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [$inst getLocation] x y
  set input [[$inst findITerm A] getNet]
  while {[llength $loads] > $cts_cluster_size} {
    set moved [lrange $loads $cts_cluster_size end]
    set loads [lrange $loads 0 [expr {$cts_cluster_size - 1}]]
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy[incr copies]]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $input
    set copy_net [odb::dbNet_create $block [$copy getName]_out]
    $copy_net setSigType CLOCK
    [$copy findITerm X] connect $copy_net
    foreach iterm [lrange $moved 0 [expr {$cts_cluster_size - 1}]] {
      $iterm disconnect
      $iterm connect $copy_net
    }
    set loads [concat $loads [lrange $moved $cts_cluster_size end]]
  }
}
puts "Added $copies tree buffer copies for the fanout limit"
global_connect

# Sort the sinks into balancing groups, each with the pin where its pads go
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en}]
set lane_insertion_report $::env(LANE_TREE_REPORT)
set lane_mean [lindex [dict get [lane_insertion $lane_insertion_report] slow] 1]
set sinks [core_sinks]
set flop_pins [dict create]
foreach pin [dict get $sinks flops] {
  dict set flop_pins [sta::sta_to_db_pin $pin] $pin
}
set groups [dict create]
foreach half {west east} {
  set root [$block findInst clock_top_${half}]
  set pins {}
  foreach iterm [tree_sinks [[$root findITerm X] getNet]] {
    if {[dict exists $flop_pins $iterm]} {
      lappend pins [dict get $flop_pins $iterm]
    }
  }
  puts "Top $half half: [llength $pins] registers"
  dict set groups $half [list [$root findITerm A] $pins 0.0]
}
foreach lane $lanes {
  dict set groups $lane [list [[dict get $lane_drivers $lane] findITerm A] [get_pins $lane/clk] $lane_mean]
}
set sram_groups [dict create]
foreach pin [dict get $sinks srams] {
  dict set sram_groups [get_full_name $pin] [list [sta::sta_to_db_pin $pin] [list $pin] 0.0]
}

# Balance the groups against the latest at the slow corner, a pad buffer at a time
# A lane's registers see its clk pin plus its own mean insertion. The halves and lanes are balanced
# first, then each SRAM against the registers, since its pads follow its half's. The SRAMs are
# clocked a little early, since their write inputs need about 1 ns of hold at the slow corner.
proc balance {groups stage} {
  for {set round 0} {$round < 60} {incr round} {
    estimate_parasitics -placement
    set means [dict create]
    dict for {name group} $groups {
      lassign $group head pins offset
      dict set means $name [expr {[mean_arrival $pins] + $offset}]
    }
    if {$stage eq "srams"} {
      set target [expr {$::register_mean - $::sram_lead}]
    } else {
      set target [tcl::mathfunc::max {*}[dict values $means]]
    }
    set padded {}
    dict for {name group} $groups {
      if {$target - [dict get $means $name] > $::pad_step} {
        add_pad [lindex $group 0]
        lappend padded $name
      }
    }
    puts [format "Balance %s round %d: target %.3f ns, means %s, padded %s" $stage $round $target \
      [join [lmap {name time} $means {format "%s %.3f" $name $time}] ", "] \
      [expr {[llength $padded] ? [join $padded " "] : "none"}]]
    if {![llength $padded]} {
      return $target
    }
  }
  return $target
}
set register_mean [balance $groups registers]
balance $sram_groups srams
puts "Added $pad_count pad buffers"
unset_case_analysis [get_ports {test_mode scan_en}]
global_connect

# Legalize the tree
detailed_placement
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

# Report timing at each corner, and the insertion across both levels
estimate_parasitics -placement
report_corners 6_cts
report_top_insertion 6_cts $lane_insertion_report
report_design_area

write_db $build_dir/6_cts.odb
report_stage_time cts
