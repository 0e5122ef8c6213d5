# TIMING ECO ON THE ROUTED TOP
# Repair on the routed database with parasitics extracted as at sign-off
# (flow/rsse_tile/eco_extract.tcl, in a session of its own), then a global
# route of every net from scratch, antenna repair and the detailed route.

source flow/lib/eco.tcl

# DESIGN
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner slow $::env(TILE_VIEWS)/rsse_tile_slow.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_liberty -corner fast $::env(TILE_VIEWS)/rsse_tile_fast.lib
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set spef $::env(RESULTS_DIR)/eco_input
read_spef -corner slow $spef.slow.spef
read_spef -corner fast $spef.fast.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3

source flow/rsse_top/routed_repair.tcl

# FIGURES BEFORE THE REPAIR
# Wire length of every signal net and of the core reset tree, found from a
# tile's rst_n through its row driver up to the first cell that is not a
# buffer, then down through the tree's buffers.
source flow/rsse_top/summary.tcl
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc reset_tree {block} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rsse_tile"} {
      set net [[$inst findITerm rst_n] getNet]
      break
    }
  }
  while {[set driver [$net getFirstOutput]] ne "NULL" && [is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set nets {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        lappend buffers [$iterm getInst]
        lappend pending [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return [list $nets $buffers]
}

# Routed length of every net from the router's own report; dbWire's length
# reaches Tcl only as a pointer.
proc wire_figures {block} {
  set file $::env(REPORTS_DIR)/eco_wire_length.csv
  report_wire_length -net * -detailed_route -file $file
  set handle [open $file]
  set lengths [dict create]
  foreach line [lrange [split [read $handle] "\n"] 1 end] {
    if {[llength $line] >= 3} {
      dict set lengths [lindex $line 1] [lindex $line 2]
    }
  }
  close $handle
  set signal 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [dict exists $lengths [$net getName]]} {
      set signal [expr {$signal + [dict get $lengths [$net getName]]}]
    }
  }
  lassign [reset_tree $block] nets buffers
  set reset 0.0
  foreach net $nets {
    if {[dict exists $lengths [$net getName]]} {
      set reset [expr {$reset + [dict get $lengths [$net getName]]}]
    }
  }
  set root [lindex $nets 0]
  set root_length [expr {[dict exists $lengths [$root getName]] ? [dict get $lengths [$root getName]] : 0.0}]
  return [dict create signal_wire $signal reset_wire $reset reset_root_wire $root_length reset_buffers [llength $buffers]]
}

set figures_before [dict merge [top_summary] [wire_figures $block]]

set before [cell_states]

# ROW ORIENTATION
# A FIRM cell in R0 on an MX row has its VDD rail on the row's VSS
# followpin: the tile clock's centre buffer in top_route_7 stopped the final
# report's supply check (PSM-0069). cts_post.tcl now places it in its row's
# orientation and checks every cell; a database from before that is
# mended here, and each flipped cell's nets are routed again below.
set row_orients [dict create]
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
set flipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $row_orients [$box yMin]]} {
    utl::error FLW 145 "[$inst getName] stands in no row"
  }
  set orient [dict get $row_orients [$box yMin]]
  set mirrored [dict get {R0 MY MX R180} $orient]
  if {[$inst getOrient] ni [list $orient $mirrored]} {
    set x [$box xMin]
    set y [$box yMin]
    # A FIRM cell refuses a new orientation (ODB-0360): freed, then held again.
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr flipped
    utl::info FLW 146 "[$inst getName] flipped to $orient, its row's orientation"
  }
}

# NET NAMES
# A net named as a cell is one name twice in the written netlist and SPEF:
# sign-off's Yosys refused top_eco_17's netlist (clock_split_0, a buffer and
# its branch net), and 130 nets read no parasitics. cts_post.tcl and
# reset_tree.tcl now name them apart; a database from before is mended here.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
utl::info FLW 150 "$renamed nets named apart from their cells"

# REBUFFER CHAINS
# The repair after the tree strings rebuffer cells in series on side paths:
# the worst path of top_eco_22 ran through 33 of them in a row (3.5 ns, from
# u_lms.p5_scaled_q[1] to p6_step_q[18]). Every rebuffer cell that drives or
# is driven by another one is taken out, ahead of the incremental router,
# which would look for the removed cells' wires (GRT-0703); every net is
# routed again below.
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set linked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [string match rebuffer* [[$other getInst] getName]]} {
        set linked 1
      }
    }
  }
  if {$linked} {
    lappend chained [$inst getName]
  }
}
if {[llength $chained]} {
  remove_buffers {*}$chained
}
utl::info FLW 155 "[llength $chained] chained rebuffer cells removed"

