# CLOSING ECO ON THE ROUTED TOP
# Each fix is made at the cell or net that causes a sign-off miss, on the
# parasitics extracted from the routed top (eco_final_extract.tcl, in a
# session of its own). Only the nets of changed cells are routed again; every
# other wire stays.

source flow/lib/eco.tcl
source flow/rsse_top/limits.tcl

# DESIGN
# The slow corner alone in the func mode, which is how sign-off times setup
# and the electrical limits. The hold and clock pins come from the fast and
# typical sessions (eco_final_corner.tcl).
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty ${sram}_slow_1p08V_125C.lib
read_liberty $::env(TILE_VIEWS)/rsse_tile_slow.lib
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_spef $::env(ECO_SPEF).slow.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Lines of a corner session's list: the pin, and for hold its slack.
proc listed {corner kind} {
  set handle [open $::env(ECO_LISTS).$corner.txt]
  set items {}
  foreach line [split [read $handle] "\n"] {
    if {[lindex $line 0] eq $kind} {
      lappend items [lrange $line 1 end]
    }
  }
  close $handle
  return $items
}

# A pin by the timer's name, whose brackets the database escapes, or by the
# database's.
proc find_pin {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    set pin [get_pins -quiet $name]
  }
  if {$pin eq ""} {
    error "no pin $name"
  }
  return $pin
}

proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin [find_pin $pin]] getAvgXY] found x y
  return [list $x $y]
}

proc microns {point} {
  return [lmap value $point {expr {$value / double($::dbu)}}]
}

proc pin_net {pin} {
  return [[sta::sta_to_db_pin [find_pin $pin]] getNet]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# One buffer of the given cell on the net of the first load, driving the
# loads, at a point in microns; the legaliser below finds its site.
set ::eco_buffers 0
proc buffer_loads {cell loads point} {
  set net [pin_net [lindex $loads 0]]
  while {[$::block findInst eco_final_buffer_$::eco_buffers] ne "NULL"
      || [$::block findNet eco_final_net_$::eco_buffers] ne "NULL"} {
    incr ::eco_buffers
  }
  set name eco_final_buffer_$::eco_buffers
  insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins [lmap load $loads {find_pin $load}] \
      -location [microns $point] -buffer_name $name -net_name eco_final_net_$::eco_buffers
  incr ::eco_buffers
  utl::info FLW 201 "$name ($cell) at [microns $point] um drives [llength $loads] pins of [$net getName]"
  return $name
}

# The next drive strength of the cell's own family, such as sdfrbpq_1 to
# sdfrbpq_2.
proc size_up {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_)(\d+)$} $master -> family strength]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells */${family}*] {
    set name [get_name $cell]
    if {[regexp "^[string map {. \\.} $family](\\d+)\$" $name -> other] && $other > $strength
        && ![get_property $cell dont_use] && ($best eq "" || $other < [lindex $best 0])} {
      set best [list $other $name]
    }
  }
  if {$best eq ""} {
    return ""
  }
  replace_cell [get_cells [$inst getName]] [lindex $best 1]
  utl::info FLW 202 "[$inst getName] $master -> [lindex $best 1]"
  return [lindex $best 1]
}

