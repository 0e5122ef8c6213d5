# PARASITIC ESTIMATES
# Sign-off extracts with the kit's OpenRCX rules and scales every capacitance
# by 1.12 at the slow corner and by 0.88 at the fast one. The estimates take
# the platform's per-layer figures with the same scaling at each corner, so
# that slack at placement and global route predicts sign-off's.
source $::env(PLATFORM_DIR)/setRC.tcl

set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file

foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach line $rc_lines {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
      set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via resistance]} {
      set_layer_rc -corner $corner -via $via -resistance $resistance
    } elseif {[regexp {^set_} $line]} {
      error "rc.tcl: unread line in setRC.tcl: $line"
    }
  }
}
