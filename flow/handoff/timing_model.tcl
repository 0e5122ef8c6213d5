source flow/handoff/design.tcl

# CONSTRAINTS
# Parasitics come first, so that the port budgets count from the mean clock
# arrival with wires. The SDC is read in functional mode with no port driver:
# write_timing_model would count the driving cell into every arc, and in the
# chip the neighbour drives the pin. The tile's SDC ends early in shift mode
# with a return, which read_sdc refuses and source takes.
read_spef $::env(HANDOFF_SPEF)
rename set_driving_cell handoff_driving_cell
proc set_driving_cell {args} {}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC) {
  source $sdc
}
rename set_driving_cell {}
rename handoff_driving_cell set_driving_cell

# tile_id is tied in the top, and its arcs through the stage-2 select would
# replace the clock's on the shuffle outputs, so they are cut.
if {$level eq "rsse_tile"} {
  set_disable_timing [get_ports tile_id*]
}

# TIMING MODEL
# The SDC's loads are timed only once the parasitics are read again.
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${level}_$corner $::env(HANDOFF_LIB)

# SUPPLY PINS
# write_timing_model gives the supply ports as plain inputs. They become
# pg_pin groups with the corner's voltage, so that no reader takes them for
# signals.
set voltages {slow 1.08 typ 1.20 fast 1.32}
set handle [open $::env(HANDOFF_LIB)]
set text [read $handle]
close $handle
set maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {$type eq "POWER"} {
    set voltage [dict get $voltages $corner]
    set pg_type primary_power
  } else {
    set voltage 0.0
    set pg_type primary_ground
  }
  append maps "  voltage_map ($name, $voltage);\n"
  set group "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $pg_type;\n    \}"
  if {![regsub "pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $text $group text]} {
    utl::error FLW 301 "supply port $name is not in the timing model"
  }
}
if {![regsub {\n  nom_voltage[^\n]*\n} $text "&$maps" text]} {
  utl::error FLW 302 "no nom_voltage in the timing model"
}
set handle [open $::env(HANDOFF_LIB) w]
puts -nonewline $handle $text
close $handle
