# Cells over the top's blocks

# List the boxes of the lanes, the SRAMs, the PLL, its halo and the channel blockages
proc block_boxes {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  return $boxes
}

# Count the cells that lie over a block or a blockage
proc cells_on_blocks {} {
  set boxes [block_boxes]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    foreach box $boxes {
      if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] \
        && [$cell yMax] > [$box yMin]} {
        puts "Cell [$inst getName] lies over a block or blockage"
        incr count
        break
      }
    }
  }
  return $count
}

# Move each cell whose origin lies over a block to just beyond the block's nearest edge
proc move_off_blocks {} {
  set block [ord::get_db_block]
  set boxes [block_boxes]
  set margin [expr {4 * [$block getDbUnitsPerMicron]}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    for {set pass 0} {$pass < 4} {incr pass} {
      lassign [$inst getLocation] x y
      set inside ""
      foreach box $boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          set inside $box
          break
        }
      }
      if {$inside eq ""} {
        break
      }
      set exits [list \
        [list [expr {$x - [$inside xMin]}] [expr {[$inside xMin] - $margin}] $y] \
        [list [expr {[$inside xMax] - $x}] [expr {[$inside xMax] + $margin}] $y] \
        [list [expr {$y - [$inside yMin]}] $x [expr {[$inside yMin] - $margin}]] \
        [list [expr {[$inside yMax] - $y}] $x [expr {[$inside yMax] + $margin}]]]
      lassign [lindex [lsort -integer -index 0 $exits] 0] distance x y
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "Moved $moved cells off the blocks"
}
