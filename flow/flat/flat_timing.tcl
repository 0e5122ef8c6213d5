# Runs in OpenSTA's sta, one corner a session: sta links the tile netlist
# under the top from Liberty alone, where openroad's link_design needs LEF
# for every cell.

proc stop {message} {
  puts "FLAT RECURSION FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path]} {
    stop "$name: $path is missing"
  }
  return $path
}

# INPUTS
set corner [setting FLAT_CORNER]
if {$corner ni {slow fast}} {
  stop "FLAT_CORNER must be slow or fast, not '$corner'"
}
set tile_netlist [input_file TILE_NETLIST]
set top_netlist [input_file TOP_NETLIST]
set sdc [input_file FLAT_SDC]
# A SPEF named none is read as no parasitics, for netlists before extraction.
set spef_files {}
foreach name {TOP_SPEF TILE_SPEF} {
  if {[setting $name] eq "none"} {
    set spef($name) none
  } else {
    set spef($name) [input_file $name]
    lappend spef_files $spef($name)
  }
}
if {[llength $spef_files] == 1} {
  stop "one level has a SPEF and the other none"
}
set clocks [setting FLAT_CLOCKS]
if {$clocks ni {propagated ideal}} {
  stop "FLAT_CLOCKS must be propagated or ideal, not '$clocks'"
}
set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT]
if {![string is digit $unannotated_limit]} {
  stop "FLAT_UNANNOTATED_LIMIT must be a count, not '$unannotated_limit'"
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
if {$corner eq "slow"} {
  set libraries [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib]
} else {
  set libraries [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]
}

puts "FLAT RECURSION TIMING, corner $corner"
puts "Liberty:     [join $libraries {, }]"
puts "top netlist: $top_netlist"
puts "tile netlist: $tile_netlist"
puts "top SPEF:    $spef(TOP_SPEF)"
puts "tile SPEF:   $spef(TILE_SPEF)"
puts "SDC:         $sdc (func)"
puts "clocks:      $clocks"

# DESIGN
foreach library $libraries {
  read_liberty $library
}
# The top first, so that the tile netlist replaces any stub of rsse_tile.
read_verilog $top_netlist
read_verilog $tile_netlist
link_design rsse_top

set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
foreach tile $tiles {
  set instance [get_cells -quiet $tile]
  if {![llength $instance]} {
    stop "the top has no instance $tile"
  }
  if {[get_property $instance ref_name] ne "rsse_tile" || ![get_property $instance is_hierarchical]} {
    stop "$tile is not linked to the rsse_tile netlist"
  }
  set leaves [llength [get_cells -quiet $tile/*]]
  if {!$leaves} {
    stop "$tile links to an empty rsse_tile"
  }
  puts "$tile: $leaves cells"
}
puts "rsse_top: [expr {[llength [get_cells *]] - [llength $tiles]}] cells of its own"

proc load_count {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

# PARASITICS
# The top goes first. A tile's SPEF then joins each of its port nets to the
# top net at the tile pin, so that a shuffle net is one RC network from the
# sending tile's driver to the receiving tile's load. Read in the other
# order, the top's network replaces the tiles' port nets.
if {[llength $spef_files]} {
  read_spef $spef(TOP_SPEF)
  foreach tile $tiles {
    read_spef -path $tile $spef(TILE_SPEF)
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]

  # A driver pin that reaches no load, such as an unused SRAM output, has no
  # net to extract and is not counted.
  set kind ""
  set found {}
  set counted {}
  set unloaded 0
  foreach line [split [string trim $annotation] "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> number kind]} {
      dict set found $kind $number
    } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin ne "NULL" && ![load_count $pin]} {
        incr unloaded
      } else {
        lappend counted "$kind $name"
      }
    } else {
      stop "unparsed line in the parasitic annotation: $line"
    }
  }
  if {[dict size $found] != 2
      || $unloaded + [llength $counted] != [tcl::mathop::+ {*}[dict values $found]]} {
    stop "report_parasitic_annotation: driver counts missing or not matching its list"
  }
  puts "\nPARASITIC ANNOTATION"
  puts "unannotated drivers: [dict get $found unannotated], partially unannotated: [dict get $found {partially unannotated}]"
  puts "of these, $unloaded drive no load; [llength $counted] counted, limit $unannotated_limit"
  foreach entry [lrange $counted 0 39] {
    puts "  $entry"
  }
  if {[llength $counted] > 40} {
    puts "  ... [expr {[llength $counted] - 40}] more"
  }
  if {[llength $counted] > $unannotated_limit} {
    stop "[llength $counted] loaded drivers without full parasitics, limit $unannotated_limit"
  }
} else {
  puts "\nPARASITIC ANNOTATION\nnone: net delays are zero and loads are pin capacitance only"
}

# CONSTRAINTS
# Port budgets in the SDC count from the mean clock arrival of the tree.
set ::env(SIGNOFF_MODE) func
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# RECURSION GROUPS
# R1 is the state register and R2 the stage 2 register of each tile.
# Synthesis names the sample fields of R1 after the slicer inputs. Paths end
# at D: the scan chain's hops into SCD are no part of the recursion.
# Tile t ships new state (j, t) to tile j on sto_h, sto_v and sto_d. A
# diagonal state crosses the sender's horizontal neighbour t^1 from fti_d to
# fto_d and enters tile t^3 on sti_d, so its path spans three tiles.
set position {u_tile0 NW u_tile1 NE u_tile2 SW u_tile3 SE}
foreach tile $tiles {
  set state($tile) [get_cells -quiet [list $tile/state_register* $tile/gen_stage1*sample_*]]
  set stage($tile) [get_cells -quiet $tile/stage2_*]
  set state_d($tile) [get_pins -quiet [list $tile/state_register*/D $tile/gen_stage1*sample_*/D]]
  set stage_d($tile) [get_pins -quiet $tile/stage2_*/D]
  puts "$tile: [llength $state($tile)] R1 and [llength $stage($tile)] R2 registers"
  if {![llength $state($tile)] || [llength $state_d($tile)] != [llength $state($tile)]
      || ![llength $stage($tile)] || [llength $stage_d($tile)] != [llength $stage($tile)]} {
    stop "$tile: R1 or R2 not found, or a register without D"
  }
}

proc port_pins {tile port} {
  set pins [get_pins -quiet $tile/$port*]
  if {![llength $pins]} {
    stop "$tile has no pins $port"
  }
  return $pins
}

# A group is {name from throughs to shuffle middle}. Throughs holds one pin
# list for each -through, in path order. Middle is the tile that a diagonal
# state passes through.
set groups {}
foreach tile $tiles {
  lappend groups [list "stage 1, R1 to R2 in $tile" $state($tile) {} $stage_d($tile) 0 {}]
}
foreach tile $tiles {
  lappend groups [list "loop-back, R2 to R1 in $tile" $stage($tile) {} $state_d($tile) 0 {}]
}
foreach {link offset} {h 1 v 2} {
  foreach source $tiles {
    set target u_tile[expr {[string index $source end] ^ $offset}]
    set throughs [list [port_pins $source sto_$link]]
    lappend groups [list "shuffle sto_$link, $source ([dict get $position $source]) to $target ([dict get $position $target])" \
      $stage($source) $throughs $state_d($target) 1 {}]
  }
}

# DIAGONAL WIRING
# Buffer removal at the floorplan can leave the feedthrough a bare net from
# fti_d to fto_d, which the netlist writes as an assign. sta then sees no
# hierarchical pin of the middle tile on the path, so a diagonal group is
# timed from sto_d to sti_d, and the top's wiring through the middle tile is
# checked here bit by bit.
proc net_pins {pin} {
  set names {}
  foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    lappend names [get_full_name $other]
  }
  return $names
}