# Routed length of a net in microns, vias aside.
proc route_points {net} {
  set points {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $points
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        continue
      }
      lappend points [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $points
}

proc route_length {net} {
  set length 0
  foreach box [route_points $net] {
    lassign $box x1 y1 x2 y2
    incr length [expr {max($x2 - $x1, $y2 - $y1) - min($x2 - $x1, $y2 - $y1)}]
  }
  return [expr {$length / double($::dbu)}]
}

proc other_pins {net iterm} {
  set pins {}
  foreach other [$net getITerms] {
    if {$other ne $iterm} {
      lappend pins [pin_name $other]
    }
  }
  return $pins
}

proc is_macro {iterm} {
  return [[[$iterm getInst] getMaster] isBlock]
}

report_worst_slack -max -digits 4
report_tns -digits 4

# INCREMENTAL ROUTE
# Layers and adjustments as in the routing stage, with Metal4 closed over
# the SRAMs, as in the ECO. Fill is out, so that changed cells find room.
remove_fillers
source flow/rsse_top/route_layers.tcl
source flow/rsse_top/sram_metal4.tcl

# Metal4 closed over each SRAM and over the whole row of global-route cells
# (7.2 um) along its bottom and top edges. The outline alone closes only
# part of the cell that its edge crosses, and the router then gave nets
# Metal4 guides there: in release_2's top, net16202 (from below
# u_sample_delay_y to above u_survivor_y) shorted with the SRAM's supply
# pins at 0 to 4.6 um inside its bottom edge after the antenna round, in
# every detailed route, and so did two nets of top_final_31 and
# top_final_32. The SRAM's signal pins are on Metal2, so the rows stay open
# to them.
# Metal5 is closed too over a band of two rows along each edge, from the row
# that the edge crosses inwards. The router adds Metal2 capacity at each SRAM
# pin for its access and counts no usage of the nets that a fresh session
# keeps, so in top_final_38 net14050 climbed on Metal2 from the channel into
# the row inside u_survivor_y.u_pred's bottom edge, in the gcell of its
# B_DOUT[24] pin (x 669.6 to 676.8 um), changed layers there to Metal5
# through the Metal4 supply pins, and left two shorts with VSS that no
# detailed route mended. With Metal5 closed in that band, a layer change
# there leads nowhere; nets across an SRAM on Metal5 keep the rows further in.
proc sram_rows_create {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set metal4 [$tech findLayer Metal4]
  set metal5 [$tech findLayer Metal5]
  set row [expr {15 * round(0.48 * [$block getDbUnitsPerMicron])}]
  set ::sram_rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
      continue
    }
    set box [$inst getBBox]
    lappend ::sram_rows [odb::dbObstruction_create $block $metal4 [$box xMin] [expr {[$box yMin] - $row}] \
        [$box xMax] [expr {[$box yMax] + $row}]]
    lappend ::sram_rows [odb::dbObstruction_create $block $metal5 [$box xMin] [expr {[$box yMin] - $row}] \
        [$box xMax] [expr {[$box yMin] + 2 * $row}]]
    lappend ::sram_rows [odb::dbObstruction_create $block $metal5 [$box xMin] [expr {[$box yMax] - 2 * $row}] \
        [$box xMax] [expr {[$box yMax] + $row}]]
  }
  utl::info FLW 222 "Metal4 closed over [expr {[llength $::sram_rows] / 3}] SRAMs and their edge rows, Metal5 along their edges, for global routing"
}

proc sram_rows_destroy {} {
  foreach obstruction $::sram_rows {
    odb::dbObstruction_destroy $obstruction
  }
  utl::info FLW 223 "Metal4 and Metal5 over [expr {[llength $::sram_rows] / 3}] SRAMs and their edge rows open again"
  set ::sram_rows {}
}
sram_rows_create
global_route -start_incremental -allow_congestion
set before [cell_states]

# Nets on each cell's pins, by pin name.
proc pin_nets {} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set nets [$inst getName] $pins
  }
  return $nets
}
set nets_before [pin_nets]

# REGISTERS FAR FROM THEIR LOGIC
# Endpoints under 100 ps of setup slack, taken on the extracted parasitics
# before the sizing below, which changes the view of every path that it
# touches (align_q[28] and align_q[23] of top_final_27 read better there and
# stayed). They are moved after the sizing, under LONG WIRES INTO REGISTERS.
set long_wire_slack 0.1
set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $long_wire_slack] {
  lappend ends [get_full_name [get_property $path endpoint]]
}

# WEAK DRIVERS ON FAILING PATHS
# Driver pins of the worst path into each endpoint under the setup margin
# whose slew at slow is over 0.45 ns: a one-size gate or a register output
# that drives a long wire. In release_1's top, u_survivor_y.delay_own[9]
# drove 491 fF (1.56 ns of slew) and two gates after it 174 and 309 fF on the
# way to the enable of u_best_state's input gate (-0.416 ns), and
# sg13g2_a22oi_1 _20731_ drove 88 fF to a buffer beside its loads (0.94 ns)
# on seven u_lms paths. Taken on the extracted parasitics before the sizing.
set setup_margin 0.05
set weak_slew 0.45
set weak [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_margin] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= $weak_slew} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch] || [$net getBTermCount] > 0} {
      continue
    }
    dict set weak [$net getName] [list [pin_name $iterm] [get_property $pin slew_max]]
  }
}

# CLOCK GATE BANKS AND PORT REGISTERS, BEFORE ANY CHANGE
# Each gate's worst setup slack into and out of its bank, and each port
# register's clock arrival, for the skew moves below.
set bank_setup [dict create]
foreach gate [clock_gates] {
  dict set bank_setup [$gate getName] [bank_slacks $gate max]
}
set port_arrivals [port_registers]

