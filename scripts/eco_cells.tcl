# Cell changes of the ECO against the release's top

# Read the start cells that the patch stage recorded, then the ECO's final database
set start_file $::env(ECO_START_CELLS)
set report $::env(ECO_CELLS_REPORT)
set start [dict create]
set stream [open $start_file]
while {[gets $stream line] >= 0} {
  lassign [split $line " "] name master x y
  dict set start $name [list $master $x $y]
}
close $stream
if {[dict size $start] == 0} {
  puts "ECO cells: FAIL, no start cells in $start_file"
  exit 1
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]

# Classify every cell, fill apart
proc is_fill {master} {
  return [string match sg13g2_fill_* $master]
}
set counts [dict create added 0 removed 0 moved 0 resized 0 fill_added 0 fill_removed 0 fill_changed 0]
set lines {}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set present $name 1
  if {![dict exists $start $name]} {
    set kind [expr {[is_fill $master] ? "fill_added" : "added"}]
    dict incr counts $kind
    if {$kind eq "added"} {
      lappend lines "added $name $master"
    }
    continue
  }
  lassign [dict get $start $name] old_master x y
  lassign [$inst getLocation] nx ny
  if {[is_fill $master] || [is_fill $old_master]} {
    if {$master ne $old_master || $nx != $x || $ny != $y} {
      dict incr counts fill_changed
    }
    continue
  }
  if {$master ne $old_master} {
    dict incr counts resized
    lappend lines "resized $name $old_master $master"
  }
  if {$nx != $x || $ny != $y} {
    dict incr counts moved
    lappend lines "moved $name $master [expr {($nx - $x) / 1000.0}] [expr {($ny - $y) / 1000.0}]"
  }
}
dict for {name entry} $start {
  if {![dict exists $present $name]} {
    set kind [expr {[is_fill [lindex $entry 0]] ? "fill_removed" : "removed"}]
    dict incr counts $kind
    if {$kind eq "removed"} {
      lappend lines "removed $name [lindex $entry 0]"
    }
  }
}

# Write each logic cell's box with its kind, and the removed cells' places, for the picture
set stream [open [file rootname $report]_boxes.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_fill $master] || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set kind [expr {[dict exists $start $name] ? "kept" : "added"}]
  set box [$inst getBBox]
  puts $stream "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
dict for {name entry} $start {
  if {![dict exists $present $name] && ![is_fill [lindex $entry 0]]} {
    lassign $entry master x y
    puts $stream "removed $x $y [expr {$x + 2000}] [expr {$y + 3780}]"
  }
}
close $stream

# Write the report, the counts first
set stream [open $report w]
dict for {kind count} $counts {
  puts $stream "count $kind $count"
  puts "ECO cells: $kind $count"
}
foreach line $lines {
  puts $stream $line
}
close $stream
puts "ECO cells: wrote $report"
