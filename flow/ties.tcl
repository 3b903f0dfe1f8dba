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
