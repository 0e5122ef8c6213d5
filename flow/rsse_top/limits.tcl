# PINS NEAR THEIR LIMITS
# Pins whose slew or capacitance is above the given share of its limit, from
# the timer's full report: its -violators list and its violation counts left
# out u_survivor_y.u_point_high.u_macro/B_DOUT[10] at 64.39 fF against
# 64 fF, which sign-off counts. Each item is {pin value limit}.
proc limit_pins {check share} {
  utl::teeStringBegin
  report_check_types -$check -max_count 2000 -digits 5
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \((VIOLATED|MET)\)} $line -> pin limit value]
        && $value > $share * $limit} {
      lappend pins [list $pin $value $limit]
    }
  }
  return $pins
}
