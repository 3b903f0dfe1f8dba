# Tie sharing

# Join the loads of tie cells onto one cell of each eight, in the order of the loads' names
# Every kit flop has a reset pin, so synthesis ties the pin of each register without a reset to
# its own cell. Sharing one cell among eight pins, the kit's fanout limit, removes seven of eight.
# Bits of one register sort together and are placed together, so each shared net stays short.
proc share_tie_cells {masters fanout} {
  set block [ord::get_db_block]
  set removed 0
  foreach master $masters {
    set ties {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]

          # Leave a tie that drives a port, since removing its net would remove the port too
          if {[llength [$net getBTerms]] > 0} {
            continue
          }
          set load_names {}
          foreach load [$net getITerms] {
            if {[$load getInst] ne $inst} {
              lappend load_names [[$load getInst] getName]
            }
          }
          lappend ties [list [lindex [lsort $load_names] 0] $inst $net]
        }
      }
    }
    set ties [lsort -index 0 $ties]
    for {set first 0} {$first < [llength $ties]} {incr first $fanout} {
      set keeper_net [lindex $ties $first 2]
      foreach tie [lrange $ties [expr {$first + 1}] [expr {$first + $fanout - 1}]] {
        lassign $tie load_name inst net
        foreach iterm [$net getITerms] {
          if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $keeper_net
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
  puts "Shared tie cells: removed $removed"
}

# Split located pins into groups of at most fanout and span, halving the longer side each time
# A group cut by count alone can join a cluster of pins on one bank to a pin on the next one. One
# such tie net on the lane ran 260 um between two banks and gave 0.55 ns of slew at a bank pin.
proc split_by_location {pins fanout max_span} {
  set xs [lsort -integer -index 0 $pins]
  set ys [lsort -integer -index 1 $pins]
  set width [expr {[lindex $xs end 0] - [lindex $xs 0 0]}]
  set height [expr {[lindex $ys end 1] - [lindex $ys 0 1]}]
  set count [llength $pins]
  if {$count == 1 || ($count <= $fanout && $width + $height <= $max_span)} {
    return [list $pins]
  }
  set sorted [expr {$width >= $height ? $xs : $ys}]
  if {$count <= $fanout} {
    set cut [expr {($count + 1) / 2}]
  } else {
    set cut [expr {$fanout * int(ceil($count / double($fanout) / 2.0))}]
  }
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $fanout $max_span] \
    [split_by_location [lrange $sorted $cut end] $fanout $max_span]]
}

# Find the output pin of a tie cell
proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# Share each tie cell among neighbouring pins, and move it to their middle
# The floorplan shares ties by register name, which can join pins 700 um apart once placed.
proc regroup_tie_cells {masters fanout span} {
  set block [ord::get_db_block]
  set max_span [expr {round($span * [$block getDbUnitsPerMicron])}]
  foreach master_name $masters {
    set master [[ord::get_db] findMaster $master_name]
    set ties {}
    set pins {}
    foreach inst [$block getInsts] {
      if {[$inst getMaster] ne $master} {
        continue
      }
      set output [tie_output $inst]

      # Leave a tie that drives a port, since destroying its net would take the port along
      if {[llength [[$output getNet] getBTerms]] > 0} {
        continue
      }
      lappend ties [list $inst $output]
      foreach load [[$output getNet] getITerms] {
        if {[$load getInst] ne $inst} {
          lassign [$load getAvgXY] found x y
          lappend pins [list $x $y $load]
        }
      }
    }
    set groups [split_by_location $pins $fanout $max_span]
    set wire_before 0
    set wire_after 0
    set index 0
    foreach group $groups {
      if {$index < [llength $ties]} {
        lassign [lindex $ties $index] inst output
      } else {
        set inst [odb::dbInst_create $block $master tie_regroup_${master_name}_$index]
        set output [tie_output $inst]
        $output connect [odb::dbNet_create $block tie_regroup_net_${master_name}_$index]
      }
      set net [$output getNet]
      set sum_x 0
      set sum_y 0
      foreach pin $group {
        lassign $pin x y load
        $load disconnect
        $load connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group] - [$master getWidth] / 2}]
      set y [expr {$sum_y / [llength $group] - [$master getHeight] / 2}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr index
    }
    foreach tie [lrange $ties $index end] {
      lassign $tie inst output
      set net [$output getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    puts "Regrouped [llength $pins] $master_name loads onto [llength $groups] cells"
  }
  global_connect
}
