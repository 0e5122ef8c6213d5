# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails, TopMetal1 upright straps and TopMetal2 across the whole block,
# with a ring on both top layers. pdngen keeps the top's TopMetal1 off a tile
# only where a strap would crowd the tile's own pins, so a TopMetal1
# obstruction over each tile holds every strap off; pdn_post.tcl removes it.
set block [ord::get_db_block]
set top_metal1 [[[ord::get_db] getTech] findLayer TopMetal1]
set ::tile_obstructions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rsse_tile"} {
    set box [$inst getBBox]
    lappend ::tile_obstructions [odb::dbObstruction_create $block $top_metal1 \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 37.8 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The macros stand upright, so their Metal4 supply pins (VDD! near the pin
# edge, VDDARRAY! beyond it, VSS! across) run east-west. Upright TopMetal1
# straps cross them with stacked vias and meet the TopMetal2 straps; Metal5
# stays free for the signals that cross the macros. At a 25.2 um pitch each
# supply band of a macro gets at least one strap of its net.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer TopMetal1 -width 2.2 -pitch 25.2 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}

# TILE GRID
# The tile's own TopMetal1 pins meet the top's TopMetal2 straps; nothing else
# is drawn over a tile.
define_pdn_grid -name tile -macro -cells rsse_tile -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid tile -layers {TopMetal1 TopMetal2}
