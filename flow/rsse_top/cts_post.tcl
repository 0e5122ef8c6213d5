source flow/lib/placement.tcl

# CLOCK NETS
# The tree builder leaves no buffer on a stretch shorter than
# CTS_BUF_DISTANCE: in top_eco_7 a gated branch's root drove 16 buffers, and
# a level-5 buffer drove seven loads over 1,100 um at 394.8 ps (typical).
# Nets above fanout 8 are split into groups of 8 by place. A net whose
# registers exceed the slew limit is cut into groups no wider than 60 um,
# each far group with a buffer at its centre; one buffer a pass for the far
# half still left 0.43 ns after eight passes. The 150 ps limit at typical is
# held at slow, the stricter of the flow's two corners.
set block [ord::get_db_block]
set clock_slew_limit 0.150
set compact [expr {round(60.0 * [$block getDbUnitsPerMicron])}]

proc is_tree_cell {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] || [string match *lgcp* $name]}]
}

proc clock_nets {block} {
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend pending [$bterm getNet]
      }
    }
  }
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net in $found} {
      continue
    }
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_tree_cell [$iterm getInst]]} {
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

# Loads other than antenna diodes.
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Register and clock gate pins. A tile's clk pin carries 0.15 pF and feeds
# the tile's own tree, and an SRAM's clock pin stands on a branch of its
# own; neither is a register's clock pin, which the limit is for.
proc sink_slew {net} {
  set worst 0.0
  foreach iterm [clock_loads $net] {
    if {![is_tree_cell [$iterm getInst]] && ![[[$iterm getInst] getMaster] isBlock]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

set ::clock_splits 0
proc clock_split {block net loads x y} {
  set driver [$net getFirstOutput]
  set master [[$driver getInst] getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} {
    set master [[ord::get_db] findMaster sg13g2_buf_16]
  }
  set inst [odb::dbInst_create $block $master clock_split_$::clock_splits]
  # Nets and cells share one name space in Verilog and SPEF: the branch net
  # is named apart from its buffer.
  set branch [odb::dbNet_create $block clock_split_net_$::clock_splits]
  $branch setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $branch
  set row [row_at $block $x $y]
  if {$row ne "NULL"} {
    place_in_row $inst $row $x PLACED
  } else {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  incr ::clock_splits
}

source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
# Each clock net with more than eight loads is split into groups of eight,
# and each group of a net over the slew limit that lies more than 60 um
# from its driver gets a buffer of its own, until no net changes.
proc split_clock_nets {block slew_limit compact} {
  for {set pass 0} {$pass < 8} {incr pass} {
    estimate_parasitics -placement
    set split 0
    foreach net [clock_nets $block] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
        continue
      }
      set loads [lmap iterm [clock_loads $net] {concat [iterm_xy $iterm] [list $iterm]}]
      if {[llength $loads] > 8} {
        foreach group [place_groups $loads 8] {
          set xs [lmap item $group {lindex $item 0}]
          set ys [lmap item $group {lindex $item 1}]
          clock_split $block $net [lmap item $group {lindex $item 2}] \
              [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        }
        incr split
      } elseif {[sink_slew $net] > $slew_limit} {
        lassign [iterm_xy $driver] driver_x driver_y
        foreach group [compact_groups $loads $compact] {
          set xs [lmap item $group {lindex $item 0}]
          set ys [lmap item $group {lindex $item 1}]
          set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
          set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
          if {max(abs($x - $driver_x), abs($y - $driver_y)) > $compact} {
            clock_split $block $net [lmap item $group {lindex $item 2}] $x $y
            incr split
          }
        }
      }
    }
    utl::info FLW 152 "clock nets, pass $pass: $split split"
    if {!$split} {
      break
    }
  }
}

split_clock_nets $block $clock_slew_limit $compact
global_connect

# CLOCK GATE ROOTS
# Every clock gate is sg13g2_slgcp_1, the kit's only one, and the tree puts
# a gated branch's root buffer at its registers' centre, up to 550 um from
# the gate and on the far side of an SRAM pair. In top_route_10
# u_survivor_x.u_row_gate drove 0.177 pF to its root, 1.08 ns with a
# 1.12 ns slew, and that branch's late clock made the worst hold paths after
# routing (-0.390 ns at slow, scan data from other branches). Each gate's
# root buffer therefore stands beside the gate and drives the long wire
# itself.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [clock_loads $net]
  if {[llength $loads] != 1} {
    continue
  }
  set root [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$root getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set row [row_at $block [$box xMax] [$box yMin]]
  if {$row eq "NULL"} {
    continue
  }
  place_in_row $root $row [$box xMax] PLACED
  incr moved
}
utl::info FLW 154 "$moved clock gate roots moved beside their gates"

# TILE CLOCK BRANCH
# The four tile clock pins face the cluster centre, where the channels cross.
# One buffer there drives them over stubs of equal length. Repeaters in the
# west column feed it from the clk port, which faces the horizontal channel.
set dbu [$block getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster sg13g2_buf_16]
set clock_net [[$block findBTerm clk] getNet]

set centre_x 0
set centre_y 0
set cluster_x [[$block getCoreArea] xMax]
foreach iterm $::tile_clock_pins {
  set box [$iterm getBBox]
  set centre_x [expr {$centre_x + ([$box xMin] + [$box xMax]) / 8}]
  set centre_y [expr {$centre_y + ([$box yMin] + [$box yMax]) / 8}]
  set cluster_x [expr {min($cluster_x, [[[$iterm getInst] getBBox] xMin])}]
}

# The centre buffer stands in the row through the crossing, on the site
# grid and in the row's orientation: in R0 on an MX row its VDD rail lay on
# the row's VSS followpin (PSM-0069, top_route_7).
set centre_row [row_at $block $centre_x $centre_y]
if {$centre_row eq "NULL"} {
  utl::error FLW 153 "no row through the cluster centre"
}
set box [$centre_row getBBox]
set site [[$centre_row getSite] getWidth]
set hole_x1 [expr {[$box xMin] + (($centre_x - [$buffer getWidth] / 2 - [$box xMin]) / $site) * $site}]
set hole_y1 [$box yMin]
set hole_x2 [expr {$hole_x1 + [$buffer getWidth]}]
set hole_y2 [expr {$hole_y1 + [$buffer getHeight]}]

# Both channel blockages are cut around the centre buffer's site.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  if {$x2 <= $hole_x1 || $hole_x2 <= $x1 || $y2 <= $hole_y1 || $hole_y2 <= $y1} {
    continue
  }
  odb::dbBlockage_destroy $blockage
  foreach {a b c d} [list $x1 $y1 $hole_x1 $y2  $hole_x2 $y1 $x2 $y2 \
      $hole_x1 $y1 $hole_x2 $hole_y1  $hole_x1 $hole_y2 $hole_x2 $y2] {
    if {$a < $c && $b < $d} {
      odb::dbBlockage_create $block [expr {max($a, $x1)}] $b [expr {min($c, $x2)}] $d
    }
  }
}

# Repeaters at most 500 um apart from the port to the cluster's west edge.
set port_x [[[$block findBTerm clk] getBBox] xMax]
set mouth_x [expr {$cluster_x - round(15.0 * $dbu)}]
set repeaters [expr {int(ceil(double($mouth_x - $port_x) / (500 * $dbu)))}]
set input $clock_net
for {set index 0} {$index <= $repeaters + 1} {incr index} {
  set inst [odb::dbInst_create $block $buffer tile_clock_buffer_$index]
  [$inst findITerm A] connect $input
  set input [odb::dbNet_create $block tile_clock_$index]
  $input setSigType CLOCK
  [$inst findITerm X] connect $input
  if {$index > $repeaters} {
    place_in_row $inst $centre_row $hole_x1 FIRM
  } else {
    set x [expr {$port_x + $index * ($mouth_x - $port_x) / $repeaters}]
    set row [row_at $block $x $hole_y1]
    if {$row ne "NULL"} {
      place_in_row $inst $row $x PLACED
    } else {
      $inst setLocation $x $hole_y1
      $inst setPlacementStatus PLACED
    }
  }
  if {$index == 0} {
    set branch_input [$inst findITerm A]
  }
}
foreach iterm $::tile_clock_pins {
  $iterm connect $input
}
global_connect
utl::info FLW 136 "tile clock branch: [expr {$repeaters + 2}] buffers, centre at \
    [expr {$hole_x1 / double($dbu)}] [expr {$hole_y1 / double($dbu)}] um"

# BALANCE
# Each tile's registers see the branch's arrival plus the tile's own
# insertion delay, the mean of its view's clock tree paths at slow. Buffers
# at the root of the later side bring the two means together.
set handle [open $::env(TILE_VIEWS)/rsse_tile_slow.lib]
set view [read $handle]
close $handle
if {![regexp {pin\("clk"\).*?min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\);.*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\);} \
    $view -> early late]} {
  utl::error FLW 137 "no clock tree paths on the tile view's clk pin"
}
set insertion [expr {($early + $late) / 2}]