# REPAIR
# Hold with the flow's margin. Nets across the cluster stay dont_touch
# (crossing.tcl): their channels hold no cells. So does the core reset tree
# (reset_tree.tcl), which a repair would otherwise extend with sg13g2_buf_1
# fanout buffers. In this session the repairs time the nets that they
# change on wire load models (EST-0027: a session that read SPEF has no
# estimated parasitics). In top_eco_18, repair_design and the setup repair
# here inserted sg13g2_buf_1 buffers that drove up to 0.926 pF once every
# net was routed again (wire19671, fanout19672): setup went from -3.532 to
# -4.511 ns and TNS from -579 to -2,458 ns on the ECO's own extraction.
# Slew and capacitance are now repaired only on the ECO's route of every net
# (routed_repair.tcl, below); hold buffers, whose delay is their own, stay.
remove_fillers
global_route -start_incremental -allow_congestion

# SETUP BY SIZING
# Sizes and pin swaps keep every net, so this repair times on the extracted
# parasitics: a buffer's new nets would fall back to wire load models. After
# top_eco_21, setup missed by 1.193 ns at slow, mostly on u_lms's chains of
# sg13g2_nand2_1.
repair_timing -setup -sequence "sizeup,swap" -setup_margin 0.1 -repair_tns 100 -verbose

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_connect
detailed_placement
check_placement -verbose

# NETS TO ROUTE AGAIN
lassign [unroute_changed_nets $before] changed unrouted
utl::info FLW 143 "$changed cells changed, $unrouted nets routed again"

# GLOBAL AND DETAILED ROUTE
# Layers and adjustments as in the routing stage.
source flow/rsse_top/route_layers.tcl
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# CORE RESET TREE
# Every net of the tree is dont_touch from placement (reset_tree.tcl,
# crossing.tcl); a buffer that drives one that is not was added by the
# repair.
lassign [reset_tree $block] reset_nets reset_buffers
set added {}
foreach inst $reset_buffers {
  if {![[[$inst findITerm X] getNet] isDoNotTouch]} {
    lappend added [$inst getName]
  }
}
if {[llength $added]} {
  error "the repair added [llength $added] buffers to the core reset tree, such as [lrange $added 0 4]"
}

# EVERY NET FROM SCRATCH
# In a fresh session the router counts no usage of nets that have wires and
# leaves them out, so the incremental route planned the changed nets on an
# empty grid: 2,489 nets detoured in top_eco_7 (signal wire +242,122 um,
# core_rst_n 906 -> 2,848 um). The detailed router takes every net again
# from its guides anyway, so every signal wire goes and all nets are routed
# together, with the routing stage's rounds.
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 147 "$destroyed signal nets lose their wires"
source flow/rsse_top/sram_metal4.tcl
sram_metal4_create
# The overflow counted is the router's final table (GRT-0096), read from its
# own output. The report file is written whenever overflow is left after
# the router's iterations: in top_eco_18 it listed 579 gcells (923 in all)
# while the final table read 0 on every layer, after iteration 70 had left
# one gcell of capacity 0 at an SRAM edge (eco_congestion-70.rpt). Nets
# across a closed SRAM edge are counted on their guides further on.
proc eco_global_route {report} {
  file delete $report
  utl::teeStringBegin
  set failed [catch {global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion -congestion_report_file $report} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    error $message
  }
  set overflow ""
  foreach {match total} [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $output] {
    set overflow $total
  }
  if {$overflow eq ""} {
    write_db $::env(RESULTS_DIR)/eco-failed.odb
    error "ECO global route: no final congestion table in the router's output"
  }
  utl::info FLW 148 "ECO global route overflow $overflow (the router's final table), at most $::env(TOP_MAX_OVERFLOW) pass on"
  if {$overflow > $::env(TOP_MAX_OVERFLOW)} {
    write_db $::env(RESULTS_DIR)/eco-failed.odb
    error "ECO global route: overflow $overflow"
  }
}
eco_global_route $::env(REPORTS_DIR)/eco_congestion.rpt

# REPAIR ON THE ECO'S ROUTE
# The route of every net from scratch takes other paths than the routing
# stage's: in top_eco_17 the ECO's own count went only from 271 to 252 slew
# pins. Slew and capacitance are repaired on this route, as at the routing
# stage (routed_repair.tcl); if its incremental route crosses a closed SRAM
# edge, every net is routed again.
# With 20% margins the detailed route after this repair left 23 slew and 9
# capacitance pins over the limit at slow on the ECO's extraction (top_eco_20:
# 6 and 0 on this route's estimates), and one nor2_1 on 0.265 pF gave the
# worst path (-4.257 ns). The ECO repairs with 50% in hand.
estimate_parasitics -global_routing
repair_routed_nets "ECO route" 50
if {[llength [sram_metal4_guides]]} {
  utl::warn FLW 185 "nets with Metal4 guides across an SRAM after the ECO's repair: every net is routed again"
  eco_global_route $::env(REPORTS_DIR)/eco_congestion.rpt
}

