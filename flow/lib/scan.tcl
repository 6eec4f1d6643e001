# scan chains, stitched by place once the cells have rough places

# rising-edge flip-flops of one clock, as database instances; macros aside
proc scan_registers {clock} {
  foreach register [all_registers -fall_clock $clock -edge_triggered] {
    if {![[[sta::sta_to_db_inst $register] getMaster] isBlock]} {
      utl::error FLW 901 "scan: [get_full_name $register] of $clock uses the falling edge"
    }
  }
  set found {}
  foreach register [all_registers -rise_clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst findITerm SCD] eq "NULL"} {
      utl::error FLW 902 "scan: $name ([[$inst getMaster] getName]) has no scan input"
    }
    lappend found $inst
  }
  return $found
}

# Upright bands, west to east, walked up and down in turn. An even count of
# bands ends the chain at the south, beside its scan_out pin.
proc scan_serpentine {insts} {
  set count [llength $insts]
  set bands [expr {max(2, 2 * round(sqrt($count) / 4.0))}]
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set west [tcl::mathfunc::min {*}$xs]
  set span [expr {[tcl::mathfunc::max {*}$xs] - $west + 1}]
  set keyed {}
  foreach inst $insts x $xs {
    lassign [$inst getLocation] - y
    set band [expr {min($bands - 1, int(double($x - $west) / $span * $bands))}]
    set key [expr {$band % 2 ? -$y : $y}]
    lappend keyed [list $band $key $x [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [lsort -index 3 $keyed]]]]
  return [lmap entry $sorted {lindex $entry 4}]
}

proc scan_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 903 "scan: no port $name"
  }
  return [$bterm getNet]
}

# Drives an output port from a net through a buffer beside the port, so
# that the port meets no logic. A tie cell that drove it alone goes.
proc scan_drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if {[string match *conb* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }

  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
  set base [regsub -all {[^A-Za-z0-9_]} $name _]
  set buffer [odb::dbInst_create $block $master "${base}_buffer"]
  set port_net [odb::dbNet_create $block "${base}_port"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  $bterm connect $port_net
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# output net of a register, made when Q drives nothing yet
proc scan_output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $q connect $net
  }
  return [$q getNet]
}

# Stitches insts in order from the net scan_in, with every scan enable on
# the net enable, and returns the last register's output net.
proc scan_stitch {name insts scan_in enable} {
  set previous $scan_in
  foreach inst $insts {
    [$inst findITerm SCE] disconnect
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect $previous
    set previous [scan_output_net $inst]
  }
  utl::info FLW 904 "scan: chain $name, [llength $insts] registers,\
    [[lindex $insts 0] getName] to [[lindex $insts end] getName]"
  return $previous
}

# Keeps a chain from ending on a register whose name matches pattern, by
# swapping the last one with the nearest earlier register that does not.
proc scan_avoid_end {insts pattern} {
  set last [expr {[llength $insts] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match $pattern [[lindex $insts $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 905 "scan: every register matches $pattern"
  }
  if {$index < $last} {
    set keep [lindex $insts $index]
    lset insts $index [lindex $insts $last]
    lset insts $last $keep
  }
  return $insts
}
