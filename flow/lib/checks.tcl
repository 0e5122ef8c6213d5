# Stops the flow on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply pin.
proc check_placed_design {sdc} {
  set block [ord::get_db_block]
  set failures {}

  # CONSTRAINTS THAT MATCH NOTHING
  # The SDC is read again to catch its warnings; it sets the same values.
  utl::redirectStringBegin
  read_sdc $sdc
  set messages [utl::redirectStringEnd]
  foreach line [split $messages "\n"] {
    if {[string match {*WARNING STA*} $line]} {
      lappend failures "sdc: $line"
    }
  }

  # UNCONSTRAINED ENDPOINTS
  utl::redirectStringBegin
  check_setup -verbose
  set messages [string trim [utl::redirectStringEnd]]
  if {$messages ne ""} {
    lappend failures "check_setup: $messages"
  }

  # MACROS
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros $inst
    if {![$inst isFixed]} {
      lappend failures "macro $name: not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name: outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend failures "macro $name: off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend failures "macro $name: orientation [$inst getOrient]"
    }
  }
  foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
      set a [$first getBBox]
      set b [$second getBBox]
      # Boxes that only touch do not overlap.
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend failures "macro [$first getName]: overlaps [$second getName]"
      }
    }
  }

  # SUPPLY PINS
  # Connected by the level's rules first, as the flow does before detailed placement.
  global_connect
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && ([$iterm getNet] eq "NULL" || ![[$iterm getNet] isSpecial])} {
        incr open
        if {$open <= 10} {
          lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
        }
      }
    }
  }

  if {[llength $failures]} {
    foreach failure $failures {
      puts "CHECK FAIL $failure"
    }
    error "placed design check: [llength $failures] failures, $open open supply pins"
  }
  puts "CHECK PASS placed design: constraints, endpoints, [llength $macros] macros, supplies"
}