# Slow setup slack of each input that the fast session lists for hold, so
# that a delay cell goes only where setup has room for it.
# Each pin keeps its worst hold slack of the three corners.
set hold_pins [dict create]
foreach corner {fast typ slow} {
  foreach item [listed $corner hold] {
    lassign $item pin slack
    if {![dict exists $hold_pins $pin] || $slack < [dict get $hold_pins $pin]} {
      dict set hold_pins $pin $slack
    }
  }
}
set hold_setup [dict create]
dict for {pin slack} $hold_pins {
  dict set hold_setup $pin [get_property [find_pin $pin] slack_max]
}

# SETUP BY SIZING
# Sizes and pin swaps keep every net and its extracted parasitics, so the
# repair sees the timing that sign-off sees. The margin covers the
# endpoints within a few picoseconds of the limit in top_eco_25, whose
# neighbours' wires change with the nets routed again.
repair_timing -setup -sequence "sizeup,swap" -setup_margin $setup_margin -repair_tns 100 -verbose

# LONG WIRES INTO REGISTERS
# A register of the endpoints above whose D net has one driver and more
# than 1,000 um of route moves onto that route, beside a leaf of its own
# clock tree that has room for one more sink and clocks no earlier. The wire
# is then shared between D and Q, and the register after it has the whole
# period. In top_eco_25 u_recompute.align_q[26] stood 800 um south of its
# logic across the SRAM column: place12786 (sg13g2_buf_8) drove 349 fF over
# 1,551 um of route east of the column and back, and align_q[28] and
# align_q[23] lay within 50 ps of the limit in the same way. A buffer at the
# middle of that route (top_final_26) gained nothing, since its own delay,
# 0.33 ns with the first half of the wire, took what the shorter wires saved.
set long_wire 1000

# The source of a clock net: up through buffers to a port or a clock gate.
proc tree_source {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"
      && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [$net getName]
}

# Route points of a net every 5 um, in database units.
proc route_samples {net} {
  set samples {}
  foreach box [route_points $net] {
    lassign $box x1 y1 x2 y2
    set horizontal [expr {$x2 - $x1 > $y2 - $y1}]
    set length [expr {max($x2 - $x1, $y2 - $y1)}]
    for {set at 0} {$at <= $length} {incr at [expr {5 * $::dbu}]} {
      lappend samples [expr {$horizontal ? [list [expr {$x1 + $at}] [expr {($y1 + $y2) / 2}]] \
          : [list [expr {($x1 + $x2) / 2}] [expr {$y1 + $at}]]}]
    }
  }
  return $samples
}