foreach source $tiles {
  set middle u_tile[expr {[string index $source end] ^ 1}]
  set target u_tile[expr {[string index $source end] ^ 3}]
  foreach {tile port other} [list $source sto_d fti_d $target sti_d fto_d] {
    foreach pin [port_pins $tile $port] {
      set name [get_full_name $pin]
      regexp {\[(\d+)\]$} $name -> bit
      if {"$middle/$other\[$bit\]" ni [net_pins $pin]} {
        stop "$name is not wired to $middle/$other\[$bit\]"
      }
    }
  }
  set throughs [list [port_pins $source sto_d] [port_pins $target sti_d]]
  lappend groups [list "shuffle sto_d, $source ([dict get $position $source]) via $middle ([dict get $position $middle]) to $target ([dict get $position $target])" \
    $stage($source) $throughs $state_d($target) 1 $middle]
}

proc path_options {group delay} {
  lassign $group name from throughs to
  set options [list -from $from]
  foreach pins $throughs {
    lappend options -through $pins
  }
  return [concat $options [list -to $to -path_delay $delay]]
}

proc group_paths {group delay count} {
  return [find_timing_paths {*}[path_options $group $delay] -group_path_count $count -endpoint_path_count 1]
}

# SLACK OF EACH GROUP
set failures {}
set worst_all {}
set worst_shuffle {}
puts "\nRECURSION GROUPS"
puts [format "%-62s %-6s %9s %10s  %s" group check endpoints "slack ns" "worst endpoint"]
foreach delay {max min} {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  foreach group $groups {
    set name [lindex $group 0]
    set ends [group_paths $group $delay 100000]
    set endpoints {}
    foreach end $ends {
      dict set endpoints [get_full_name [$end pin]] 1
    }
    if {![llength $ends]} {
      puts [format "%-62s %-6s %9d %10s  %s" $name $check 0 - "no path"]
      lappend failures "$name: no $check path"
      continue
    }
    set slack [get_property [lindex $ends 0] slack]
    set endpoint [get_full_name [[lindex $ends 0] pin]]
    puts [format "%-62s %-6s %9d %10.3f  %s" $name $check [dict size $endpoints] $slack $endpoint]
    if {$slack < 0} {
      lappend failures [format "%s: %s slack %.3f ns" $name $check $slack]
    }
    if {![dict exists $worst_all $delay] || $slack < [lindex [dict get $worst_all $delay] 0]} {
      dict set worst_all $delay [list $slack $name]
    }
    set kinds {}
    if {[lindex $group 4]} {
      lappend kinds shuffle
    }
    if {[lindex $group 5] ne ""} {
      lappend kinds diagonal
    }
    foreach kind $kinds {
      if {![dict exists $worst_shuffle $kind $delay] || $slack < [lindex [dict get $worst_shuffle $kind $delay] 0]} {
        dict set worst_shuffle $kind $delay [list $slack $group]
      }
    }
  }
}

