# Detailed routing of the ECO's changes, one round a session

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../detail_route.tcl
source [file dirname [info script]]/eco_common.tcl

# Read the round's input and the nets that earlier rounds freed
# The first round routes the nets of every cell changed since the recorded places, with every other
# routed net held. Each later round holds every net but those that the markers so far name, so that
# the router may move both nets of a marker. On the release build, rounds that also freed every net
# routed before went from 83 markers to 159, and rounds that freed only the named nets went from 85 to
# 21 and 7. Each round is a session of its own: a second route in one session, after the first had
# held and released nets, refused guides that a fresh session took, and did not converge.
set stage $::env(ROUTE_STAGE)
set round $::env(ROUTE_ROUND)
set free_file $build_dir/reports/${stage}_free.txt
set refused_file $build_dir/reports/${stage}_refused.txt
set free_nets [dict create]
set refused_nets [dict create]
if {$round == 1} {
  file delete $free_file $refused_file
  read_db $build_dir/$::env(ROUTE_INPUT).odb
  set cells [changed_cells [read_start_cells $::env(ROUTE_PLACES)]]
  set ::route_iterations $eco_first_iterations
} else {
  read_db $build_dir/${stage}_round.odb
  set cells {}
  foreach {file names} [list $free_file free_nets $refused_file refused_nets] {
    if {[file exists $file]} {
      set stream [open $file]
      foreach name [split [string trim [read $stream]] "\n"] {
        dict set $names $name 1
      }
      close $stream
    }
  }
  set ::route_iterations $eco_round_iterations
}
set block [ord::get_db_block]
puts "ECO: $stage round $round, [dict size $free_nets] nets free, [dict size $refused_nets] refused before"

# Route, and hold again any freed net whose guides the router refuses
# In a session that had routed once before, the router refused the guides of three freed nets
# (DRT-0218), guides drawn round their wires too. A net refused so stays held in later rounds.
lassign [route_held $stage $cells $free_nets] markers refused
if {$markers eq ""} {
  set stream [open $refused_file a]
  foreach name $refused {
    puts $stream $name
  }
  close $stream
  puts "ECO: the router refused the guides of [llength $refused] freed nets, which stay held"
  write_db $build_dir/${stage}_round.odb
  exit
}

# Check the whole top once the router leaves no marker
# The router reports markers only in the tiles that it routes. In run U's close pass the first round
# named a short between VDD and a held clock net, which no later round routed near or reported, and
# only the restore step's check of the whole top found it, after the rounds had ended.
set whole_top 0
if {$markers == 0} {
  drt::check_drc -output_file $build_dir/reports/${stage}_drc.rpt
  set stream [open $build_dir/reports/${stage}_drc.rpt]
  set markers [regexp -all {violation type} [read $stream]]
  close $stream
  set whole_top 1
  puts "ECO: the check of the whole top after round $round finds $markers markers"
}

