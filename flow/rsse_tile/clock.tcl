source flow/lib/repair.tcl

# PORT BUDGETS AFTER THE TREE
# The SDC is read again so that port delays count from the tree's mean
# arrival at the registers, then timing is repaired against them.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

# RESET TREE
# repair_timing does not time recovery. The fanout tree of rst_n left
# sg13g2_buf_1 cells driving about 190 fF with 1.2 ns slews, which missed
# recovery by 0.39 ns after routing (tile_route_4): every buffer of the tree
# becomes sg13g2_buf_8.
set block [ord::get_db_block]
set strong [[ord::get_db] findMaster sg13g2_buf_8]
set nets [list [[$block findBTerm rst_n] getNet]]
set resized 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    if {[[$inst getMaster] getName] ni {sg13g2_buf_8 sg13g2_buf_16}} {
      $inst swapMaster $strong
      incr resized
    }
    lappend nets [[$inst getFirstOutput] getNet]
  }
}
utl::info FLW 126 "$resized reset tree buffers resized"
estimate_parasitics -placement

# REPAIR
# Setup after routing read 0.5 to 1.1 ns worse than at placement
# (tile_route_4, tile_eco_5): longer routed wires and sign-off's capacitance
# at 1.12 times nominal. The tree's repair keeps 0.40 ns in hand for them.
repair_timing -setup -setup_margin 0.40 -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement
remove_buffer_chains
check_placement -verbose
