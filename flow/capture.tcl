# SRAM register placement

# Place each register that meets an SRAM pin of a bus beside that pin
# The registers take the rows nearest the pins, after the rows to skip, and a register steps out
# a row where an earlier one still covers its pin. Read data (A_DOUT) is followed to the registers
# that it loads, write data (A_DIN) back to the registers that drive it.
proc place_sram_registers {sram_master bus skip_rows row_count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site_dbu [expr {round(0.48 * $dbu)}]
  set row_dbu [expr {round(3.78 * $dbu)}]
  set core_lx [[$block getCoreArea] xMin]
  set row_orient [dict create]
  foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
  }
  set rows_y [lsort -integer [dict keys $row_orient]]
  set placed 0
  foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne $sram_master} {
      continue
    }
    set box [$bank getBBox]
    set pins_up [expr {[$bank getOrient] eq "MX"}]
    if {$pins_up} {
      set first [lsearch -integer -sorted -bisect $rows_y [expr {[$box yMax] - 1}]]
      set row_list [lrange $rows_y [expr {$first + 1 + $skip_rows}] end]
    } else {
      set last [lsearch -integer -sorted -bisect $rows_y [expr {[$box yMin] - $row_dbu}]]
      set row_list [lreverse [lrange $rows_y 0 [expr {$last - $skip_rows}]]]
    }
    set row_list [lrange $row_list 0 [expr {$row_count - 1}]]
    set row_end [dict create]
    foreach y $row_list {
      dict set row_end $y 0
    }
    set pins {}
    foreach iterm [$bank getITerms] {
      if {[string match $bus* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend pins [list [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}] $iterm]
      }
    }
    foreach pin [lsort -integer -index 0 $pins] {
      lassign $pin pin_x iterm
      foreach other [[$iterm getNet] getITerms] {
        set flop [$other getInst]
        if {![[$flop getMaster] isSequential]} {
          continue
        }
        if {$bus eq "A_DOUT" ? ![$other isInputSignal] : ![$other isOutputSignal]} {
          continue
        }
        set width [[$flop getMaster] getWidth]
        set x [expr {$core_lx + $site_dbu * max(0, round(($pin_x - $width / 2 - $core_lx) / double($site_dbu)))}]
        set chosen ""
        foreach y $row_list {
          if {$x >= [dict get $row_end $y]} {
            set chosen $y
            break
          }
        }
        if {$chosen eq ""} {
          set chosen [lindex $row_list 0]
          foreach y $row_list {
            if {[dict get $row_end $y] < [dict get $row_end $chosen]} {
              set chosen $y
            }
          }
          set x [dict get $row_end $chosen]
        }
        $flop setOrient [dict get $row_orient $chosen]
        $flop setLocation $x $chosen
        $flop setPlacementStatus FIRM
        dict set row_end $chosen [expr {$x + $width}]
        incr placed
      }
    }
  }
  puts "Placed $placed registers beside the $bus pins"
  return $placed
}
