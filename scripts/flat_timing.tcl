# Flat timing across both levels

# Name the session
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {$mode ni {func shift}} {
  error "FLAT_MODE must be func or shift, not '$mode'"
}
if {$corner ni {slow fast}} {
  error "FLAT_CORNER must be slow or fast, not '$corner'"
}
set session "$mode $corner"
set out_dir $::env(FLAT_OUT)/${mode}_$corner
file mkdir $out_dir

# Report progress with the elapsed time
set start_time [clock seconds]
proc progress {text} {
  puts "flat $::session: [expr {[clock seconds] - $::start_time}] s, $text"
}
progress "writing to $out_dir"

# Stop a session that cannot run
proc fail {text} {
  puts "flat $::session: FAIL, $text"
  exit 1
}

# Read a setting from the environment, or its default
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Take the inputs and limits
set lane_netlist [setting FLAT_LANE_NETLIST build/stm_lane/8_final.v]
set lane_spef [setting FLAT_LANE_SPEF build/stm_lane/8_final.spef]
set top_netlist [setting FLAT_TOP_NETLIST build/huangshan_stm/8_final.v]
set top_spef [setting FLAT_TOP_SPEF build/huangshan_stm/8_final.spef]
set sdc_file [setting FLAT_SDC [dict get {func constraints/huangshan_stm.sdc shift constraints/huangshan_stm_shift.sdc} $mode]]
set insertion_limit [setting FLAT_INSERTION_LIMIT 5.1]
set skew_limit [setting FLAT_SKEW_LIMIT 0.7]
set open_pins [setting FLAT_OPEN_PINS ""]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# List the Liberty views of the corner
# The lane is linked from its netlist, so its own Liberty view is not read.
set views {
  slow {stdcell sg13g2_stdcell_slow_1p08V_125C sram slow_1p08V_125C pll slow_1p08V_125C}
  fast {stdcell sg13g2_stdcell_fast_1p32V_m40C sram fast_1p32V_m55C pll fast_1p32V_m40C}
}
set view [dict get $views $corner]
set pll_lib [setting FLAT_PLL_LIB pll/stm_pll_[dict get $view pll].lib]
set cell_lib $platform/lib/[dict get $view stdcell].lib
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# Stop on a missing input
# FLAT_TOP_SPEF=none times the top's nets without parasitics, and every report says so.
set inputs [list $lane_netlist $lane_spef $top_netlist $sdc_file $pll_lib $cell_lib]
foreach master $sram_masters {
  lappend inputs $platform/lib/${master}_[dict get $view sram].lib
}
if {$top_spef ne "none"} {
  lappend inputs $top_spef
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "input $file is missing"
  }
}

# Read the cell, PLL and SRAM views
# The kit's SRAM Liberty gives max_capacitance 6.4e-14 in a library whose unit is 1 pF. The run-time
# copy states the intended 0.064 pF, as the flow's own copies do.
progress "reading Liberty"
read_liberty $cell_lib
read_liberty $pll_lib
file mkdir $out_dir/views
foreach master $sram_masters {
  set source $platform/lib/${master}_[dict get $view sram].lib
  set copy $out_dir/views/[file tail $source]
  set stream [open $source]
  set text [read $stream]
  close $stream
  if {![regsub -all {max_capacitance\s*:\s*"6\.4e-14"} $text {max_capacitance : 0.064} text]} {
    fail "$source has no max_capacitance of 6.4e-14 to correct"
  }
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  read_liberty $copy
}

# Link both levels flat
# A bus connection of the wrong width is dropped whole by the reader, with a warning only.
progress "linking $top_netlist with $lane_netlist"
sta::redirect_string_begin
read_verilog $lane_netlist
read_verilog $top_netlist
link_design huangshan_stm
set link_messages [sta::redirect_string_end]
puts -nonewline $link_messages
if {[regexp {Warning 200:[^\n]*} $link_messages mismatch]} {
  fail "a connection was dropped at link: $mismatch"
}

