source flow/lib/checks.tcl

# HELD REGISTERS
# crossing.tcl held the broadcast registers at the cluster's west edge for
# global placement. They are free again, so that the repairs can size them.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 151 "$released registers at the cluster's west edge released"

check_placed_design $::env(LEVEL_SDC)