estimate_parasitics -placement
set tile_pin [get_pins [[[lindex $::tile_clock_pins 0] getInst] getName]/clk]
for {set step 0} {$step < 20} {incr step} {
  set top [mean_clock_arrival clk slow]
  set tiles [expr {[get_property $tile_pin arrival_max_rise] + $insertion}]
  utl::info FLW 138 [format "clock means at slow: top registers %.3f ns, tile registers %.3f ns" $top $tiles]
  if {abs($top - $tiles) < 0.06} {
    break
  }
  set loads {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $branch_input} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set side top
  if {$top > $tiles} {
    set side tile
    set loads [list [get_pins [[$branch_input getInst] getName]/A]]
  }
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$clock_net getName]] -load_pins $loads \
      -location [list [expr {$port_x / double($dbu) + 10}] [expr {$hole_y1 / double($dbu)}]] \
      -buffer_name ${side}_clock_delay_$step -net_name ${side}_clock_delay_$step
  if {$top > $tiles} {
    set branch_input [[[[$branch_input getNet] getFirstOutput] getInst] findITerm A]
  }
  estimate_parasitics -placement
}
global_connect

# SRAM CLOCK PINS
# DIN and address hold for about 1.0 ns after the SRAM's clock at slow,
# and its read path binds while the write side has time to spare. Each
# SRAM clock pin therefore moves up its branch of the tree until it is
# clocked about 1.0 ns ahead of the top's registers, which saves most hold
# buffers at the macro pins.
set target [expr {[mean_clock_arrival clk slow] - 1.0}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set up [[[$driver getInst] getFirstInput] getNet]
      if {[get_property [get_pins [[$driver getInst] getName]/X] arrival_max_rise] <= $target || [$up getITermCount] >= 8} {
        break
      }
      set net $up
    }
    if {$net ne [$iterm getNet]} {
      $iterm disconnect
      $iterm connect $net
    }
    utl::info FLW 139 [format "%s/%s at %.3f ns" [$inst getName] $pin \
        [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]]
  }
}
estimate_parasitics -placement

