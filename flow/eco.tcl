# Timing ECO on a routed level

source [file dirname [info script]]/common.tcl
set level [dict get {stm_lane lane huangshan_stm top} $design]
source [file dirname [info script]]/$level/settings.tcl
source [file dirname [info script]]/$level/report.tcl
source [file dirname [info script]]/detail_route.tcl
source [file dirname [info script]]/resize.tcl

# Load the routed level with its extracted parasitics
read_db $build_dir/7_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells
foreach corner $corners {
  read_spef -corner $corner $build_dir/7_route_$corner.spef
}
report_corners 7_eco_before

set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed [$inst getName] [[$inst getMaster] getName]
  }
}

# Start the global router's record of changed nets
# The repair's moves report each changed net to the router, which crashes on a pin swap
# (SIGSEGV in addDirtyNet) unless its record has been started.
remove_fillers
set_routing_layers -signal [join $global_route_layers -] -clock [join $global_route_layers -]
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Buffer each input port that meets logic directly
# The scan clock meets the two clock muxes directly. The buffer stands at the port and drives the
# wire, a clock port's a strong one. The scan inputs have their buffers from stitching.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  set loads {}
  set direct 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $diode_cell} {
      continue
    }
    lappend loads $iterm
    if {![regexp {^sg13g2_(buf|dlygate)} [$master getName]] && !($clock && [$master isBlock])} {
      set direct 1
    }
  }
  if {!$direct} {
    continue
  }
  set name input_[string map {[ _ ] {}} [$bterm getName]]
  set buffer [buffer_port $bterm [expr {$clock ? "sg13g2_buf_8" : "sg13g2_buf_2"}] $name $loads]
  if {$clock} {
    [[$buffer findITerm X] getNet] setSigType CLOCK
  }
  puts "Buffered input [$bterm getName]"
  incr port_buffers
}
global_connect
puts "Buffered $port_buffers input ports"

# Upsize the extracted violators' drivers
# Repair judges slew and load on its own global-route estimate, which can miss a net's detour round
# the banks. One sg13g2_buf_1 was left driving 1.1 mm to two bank address pins at 2.0 ns of slew.
set upsized [upsize_report_drivers $build_dir/reports/7_eco_before_electrical.rpt]
puts "Upsized [llength $upsized] drivers of pins over their slew or load limit"

# Run a repair, and report the fault that can stop it
# Repair builds its buffer trees on the global routes, and on one top net, whose driver shares a
# routing cell with one of its loads, it stopped on the first move there (RSZ-0074), in a fresh global
# route as well. The moves made until then stand, so the ECO reports the stop and goes on, and any
# other fault stops it.
proc repair_and_report {args} {
  with_output_to_variable output [list repair_timing {*}$args]
  puts $output
  foreach {line code} [regexp -all -inline {\[ERROR (\S+)\][^\n]*} $output] {
    if {$code ne "RSZ-0074"} {
      error $line
    }
    puts "Repair stopped early: $line"
  }
}

# Repair setup and hold on the extracted wires
# Slew and load are repaired at global route with margins, and the extracted violators are
# upsized above. Repair of slew and load here put new buffers on its own estimate of a detour,
# in the wrong channel, so it is left out.
repair_and_report -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_and_report -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent

# Protect the SRAMs' inputs and the top's input ports with antenna diodes
# check_antennas leaves out metal that the kit's deck counts. An SRAM's own wiring from an input pin
# to its gate adds an area ratio of up to 70 on the address pins, which its abstract states, and a
# port's pin and a cell's Metal1 pin add about 5 on a small gate. Nets that check_antennas passed at
# 178 to 197 read 201 to 248 in the layout. The diodes are placed after the last repair that can
# split these nets, so that each stays on the gate's own net. An SRAM input gets one on a net that
# spans more than the settings' length, which a ratio of 130 needs. A port's gate gets one on any
# net, since its wiring at chip level is unknown: a hold buffer 25 um from its port read over the
# ratio with no diode.
set diode_master [[ord::get_db] findMaster $diode_cell]
set targets {}
if {"sram" in $eco_diode_targets} {
  foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend targets [list $iterm $eco_diode_span]
        }
      }
    }
  }
}
if {"port" in $eco_diode_targets} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && $net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $diode_cell} {
          lappend targets [list $iterm 0]
        }
      }
    }
  }
}

# Place a diode beside each such gate, but not on clock or tie nets
set eco_diodes 0
foreach pair $targets {
  lassign $pair target span
  set net [$target getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [net_span $net] <= $span} {
    continue
  }
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {$tied} {
    continue
  }
  set box [$target getBBox]
  set diode [odb::dbInst_create $block $diode_master eco_antenna_[incr eco_diodes]]
  $diode setLocation [$box xMin] [$box yMin]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}
global_connect
puts "Placed $eco_diodes antenna diodes beside gates on long nets into the SRAMs and on the ports' nets"

# Legalize only the new and resized cells
# Cells that the repair left as they were are locked, so that their routes stay valid.
set locked {}
dict for {name master} $placed {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "Locked [llength $locked] unchanged cells during legalization"

# Route the new and changed nets globally
# Only the nets in the router's record are routed again. Every other net keeps the guide of the
# route stage, which the database holds.
global_route -end_incremental -congestion_report_file $build_dir/reports/7_eco_congestion.rpt

# Unroute every signal net, to be routed again in detail along the guides
# A detailed route over the old wires stopped on pins of untouched cells that had lost their access
# points (DRT-1231), whether the clock nets kept their wires or not, so every wire is routed afresh.
# The guides stay. Routing every net globally again went wrong both ways: the incremental route with
# every net in its record stopped on congestion at the top (GRT-0232), and a full route after the
# incremental one sent nets on detours of several millimetres (1.03 pF on one sg13g2_buf_1).
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "Unrouted $unrouted nets"
report_corners 7_eco_repair
report_stage_time eco_repair

# Repair antennas and route every net in detail on the signal layers
repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
route_in_detail 7_eco

# Repair antennas that the detailed routes broke, and route again
# The diodes placed before detailed routing judge the global routes, and some detailed routes
# climb higher and break the ratio again. One diode a round is enough for these small excesses,
# while five iterations put up to 22 diodes on one net and broke its slew limit.
set antenna_rounds 3
for {set round 1} {$round <= $antenna_rounds && [check_antennas] > 0} {incr round} {
  puts "Antenna round $round"
  repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_margin
  route_in_detail 7_eco
}
check_antennas
stop_on_wireless_nets
report_stage_time eco_route

# Fill the empty sites again
filler_placement $filler_cells
global_connect
check_placement

write_db $build_dir/7_eco.odb
report_stage_time eco
