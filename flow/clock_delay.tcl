# Clock delay buffers

# Take out up to a count of delay buffers directly ahead of a pin, and return how many went
# Only buffers whose names start with the prefix are taken, so that the tree's own stay. The
# count is added to the global counter that the caller names.
proc remove_delay {iterm count prefix counter} {
  upvar #0 $counter total
  set removed 0
  while {$removed < $count} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ${prefix}* [[$driver getInst] getName]]} {
      break
    }
    set input [[[$driver getInst] findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    $iterm connect $input
    incr removed
  }
  incr total $removed
  return $removed
}
