# Antenna repair of the ECO's routed changes

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/eco_common.tcl

# Load the routed changes and count the violations
# A session with none only records that, and the stage's loop ends.
set input $::env(ANTENNA_INPUT)
set stage $::env(ANTENNA_STAGE)
read_db $build_dir/$input.odb
set report $build_dir/reports/${input}_antenna.rpt
set violations [check_antennas -report_file $report]
puts "ECO: $violations nets over the antenna ratio"
if {$violations == 0} {
  set stream [open $build_dir/reports/${input}_antenna_clean.txt w]
  puts $stream "no antenna violation"
  close $stream
  exit
}

# Record the cells before the repair, whose new diodes the next routing round reaches
set block [ord::get_db_block]
write_cell_places $build_dir/reports/${stage}_places.txt [cell_places]

# List each gate pin that the report marks over a ratio
# repair_antennas stopped with SIGSEGV in setDiodeLoc on the ECO's database, whose removed cells
# leave gaps among its instances, so the diodes are placed here.
set stream [open $report]
set targets [dict create]
while {[gets $stream line] >= 0} {
  if {[regexp {^Net: (\S+)} $line -> net_name]} {
    continue
  }
  if {[regexp {^\s+Pin:\s+(\S+)/(\S+) } $line -> inst_name pin_name]} {
    continue
  }
  if {[string match *VIOLATED* $line]} {
    dict set targets "$inst_name/$pin_name" [list $net_name $inst_name $pin_name]
  }
}
close $stream

# Place a diode beside each such gate, and legalize the diodes alone
# The global router's record is open while the diodes join their nets, so that it routes those nets
# again. With the nets keeping their wires, three rounds of diodes left 18 of 21 nets over the ratio,
# as if no diode counted.
set_global_route_layers
global_route -start_incremental
set diode_master [[ord::get_db] findMaster $diode_cell]
set diodes {}
set index 0
dict for {key target} $targets {
  lassign $target net_name inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  while {[$block findInst eco_diode_[incr index]] ne "NULL"} {}
  set diode [odb::dbInst_create $block $diode_master eco_diode_$index]
  $diode setLocation [$box xMin] [$box yMin]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$block findNet $net_name]
  lappend diodes $diode
}
global_connect
legalize_alone $diodes

# Unroute the diodes' nets and route them globally
set unrouted 0
foreach diode $diodes {
  set wire [[[$diode findITerm A] getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
global_route -end_incremental
puts "ECO: placed [llength $diodes] antenna diodes beside [dict size $targets] gate pins over the ratio,\
  $unrouted nets unrouted"
write_db $build_dir/$stage.odb