set moved {}
foreach end $ends {
  set iterm [sta::sta_to_db_pin [find_pin $end]]
  set inst [$iterm getInst]
  set clock [$inst findITerm CLK]
  set net [$iterm getNet]
  if {[[$iterm getMTerm] getName] ne "D" || $clock eq "NULL" || [$net getBTermCount] > 0
      || [llength [$net getITerms]] != 2 || [$inst getName] in $moved} {
    continue
  }
  set length [route_length $net]
  if {$length < $long_wire} {
    continue
  }
  set driver [$net getFirstOutput]
  set from [pin_location [pin_name $driver]]
  set to [pin_location $end]
  set source [tree_source [$clock getNet]]
  set arrival [get_property [find_pin [pin_name $clock]] arrival_max_rise]
  set samples [route_samples $net]
  set xs [lmap point $samples {lindex $point 0}]
  set ys [lmap point $samples {lindex $point 1}]
  set reach [expr {100 * $dbu}]
  set box [list [expr {[tcl::mathfunc::min {*}$xs] - $reach}] [expr {[tcl::mathfunc::min {*}$ys] - $reach}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $reach}] [expr {[tcl::mathfunc::max {*}$ys] + $reach}]]
  set best ""
  foreach leaf [$block getNets] {
    set leaf_driver [$leaf getFirstOutput]
    if {$leaf_driver eq "NULL" || $leaf eq [$clock getNet]
        || ![string match sg13g2_buf_* [[[$leaf_driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [pin_location [pin_name $leaf_driver]] x y
    if {$x < [lindex $box 0] || $y < [lindex $box 1] || $x > [lindex $box 2] || $y > [lindex $box 3]} {
      continue
    }
    set sinks 0
    set registers 0
    foreach load [$leaf getITerms] {
      if {$load ne $leaf_driver && ![string match *antenna* [[[$load getInst] getMaster] getName]]} {
        incr sinks
        incr registers [expr {[[$load getMTerm] getName] eq "CLK"}]
      }
    }
    if {!$registers || $sinks >= 8} {
      continue
    }
    set near ""
    foreach point $samples {
      set gap [distance $point [list $x $y]]
      if {$near eq "" || $gap < [lindex $near 0]} {
        set near [list $gap $point]
      }
    }
    lassign $near gap point
    if {$gap > $reach || [tree_source $leaf] ne $source
        || [get_property [find_pin [pin_name $leaf_driver]] arrival_max_rise] < $arrival - 0.01} {
      continue
    }
    set balance [expr {abs([distance $point $from] - [distance $point $to])}]
    if {$best eq "" || $balance < [lindex $best 0]} {
      set best [list $balance $leaf $point]
    }
  }
  if {$best eq ""} {
    utl::warn FLW 210 "[$inst getName]: no leaf of $source within reach of its [format %.0f $length] um D net"
    continue
  }
  lassign $best balance leaf point
  utl::info FLW 203 "[$inst getName]: [format %.0f $length] um of route from [pin_name $driver], moved to [microns $point] um on [$leaf getName] (was [[$clock getNet] getName])"
  $clock disconnect
  $clock connect $leaf
  $inst setLocation {*}$point
  lappend moved [$inst getName]
}

# WEAK DRIVERS: BUFFERS BESIDE THEM
# A weak driver whose one load is a buffer more than 40 um away gets that
# buffer beside it, at least sg13g2_buf_8, so the buffer drives the wire,
# unless that buffer's own output is weak, which the move would lengthen
# (fanout19245 in release_1's top).
# Any other weak driver gets a new buffer beside it that drives all its
# loads: sg13g2_buf_16 over 1 ns of slew, sg13g2_buf_8 below. The
# driver then sees only the short wire to it.
# A net whose pins span an SRAM is left alone: the incremental global route
# gives such a net Metal4 guides along the SRAM's edge, and in the second
# try on release_1's top a moved buffer's net (net13597) and a clock leaf
# shorted with the SRAM's supply pins there in every detailed route.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    set box [$inst getBBox]
    lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# A net spans an SRAM when it has pins west of the SRAM's east edge both
# below the SRAM and above it (or on it): its route would cross the SRAM or
# go round its east end. Pins in the street east of the column do not count,
# since a route from the channel under an SRAM to them runs round the end
# (_23120_ to u_lms.tap_y[134] in release_1's top).
proc spans_sram {points} {
  foreach box $::srams {
    lassign $box a1 b1 a2 b2
    set below 0
    set above 0
    foreach point $points {
      lassign $point x y
      if {$x >= $a2} {
        continue
      }
      if {$y < $b1} {
        set below 1
      } else {
        set above 1
      }
    }
    if {$below && $above} {
      return 1
    }
  }
  return 0
}

set weak_moved 0
set weak_buffered 0
set weak_skipped 0
dict for {name item} $weak {
  lassign $item driver_name slew
  set net [$block findNet $name]
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
    continue
  }
  set loads {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
      if {![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates $iterm
      }
    }
  }
  if {![llength $gates]} {
    continue
  }
  set from [pin_location [pin_name $driver]]
  # The pins that the changed nets will join: the driver's loads, and for a
  # single buffer, that buffer's loads too, which its move would reach from
  # beside the driver.
  set points [list $from]
  foreach iterm $gates {
    lappend points [pin_location [pin_name $iterm]]
  }
  set single [lindex $gates 0]
  set single_output [[$single getInst] findITerm X]
  if {[llength $gates] == 1 && $single_output ne "NULL" && [$single_output getNet] ne "NULL"} {
    foreach iterm [[$single_output getNet] getITerms] {
      lappend points [pin_location [pin_name $iterm]]
    }
  }
  if {[spans_sram $points]} {
    utl::info FLW 221 [format "weak driver %s (%.3f ns): its net spans an SRAM, left alone" $driver_name $slew]
    incr weak_skipped
    continue
  }
  set load [lindex $gates 0]
  set load_inst [$load getInst]
  set load_master [[$load_inst getMaster] getName]
  set output [$load_inst findITerm X]
  if {[llength $gates] == 1 && [string match sg13g2_buf_* $load_master] && $output ne "NULL"
      && [$output getNet] ne "NULL" && ![[$output getNet] isDoNotTouch]
      && ![dict exists $weak [[$output getNet] getName]]
      && [distance $from [pin_location [pin_name $load]]] > 40 * $dbu} {
    lassign [microns [pin_location [pin_name $load]]] x y
    $load_inst setLocation {*}$from
    if {[regexp {_(\d+)$} $load_master -> strength] && $strength < 8} {
      replace_cell [get_cells [$load_inst getName]] sg13g2_buf_8
    }
    utl::info FLW 211 [format "weak driver %s (%.3f ns): its buffer %s moved beside it from (%.1f, %.1f) um" \
        $driver_name $slew [$load_inst getName] $x $y]
    incr weak_moved
    continue
  }
  set cell [expr {$slew > 1.0 ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
  utl::info FLW 212 [format "weak driver %s (%.3f ns): %s beside it for %d loads" $driver_name $slew $cell [llength $loads]]
  buffer_loads $cell [lmap iterm $loads {pin_name $iterm}] $from
  incr weak_buffered
}
utl::info FLW 213 "weak drivers: $weak_moved buffers moved beside them, $weak_buffered buffers added, $weak_skipped nets across an SRAM left alone"

# CLOCK GATE BANKS: USEFUL SKEW
# A bank whose captured paths miss setup while its launched paths have room
# takes its clock later: sg13g2_buf_16 in front of its gate's clock pin,
# each about 0.11 ns at slow and 0.06 ns at fast, no more than the launched
# paths and the fast hold of the captured ones allow. A bank whose launched
# paths miss while its captured ones have room takes its clock one buffer
# earlier: the gate's clock pin moves to that buffer's input net. In
# release_1's top, the u_lms p5 bank was clocked 0.66 ns after the p6 bank
# that captures it, and p5 to p6 missed by up to 0.199 ns.
# The captured paths keep 5 ps of fast hold: in top_det_41 and top_det_42,
# u_lms.u_p2_gate's bank missed setup by up to 0.022 ns in, with 1.111 ns
# out and 0.073 to 0.075 ns of fast hold in, and margins of 30 and 15 ps
# left no room for one buffer. A hold miss that a buffer leaves is fixed in
# the next round by the hold rule below.
set skew_slow 0.11
set skew_fast 0.06
set bank_hold_margin 0.005
set bank_hold [dict create]
foreach item [listed fast bank] {
  dict set bank_hold [lindex $item 0] [lrange $item 1 2]
}
set skewed 0
foreach gate [clock_gates] {
  set name [$gate getName]
  if {![dict exists $bank_setup $name] || ![dict exists $bank_hold $name]} {
    continue
  }
  lassign [dict get $bank_setup $name] capture launch
  lassign [dict get $bank_hold $name] capture_hold launch_hold
  set clock [$gate findITerm CLK]
  if {$capture < -0.01 && $launch > 0.15} {
    set wanted [expr {int(ceil((0.05 - $capture) / $skew_slow))}]
    set room [expr {int(floor(($launch - 0.1) / $skew_slow))}]
    set hold_room [expr {int(floor(($capture_hold - $bank_hold_margin) / $skew_fast))}]
    set count [expr {min($wanted, $room, $hold_room, 3)}]
    for {set index 0} {$index < $count} {incr index} {
      buffer_loads sg13g2_buf_16 [list [pin_name $clock]] [pin_location [pin_name $clock]]
    }
    utl::info FLW 214 [format "bank %s: setup %.3f in, %.3f out, hold %.3f in at fast: %d buffers in front of its clock" \
        $name $capture $launch $capture_hold $count]
    incr skewed [expr {$count > 0}]
  } elseif {$launch < -0.01 && $capture > 0.15} {
    set buffer [[$clock getNet] getFirstOutput]
    if {$buffer eq "NULL" || ![string match sg13g2_buf_* [[[$buffer getInst] getMaster] getName]]} {
      continue
    }
    set input [[$buffer getInst] findITerm A]
    set parent [$input getNet]
    set gain [expr {[get_property [find_pin [pin_name $buffer]] arrival_max_rise]
        - [get_property [find_pin [pin_name $input]] arrival_max_rise]}]
    set sinks 0
    foreach iterm [$parent getITerms] {
      if {[$iterm getIoType] eq "INPUT" && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks >= 8 || $capture - $gain < 0.05 || $launch_hold - 0.6 * $gain < 0.03} {
      utl::info FLW 215 [format "bank %s: setup %.3f in, %.3f out, no earlier clock (%.3f ns, %d sinks)" \
          $name $capture $launch $gain $sinks]
      continue
    }
    $clock disconnect
    $clock connect $parent
    utl::info FLW 215 [format "bank %s: setup %.3f in, %.3f out: clock %.3f ns earlier, from %s" \
        $name $capture $launch $gain [$parent getName]]
    incr skewed
  }
}
utl::info FLW 216 "$skewed clock gate banks clocked apart"

# PORT REGISTERS: CLOCK ARRIVALS
# A port register clocked more than 0.35 ns after or before the mean of its
# clock's (arrivals with derates; sign-off holds 0.5 ns without them) moves
# to a leaf of its own clock tree within 150 um whose buffer arrives near the
# mean and has room for one more sink. In release_1's top,
# u_recompute.tap_i[12] was clocked through clock_split_28 at 0.525 ns
# after the mean; in top_det_41, u_best_state.input_metric[114] at 0.603 ns
# before it.
set port_means [port_means $port_arrivals]
foreach item $port_arrivals {
  lassign $item name arrival clock_name
  set port_mean [dict get $port_means $clock_name]
  if {abs($arrival - $port_mean) <= 0.35} {
    continue
  }
  set inst [$block findInst $name]
  set clock [$inst findITerm CLK]
  set source [tree_source [$clock getNet]]
  set here [pin_location [pin_name $clock]]
  set best ""
  foreach leaf [$block getNets] {
    set leaf_driver [$leaf getFirstOutput]
    if {$leaf_driver eq "NULL" || $leaf eq [$clock getNet] || [$leaf getSigType] ne "CLOCK"
        || ![string match sg13g2_buf_* [[[$leaf_driver getInst] getMaster] getName]]} {
      continue
    }
    set gap [distance [pin_location [pin_name $leaf_driver]] $here]
    if {$gap > 150 * $dbu} {
      continue
    }
    set leaf_arrival [get_property [find_pin [pin_name $leaf_driver]] arrival_max_rise]
    if {$leaf_arrival < $port_mean - 0.3 || $leaf_arrival > $port_mean + 0.1} {
      continue
    }
    set sinks 0
    foreach load [$leaf getITerms] {
      if {$load ne $leaf_driver && ![string match *antenna* [[[$load getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks >= 8 || [tree_source $leaf] ne $source} {
      continue
    }
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $leaf $leaf_arrival]
    }
  }
  if {$best eq "" && $arrival < $port_mean} {
    # An early one with no such leaf takes buffers in front of its clock
    # pin, as a clock gate bank does, towards 0.15 ns before the mean
    # (top_det_42: u_best_state.input_metric[114] 0.613 ns before it, on
    # a gated branch of u_best_state.input_clk with no other leaf near).
    set count [expr {min(3, int(ceil(($port_mean - $arrival - 0.15) / $skew_slow)))}]
    for {set index 0} {$index < $count} {incr index} {
      buffer_loads sg13g2_buf_16 [list [pin_name $clock]] [pin_location [pin_name $clock]]
    }
    utl::info FLW 228 [format "port register %s at %.3f ns, mean %.3f ns: %d buffers in front of its clock" \
        $name $arrival $port_mean $count]
    continue
  }
  if {$best eq ""} {
    utl::warn FLW 217 [format "port register %s at %.3f ns, mean %.3f ns: no leaf of %s near it" $name $arrival $port_mean $source]
    continue
  }
  lassign $best gap leaf leaf_arrival
  $clock disconnect
  $clock connect $leaf
  utl::info FLW 218 [format "port register %s at %.3f ns, mean %.3f ns: moved to %s (%.3f ns), %.0f um away" \
      $name $arrival $port_mean [$leaf getName] $leaf_arrival [expr {$gap / double($dbu)}]]
}

# MACRO INPUTS THAT BREAK THE ANTENNA RULE
# A macro input that the slow session lists as breaking the antenna rule on
# the routed database gets a buffer of its own beside it, so that the long
# wire ends at a cell beside which a diode can stand (top_det_40's
# net19268 into u_survivor_y.u_pred's B_ADDR[3]; eco_final_corner.tcl).
foreach item [listed slow antenna] {
  set pin [lindex $item 0]
  utl::info FLW 226 "macro input $pin breaks the antenna rule: a buffer beside it"
  buffer_loads sg13g2_buf_4 [list $pin] [pin_location $pin]
}

# SLEW AND CAPACITANCE
# Pins above 97% of their limit, so that the nets routed again here keep
# them under it. A macro's output drives through a buffer beside its pin,
# and a macro's input at the far end of a shared net gets a buffer of its
# own beside it. A cell over its capacitance limit, or driving a pin over
# its slew limit, takes the next size of its family, and where its family
# has no larger size an sg13g2_buf_8 beside it drives its loads: release_2's
# _29325_, an sg13g2_o21ai_1 at (938, 361) um, stayed at 2.873 ns of slew
# into _29335_/A1 at (343, 474) um against 2.507 ns.
set limit_share 0.97
set handled {}
foreach item [limit_pins max_capacitance $limit_share] {
  set pin [lindex $item 0]
  set iterm [sta::sta_to_db_pin [find_pin $pin]]
  set net [$iterm getNet]
  if {[$net getName] in $handled} {
    continue
  }
  lappend handled [$net getName]
  if {[is_macro $iterm]} {
    buffer_loads sg13g2_buf_4 [other_pins $net $iterm] [pin_location $pin]
  } elseif {[size_up [$iterm getInst]] eq ""} {
    buffer_loads sg13g2_buf_8 [other_pins $net $iterm] [pin_location $pin]
  }
}
foreach item [limit_pins max_slew $limit_share] {
  set pin [lindex $item 0]
  set iterm [sta::sta_to_db_pin [find_pin $pin]]
  set net [$iterm getNet]
  if {[$net getName] in $handled} {
    continue
  }
  lappend handled [$net getName]
  set driver [$net getFirstOutput]
  if {[is_macro $iterm] && [llength [$net getITerms]] > 2} {
    buffer_loads sg13g2_buf_4 [list $pin] [pin_location $pin]
  } elseif {[is_macro $driver]} {
    buffer_loads sg13g2_buf_4 [other_pins $net $driver] [pin_location [pin_name $driver]]
  } elseif {[size_up [$driver getInst]] eq ""} {
    buffer_loads sg13g2_buf_8 [other_pins $net $driver] [pin_location [pin_name $driver]]
  }
}

# CLOCK PIN SLEW
# The leaves of top_eco_25 that broke the typical corner's 150 ps reach
# single registers 370 to 530 um from their buffer (sg13g2_buf_16), so the
# wire alone slows the edge. Each group of such pins within 60 um of one
# another gets an sg13g2_buf_8 at its centre, which adds that buffer's delay
# to their clock. Antenna diodes stay on the long wire, which now ends at
# the new buffer's input.
set groups {}
set buffered {}
foreach item [listed typ clock] {
  set pin [lindex $item 0]
  set placed 0
  set net [[pin_net $pin] getName]
  set here [pin_location $pin]
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] group_net pins
    if {$group_net eq $net && [distance $here [pin_location [lindex $pins 0]]] < 60 * $dbu} {
      lset groups $index [list $net [concat $pins [list $pin]]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend groups [list $net [list $pin]]
  }
}
foreach group $groups {
  lassign $group net pins
  set xs [lmap pin $pins {lindex [pin_location $pin] 0}]
  set ys [lmap pin $pins {lindex [pin_location $pin] 1}]
  set centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  set loads {}
  foreach iterm [[$block findNet $net] getITerms] {
    if {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]
        && [distance [pin_location [pin_name $iterm]] $centre] < 60 * $dbu} {
      lappend loads [pin_name $iterm]
    }
  }
  buffer_loads sg13g2_buf_8 $loads $centre
  foreach load $loads {
    lappend buffered [lindex [split [get_full_name [find_pin $load]] /] 0]
  }
}

# HOLD ON SCAN INPUTS
# A scan input under 10 ps of hold slack at fast gets a delay cell beside
# it, on its own branch, so that the functional loads of the same net keep
# their timing. So does one under 70 ps whose register now takes its clock
# from a new buffer, which delays that clock by up to 60 ps at fast.
# A functional input under 10 ps gets the same where its slow setup slack
# has 1 ns for the delay cell.
dict for {pin slack} $hold_pins {
  if {[string match */SCD $pin]} {
    if {$slack < 0.01 || ([lindex [split $pin /] 0] in $buffered && $slack < 0.07)} {
      buffer_loads sg13g2_dlygate4sd1_1 [list $pin] [pin_location $pin]
    }
  } elseif {$slack < 0.01} {
    set setup [dict get $hold_setup $pin]
    if {$setup > 1.0} {
      buffer_loads sg13g2_dlygate4sd1_1 [list $pin] [pin_location $pin]
    } else {
      utl::warn FLW 219 [format "hold %.4f ns at %s: setup %.3f ns at slow leaves no room for a delay cell" $slack $pin $setup]
    }
  }
}

# LEGALISATION
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
    lassign [microns [$inst getLocation]] x y
    utl::info FLW 204 [format "changed %s %s at (%.2f, %.2f) um" $name [[$inst getMaster] getName] $x $y]
  }
}

# NETS TO ROUTE AGAIN
# A pin swap keeps the cell's place and changes the nets on its pins, so
# both nets of every pin whose net changed lose their wires too.
set swapped {}
dict for {name pins} [pin_nets] {
  if {![dict exists $nets_before $name]} {
    continue
  }
  set old [dict get $nets_before $name]
  foreach {pin net} $pins {
    if {![dict exists $old $pin] || [dict get $old $pin] ne $net} {
      dict set swapped $net 1
      if {[dict exists $old $pin]} {
        dict set swapped [dict get $old $pin] 1
      }
    }
  }
}
foreach name [dict keys $swapped] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 209 "[dict size $swapped] nets on the pins of cells whose connections changed"
lassign [unroute_changed_nets $before] changed unrouted
utl::info FLW 205 "$changed cells changed, $unrouted nets routed again"
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/eco_final_congestion.rpt
set crossing [sram_metal4_guides]
if {[llength $crossing]} {
  utl::warn FLW 206 "[llength $crossing] nets with Metal4 guides across an SRAM: $crossing"
}
sram_rows_destroy

# DETAILED ROUTE
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
# Left violations: the signal nets that the report names lose their wires
# and are routed again on their guides, as in top-eco-fix, up to twice. In
# the first try on release_1's top, the route after the antenna round left
# two shorts of a new buffer's net with a VSS strip on Metal4.
proc final_detailed_route {} {
  set report $::env(REPORTS_DIR)/eco_final_drc.rpt
  detailed_route -output_drc $report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  for {set attempt 0} {1} {incr attempt} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set violations [regexp -all -line {^\s*violation type:} $text]
    utl::info FLW 207 "$violations routing violations after the closing ECO's detailed route"
    if {$violations == 0 || $attempt == 2} {
      return $violations
    }
    set names {}
    foreach {match sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni $names} {
          set net [$::block findNet $name]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]
              && [llength [$net getGuides]] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend names $name
          }
        }
      }
    }
    if {![llength $names]} {
      return $violations
    }
    utl::info FLW 220 "[llength $names] nets of the violations routed again on their guides: $names"
    detailed_route -output_drc $report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  }
}
set violations [final_detailed_route]

# ANTENNAS
# Rounds of diodes on the nets that break the rule, with fill out, as in
# the ECO: Metal4 is closed over the SRAMs for the repair's own route, and the
# nets held for the cluster are free for it alone. Without the obstruction,
# the round of top_final_28 routed net18161 across an SRAM on Metal4, and the
# detailed route ended at 35 shorts and spacing markers with its supply pins.
# The repair counts on its global route, and the detailed route after it may
# lengthen a net again: in top_det_39's first round the repair ended with 0
# violations on its route, and net19268 (to u_survivor_y.u_point_low's
# B_ADDR[3]) broke the rule again after the detailed route, so a round runs
# while nets break it, up to three, each with its report.
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_final_antennas.log]
for {set antenna_round 1} {$antenna_nets && $antenna_round <= 3} {incr antenna_round} {
  remove_fillers
  set held {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  sram_rows_create
  repair_antennas -iterations 3 -diode_only -allow_congestion
  sram_rows_destroy
  foreach net $held {
    $net setDoNotTouch 1
  }
  check_placement -verbose
  filler_placement $::env(FILL_CELLS)
  global_connect
  set violations [final_detailed_route]
  set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_final_antennas_$antenna_round.log]
  utl::info FLW 225 "antenna round $antenna_round: $antenna_nets antenna nets, $violations routing violations"
}
# Routing violations stop the stage. Antenna nets left pass on: the next
# round's slow session counts them as misses and lists macro inputs among
# them, and sign-off judges what the last round leaves.
utl::info FLW 208 "closing ECO: $changed cells changed, $unrouted nets routed again, $violations routing violations, $antenna_nets antenna nets"
if {$violations > 0} {
  write_db $::env(RESULTS_DIR)/eco_final-failed.odb
  error "closing ECO: $violations routing violations, $antenna_nets antenna nets"
}
if {$antenna_nets > 0} {
  utl::warn FLW 227 "closing ECO: $antenna_nets antenna nets pass on to the next round"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