# TOP-LEVEL NETS OF A PATH
# report_checks -format json lists each pin of the path with its net, the
# hierarchical pins that the net crosses, and the arrival in seconds.
proc path_pins {json} {
  set pins {}
  set inside 0
  set hierarchy 0
  foreach line [split $json "\n"] {
    set line [string trim $line]
    if {!$inside} {
      if {$line eq {"source_path": [}} {
        set inside 1
      }
      continue
    }
    if {$hierarchy} {
      if {[regexp {^\],?$} $line]} {
        set hierarchy 0
      } elseif {[regexp {^"([^"]*)",?$} $line -> name]} {
        dict lappend pin hier_pins $name
      } else {
        stop "unparsed line in the path: $line"
      }
    } elseif {$line eq "\{"} {
      set pin {hier_pins {}}
    } elseif {[regexp {^\},?$} $line]} {
      lappend pins $pin
    } elseif {[regexp {^\],?$} $line]} {
      return $pins
    } elseif {$line eq {"hier_pins": [}} {
      set hierarchy 1
    } elseif {[regexp {^"(\w+)": "([^"]*)",?$} $line -> key value]} {
      dict set pin $key $value
    } elseif {[regexp {^"(\w+)": ([-+0-9.eE]+),?$} $line -> key value]} {
      dict set pin $key $value
    } else {
      stop "unparsed line in the path: $line"
    }
  }
  stop "the path report has no source path"
}

proc level {pin} {
  if {[regexp {^(u_tile[0-3])/} $pin -> tile]} {
    return $tile
  }
  return top
}

