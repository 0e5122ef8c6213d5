# CROSSING NETS
# No cell can stand over a tile or in a channel, so nets that reach the east
# tiles or run between tiles stay unbuffered on Metal5 and rely on the driver's
# size. Clock and high-fanout nets keep their trees, and port nets their port
# buffers. This runs before global placement, whose timing-driven mode keeps
# the buffers it adds, and after the scan chains are stitched, since a chain
# connects to register outputs.
set block [ord::get_db_block]
set crossing 0
set crossing_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    continue
  }
  set east 0
  set tile_pins 0
  set others 0
  set pins 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "rsse_tile"} {
      incr tile_pins
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
        set others 1000
      }
      if {[$inst getName] in {u_tile1 u_tile3}} {
        set east 1
      }
    } else {
      incr others
    }
    incr pins
  }
  if {$tile_pins && $pins <= 32 && ($east || $others <= 1)} {
    lappend crossing_nets $net
  }
}

# DRIVERS
# A register drove a broadcast net to all four tiles, 0.8 pF over 2 mm, with
# a 4.9 ns slew (top_cts_2). A top cell that drives a crossing net therefore
# does so through an sg13g2_buf_16 of its own, which placement puts beside it.
set strong [[ord::get_db] findMaster sg13g2_buf_16]
set drivers 0
foreach net $crossing_nets {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
    set name crossing_driver_$drivers
    set inner [odb::dbNet_create $block ${name}_in]
    set buffer [odb::dbInst_create $block $strong $name]
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
    incr drivers
  }
  $net setDoNotTouch 1
  incr crossing
}
global_connect
utl::info FLW 109 "$crossing nets across the tile cluster left unbuffered, $drivers of them driven by a buf_16"
