# TILE INSTANCES
# The tile is a black box here. slang hands its local parameters and loop
# variables to every instance, and no netlist reader downstream takes them.
set dump $::env(OBJECTS_DIR)/tile_instances.il
tee -q -o $dump dump t:rsse_tile
set handle [open $dump]
set text [read $handle]
close $handle
set names {}
foreach {match name} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} $text] {
  lappend names $name
}
foreach name [lsort -unique $names] {
  setparam -unset $name t:rsse_tile
}
