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

# CLOCK PIN AT THE SOUTH-EAST CORNER
# The top's clock reaches all four tile clock pins from the cluster centre.
# The location is the pin's centre: at 0.30 um its 0.60 um length starts on the edge.
place_pin -pin_name clk -layer [dict get $::pin_layers bottom] -location [list [expr {$width - 2.0}] 0.30] -pin_size {0.30 0.60}

# SHUFFLE, EAST EDGE FROM THE CORNER
# Diagonal out nearest the corner, then each output to the horizontal
# neighbour beside its input, so that the mirrored neighbour's pin lies one
# pitch away across the channel.
set east [pins_group right 4.0 1 [pins_matching sto_d*] $tracks]
pins_group right $east 1 [pins_interleave [pins_matching sto_h*] [pins_matching sti_h*]] $tracks

# SHUFFLE, SOUTH EDGE FROM THE CORNER
set south [pins_group bottom [expr {$width - 4.0}] -1 [pins_matching sti_d*] $tracks]
pins_group bottom $south -1 [pins_interleave [pins_matching sto_v*] [pins_matching sti_v*]] $tracks

# WEST EDGE FROM THE SOUTH
# Control pins nearest the cluster's centre line, then broadcast, then results.
set west [pins_group left 8.0 1 [pins_matching {tile_id* rst_n scan_en test_mode scan_in scan_out}] $tracks]
set west [pins_group left $west 1 [pins_matching {bc_start bc_null bc_r_i* bc_r_q* bc_tap_i* bc_tap_q*}] $tracks]
pins_group left $west 1 [pins_matching {pm_out* sv_rec*}] $tracks
