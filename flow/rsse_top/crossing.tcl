# CROSSING NETS
# No cell can stand over a tile or in a channel, so nets that reach the east
# tiles or run between tiles stay unbuffered on Metal5 and rely on the driver's
# size. Clock and high-fanout nets keep their trees, and port nets their port
# buffers. This runs before global placement, whose timing-driven mode keeps
# the buffers it adds, and after the scan chains are stitched, since a chain
# connects to register outputs.
set block [ord::get_db_block]
set crossing 0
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
    $net setDoNotTouch 1
    incr crossing
  }
}
utl::info FLW 109 "$crossing nets across the tile cluster left unbuffered"
