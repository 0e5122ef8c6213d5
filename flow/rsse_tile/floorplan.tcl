source flow/lib/scan.tcl
source flow/lib/pins.tcl

# SCAN FLOPS
# Swapped before the power grid, whose global connection then covers the new cells.
scan_replace_flops scan_en

# OUTLINE
set block [ord::get_db_block]
set die [$block getDieArea]
set width [$block dbuToMicrons [$die dx]]
set tracks $::env(PIN_TRACKS)

# FEEDTHROUGH BUFFERS
# Removing the synthesis buffers leaves each fti_d bit on one net with its
# fto_d bit, which would join two of the top's nets inside the tile. A buffer
# held with dont_touch keeps each pin on a net of its own, and the port
# buffers of global placement complete the chain.
set feedthrough_master [[ord::get_db] findMaster sg13g2_buf_4]
set feedthroughs 0

# Global connection skips dont_touch cells, so the buffers take their
# supplies here.
foreach {supply type} {VDD POWER VSS GROUND} {
  set supply_net($supply) [$block findNet $supply]
  if {$supply_net($supply) eq "NULL"} {
    set supply_net($supply) [odb::dbNet_create $block $supply]
    $supply_net($supply) setSigType $type
    $supply_net($supply) setSpecial
  }
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match fto_d* $name]} {
    continue
  }
  set net [$bterm getNet]
  set suffix [string map {[ _ ] {}} $name]
  set output [odb::dbNet_create $block feedthrough_$suffix]
  $bterm disconnect
  $bterm connect $output
  set buffer [odb::dbInst_create $block $feedthrough_master feedthrough_buffer_$suffix]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  [$buffer findITerm VDD] connect $supply_net(VDD)
  [$buffer findITerm VSS] connect $supply_net(VSS)
  $buffer setDoNotTouch 1
  incr feedthroughs
}
if {$feedthroughs != [llength [pins_matching fti_d*]]} {
  error "floorplan: $feedthroughs feedthrough buffers for [llength [pins_matching fti_d*]] fti_d bits"
}
utl::info FLW 130 "$feedthroughs feedthrough buffers"

# CLOCK PIN AT THE SOUTH-EAST CORNER
# The top's clock reaches all four tile clock pins from the cluster centre.
# The location is the pin's centre: at 0.30 um its 0.60 um length starts on the edge.
place_pin -pin_name clk -layer [dict get $::pin_layers bottom] -location [list [expr {$width - 2.0}] 0.30] -pin_size {0.30 0.60}

# DIAGONAL PAIRS AT THE CORNER
# A diagonal state enters fti_d on the east edge and leaves fto_d on the
# south edge. Both pairs take every second track from the corner, so the
# longest feedthrough bit runs about 170 um. Each output lies one pitch from
# the mirrored neighbour's input of the same bit.
proc place_pair_pins {edge first second start direction} {
  set layer [dict get $::pin_layers $edge]
  set pitch [pins_pitch $edge 2]
  set position $start
  foreach a [pins_matching $first] b [pins_matching $second] {
    foreach name [list $a $b] {
      if {$edge eq "right"} {
        set location [list [expr {$::tile_width - 0.30}] $position]
        set size {0.60 0.30}
      } else {
        set location [list $position 0.30]
        set size {0.30 0.60}
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size
      set position [expr {$position + $direction * $pitch}]
    }
  }
  return $position
}
set ::tile_width $width
set east [place_pair_pins right fti_d* sto_d* 4.0 1]
set south [place_pair_pins bottom fto_d* sti_d* [expr {$width - 6.0}] -1]

# SHUFFLE PAIRS
# Each output to a neighbour lies beside its input, so that the mirrored
# neighbour's pin lies one pitch away across the channel.
set east [pins_group right [expr {$east + 2.0}] 1 [pins_interleave [pins_matching sto_h*] [pins_matching sti_h*]] $tracks]
pins_group bottom [expr {$south - 2.0}] -1 [pins_interleave [pins_matching sto_v*] [pins_matching sti_v*]] $tracks

# EAST EDGE AFTER THE SHUFFLE
# Every pin that the top's column feeds faces the vertical channel, where a
# net over the west tile drops to both tiles of a row at one height.
set east [pins_group right $east 1 [pins_matching {bc_start bc_null bc_r_i* bc_r_q* bc_tap_i* bc_tap_q*}] $tracks]
set east [pins_group right $east 1 [pins_matching {sv_rec* pm_out*}] $tracks]
pins_group right $east 1 [pins_matching {rst_n tile_id* scan_en test_mode scan_in scan_out}] $tracks
