# Lane clock tree

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/report.tcl

# Load the stitched lane, the constraints and the wire model
read_db $build_dir/5_stitch.odb
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Build the tree from the clock pin
# Liberty's fanout limit of 8 holds on clock nets too, so each leaf buffer drives at most 8 sinks.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets

# Split clock nets over the fanout limit
# The tree builder puts no buffer at the branch points of a small gated net, so its root can drive
# 16 leaf buffers. Such a net gets one more level, with neighbouring loads shared out 8 to a buffer.
foreach net [[ord::get_db_block] getNets] {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[$net getSigType] ne "CLOCK" || [llength $loads] <= $cts_cluster_size} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $cts_cluster_size} {
    set group [lrange $loads $first [expr {$first + $cts_cluster_size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group] / 1000.0}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / 1000.0}]
    insert_buffer -buffer_cell $cts_split_buffer -load_pins [get_pins [lmap load $group {lindex $load 2}]] \
      -location [list $x $y] -buffer_name clksplit -net_name clknet_split
  }
  puts "Split clock net [$net getName] of [llength $loads] loads"
}
detailed_placement
check_placement
report_stage_time cts_tree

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
