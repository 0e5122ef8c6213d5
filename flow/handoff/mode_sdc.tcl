source flow/handoff/design.tcl

# Port budgets count from the mean clock arrival with wires at this corner,
# and write_sdc gives them as plain constraints with their reference pins.
# The tile's SDC ends early in shift mode with a return, which read_sdc
# refuses and source takes.
read_spef $::env(HANDOFF_SPEF)
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC) {
  source $sdc
}
write_sdc -no_timestamp $::env(HANDOFF_MODE_SDC)
