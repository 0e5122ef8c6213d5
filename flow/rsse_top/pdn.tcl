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
# Metal5 straps cross the upright Metal4 supply pins (VDD! in the lower band,
# VDDARRAY! in the upper, VSS! full height) and land on the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# TILE GRID
# The tile's own TopMetal1 pins meet the top's TopMetal2 straps; nothing else
# is drawn over a tile.
define_pdn_grid -name tile -macro -cells rsse_tile -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid tile -layers {TopMetal1 TopMetal2}
