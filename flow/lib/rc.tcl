# PARASITIC ESTIMATES
# Sign-off extracts with the kit's OpenRCX rules and scales every capacitance
# by 1.12 at the slow corner and by 0.88 at the fast one. The estimates take
# the platform's per-layer figures with the same scaling at each corner, so
# that slack at placement and global route predicts sign-off's.
source $::env(PLATFORM_DIR)/setRC.tcl

set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file

# A session with one corner loaded names it in ::rc_single_corner and gets
# that corner's figures as its only ones.
set rc_scales {slow 1.12 typ 1.0 fast 0.88}
set rc_corners {slow fast}
if {[info exists ::rc_single_corner]} {
  set rc_corners [list $::rc_single_corner]
}

foreach corner $rc_corners {
  set scale [dict get $rc_scales $corner]
  set corner_option [list -corner $corner]
  if {[info exists ::rc_single_corner]} {
    set corner_option {}
  }
  foreach line $rc_lines {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      set_layer_rc {*}$corner_option -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
      set_wire_rc {*}$corner_option -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via resistance]} {
      set_layer_rc {*}$corner_option -via $via -resistance $resistance
    } elseif {[regexp {^set_} $line]} {
      error "rc.tcl: unread line in setRC.tcl: $line"
    }
  }
}
