# TILE CLOCK PINS
# The tree builder would balance each tile's insertion delay (1.25 ns at slow
# in views from the tile's tree) with delay buffers all over the top's
# registers, so the tiles' clock pins stay out of the tree and get a branch
# of their own after it (cts_post.tcl).
set block [ord::get_db_block]
set ::tile_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rsse_tile"} {
    set iterm [$inst findITerm clk]
    lappend ::tile_clock_pins $iterm
    $iterm disconnect
  }
}
utl::info FLW 130 "[llength $::tile_clock_pins] tile clock pins left out of the tree"
