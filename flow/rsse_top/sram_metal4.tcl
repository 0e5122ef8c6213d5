# Metal4 over an SRAM is all obstruction or supply pin (VDD!, VDDARRAY!,
# VSS!), with 0.26 um gaps where no wire fits. In top_route_10 the repairs'
# incremental global routes, which may overflow, sent 10 nets upright
# across the pairs on Metal4, and 53 of the detailed route's 54 violations
# lay on those nets, 39 of them shorts with the pins. A full route kept off
# the macros. A Metal4 obstruction over each SRAM's outline closes what
# capacity the global router still counted there (912 of 394,418 Metal4
# resources), and global_routed.tcl routes every net again after the
# repairs and checks the guides. The obstruction goes in after the power
# grid, which lands its vias on those pins, and out again once the guides
# are made, so that no supply shape lies in an obstruction of the routed
# layout.
proc sram_metal4_create {} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer Metal4]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
      continue
    }
    set box [$inst getBBox]
    odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr count
  }
  utl::info FLW 180 "Metal4 closed over $count SRAMs for global routing"
}

proc sram_metal4_destroy {} {
  set block [ord::get_db_block]
  set outlines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
      set box [$inst getBBox]
      lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set count 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "Metal4"} {
      continue
    }
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $outlines} {
      odb::dbObstruction_destroy $obstruction
      incr count
    }
  }
  utl::info FLW 181 "Metal4 over $count SRAMs open again"
}

# Nets with a Metal4 guide on a whole gcell (7.2 um) inside an SRAM. Guides
# on the gcells of the pin edges and of the street beside the column
# overlap a macro by less.
proc sram_metal4_guides {} {
  set block [ord::get_db_block]
  set gcell [expr {15 * round(0.48 * [$block getDbUnitsPerMicron])}]
  set outlines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
      lappend outlines [$inst getBBox]
    }
  }
  set nets {}
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ne "Metal4"} {
        continue
      }
      set box [$guide getBox]
      foreach outline $outlines {
        set width [expr {min([$box xMax], [$outline xMax]) - max([$box xMin], [$outline xMin])}]
        set height [expr {min([$box yMax], [$outline yMax]) - max([$box yMin], [$outline yMin])}]
        if {$width >= $gcell && $height >= $gcell} {
          dict set nets [$net getName] 1
        }
      }
    }
  }
  return [dict keys $nets]
}