# Returns the path's top-level wire delay and, for a diagonal path, the delay
# from the first to the last cell pin inside the middle tile (empty when the
# feedthrough there has no cell).
proc report_top_nets {group delay} {
  set middle [lindex $group 5]
  sta::redirect_string_begin
  report_checks {*}[path_options $group $delay] -format json
  set pins [path_pins [sta::redirect_string_end]]
  set total 0.0
  set count 0
  puts [format "%-28s %-40s %-40s %9s" "top net" driver load "delay ns"]
  foreach driver [lrange $pins 0 end-1] load [lrange $pins 1 end] {
    if {[dict get $driver instance] eq [dict get $load instance]} continue
    set from_pin [dict get $driver pin]
    set to_pin [dict get $load pin]
    if {[level $from_pin] eq [level $to_pin] && [level $from_pin] ne "top"} continue
    set net [[get_nets -of_objects [sta::find_pin $from_pin]] highest_connected_net]
    set wire [expr {([dict get $load arrival] - [dict get $driver arrival]) * 1e9}]
    puts [format "%-28s %-40s %-40s %9.4f" [get_full_name $net] $from_pin $to_pin $wire]
    puts "    through [join [concat [dict get $driver hier_pins] [dict get $load hier_pins]] {, }]"
    set total [expr {$total + $wire}]
    incr count
  }
  if {!$count} {
    stop "the worst shuffle path crosses no top-level net"
  }
  puts [format "top-level wire delay of the path: %.4f ns on %d net(s)" $total $count]

  if {$middle eq ""} {
    return [list $total {}]
  }

  # FEEDTHROUGH
  set inside {}
  foreach pin $pins {
    if {[level [dict get $pin pin]] eq $middle} {
      lappend inside $pin
    }
  }
  set feedthrough {}
  if {[llength $inside]} {
    set feedthrough [expr {([dict get [lindex $inside end] arrival] - [dict get [lindex $inside 0] arrival]) * 1e9}]
    puts [format "feedthrough in %s: %.4f ns from %s to %s, %d cell pin(s)" $middle $feedthrough \
      [dict get [lindex $inside 0] pin] [dict get [lindex $inside end] pin] [llength $inside]]
  } else {
    puts "feedthrough in $middle: no cell, the net runs through the tile"
  }
  return [list $total $feedthrough]
}

# WORST SHUFFLE PATHS
# The net delay runs from the sending tile's driver to the receiving tile's
# load, so it takes in the short port wires inside both tiles. The worst
# diagonal path is reported as well, unless it is the worst shuffle path.
foreach delay {max min} {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set reported {}
  foreach kind {shuffle diagonal} {
    if {![dict exists $worst_shuffle $kind $delay]} continue
    lassign [dict get $worst_shuffle $kind $delay] slack group
    set name [lindex $group 0]
    if {[dict exists $reported $name]} {
      puts "\nWORST [string toupper $kind] PATH, $check at $corner: the worst shuffle path above"
      lassign [dict get $reported $name] wire feedthrough
    } else {
      puts "\nWORST [string toupper $kind] PATH, $check at $corner: $name"
      report_checks {*}[path_options $group $delay] -digits 4 -fields {input_pin net hier_pins fanout cap slew}
      lassign [report_top_nets $group $delay] wire feedthrough
      dict set reported $name [list $wire $feedthrough]
    }
    if {$kind eq "shuffle"} {
      puts [format "SUMMARY %s %s: worst recursion slack %.3f ns (%s), worst shuffle slack %.3f ns, its top-level wire delay %.4f ns" \
        $corner $check {*}[dict get $worst_all $delay] $slack $wire]
    } elseif {$feedthrough eq ""} {
      puts [format "SUMMARY %s %s diagonal: worst slack %.3f ns (%s), its top-level wire delay %.4f ns, no cell inside %s" \
        $corner $check $slack $name $wire [lindex $group 5]]
    } else {
      puts [format "SUMMARY %s %s diagonal: worst slack %.3f ns (%s), its top-level wire delay %.4f ns, %.4f ns inside %s" \
        $corner $check $slack $name $wire $feedthrough [lindex $group 5]]
    }
  }
}

# VERDICT
puts ""
if {[llength $failures]} {
  foreach failure $failures {
    puts "FLAT RECURSION FAIL: $failure"
  }
  exit 1
}
puts "FLAT RECURSION PASS: [llength $groups] groups, setup and hold, corner $corner"
exit 0
