# Lane timing views with the lane's clock tree

# The placed lane's views time every port from its clk pin with an ideal clock, so the top would see
# the lane's registers about 2 ns early at the slow corner and repair false hold misses on the result
# links. These run-time copies add the lane's measured mean insertion to every clk arc instead.

# Read the arguments: the insertion report, the two views and the output folder
lassign $argv report slow_view fast_view out_dir
file mkdir $out_dir

# Take the mean flop insertion of each corner from the lane's report
set stream [open $report]
set text [read $stream]
close $stream
set insertion [dict create]
foreach corner {slow fast} {
  if {![regexp "\\S+ $corner flops: \\d+ pins, insertion min \\S+ mean (\\S+)" $text -> mean]} {
    error "no $corner insertion in $report"
  }
  dict set insertion $corner $mean
}

# Shift every value of a table by an amount
proc shift_values {body amount} {
  set shifted {}
  foreach value [split [string map {\" {}} $body] ","] {
    lappend shifted [format "%.5f" [expr {[string trim $value] + $amount}]]
  }
  return "\"[join $shifted {,}]\""
}

# Shift the clk arcs of one view
# Clock-to-output delays and hold constraints grow by the insertion, setup constraints shrink by it.
# Transition tables stay as they are.
proc shift_view {in_file out_file amount} {
  set stream [open $in_file]
  set lines [split [read $stream] "\n"]
  close $stream
  set output {}
  set kind ""
  set table ""
  set count 0
  foreach line $lines {
    if {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
      set kind $type
    }
    if {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\s*\(} \
      $line -> table]} {
    }
    set sign 0
    switch -glob -- $kind {
      rising_edge {set sign [expr {$table in {cell_rise cell_fall}}]}
      hold_rising {set sign [expr {$table in {rise_constraint fall_constraint}}]}
      setup_rising {set sign [expr {-1 * ($table in {rise_constraint fall_constraint})}]}
    }
    if {$sign != 0 && [regexp {^(\s*values\s*\()(.*)(\);.*)$} $line -> head body tail]} {
      set line "$head[shift_values $body [expr {$sign * $amount}]]$tail"
      incr count
    }
    if {[regexp {^\s*timing\s*\(} $line]} {
      set kind ""
    }
    lappend output $line
  }
  set stream [open $out_file w]
  puts -nonewline $stream [join $output "\n"]
  close $stream
  puts "lane_views: $out_file, $count tables shifted by $amount ns"
}

# Write both views
shift_view $slow_view $out_dir/stm_lane_slow.lib [dict get $insertion slow]
shift_view $fast_view $out_dir/stm_lane_fast.lib [dict get $insertion fast]