# Check that every lane pin is connected at the top
foreach lane $lanes {
  set cell [get_cells -quiet $lane]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "stm_lane"} {
    fail "$lane is not an instance of stm_lane"
  }
  set open {}
  foreach pin [get_pins $lane/*] {
    set name [get_property $pin lib_pin_name]
    if {[$pin net] ne "NULL"} continue
    set allowed 0
    foreach pattern $open_pins {
      if {[string match $pattern $name]} {
        set allowed 1
      }
    }
    if {!$allowed} {
      lappend open $name
    }
  }
  if {[llength $open]} {
    fail "pins of $lane without a net at the top: [join [lsort -dictionary $open] {, }]"
  }
}
progress "[llength [get_cells -hierarchical *]] cells linked"

# Read the parasitics, the top's first
# A lane's SPEF then joins its port nets to the top's nets at the lane pins.
set spef_messages ""
if {$top_spef ne "none"} {
  progress "reading $top_spef"
  sta::redirect_string_begin
  read_spef $top_spef
  append spef_messages [sta::redirect_string_end]
}
foreach lane $lanes {
  progress "reading $lane_spef for $lane"
  sta::redirect_string_begin
  read_spef -path $lane $lane_spef
  append spef_messages [sta::redirect_string_end]
}

# Keep the SPEF warnings in a file of their own
# Zero coupling capacitors between neighbouring port nodes of a lane give warning 1655 once per lane.
set stream [open $out_dir/spef_messages.txt w]
puts -nonewline $stream $spef_messages
close $stream
set spef_warnings [regexp -all -line {^Warning} $spef_messages]
progress "$spef_warnings SPEF warnings, in spef_messages.txt"

# Read the mode's constraints with the built tree
progress "reading $sdc_file"
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $sdc_file
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
write_sdc $out_dir/constraints.sdc
set stream [open $out_dir/constraints.sdc]
set constraints [read $stream]
close $stream

# Find the PLL and the clock that its tree carries in this mode
# In shift the PLL is held in reset and the clock mux passes the scan clock into the same tree, so
# the tree is timed from the scan clock's port there.
set pll [get_cells -quiet -filter ref_name==stm_pll *]
if {[llength $pll] != 1} {
  fail "the top holds [llength $pll] stm_pll instances"
}
set pll_output [get_pins [get_full_name $pll]/CLKOUT]
set tree_clock [dict get {func clk_core shift clk_scan} $mode]
set tree_source [lindex [[get_clocks $tree_clock] sources] 0]

# Find the tree clock's period and uncertainty as read
set period [get_property [get_clocks $tree_clock] period]
if {![regexp -line "^set_clock_uncertainty -setup (\\S+) $tree_clock\$" $constraints -> setup_uncertainty] ||
    ![regexp -line "^set_clock_uncertainty -hold (\\S+) $tree_clock\$" $constraints -> hold_uncertainty]} {
  fail "no setup and hold uncertainty for $tree_clock in the constraints as read"
}

# Count the drivers without parasitics
# Drivers of unloaded nets, such as unused SRAM outputs and tree load cells, are listed but not counted.
progress "checking parasitic annotation"
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set stream [open $out_dir/parasitics.rpt w]
puts -nonewline $stream $annotation
close $stream
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
  fail "the parasitic annotation report was not understood"
}
set loaded_unannotated {}
# Take the names between the two counts with string search: a lazy regular expression over this
# report took minutes.
set first [expr {[string first "unannotated drivers.\n" $annotation] + 21}]
set last [expr {[string first "Found" $annotation $first] - 1}]
foreach name [split [string trim [string range $annotation $first $last]] "\n"] {
  set name [string trim $name]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set port [get_ports -quiet [list $name]]
    if {![llength $port]} {
      fail "unannotated driver $name not found"
    }
    set pin [sta::get_port_pin $port]
  }
  set net [$pin net]
  if {$net eq "NULL"} continue
  set loads 0
  set members [$net connected_pin_iterator]
  while {[$members has_next]} {
    set member [$members next]
    if {![$member is_hierarchical] && [$member is_load]} {
      incr loads
    }
  }
  $members finish
  if {$loads} {
    lappend loaded_unannotated $name
  }
}
progress "$unannotated_count drivers unannotated, [llength $loaded_unannotated] of them loaded;\
  $partial_count partially annotated"

# Update timing
progress "timing"
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e9}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e9}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e9}]
progress "setup WNS [format %.3f $setup_wns] ns, hold WNS [format %.3f $hold_wns] ns"

# Report the worst paths of each group
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $out_dir/paths_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $out_dir/paths_hold.rpt
report_checks -path_delay max -group_path_count 50 -format end -digits 3 > $out_dir/endpoints_setup.rpt
report_checks -path_delay min -group_path_count 50 -format end -digits 3 > $out_dir/endpoints_hold.rpt

# Find a pin's worst figure over its edges, or an empty string where no path is timed
# An untimed pin reads INF or -INF, which Tcl takes for a number.
proc pin_figure {pin property side {edges {rise fall}}} {
  set values {}
  foreach edge $edges {
    set value [get_property $pin ${property}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$values]
}

# Find the greatest or least of a list that may hold empty strings
proc extreme {side values} {
  set numbers [lsearch -all -inline -not -exact $values ""]
  if {![llength $numbers]} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$numbers]
}

# Sort a lane's pins into groups by their prefix
proc port_group {name} {
  foreach prefix {cfg rw lf res} {
    if {[string match ${prefix}_* $name]} {
      return $prefix
    }
  }
  return other
}

# Collect the leaf pins on a lane pin's net, inside and outside the lane
proc boundary_pins {lane pin} {
  set found [dict create inside_loads {} inside_drivers {} outside_loads {} outside_drivers {}]
  set members [[$pin net] connected_pin_iterator]
  while {[$members has_next]} {
    set member [$members next]
    if {[$member is_hierarchical]} continue
    set side [expr {[string match $lane/* [get_full_name $member]] ? "inside" : "outside"}]
    if {[$member is_load]} {
      dict lappend found ${side}_loads $member
    }
    if {[$member is_driver]} {
      dict lappend found ${side}_drivers $member
    }
  }
  $members finish
  return $found
}

# Measure each lane's clock entry and its flops' mean arrival
# The lane's own SDC counts its port delays from the mean clock arrival at its registers, the late
# arrival for setup and the early one for hold, so the flat figures are taken against the same.
set lane_reference [dict create]
foreach lane $lanes {
  set late {}
  set early {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock $tree_clock] {
    if {![string match $lane/* [get_full_name $pin]]} continue
    if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} continue
    lappend late [pin_figure $pin arrival_max max rise]
    lappend early [pin_figure $pin arrival_min min rise]
  }
  set late [lsearch -all -inline -not -exact $late ""]
  set early [lsearch -all -inline -not -exact $early ""]
  set clock_pins [boundary_pins $lane [get_pins $lane/clk]]
  set entry [extreme max [lmap load [dict get $clock_pins inside_loads] {pin_figure $load arrival_max max rise}]]
  if {![llength $late] || ![llength $early]} {
    dict set lane_reference $lane [list "" "" $entry 0]
  } else {
    dict set lane_reference $lane [list [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
      [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] $entry [llength $late]]
  }
}

# Measure every lane pin
# Arrival at an input is read at its first loads inside the lane, and the required time of an
# output at its driver inside the lane, so the lane's own port wire is counted as the top's.
progress "measuring the lane pins"
set port_stream [open $out_dir/lane_ports.tsv w]
puts $port_stream "# mode $mode"
puts $port_stream "# corner $corner"
puts $port_stream "# period_ns $period"
puts $port_stream "# setup_uncertainty_ns $setup_uncertainty"
puts $port_stream "# hold_uncertainty_ns $hold_uncertainty"
puts $port_stream "# lane_netlist $lane_netlist"
puts $port_stream "# lane_spef $lane_spef"
puts $port_stream "# top_netlist $top_netlist"
puts $port_stream "# top_spef $top_spef"
puts $port_stream "# sdc $sdc_file"
foreach lane $lanes {
  lassign [dict get $lane_reference $lane] late early entry count
  puts $port_stream "# reference $lane late_ns $late early_ns $early clock_entry_ns $entry flops $count"
}
puts $port_stream [join {lane port direction group max_ns min_ns setup_slack_ns hold_slack_ns} "\t"]
set group_slack [dict create]
set group_pins [dict create]
foreach lane $lanes {
  lassign [dict get $lane_reference $lane] late early
  foreach pin [get_pins $lane/*] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "clk" || [$pin net] eq "NULL"} continue
    set direction [get_property $pin direction]
    set group [port_group $name]
    set leaves [boundary_pins $lane $pin]
    dict lappend group_pins $lane,$group,$direction $pin
    set figure_max ""
    set figure_min ""
    if {$direction eq "input"} {
      set loads [dict get $leaves inside_loads]
      set arrival_max [extreme max [lmap load $loads {pin_figure $load arrival_max max}]]
      set arrival_min [extreme min [lmap load $loads {pin_figure $load arrival_min min}]]
      set setup_slack [extreme min [lmap load $loads {pin_figure $load slack_max min}]]
      set hold_slack [extreme min [lmap load $loads {pin_figure $load slack_min min}]]
      if {$arrival_max ne "" && $late ne ""} {
        set figure_max [expr {$arrival_max - $late}]
      }
      if {$arrival_min ne "" && $early ne ""} {
        set figure_min [expr {$arrival_min - $early}]
      }
    } else {
      set loads [dict get $leaves outside_loads]
      set setup_slack [extreme min [lmap load $loads {pin_figure $load slack_max min}]]
      set hold_slack [extreme min [lmap load $loads {pin_figure $load slack_min min}]]
      set driver [lindex [dict get $leaves inside_drivers] 0]
      if {$driver ne ""} {
        set arrival_max [pin_figure $driver arrival_max max]
        set arrival_min [pin_figure $driver arrival_min min]
        set driver_setup [pin_figure $driver slack_max min]
        set driver_hold [pin_figure $driver slack_min min]
        # Output delay that the top needs, in the lane's terms: period plus the lane's mean clock
        # arrival, less the uncertainty, less the required time at the lane's driver
        if {$arrival_max ne "" && $driver_setup ne "" && $late ne ""} {
          set figure_max [expr {$period + $late - $setup_uncertainty - ($arrival_max + $driver_setup)}]
        }
        if {$arrival_min ne "" && $driver_hold ne "" && $early ne ""} {
          set figure_min [expr {$early + $hold_uncertainty - ($arrival_min - $driver_hold)}]
        }
      }
    }
    puts $port_stream [join [list $lane $name $direction $group $figure_max $figure_min $setup_slack $hold_slack] "\t"]
    foreach {kind slack} [list setup $setup_slack hold $hold_slack] {
      if {$slack eq ""} continue
      set key $group,$direction,$kind
      if {![dict exists $group_slack $key] || $slack < [lindex [dict get $group_slack $key] 0]} {
        dict set group_slack $key [list $slack $lane/$name]
      }
    }
  }
}
puts $port_stream "# complete"
close $port_stream

# Report the worst path through each lane pin group, setup and hold
set setup_stream [open $out_dir/lane_paths_setup.rpt w]
set hold_stream [open $out_dir/lane_paths_hold.rpt w]
dict for {key pins} $group_pins {
  lassign [split $key ,] lane group direction
  foreach {delay stream} [list max $setup_stream min $hold_stream] {
    sta::redirect_string_begin
    report_checks -path_delay $delay -through $pins -format full_clock_expanded -fields {slew cap fanout} -digits 3
    puts $stream "==== $lane $group ${direction}s\n[sta::redirect_string_end]"
  }
}
close $setup_stream
close $hold_stream

# Trace the clock network from a source pin
# Wires and combinational arcs are followed, case analysis aside, so that the result is the tree's
# structure whichever clock it carries in this mode.
proc clock_network {sources} {
  set seen [dict create]
  set queue $sources
  while {[llength $queue]} {
    set pin [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen $pin]} continue
    dict set seen $pin 1
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {wire combinational}} {
          lappend queue [$edge to_pin]
        }
      }
      $edges finish
    }
  }
  return [dict keys $seen]
}

# Find the tree's sinks: flop and SRAM clock pins behind the PLL's output
progress "tracing the tree from [get_full_name $pll_output], timed by $tree_clock from [get_full_name $tree_source]"
set tree_pins [clock_network [list $pll_output]]
set tree_set [dict create]
foreach pin $tree_pins {
  dict set tree_set $pin 1
}
set sinks {}
set other_sinks 0
foreach pin [all_registers -edge_triggered -clock_pins -clock $tree_clock] {
  if {[dict exists $tree_set $pin]} {
    lappend sinks $pin
  } else {
    incr other_sinks
  }
}
if {![llength $sinks]} {
  fail "no flop or SRAM clock pin is reached from the PLL's output"
}

# Read each sink's insertion, the late arrival at slow and the early one at fast
set side [dict get {slow max fast min} $corner]
set source_time [pin_figure $tree_source arrival_$side $side rise]
set sink_groups [dict create]
set untimed {}
set insertion_stream [open $out_dir/insertion.rpt w]
puts $insertion_stream "# $tree_clock from [get_full_name $tree_source], [dict get {max late min early} $side] arrival at the $corner corner, ns"
foreach pin $sinks {
  set arrival [pin_figure $pin arrival_$side $side rise]
  if {$arrival eq ""} {
    lappend untimed [get_full_name $pin]
    continue
  }
  set insertion [expr {$arrival - $source_time}]
  set name [get_full_name $pin]
  set level top
  foreach lane $lanes {
    if {[string match $lane/* $name]} {
      set level $lane
    }
  }
  set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters ? "srams" : "flops"}]
  dict lappend sink_groups "$level $kind" $insertion
  puts $insertion_stream [format "%.4f %s" $insertion $name]
}
if {[llength $untimed]} {
  fail "[llength $untimed] sinks without a clock arrival, such as [lindex $untimed 0]"
}

# Summarize insertion by group and across both levels
set summary {}
lappend summary "Flat timing, $mode mode, $corner corner"
lappend summary "  lane netlist $lane_netlist, SPEF $lane_spef"
if {$top_spef eq "none"} {
  lappend summary "  top netlist $top_netlist, no SPEF: the top's nets are timed without parasitics (FLAT_TOP_SPEF=none)"
} else {
  lappend summary "  top netlist $top_netlist, SPEF $top_spef"
}
lappend summary "  constraints $sdc_file, period [format %.4f $period] ns, uncertainty setup $setup_uncertainty ns, hold $hold_uncertainty ns"
# Name the registers that the SDC's port delays count from, which it picks over both levels here
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    lappend summary "  port delays on $clock count from $pin"
  }
}
lappend summary [format "  setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" \
  $setup_wns $setup_tns $hold_wns $hold_tns]
lappend summary "  parasitics: [llength $loaded_unannotated] loaded drivers unannotated, $partial_count partially annotated"
if {[llength $loaded_unannotated] && $top_spef ne "none"} {
  lappend summary "    unannotated: [lrange $loaded_unannotated 0 9]"
}
if {$tree_source eq $pll_output} {
  lappend summary "  insertion from [get_full_name $pll_output] ($tree_clock), [dict get {max late min early} $side] arrival, ns:"
} else {
  lappend summary "  insertion from [get_full_name $tree_source] ($tree_clock) into the tree of [get_full_name $pll_output],\
    [dict get {max late min early} $side] arrival, ns:"
}
set all {}
foreach key [lsort [dict keys $sink_groups]] {
  set times [lsort -real [dict get $sink_groups $key]]
  lappend all {*}$times
  lappend summary [format "    %-14s %6d pins, least %.3f, mean %.3f, greatest %.3f" $key [llength $times] \
    [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
}
set all [lsort -real $all]
set insertion_max [lindex $all end]
set skew [expr {[lindex $all end] - [lindex $all 0]}]
lappend summary [format "    across both levels: %d pins, %.3f to %.3f, skew %.3f" [llength $all] [lindex $all 0] \
  $insertion_max $skew]
if {$other_sinks} {
  lappend summary "    $other_sinks other $tree_clock sinks lie on another tree and are not judged"
}
foreach lane $lanes {
  lassign [dict get $lane_reference $lane] late early entry count
  lappend summary [format "    %s clock entry %.3f ns, flops' mean arrival late %.3f, early %.3f ns" $lane \
    [expr {$entry eq "" ? "nan" : $entry}] [expr {$late eq "" ? "nan" : $late}] [expr {$early eq "" ? "nan" : $early}]]
}
set forwarded [get_ports -quiet clk_core_out]
if {[llength $forwarded]} {
  lappend summary [format "    forwarded clock at port clk_core_out %.3f ns" \
    [pin_figure [sta::get_port_pin $forwarded] arrival_$side $side rise]]
}
close $insertion_stream

# Measure the control clock from its port to the mean arrival at its registers
# The register port's budgets count from that mean, and in functional use the control tree's delay
# chain for shift lies in it.
if {$mode eq "func"} {
  set control_source [pin_figure [sta::get_port_pin [get_ports ctrl_clk]] arrival_$side $side rise]
  set control_times {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock clk_ctrl] {
    set arrival [pin_figure $pin arrival_$side $side rise]
    if {$arrival eq "" || $control_source eq ""} {
      fail "control register clock pin [get_full_name $pin] has no arrival from ctrl_clk"
    }
    lappend control_times [expr {$arrival - $control_source}]
  }
  if {![llength $control_times]} {
    fail "no register is clocked by clk_ctrl"
  }
  set control_times [lsort -real $control_times]
  lappend summary [format "  insertion from port ctrl_clk (clk_ctrl), %s arrival, ns:" [dict get {max late min early} $side]]
  lappend summary [format "    control registers %6d pins, least %.3f, mean %.3f, greatest %.3f" [llength $control_times] \
    [lindex $control_times 0] [expr {[tcl::mathop::+ {*}$control_times] / [llength $control_times]}] \
    [lindex $control_times end]]
}

# Measure the clock slew where the SDC limits it on clock paths
set slew_limits [regexp -all -inline -line {^set_max_transition .*-clock_path.*$} $constraints]
set slew_over 0
if {[llength $slew_limits]} {
  set slew_stream [open $out_dir/clock_slew.rpt w]
  set clock_sources {}
  foreach clock [all_clocks] {
    if {![$clock is_generated]} {
      lappend clock_sources {*}[$clock sources]
    }
  }
  set network [clock_network $clock_sources]
  set slew_max 0
  foreach line $slew_limits {
    if {![regexp {(-?[0-9.eE+-]+) \[get_clocks \{?([^\]\}]+)\}?\]} $line -> limit clock_names]} {
      fail "clock slew limit not understood: $line"
    }
    set checked 0
    foreach pin $network {
      set names [lmap clock [get_property $pin clocks] {get_name $clock}]
      set match 0
      foreach name $clock_names {
        if {$name in $names} {
          set match 1
        }
      }
      if {!$match} continue
      incr checked
      set slew [pin_figure $pin slew_max max]
      if {$slew eq ""} continue
      set slew_max [expr {max($slew_max, $slew)}]
      if {$slew > $limit} {
        incr slew_over
        puts $slew_stream [format "%.4f over %s at %s" $slew $limit [get_full_name $pin]]
      }
    }
    lappend summary [format "  clock slew on %s: %d tree pins, limit %s ns" $clock_names $checked $limit]
  }
  lappend summary [format "  clock slew: greatest %.3f ns, %d pins over" $slew_max $slew_over]
  close $slew_stream
} else {
  lappend summary "  clock slew: the SDC sets no clock-path max transition, so it is not judged"
}

# List the worst path through each lane pin group
lappend summary "  worst slack through the lane pins, ns:"
foreach key [lsort [dict keys $group_slack]] {
  lassign [dict get $group_slack $key] slack pin
  lassign [split $key ,] group direction kind
  lappend summary [format "    %-5s %-7s %-5s %8.3f at %s" $group ${direction}s $kind $slack $pin]
}

# Judge the session
set failures {}
if {$setup_wns < 0} {
  lappend failures setup
}
if {$hold_wns < 0} {
  lappend failures hold
}
if {$tree_source eq $pll_output && $insertion_max > $insertion_limit} {
  lappend failures insertion
}
if {$skew > $skew_limit} {
  lappend failures skew
}
if {$slew_over} {
  lappend failures "clock slew"
}
if {$top_spef ne "none" && ([llength $loaded_unannotated] || $partial_count)} {
  lappend failures parasitics
}
# The insertion limit counts from the PLL's output, which drives no tree in shift.
if {$tree_source eq $pll_output} {
  set insertion_figure [format "insertion %.3f ns of %s" $insertion_max $insertion_limit]
} else {
  set insertion_figure [format "insertion %.3f ns from %s, not judged" $insertion_max [get_full_name $tree_source]]
}
set figures [format "setup %.3f ns, hold %.3f ns, %s, skew %.3f ns of %s" $setup_wns $hold_wns $insertion_figure \
  $skew $skew_limit]
if {$top_spef eq "none"} {
  append figures ", top nets without parasitics"
}
if {[llength $failures]} {
  set verdict "flat $session: FAIL, $figures; failing [join $failures {, }]"
} else {
  set verdict "flat $session: PASS, $figures"
}
lappend summary $verdict

# Write the summary and leave with the verdict
set stream [open $out_dir/summary.rpt w]
puts $stream [join $summary "\n"]
close $stream
puts [join $summary "\n"]
exit [expr {[llength $failures] ? 1 : 0}]
