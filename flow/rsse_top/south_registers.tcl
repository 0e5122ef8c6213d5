source flow/lib/placement.tcl

# SOUTH PORT REGISTERS
# The sample and result pins stand on the south edge under the SRAM column,
# below pair 0. Left to global placement, the registers behind them went
# beside their loads or their sources above the pairs, up to 1,300 um from
# the pins, and every port net went round the pairs (top_route_10: in_valid
# to u_input.slot_q[8], -2.921 ns, 0.36 pF on one sg13g2_buf_1;
# top_route_15: u_output.out_i[1] at y 892 um to its pin, -0.901 ns, 0.46 pF
# on the register's own output). Every register that a south input reaches
# through logic alone, and every register that drives a south output
# through logic alone, stands in the rows next to the pins instead, held
# FIRM through global placement like the edge cells, so that the logic
# between follows it. The registers' other sides have the whole period to
# reach them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set handle [open flow/pins/rsse_top.south]
set south {}
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line ne ""} {
    lappend south $line
  }
}
close $handle

proc south_pin_x {bterm} {
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
}

# INPUT SIDE
# Registers reached from each input through combinational cells, with the
# pins' x positions that reach them.
set reached [dict create]
set inputs 0
foreach name $south {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  incr inputs
  set pin_x [south_pin_x $bterm]
  set front [list [$bterm getNet]]
  set seen [dict create]
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          dict lappend reached [$inst getName] $pin_x
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
}
if {$inputs == 0 || [dict size $reached] == 0} {
  utl::error FLW 170 "no register behind the south inputs"
}
# The input stage holds about 40 registers; many more means the walk left it.
if {[dict size $reached] > 200} {
  utl::error FLW 171 "[dict size $reached] registers behind the south inputs"
}

# OUTPUT SIDE
# Registers that drive each output through combinational cells, found
# backwards from the port.
set from_inputs [dict size $reached]
set outputs 0
foreach name $south {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  incr outputs
  set pin_x [south_pin_x $bterm]
  set front [list [$bterm getNet]]
  set seen [dict create]
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        dict lappend reached [$inst getName] $pin_x
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    set front $next
  }
}
set to_outputs [expr {[dict size $reached] - $from_inputs}]
if {$outputs == 0 || $to_outputs == 0} {
  utl::error FLW 175 "no register in front of the south outputs"
}
# The output register holds one register for each pin.
if {$to_outputs > 2 * $outputs} {
  utl::error FLW 176 "$to_outputs registers in front of $outputs south outputs"
}

# Rows of the channel below the SRAM column, clear of the macros' halo.
set column_xmin [$core xMax]
set column_xmax [$core xMin]
set column_ymin [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    set box [$inst getBBox]
    set column_xmin [expr {min($column_xmin, [$box xMin])}]
    set column_xmax [expr {max($column_xmax, [$box xMax])}]
    set column_ymin [expr {min($column_ymin, [$box yMin])}]
  }
}
set halo [expr {round(10.0 * $dbu)}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $column_ymin - $halo && [$box xMin] <= $column_xmin && [$box xMax] >= $column_xmax} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lsort -integer -index 0 $rows]
if {![llength $rows]} {
  utl::error FLW 172 "no rows below the SRAM column"
}
set row_height [expr {[[[lindex $rows 0 1] getBBox] dy]}]

# Registers go west to east in the order of their pins, each where it
# stands least far from its pins' mean, a row up counting as its height.
set order {}
dict for {name xs} $reached {
  lappend order [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $name]
}
set order [lsort -integer -index 0 $order]
set fill [lrepeat [llength $rows] $column_xmin]
foreach item $order {
  lassign $item target name
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  set left [expr {$target - $width / 2}]
  set best -1
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set x [expr {max($left, [lindex $fill $index])}]
    set cost [expr {$x - $left + $index * $row_height}]
    if {$best < 0 || $cost < $best} {
      set best $cost
      set chosen $index
      set chosen_x $x
    }
  }
  if {$chosen_x + $width > $column_xmax} {
    utl::error FLW 173 "no room below the SRAM column for $name"
  }
  set row [lindex $rows $chosen 1]
  place_in_row $inst $row $chosen_x FIRM
  set box [$inst getBBox]
  lset fill $chosen [$box xMax]
}
utl::info FLW 174 "$from_inputs registers behind $inputs south inputs and $to_outputs in front of $outputs south outputs held beside their pins"