# PORT BUDGETS ON THE BUILT TREE
# The SDC is read again so that at_mean_arrival takes the registers' mean
# clock arrival as the port reference; the flow's copy still has ideal clocks.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK GATES
# Every gate keeps scan_en, through its port and fanout buffers, on its test enable.
set scan_enable [[$block findBTerm scan_en] getNet]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set net [[$inst findITerm SCE] getNet]
  while {$net ne "NULL" && $net ne $scan_enable} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] getFirstInput] getNet]
  }
  if {$net ne $scan_enable} {
    utl::error FLW 131 "clock gate [$inst getName] lost scan_en on SCE"
  }
  incr gates
}
utl::info FLW 132 "$gates clock gates with SCE on scan_en"

# TILE CLOCK PINS
# Latency with the tiles' internal insertion delay included is what must
# balance with the top's registers.
foreach corner {slow fast} {
  report_clock_latency -include_internal_latency -scenes $corner -digits 3
}

# REPAIR
# Setup and hold; SRAM inputs need about 1.0 ns of hold at slow, so most
# hold buffers go in front of the macro pins.
repair_timing_helper
# Hold buffers crowd the SRAMs' pin edges, and the channels between the
# pairs fill up: legalisation may reach past the default window there.
detailed_placement -max_displacement {1000 1000}
check_placement -verbose
estimate_parasitics -placement
# Legalisation after the repair can take a leaf buffer far from its
# registers: in this pass's first run clkbuf_4_12__f_u_survivor_y.row_clk
# stood 120 to 460 um from its seven registers (0.163 ns sink slew at slow).
# The split runs again on the legalised tree.
split_clock_nets $block $clock_slew_limit $compact
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source flow/rsse_top/summary.tcl
set figures [top_summary]

# CHECKS
# The tile clock pins within 0.10 ns of each other (late arrivals at slow,
# early ones at fast), every clock net at fanout 8 or less with its sinks
# within the slew limit, and every cell in its row's orientation.
set failures {}
foreach corner {slow fast} {
  if {[dict get $figures tile_clock_spread_$corner] > 0.10} {
    lappend failures "tile clock pins [dict get $figures tile_clock_spread_$corner] ns apart at $corner"
  }
}
set worst_slew 0.0
foreach net [clock_nets $block] {
  set fanout [llength [clock_loads $net]]
  if {$fanout > 8} {
    lappend failures "clock net [$net getName] fanout $fanout"
  }
  set slew [sink_slew $net]
  set worst_slew [expr {max($worst_slew, $slew)}]
  if {$slew > $clock_slew_limit} {
    lappend failures "clock net [$net getName] sink slew $slew ns"
  }
}
puts [format "CLOCK worst sink slew at slow %.3f ns, limit %.3f ns" $worst_slew $clock_slew_limit]
foreach name [misoriented_cells $block] {
  lappend failures "$name not in its row's orientation"
}
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "CHECK FAIL $failure"
  }
  orfs_write_db $::env(RESULTS_DIR)/4_1_cts-failed.odb
  error "clock tree: [llength $failures] failures"
}
