# Buffers that repair_timing strings one after another on a side path, each
# with a single load. The chains can add several nanoseconds to the path
# that they sit on.
proc buffer_chains {} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || [$net getITermCount] != 2 || [$net getBTermCount] != 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load ne $inst && [string match rebuffer* [$load getName]]} {
        dict set chained [$inst getName] 1
        dict set chained [$load getName] 1
      }
    }
  }
  return [dict keys $chained]
}

# Removes the chains and repairs again without inserting buffers.
proc remove_buffer_chains {} {
  set names [buffer_chains]
  puts "repair: [llength $names] chained buffers removed"
  if {![llength $names]} {
    return
  }
  # remove_buffers with no names strips every buffer in the design.
  remove_buffers {*}$names
  estimate_parasitics -placement
  repair_timing -setup -sequence "unbuffer,sizeup,swap,clone" -repair_tns 100 -verbose
  detailed_placement
  estimate_parasitics -placement
}
