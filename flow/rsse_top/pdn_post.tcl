# The TopMetal1 obstructions over the tiles only steered pdngen.
foreach obstruction $::tile_obstructions {
  odb::dbObstruction_destroy $obstruction
}
