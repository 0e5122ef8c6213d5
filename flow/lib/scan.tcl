# SCAN TWINS
# Every IHP flip-flop has a scan twin with the same reset and outputs plus SCD and SCE.
set ::scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc scan_is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[string match sg13g2_sdfrbp* [$master getName]]}]
}

proc scan_port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Replaces every flip-flop by its scan twin under the same name and places
# SCE on the scan enable. SCD stays open until the chains are stitched.
proc scan_replace_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_port_net $block $enable_port]
  set count 0

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $::scan_twins $name]} {
      if {[$master isSequential] && ![string match *lgcp* $name] && ![scan_is_flop $inst]} {
        error "scan: $name ([$inst getName]) has no scan twin"
      }
      continue
    }

    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster [dict get $::scan_twins $name]] $inst_name]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable
    incr count
  }
  puts "scan: $count flip-flops replaced by scan flip-flops"
}

# The port at the root of a register's clock, through buffers, inverters and clock gates.
proc scan_clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set iterm [$cell getFirstInput]
    if {[string match *lgcp* [[$cell getMaster] getName]]} {
      set iterm [$cell findITerm CLK]
    }
  }
  error "scan: clock of [$inst getName] not traced"
}

proc scan_output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Frees an output port from the constant that the RTL ties it to.
proc scan_free_output {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  set driver [$net getFirstOutput]
  if {[$net getBTermCount] == 0 && [$net getITermCount] == 1 && $driver ne "NULL"} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

# Orders registers in bands of rows, alternating direction, from the south-west.
proc scan_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 1 [lsort -index 2 $keyed]]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap item $sorted {lindex $item 3}]
}

# Stitches the scan registers of one clock domain into chains, one per port pair.
# A chain must not end on a first synchroniser stage: such a register is moved
# one place up its chain.
proc scan_stitch {clock in_ports out_ports {first_stages *stage1*}} {
  set block [ord::get_db_block]
  set band [expr {[$block micronsToDbu 40.0]}]

  set members {}
  foreach inst [$block getInsts] {
    if {[scan_is_flop $inst] && [scan_clock_root $inst] eq $clock} {
      lappend members $inst
    }
  }
  set chains [llength $in_ports]
  if {[llength $members] < $chains} {
    error "scan: $clock has [llength $members] registers for $chains chains"
  }
  set ordered [scan_order $members $band]

  set size [expr {([llength $ordered] + $chains - 1) / $chains}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set cells [lrange $ordered [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    if {[string match $first_stages [[lindex $cells end] getName]]} {
      set cells [linsert [lrange $cells 0 end-2] end [lindex $cells end] [lindex $cells end-1]]
    }

    set previous [scan_port_net $block [lindex $in_ports $chain]]
    foreach inst $cells {
      [$inst findITerm SCD] connect $previous
      set previous [scan_output_net $block $inst]
    }

    set out_port [lindex $out_ports $chain]
    scan_free_output $block $out_port
    [$block findBTerm $out_port] connect $previous
    puts "scan: chain [lindex $in_ports $chain] -> $out_port on $clock, [llength $cells] registers"
  }
}
