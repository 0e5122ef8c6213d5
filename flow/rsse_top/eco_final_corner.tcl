# ONE CORNER AS SIGN-OFF TIMES IT
# One corner and the func mode in a session of their own, on the parasitics
# of eco_final_extract.tcl. With slow and fast in one session, hold at fast
# read -0.017 ns on top_eco_25, and -0.035 ns in a session with fast alone,
# as at sign-off. Prints the corner's figures as FINAL lines and writes the
# pins that the closing ECO (eco_final.tcl) works on to ECO_LIST.

set corner $::env(ECO_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C typ}
}
lassign [dict get $views $corner] cells macro tile
read_liberty $platform/lib/$cells.lib
read_liberty ${sram}_$macro.lib
read_liberty $::env(TILE_VIEWS)/rsse_tile_$tile.lib
read_db $::env(ECO_INPUT)
read_spef $::env(ECO_SPEF).$corner.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

set list [open $::env(ECO_LIST) w]

proc worst_and_total {min_max} {
  set worst [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay $min_max] {get_property $path slack}]]
  set ends [find_timing_paths -path_delay $min_max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $ends {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list $worst $total [llength $ends]]
}

# SETUP AND HOLD
set setup [worst_and_total max]
set hold [worst_and_total min]
puts [format "FINAL %s setup WNS %.4f ns, TNS %.4f ns, %d endpoints" $corner {*}$setup]
puts [format "FINAL %s hold WNS %.4f ns, TNS %.4f ns, %d endpoints" $corner {*}$hold]
if {$corner eq "slow"} {
  foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0.05] {
    puts [format "FINAL slow setup %.4f %s from %s" [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
}

# INPUTS NEAR THE HOLD LIMIT
# Register inputs with less than 70 ps go to the list with their slack; the
# ECO takes those under 10 ps, and scan inputs whose clock it buffers.
# release_1's top missed hold by up to 30 ps on functional inputs (in_i[4]
# to u_input.slot_i[4]), which the list of scan inputs alone left out.
# Every corner writes its list; slow and typical hold misses come on top of
# those at fast.
source flow/rsse_top/limits.tcl
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.07] {
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {$slack < 0.02} {
    puts [format "FINAL %s hold %.4f %s from %s" $corner $slack $pin [get_full_name [get_property $path startpoint]]]
  }
  puts $list [format "hold %s %.4f" $pin $slack]
}
if {$corner eq "fast"} {
  # Hold of each clock gate's bank, for the skew moves of the ECO: a bank
  # clocked later loses hold on what it captures, one clocked earlier on
  # what it launches.
  foreach gate [clock_gates] {
    puts $list [format "bank %s %.4f %.4f" [$gate getName] {*}[bank_slacks $gate min]]
  }
}

# CLOCK PIN SLEW
# Register clock pins, macros aside, with their slew at this corner. Pins
# over the threshold go to the list at typical, where sign-off judges them
# against 150 ps. u_broadcast.next_pol/CLK read 144.1 ps in top_eco_25 and
# launches the worst u_lms path, which a buffer on its clock would slow.
set clock_slew 0.145
set over 0
set worst 0.0
foreach pin [all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    continue
  }
  set slew [get_property $pin slew_max]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $clock_slew} {
    incr over
    puts [format "FINAL %s clock slew %.4f %s" $corner $slew [get_full_name $pin]]
    if {$corner eq "typ"} {
      puts $list "clock [get_full_name $pin]"
    }
  }
}
puts [format "FINAL %s clock pins over %.3f ns: %d, worst %.4f ns" $corner $clock_slew $over $worst]

# SLEW AND CAPACITANCE
set slews [limit_pins max_slew 1.0]
set capacitances [limit_pins max_capacitance 1.0]
puts "FINAL $corner slew pins [llength $slews], capacitance pins [llength $capacitances]"
foreach item [concat $slews $capacitances] {
  puts [format "FINAL %s over its limit: %s %.5f (limit %.5f)" $corner {*}$item]
}

# TILE CLOCK PINS
set arrivals [lmap pin [get_pins u_tile*/clk] {get_property $pin arrival_max_rise}]
puts [format "FINAL %s tile clock pins %s ns, spread %.4f ns" $corner \
    [join [lmap value $arrivals {format %.4f $value}] " "] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]

# PORT REGISTERS
# Their late arrivals with derates; sign-off's 500 ps holds the arrivals
# without them, so 525 ps here.
set port_limit 0.525
set registers [port_registers]
set means [port_means $registers]
set port_over 0
foreach item $registers {
  lassign $item name arrival clock
  set mean [dict get $means $clock]
  if {abs($arrival - $mean) > $port_limit} {
    incr port_over
    puts [format "FINAL %s port register %s at %.4f ns, mean of %s %.4f ns" $corner $name $arrival $clock $mean]
  }
}
dict for {clock mean} $means {
  puts [format "FINAL %s port registers of %s: mean %.4f ns" $corner $clock $mean]
}
puts [format "FINAL %s port registers %d, over %.3f ns: %d" $corner [llength $registers] $port_limit $port_over]

# ANTENNAS
# The nets that break the antenna rule on the routed database, counted in
# the slow session. A macro input that breaks it is listed: the closing ECO
# gives it a buffer of its own beside it, since no diode stands near an SRAM
# pin. In top_det_40, net19268 ran 300 um on Metal3 along u_survivor_y.u_pred's
# bottom edge into its B_ADDR[3] pin, and three rounds of diodes (and a
# probe with jumpers allowed) left it breaking the rule: the diodes stood in
# the channel 35 um below, joined to the pin on Metal4 only.
set antenna_nets 0
if {$corner eq "slow"} {
  set report [file rootname $::env(ECO_LIST)].antennas.log
  file delete $report
  set antenna_nets [check_antennas -report_file $report]
  set text ""
  if {$antenna_nets} {
    set handle [open $report]
    set text [read $handle]
    close $handle
  }
  set block [ord::get_db_block]
  set pin ""
  set flagged {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s+\(\S+\)} $line -> inst_name term_name]} {
      set pin $inst_name/$term_name
      set inst [$block findInst $inst_name]
    } elseif {[string match *VIOLATED* $line] && $pin ne "" && $pin ni $flagged} {
      lappend flagged $pin
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        puts $list "antenna $pin"
      }
      puts "FINAL slow antenna pin $pin"
    }
  }
  if {$antenna_nets && ![llength $flagged]} {
    error "antenna report: $antenna_nets nets and no pin read"
  }
  puts "FINAL slow antenna nets $antenna_nets"
}

# MISSES
# The count that decides whether the closing ECO takes another round:
# setup at slow, hold, clock pins at typical (150 ps), slew, capacitance,
# port registers and antenna nets.
set misses [expr {[llength $slews] + [llength $capacitances] + $port_over + $antenna_nets}]
if {$corner eq "slow"} {
  incr misses [lindex $setup 2]
}
incr misses [lindex $hold 2]
if {$corner eq "typ"} {
  foreach pin [all_registers -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] && [get_property $pin slew_max] > 0.150} {
      incr misses
    }
  }
}
puts "FINAL $corner misses $misses"
close $list
