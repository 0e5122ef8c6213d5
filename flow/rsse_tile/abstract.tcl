# One corner per session: with several loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set tile_results $::env(TILE_RESULTS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set libraries {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
read_liberty $platform/lib/[dict get $libraries $corner].lib
# Views of an earlier stage, for the top's floorplan and placement before the
# tile is routed, take its database and placement parasitics.
set database $tile_results/6_final.odb
if {[info exists ::env(TILE_ODB)]} {
  set database $::env(TILE_ODB)
}
read_db $database

# CONSTRAINTS
# The views carry no port driver: write_timing_model would count the driving
# cell into every arc, and at the top the top's own cells drive the pins.
rename set_driving_cell tile_abstract_driving_cell
proc set_driving_cell {args} {}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc constraints/rsse_tile.sdc
read_sdc constraints/rsse_tile_static.sdc
rename set_driving_cell {}
rename tile_abstract_driving_cell set_driving_cell

# tile_id is tied in the top. Its paths through the stage-2 select are longer
# than the clock's, and write_timing_model would keep only the tile_id arc on
# those shuffle outputs, so its arcs are cut.
set_disable_timing [get_ports tile_id*]

# TIMING VIEW
if {$database eq "$tile_results/6_final.odb"} {
  read_spef $tile_results/6_final.spef
} else {
  set ::rc_single_corner $corner
  source flow/lib/rc.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
write_timing_model -library_name rsse_tile_$corner $::env(VIEW_DIR)/rsse_tile_$corner.lib

# ABSTRACT
# Metal5 above the tile carries the top's signals between the tile's via
# landings. write_abstract_lef merges each column of landings into one strip
# across the tile, which would close Metal5, so its Metal5 obstructions are
# replaced by the landings themselves. Its Metal4 obstructions are left out:
# global routing takes each macro obstruction on Metal4 as a blockage of
# Metal5 above it, which closed Metal5 over the tiles. The top closes Metal4
# over the whole tile on its own (flow/rsse_top/floorplan.tcl).
if {$corner ne "slow"} {
  exit
}
set lef $::env(VIEW_DIR)/rsse_tile.lef
write_abstract_lef $lef

set block [ord::get_db_block]
set landings {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5"} {
        lappend landings [format "     RECT %.3f %.3f %.3f %.3f ;" \
            [$block dbuToMicrons [$box xMin]] [$block dbuToMicrons [$box yMin]] \
            [$block dbuToMicrons [$box xMax]] [$block dbuToMicrons [$box yMax]]]
      }
    }
  }
}

set handle [open $lef]
set lines [split [read $handle] "\n"]
close $handle
set kept {}
set obstruction 0
set metal5 0
set metal4 0
foreach line $lines {
  if {[string trim $line] eq "OBS"} {
    set obstruction 1
  }
  if {$obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set metal5 [expr {$layer eq "Metal5"}]
    set metal4 [expr {$layer eq "Metal4"}]
    if {!$metal4} {
      lappend kept $line
    }
    if {$metal5} {
      lappend kept {*}$landings
    }
    continue
  }
  if {$obstruction && [string trim $line] eq "END"} {
    set obstruction 0
    set metal5 0
    set metal4 0
  }
  if {!$metal5 && !$metal4} {
    lappend kept $line
  }
}
set handle [open $lef w]
puts -nonewline $handle [join $kept "\n"]
close $handle
utl::info FLW 122 "[llength $landings] Metal5 landings in the tile's abstract"
