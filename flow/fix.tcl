# Setup and load fixes on a routed and extracted level

source [file dirname [info script]]/common.tcl
set level [dict get {stm_lane lane huangshan_stm top} $design]
source [file dirname [info script]]/$level/settings.tcl
source [file dirname [info script]]/$level/report.tcl
source [file dirname [info script]]/detail_route.tcl
source [file dirname [info script]]/top/blocks.tcl
source [file dirname [info script]]/resize.tcl

# Load the repaired level with its extracted parasitics
# A level may run this stage more than once, each pass on the last one's extracted wires.
set fix_input $::env(FIX_INPUT)
set fix_stage $::env(FIX_STAGE)
read_db $build_dir/$fix_input.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells
foreach corner $corners {
  read_spef -corner $corner $build_dir/${fix_input}_$corner.spef
}
report_corners ${fix_stage}_before
set block [ord::get_db_block]

# Start the global router's record of changed nets
set_routing_layers -signal [join $global_route_layers -] -clock [join $global_route_layers -]
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Upsize or buffer the weak drivers on every path short of the margin, a few rounds
# The ECO's repair cannot move on some paths, since it stops on nets whose global routes it cannot
# read (RSZ-0074, RSZ-0075), and routing every net again then costs up to 0.58 ns. Here drivers
# change size, or take a buffer on a long net, and only their own nets are routed again. The blocks
# are the top's lanes and SRAMs or the lane's banks.
set changed [dict create]
set buffered 0
set_case_analysis 0 [get_ports {test_mode scan_en}]
for {set round 1} {$round <= $fix_rounds} {incr round} {
  set sized 0
  set ends [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $fix_setup_margin -scenes slow]
  foreach path_end $ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set iterm [lindex [sta::sta_to_db_pin $pin] 0]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      set net [$iterm getNet]
      if {[$net getSigType] eq "CLOCK"} {
        continue
      }
      if {[upsize_driver $inst 1.0] > 0} {
        dict set changed [$inst getName] 1
        incr sized
        continue
      }

      # Buffer a long net whose driver cannot grow
      # The name starts with a letter, since the netlist writer does not escape a leading digit.
      if {[$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] == 0 && ![[$inst getMaster] isBlock]
        && ![string match sg13g2_buf_* [[$inst getMaster] getName]] && [net_span $net] > $fix_buffer_span} {
        set buffer [buffer_driver $iterm $fix_buffer buffer_${fix_stage}_[incr buffered]]
        dict set changed [$buffer getName] 1
        incr sized
      }
    }
  }
  puts [format "Fix round %d: %d paths within %.2f ns of failing, %d drivers upsized or buffered" $round \
    [llength $ends] $fix_setup_margin $sized]
  if {$sized == 0} {
    break
  }
}
unset_case_analysis [get_ports {test_mode scan_en}]

# Upsize the drivers of the extracted slew and load violators
set violators [upsize_report_drivers $build_dir/reports/${fix_stage}_before_electrical.rpt]
foreach inst $violators {
  dict set changed [$inst getName] 1
}
puts "Upsized [llength $violators] drivers of pins over their slew or load limit"

# Buffer the input ports of the extracted slew and load violators
# Their loads move behind the buffer, antenna diodes too, so the port's short net gets a diode of
# its own beside the buffer.
set diode_master [[ord::get_db] findMaster $diode_cell]
set port_buffers [buffer_report_ports $build_dir/reports/${fix_stage}_before_electrical.rpt $fix_port_buffer \
  port_${fix_stage}]
foreach buffer $port_buffers {
  dict set changed [$buffer getName] 1
  set input [$buffer findITerm A]
  set diode [odb::dbInst_create $block $diode_master [$buffer getName]_antenna]
  set box [$buffer getBBox]
  $diode setLocation [$box xMin] [$box yMin]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$input getNet]
  dict set changed [$diode getName] 1
}
puts "Buffered [llength $port_buffers] input ports of pins over their slew or load limit"

# Upsize the drivers near their load limit
# Routing the changed cells' nets again moved a link slice's output from under 300 fF to 303.9 fF.
# A design limit at the fraction of the weakest cell's limit lists every driver that may be near its
# own, and each is judged against its own.
set_max_capacitance [expr {$upsize_fraction * [dict get $load_limits sg13g2_buf_1]}] [current_design]
report_check_types -max_capacitance -violators -digits 3 > $build_dir/reports/${fix_stage}_near_load.rpt
set_max_capacitance 1000 [current_design]
set near_load [upsize_report_drivers $build_dir/reports/${fix_stage}_near_load.rpt]
foreach inst $near_load {
  dict set changed [$inst getName] 1
}
puts "Upsized [llength $near_load] drivers near their load limit"
report_corners ${fix_stage}_sized

# Legalize the upsized cells alone
# Every other cell is locked, so that its wires stay valid.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
move_off_blocks
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Route the changed cells' nets again
set unrouted 0
dict for {name flag} $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
}
puts "Unrouted $unrouted nets of [dict size $changed] changed cells"
global_route -end_incremental -congestion_report_file $build_dir/reports/${fix_stage}_congestion.rpt
route_in_detail $fix_stage

# Repair antennas that the new routes broke, and route again
set antenna_rounds 3
for {set round 1} {$round <= $antenna_rounds && [check_antennas] > 0} {incr round} {
  puts "Antenna round $round"
  repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_margin
  route_in_detail $fix_stage
}
if {[check_antennas] > 0} {
  error "antenna violations remain after $antenna_rounds rounds"
}
stop_on_wireless_nets
report_stage_time ${fix_stage}_route

# Fill the empty sites again
filler_placement $filler_cells
global_connect
check_placement

write_db $build_dir/$fix_stage.odb
report_stage_time $fix_stage
