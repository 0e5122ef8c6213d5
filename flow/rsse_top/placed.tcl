source flow/lib/checks.tcl

# HELD CELLS
# crossing.tcl held the span cells and broadcast registers at the cluster's
# west edge, and the south input registers beside their pins, for global
# placement. They are free again, so that the repairs can size them and
# legalisation keep them in place.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 151 "$released held cells released"

check_placed_design $::env(LEVEL_SDC)