# ANTENNAS ON THE GLOBAL ROUTE
# Diodes only, with the nets across the cluster released for the repair
# alone (global_routed.tcl). Fill is out, so the diodes find room.
set kept {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend kept $net
  }
}
repair_antennas -iterations 5 -diode_only -allow_congestion
foreach net $kept {
  $net setDoNotTouch 1
}
check_placement -verbose
# GUIDES ACROSS THE SRAMS
# Each overflow that passes on is a net across a closed SRAM edge: in
# top_eco_17 two nets from the gap between the delay and survivor SRAMs
# crossed u_sample_delay_x's north edge (capacity 0). A second route of
# every net after the antenna repair kept two such nets and left 58 antenna
# nets, so the repair's own routes stand. As many nets as the overflow limit
# pass on to the detailed router, named here, whose violations sign-off
# then counts; more stop the ECO.
set crossing [sram_metal4_guides]
if {[llength $crossing] > $::env(TOP_MAX_OVERFLOW)} {
  write_db $::env(RESULTS_DIR)/eco-failed.odb
  error "[llength $crossing] nets have Metal4 guides across an SRAM, such as [lrange $crossing 0 4]"
}
if {[llength $crossing]} {
  utl::warn FLW 149 "[llength $crossing] nets with Metal4 guides across an SRAM pass on: $crossing"
}
sram_metal4_destroy

# DETAILED ROUTE
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
# The router takes every net again from its guides (track assignment of all
# 105,585 vertical wires, 16,358 violations after the first iteration in
# top_route_7), so the ECO's route runs as many iterations as the routing
# stage's.
proc eco_detailed_route {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  set report [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  utl::info FLW 144 "$violations routing violations after the ECO's detailed route, at most $::env(TOP_MAX_VIOLATIONS) pass on"
  if {$violations > $::env(TOP_MAX_VIOLATIONS)} {
    write_db $::env(RESULTS_DIR)/eco-failed.odb
    error "ECO detailed route: $violations violations"
  }
  return $violations
}
set violations [eco_detailed_route]
write_db $::env(RESULTS_DIR)/eco_routed.odb

# ANTENNAS ON THE DETAILED ROUTE
# Long rerouted nets can break the rule again. Up to two rounds of diodes,
# each with the fill out and the repaired nets routed again. The repair's
# reroute allows the overflow that passed on: without it, the router took
# the guides as congested and stopped (DRT-0352, top_eco_17's second run).
for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
  remove_fillers
  foreach net $kept {
    $net setDoNotTouch 0
  }
  sram_metal4_create
  repair_antennas -iterations 3 -diode_only -allow_congestion
  sram_metal4_destroy
  foreach net $kept {
    $net setDoNotTouch 1
  }
  check_placement -verbose
  filler_placement $::env(FILL_CELLS)
  global_connect
  set violations [eco_detailed_route]
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# FIGURES AFTER THE ROUTE
# Extracted as eco_extract.tcl does. Extraction rewrites the database's
# wires, so it follows the last write and the wire lengths.
set wires_after [wire_figures $block]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_output
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $spef.slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $spef.fast.spef
read_spef -corner slow $spef.slow.spef
read_spef -corner fast $spef.fast.spef
set figures_after [dict merge [top_summary] $wires_after]

set handle [open $::env(REPORTS_DIR)/eco_figures.txt w]
puts $handle [format "%-34s %14s %14s" figure before after]
foreach {key label} {
  signal_wire "signal wire (um)"
  reset_wire "core reset tree wire (um)"
  reset_root_wire "core reset source net (um)"
  reset_buffers "core reset tree buffers"
  setup_slow "setup WNS, slow (ns)"
  setup_tns_slow "setup TNS, slow (ns)"
  setup_fast "setup WNS, fast (ns)"
  hold_slow "hold WNS, slow (ns)"
  hold_fast "hold WNS, fast (ns)"
  recovery_slow "recovery WNS, slow (ns)"
  removal_fast "removal WNS, fast (ns)"
  slew_pins "pins over the slew limit"
  capacitance_pins "pins over the capacitance limit"
  fanout_pins "drivers over the fanout limit"
} {
  set values {}
  foreach figures [list $figures_before $figures_after] {
    set value [dict get $figures $key]
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
      set value [format %.3f $value]
    }
    lappend values $value
  }
  puts $handle [format "%-34s %14s %14s" $label {*}$values]
}
puts $handle [format "%-34s %14s %14s" "antenna nets" "" $antenna_nets]
puts $handle [format "%-34s %14s %14s" "routing violations" "" $violations]
close $handle
set handle [open $::env(REPORTS_DIR)/eco_figures.txt]
puts [read $handle]
close $handle
