source flow/lib/placement.tcl

# CORE RESET TREE
# The core reset reaches every register of the top and, through one driver
# for each tile row (crossing.tcl), the tiles' rst_n. Left to the repairs it
# became chains of sg13g2_buf_1 fanout buffers with slews up to 5 ns
# (recovery -10.72 ns in top_eco_7). It is built here once, after global
# placement: groups of loads by place, one buffer for each group at its
# centre, level by level up to one root buffer beside the synchroniser's
# output. Every net and buffer of the tree is dont_touch, so no later
# repair, the timing ECO's included, adds to it.
set block [ord::get_db_block]

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# SOURCE
# Found from a tile's rst_n: its row driver, then up through any buffers to
# the first cell that is not one.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rsse_tile"} {
    set tile $inst
    break
  }
}
set row_driver [[[$tile findITerm rst_n] getNet] getFirstOutput]
set net [[[$row_driver getInst] findITerm A] getNet]
while {[set driver [$net getFirstOutput]] ne "NULL" && [is_buffer [$driver getInst]]} {
  set net [[[$driver getInst] findITerm A] getNet]
}
if {$driver eq "NULL"} {
  utl::error FLW 160 "the core reset [$net getName] has no driving cell"
}
set source $net
utl::info FLW 161 "core reset [$source getName] from [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"

# LOADS
# Buffers that placement left on the net go; their loads join the source.
# The rows' drivers into the tiles, which drive dont_touch spans, stay
# first in line.
set sinks {}
set tile_drivers {}
set removed {}
set pending [list $source]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] isDoNotTouch]} {
      lappend tile_drivers $iterm
    } elseif {[is_buffer $inst]} {
      lappend pending [[$inst findITerm X] getNet]
      lappend removed $inst
    } else {
      lappend sinks $iterm
    }
  }
}
foreach iterm [concat $sinks $tile_drivers] {
  if {[$iterm getNet] ne $source} {
    $iterm disconnect
    $iterm connect $source
  }
}
foreach inst $removed {
  set output [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
utl::info FLW 162 "[llength $sinks] reset loads, [llength $tile_drivers] tile row drivers, [llength $removed] placement buffers removed"

# LEVELS
# Leaves take up to 8 registers, the kit's fanout limit. Above them a
# buffer takes 4, which keeps each net within a quarter of the area below
# it: with 8, a net across the whole column carried 0.66 pF of wire and
# read 0.77 ns at its far end behind an sg13g2_buf_16. The root net also
# carries the tile row drivers, so that the tiles' rst_n, budgeted at
# 3.50 ns, pass through the root buffer alone.
set start [[ord::get_db] findMaster sg13g2_buf_16]
set loads [lmap iterm $sinks {concat [iterm_xy $iterm] [list $iterm]}]
set root_limit [expr {8 - [llength $tile_drivers]}]
set levels {}
set level 0
set limit 8
while {[llength $loads] > $root_limit} {
  set next {}
  set buffers {}
  set index 0
  foreach group [place_groups $loads $limit] {
    set inst [odb::dbInst_create $block $start reset_buffer_${level}_$index]
    set net [odb::dbNet_create $block reset_${level}_$index]
    set x 0
    set y 0
    foreach item $group {
      lassign $item load_x load_y iterm
      $iterm disconnect
      $iterm connect $net
      incr x $load_x
      incr y $load_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    [$inst findITerm X] connect $net
    [$inst findITerm A] connect $source
    $inst setLocation [expr {$x - [$start getWidth] / 2}] [expr {$y - [$start getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend next [list $x $y [$inst findITerm A]]
    lappend buffers $inst
    incr index
  }
  lappend levels $buffers
  set loads $next
  set limit 4
  incr level
}

# ROOT
set root [odb::dbInst_create $block $start reset_root]
# Named apart from its buffer, as Verilog and SPEF need.
set root_net [odb::dbNet_create $block reset_root_net]
foreach item $loads {
  set iterm [lindex $item 2]
  $iterm disconnect
  $iterm connect $root_net
}
foreach iterm $tile_drivers {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm X] connect $root_net
[$root findITerm A] connect $source
lassign [[$driver getInst] getLocation] x y
$root setLocation $x $y
$root setPlacementStatus PLACED
lappend levels [list $root]

# SIZES
# Each buffer gets the smallest size whose loads see at most 0.30 ns at
# slow, a level at a time from the leaves up, so that each level is sized
# against the inputs it drives. The buffers are created as sg13g2_buf_16,
# so that every level above the one being sized is strong. Parasitics are estimated afresh before each
# reading: read straight after replace_cell, the nets of the swapped cells
# showed pin loads alone (0.08 ns where the wire gave 2.6 ns).
set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set target 0.30

proc load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Sizes up every buffer of the list whose loads see more than the target;
# returns how many changed.
proc size_up {buffers sizes target} {
  estimate_parasitics -placement
  set slow {}
  foreach inst $buffers {
    set position [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {[load_slew $inst] > $target && $position < [llength $sizes] - 1} {
      lappend slow [list $inst [lindex $sizes [expr {$position + 1}]]]
    }
  }
  foreach item $slow {
    replace_cell [get_cells [[lindex $item 0] getName]] [lindex $item 1]
  }
  return [llength $slow]
}

foreach buffers $levels {
  foreach inst $buffers {
    replace_cell [get_cells [$inst getName]] [lindex $sizes 0]
  }
  while {[size_up $buffers $sizes $target]} {}
}

# A driver whose input slowed when the level above shrank is sized again.
set all [concat {*}$levels]
for {set round 0} {$round < 4 && [size_up $all $sizes $target]} {incr round} {}
estimate_parasitics -placement
set worst 0.0
foreach inst $all {
  set worst [expr {max($worst, [load_slew $inst])}]
}

# KEPT AS BUILT
# global_connect skips a dont_touch cell, so it comes first.
global_connect
$source setDoNotTouch 1
foreach buffers $levels {
  foreach inst $buffers {
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
  }
}

set used [dict create]
foreach buffers $levels {
  foreach inst $buffers {
    dict incr used [[$inst getMaster] getName]
  }
}
utl::info FLW 163 [format "core reset tree: %d levels, %d buffers (%s), worst slew %.3f ns at slow" \
    [llength $levels] [llength $all] [join [lmap {name number} $used {expr {"$number $name"}}] ", "] $worst]
report_checks -path_group asynchronous -through [get_nets [$source getName]] -path_delay max -scenes slow -format end -group_path_count 5 -digits 3
report_checks -path_group asynchronous -through [get_nets [$source getName]] -path_delay min -scenes fast -format end -group_path_count 5 -digits 3