# Free the nets that the markers name for the next round
# Clock nets with the tree's double-spacing rule stay held. The leaf and trunk nets that the markers
# named had none, and the last markers of a run lay between them and freed signal nets. A clock net
# with the rule is freed only once a marker on it stays for a second round, or the check of the whole
# top finds one.
if {$markers > 0} {
  file copy -force $build_dir/reports/${stage}_drc.rpt $build_dir/reports/${stage}_drc_$round.rpt
  set stream [open $build_dir/reports/${stage}_drc.rpt]
  set report [read $stream]
  close $stream
  set named [lsort -unique [regexp -all -inline {net:\S+} $report]]

  # Name also the nets round a lasting marker against a supply or a shape of no net
  # A freed net that shorted a supply's via stack, where its pin lay beside a strap, kept the same
  # marker for five rounds, since every net round it stayed held. A marker that names one signal
  # net alone lies against a shape that the router does not name, such as a held wire, and run H kept
  # one such spacing marker for three rounds. Once the last round left such a marker with the same
  # nets within 1 um, the signal nets with a wire within 2 um are freed with it, so that the router
  # can move the neighbours. Most such markers of a first round go in the next: in run O the first
  # rounds, of five passes each, freed 881 neighbours round them. A lasting marker between a freed
  # net and a held clock net with the tree's rule frees the clock net and its neighbours too: in the
  # close pass of run N one such spacing marker moved by 0.07 um a round for eleven rounds while the
  # nets round it were free. A marker between two freed signal nets that lasts a third round frees
  # their neighbours as well: in run U's close pass one such marker at a kept gate's pins, between two
  # of its own nets, lasted from round 5 to round 9.
  set units [$block getDbUnitsPerMicron]
  set margin [expr {2 * $units}]
  set bin [expr {10 * $units}]
  set marker_boxes [dict create]
  set marker_pattern {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)}
  foreach {list back} {last_markers 1 earlier_markers 2} {
    set $list {}
    set last_report $build_dir/reports/${stage}_drc_[expr {$round - $back}].rpt
    if {$round > $back && [file exists $last_report]} {
      set stream [open $last_report]
      foreach {all sources x1 y1 x2 y2} [regexp -all -inline $marker_pattern [read $stream]] {
        lappend $list [list $sources $x1 $y1 $x2 $y2]
      }
      close $stream
    }
  }
  set free_clocks [dict create]
  foreach {all sources x1 y1 x2 y2} [regexp -all -inline $marker_pattern $report] {
    set against ""
    set clock ""
    set signal_nets 0
    foreach entry [regexp -all -inline {net:\S+} $sources] {
      set net [$block findNet [string range $entry 4 end]]
      if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        set against [$net getName]
      } elseif {$net ne "NULL"} {
        incr signal_nets
        if {[$net getNonDefaultRule] ne "NULL"} {
          set clock [$net getName]
        }
      }
    }
    foreach {flag list} {lasting last_markers lasted earlier_markers} {
      set $flag 0
      foreach last [set $list] {
        lassign $last last_sources last_x1 last_y1 last_x2 last_y2
        if {$last_sources eq $sources && $last_x1 <= $x2 + 1 && $last_x2 >= $x1 - 1 && $last_y1 <= $y2 + 1
          && $last_y2 >= $y1 - 1} {
          set $flag 1
          break
        }
      }
    }
    if {$whole_top} {
      set lasting 1
      set lasted 1
    }
    if {$against eq "" && $signal_nets == 1} {
      set against "a shape of no net"
    } elseif {$against eq "" && $clock ne "" && $lasting} {
      set against "the clock net $clock"
      dict set free_clocks $clock 1
    } elseif {$against eq "" && $lasting && $lasted} {
      set against "a signal net, for a third round"
    }
    if {$clock ne "" && $lasting} {
      dict set free_clocks $clock 1
    }
    if {$against ne "" && $lasting} {
      bin_box marker_boxes $bin [expr {round($x1 * $units) - $margin}] [expr {round($y1 * $units) - $margin}] \
        [expr {round($x2 * $units) + $margin}] [expr {round($y2 * $units) + $margin}]
      puts "ECO: marker against $against at ($x1, $y1)"
    }
  }
  if {[dict size $marker_boxes] > 0} {
    set layers [lmap layer [[[ord::get_db] getTech] getLayers] {$layer getName}]
    set neighbours 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"
        && [shapes_cross [wire_shapes [$net getWire]] $marker_boxes $bin $layers]} {
        lappend named net:[$net getName]
        incr neighbours
      }
    }
    puts "ECO: the lasting markers name $neighbours nets with wires within 2 um"
  }
  set named [lsort -unique $named]

  set stream [open $free_file a]
  foreach entry $named {
    set net [$block findNet [string range $entry 4 end]]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}
      || ([$net getNonDefaultRule] ne "NULL" && ![dict exists $free_clocks [$net getName]])
      || [dict exists $refused_nets [$net getName]] || [dict exists $free_nets [$net getName]]} {
      continue
    }
    guide_from_wire $net
    dict set free_nets [$net getName] 1
    puts $stream [$net getName]
  }
  close $stream
  puts "ECO: $stage round $round left $markers markers, [dict size $free_nets] signal nets named so far are free"
  write_db $build_dir/${stage}_round.odb
  exit
}

# Write the routed database once no marker is left
# The fill stage, which every routed database reaches last, stops on a net left without a wire.
write_db $build_dir/$::env(ROUTE_OUTPUT).odb
report_stage_time ${stage}_round_$round
