# one repair round on a routed database, with parasitics extracted from it
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow typical fast
read_liberty -corner slow $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner typical $kit/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty -corner fast $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach {corner lib} $eco_libs {
  read_liberty -corner $corner $lib
}

# The round runs outside the flow's make, so the platform's list of cells
# not to use is read from its configuration. Without it repair_timing made
# two clkbuf_8 into probec_p_8, whose met5 pins were cut off from the grid
# and shorted to VDD.
set platform_config [open $::env(FLOW_HOME)/platforms/sky130hd/config.mk]
set eco_dont_use {}
foreach line [split [string map [list "\\\n" " "] [read $platform_config]] "\n"] {
  if {[regexp {^\s*export\s+DONT_USE_CELLS\s*\+?=(.*)$} $line - cells]} {
    lappend eco_dont_use {*}$cells
  }
}
close $platform_config
if {![llength $eco_dont_use]} {
  puts "eco: no DONT_USE_CELLS in the platform's configuration"
  exit 1
}

read_db $::env(ECO_IN)
set_dont_use $eco_dont_use
puts "eco: [llength $eco_dont_use] cells not to use"
set_routing_layers -signal $eco_layers -clock $eco_layers
set ::clock_tree_built 1
read_sdc $eco_sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_propagated_clock [all_clocks]

# Parasitics are extracted in a session of their own, because
# extract_parasitics rewrites every wire that it measures, and the detailed
# router then reads some of the rewritten turns as diagonal segments
# (DRT-1010).
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set extraction "read_db $::env(ECO_IN)\ndefine_process_corner -ext_model_index 0 X\n"
foreach {corner bound} {slow max typical nom fast min} {
  file delete $::env(ECO_OUT).$corner.spef
  append extraction "extract_parasitics -ext_model_file $rules.$bound.calibre\n"
  append extraction "write_spef $::env(ECO_OUT).$corner.spef\n"
}
exec [info nameofexecutable] -no_init -no_splash -threads [ord::thread_count] -exit /dev/stdin << $extraction \
  >@ stdout 2>@ stderr
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(ECO_OUT).$corner.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

set block [ord::get_db_block]

# Macro pins over their capacitance limit. An SRAM drives at most 27.56 fF
# from its data pins, and the placement puts each data pin's load beside
# the pin, but the global route's repair can buffer a data net along a
# detour: on the routed top of 90e40d6, u_bank4's dout1[21] ran 76 um east
# to a wire buffer, on through two more and back to the register input
# beside its pin (53 fF). The sizing below skips macro drivers, so such a
# pin gets a buffer of its own beside it, just outside the macro's nearest
# edge, which then drives the rest of the net.
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set cap_report [sta::redirect_string_end]
set macro_over {}
set cap_pins 0
foreach line [split $cap_report "\n"] {
  if {![string match "*(VIOLATED)*" $line]} continue
  incr cap_pins
  if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} [string trim $line] - inst_name pin_name]} {
    puts "eco: capacitance report line not read: $line"
    exit 1
  }
  set inst [$block findInst [string map {\\ {}} $inst_name]]
  if {$inst eq "NULL"} {
    puts "eco: capacitance report names $inst_name, which the database does not hold"
    exit 1
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macro_over [list $inst [string map {\\ {}} $pin_name]]
  }
}
puts "eco: $cap_pins pins over their capacitance limit, [llength $macro_over] of them on macros"

# SRAM data pins with a load farther than eco_macro_load_distance from the
# pin (centre to centre, as make check-floorplan-final measures). Global
# routing's repair buffers a data net along its global route: on the
# routed top of 717e21d, u_bank6's dout1[8] had its repair buffer 110 um
# from the pin and an antenna diode 113 um, within its capacitance limit.
# Such a pin gets the same buffer beside it as one over its limit.
set dbu [$block getDbUnitsPerMicron]
set macro_far 0
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set farthest 0.0
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} continue
      set box [[$load getInst] getBBox]
      set distance [expr {double(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / $dbu}]
      set farthest [expr {max($farthest, $distance)}]
    }
    if {$farthest > $eco_macro_load_distance} {
      set item [list $inst [[$iterm getMTerm] getName]]
      if {$item ni $macro_over} {
        lappend macro_over $item
        incr macro_far
      }
      puts "eco: [$inst getName]/[[$iterm getMTerm] getName] has a load [format %.0f $farthest] um from it"
    }
  }
}
puts "eco: $macro_far SRAM data pins with a load over $eco_macro_load_distance um from them"

# The fill is placed again at the end. remove_fillers only knows the
# masters of a filler_placement in this session.
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

# Only new and resized cells may move, and the tie cells. A tie cell
# keeps a site free on each side (flow/lib/padding.tcl), which the antenna
# diodes of global routing do not respect: on the routed top of 717e21d
# ANTENNA_565 abutted the tie cell u_bank1.u_sram.u_sram_8, and the round's
# placement check stopped on it. Left movable, a tie cell is legalized with
# its padding, and its nets are routed again if it moves.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set held {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# pins of the routed nets
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set routed [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set routed [$net getName] [eco_net_pins $net]
  }
}

global_route -start_incremental

# Registers at ports: a register whose D pin an input port reaches, or
# whose output reaches an output port, through buffers and inverters only.
# Their clock arrival is reported against the mean at ss. The tree keeps
# them within the port skew limit, so no cell is put on a clock pin here.
proc eco_register {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm CLK] ne "NULL" && ([$master findMTerm Q] ne "NULL" || [$master findMTerm Q_N] ne "NULL")}
}
proc eco_port_registers {block} {
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set seen [dict create]
    set todo [list $net]
    while {[llength $todo]} {
      set net [lindex $todo 0]
      set todo [lrange $todo 1 end]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        if {[eco_register $inst]} {
          if {!$forward || [[$iterm getMTerm] getName] eq "D"} {
            dict set registers [$inst getName] $inst
          }
          continue
        }
        if {![regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv)} [[$inst getMaster] getName]]} continue
        foreach next [$inst getITerms] {
          if {($forward ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"
              && [[$next getNet] getSigType] eq "SIGNAL"} {
            lappend todo [$next getNet]
          }
        }
      }
    }
  }
  return $registers
}
proc eco_clock_arrival {inst} {
  set pin [get_pins -quiet "[string map {[ \[ ] \]} [$inst getName]]/CLK"]
  if {$pin eq ""} {
    return {}
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    return {}
  }
  list [get_name [lindex $clocks 0]] [get_property $pin arrival_max_rise] $pin
}
set port_registers [eco_port_registers $block]
set arrivals [dict create]
dict for {name inst} $port_registers {
  set arrival [eco_clock_arrival $inst]
  if {[llength $arrival]} {
    dict lappend arrivals [lindex $arrival 0] [list [lindex $arrival 1] $inst]
  }
}
dict for {clock list} $arrivals {
  set sum 0.0
  foreach item $list {
    set sum [expr {$sum + [lindex $item 0]}]
  }
  set mean [expr {$sum / [llength $list]}]
  puts "eco: $clock, [llength $list] registers at ports, mean arrival [format %.3f $mean] ns at the slow corner"
  foreach item $list {
    lassign $item arrival inst
    if {abs($arrival - $mean) > $eco_port_skew} {
      puts "eco: [$inst getName] at [format %.3f $arrival] ns, [format %+.3f [expr {$arrival - $mean}]] ns from the mean"
    }
  }
}

# Clock slew at the registers' clock pins at the typical corner, which the
# sign-off's clock slew limit judges. On the routed top of 717e21d this
# round's extraction read 155.35 ps at tt on u_engine.address_mask[23]
# CLK, as sign-off did, while the net stood at 0.252 ns at ss, far under
# the 0.5 ns that the checks below apply to every net.
set typical_scenes [sta::find_scenes_matching typical]
if {![llength $typical_scenes]} {
  puts "eco: no typical scene to judge clock slew at"
  exit 1
}
proc eco_typical_slew {pin} {
  global typical_scenes
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $rf $typical_scenes max 0 5])}]
    }
  }
  return $worst
}
set clock_over [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK" || ![eco_register [$iterm getInst]]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/CLK"]
    if {$pin eq ""} {
      puts "eco: [[$iterm getInst] getName]/CLK is not in the timing graph"
      exit 1
    }
    set worst [expr {max($worst, [eco_typical_slew $pin])}]
  }
  if {$worst > $eco_clock_slew_typical} {
    dict set clock_over [$net getName] $worst
    puts "eco: [$net getName] at [format %.1f [expr {1000 * $worst}]] ps at tt on a register clock pin"
  }
}
puts "eco: [dict size $clock_over] clock nets over $eco_clock_slew_typical ns at tt at a register clock pin"

# slew by sizing
# repair_design on the routed top put a clkbuf_1 at the far end of a 770 um
# wire, whose new route then took 40 diodes (3.9 ns at ss). Here a driver
# whose net is too slow takes the next drive strength of its own function
# instead, and no net gains a wire.
proc eco_stronger {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master - base drive]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells -quiet */${base}_*] {
    set name [get_name $cell]
    if {![regexp {_([0-9]+)$} $name - size] || $size <= $drive || [get_property $cell dont_use]} continue
    if {$best eq "" || $size < $best_size} {
      set best $name
      set best_size $size
    }
  }
  return $best
}

set resized 0
for {set pass 0} {$pass < 3} {incr pass} {
  set slow_drivers [dict create]
  set over_limit 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} continue
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$driver ne "" && $worst > $eco_slew && ![[$driver getMaster] isBlock]} {
      dict set slow_drivers $driver 1
      if {$worst > $eco_slew_limit} {
        incr over_limit
      }
    }
  }
  set changed_now 0
  dict for {driver -} $slow_drivers {
    set stronger [eco_stronger [[$driver getMaster] getName]]
    if {$stronger eq ""} continue
    replace_cell [get_cells [$driver getName]] $stronger
    incr changed_now
  }
  if {$pass == 0 && !$over_limit && ![llength $macro_over] && ![dict size $clock_over]
      && [sta::worst_slack -max] >= $eco_setup_margin && [sta::worst_slack -min] >= 0} {
    # Nothing over a limit, setup within its margin and no hold violation:
    # the database goes on as it came. Nets between the margin and the
    # limit are then left.
    puts "eco: nothing to repair (worst setup slack [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns)"
    file copy -force $::env(ECO_IN) $::env(ECO_OUT)
    exit 0
  }
  puts "eco: pass $pass, [dict size $slow_drivers] drivers over $eco_slew ns, $changed_now sized up"
  incr resized $changed_now
  if {$changed_now == 0} break
}

# buffers beside the macro pins over their capacitance limit or with a far load
foreach item $macro_over {
  lassign $item inst pin_name
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![$iterm isOutputSignal]} {
    puts "eco: [$inst getName]/$pin_name is over its capacitance limit and is no driven pin of a net"
    exit 1
  }
  set box [$inst getBBox]
  set pin [$iterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set offset [expr {round($eco_macro_offset * [$block getDbUnitsPerMicron])}]
  set gaps [list [expr {$px - [$box xMin]}] [expr {[$box xMax] - $px}] [expr {$py - [$box yMin]}] [expr {[$box yMax] - $py}]]
  switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 { set px [expr {[$box xMin] - $offset}] }
    1 { set px [expr {[$box xMax] + $offset}] }
    2 { set py [expr {[$box yMin] - $offset}] }
    3 { set py [expr {[$box yMax] + $offset}] }
  }
  set x [expr {double($px) / [$block getDbUnitsPerMicron]}]
  set y [expr {double($py) / [$block getDbUnitsPerMicron]}]
  insert_buffer -net [get_nets [[$iterm getNet] getName]] -buffer_cell $eco_macro_buffer -location [list $x $y] \
    -buffer_name eco_macro_buffer -net_name eco_macro_net
  puts "eco: [$inst getName]/$pin_name, a buffer beside it at ([format %.1f $x], [format %.1f $y])"
}

# A net that stays slow after sizing runs a long resistive route: on the
# routed top, 1.6 mm of met1 and met2 for a driver 0.3 mm from its load,
# where a buf_12 still gave 0.91 ns at ss. Sizing does not shorten wire, so
# such a net gets buffers along its route from the driver to the load
# nearest the middle of its loads, one for every eco_split_length of route,
# each on a route point outside every macro, so that each piece carries an
# equal share of the wire. A route of 20 to 200 um whose driver has no
# larger size gets one buffer beside the driver, which then sees only that
# buffer; under 20 um there is no wire to take away.
proc eco_route_points {net driver_xy loads_xy macros pieces} {
  set decoder [odb::dbWireDecoder]
  set cx 0.0
  set cy 0.0
  foreach xy $loads_xy {
    set cx [expr {$cx + [lindex $xy 0]}]
    set cy [expr {$cy + [lindex $xy 1]}]
  }
  set cx [expr {$cx / [llength $loads_xy]}]
  set cy [expr {$cy / [llength $loads_xy]}]
  # route points joined by the segments between them; vias join points of
  # equal place, so layers are not told apart
  set edges [dict create]
  set last {}
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set last {}
      continue
    }
    if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
    set point [lrange [$decoder getPoint] 0 1]
    dict lappend edges $point
    if {[llength $last] && $last ne $point} {
      set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      dict lappend edges $point [list $last $length]
      dict lappend edges $last [list $point $length]
    }
    set last $point
  }
  if {![dict size $edges]} {
    return {{} 0}
  }
  # Paths of one net may end a via's width apart as stored: points within
  # 2 um are joined.
  set points [dict keys $edges]
  set gap [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  for {set i 0} {$i < [llength $points]} {incr i} {
    lassign [lindex $points $i] xi yi
    for {set j [expr {$i + 1}]} {$j < [llength $points]} {incr j} {
      lassign [lindex $points $j] xj yj
      set length [expr {abs($xi - $xj) + abs($yi - $yj)}]
      if {$length <= $gap} {
        dict lappend edges [lindex $points $i] [list [lindex $points $j] $length]
        dict lappend edges [lindex $points $j] [list [lindex $points $i] $length]
      }
    }
  }
  proc nearest {edges x y} {
    set best {}
    foreach point [dict keys $edges] {
      set d [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best eq "" || $d < $best_d} {
        set best $point
        set best_d $d
      }
    }
    return $best
  }
  set source [nearest $edges {*}$driver_xy]
  set target [nearest $edges $cx $cy]
  # shortest route distances from the driver's end
  set dist [dict create $source 0]
  set from [dict create]
  set open [list $source]
  while {[llength $open]} {
    set open [lsort -command [list apply {{dist a b} {
      expr {[dict get $dist $a] - [dict get $dist $b]}
    }} $dist] $open]
    set point [lindex $open 0]
    set open [lrange $open 1 end]
    foreach edge [dict get $edges $point] {
      lassign $edge next length
      set d [expr {[dict get $dist $point] + $length}]
      if {![dict exists $dist $next] || $d < [dict get $dist $next]} {
        dict set dist $next $d
        dict set from $next $point
        lappend open $next
      }
    }
  }
  if {![dict exists $dist $target]} {
    return {{} 0}
  }
  set total [dict get $dist $target]
  # the route points outside the macros from the target back to the driver
  set candidates {}
  set point $target
  while {1} {
    lassign $point x y
    set inside 0
    foreach box $macros {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend candidates [list $point [dict get $dist $point]]
    }
    if {![dict exists $from $point]} break
    set point [dict get $from $point]
  }
  # for each cut at i/pieces of the route, the nearest free point; the
  # farthest cut comes first
  set cuts {}
  for {set i [expr {$pieces - 1}]} {$i >= 1} {incr i -1} {
    set best {}
    foreach candidate $candidates {
      lassign $candidate point d
      set off [expr {abs($d - $total * double($i) / $pieces)}]
      if {($best eq "" || $off < $best_off) && [lsearch -exact $cuts $point] < 0} {
        set best $point
        set best_off $off
      }
    }
    if {[llength $best]} {
      lappend cuts $best
    }
  }
  return [list $cuts $total]
}

set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {5 * $dbu}]
    lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
# A clock net over its limit gets a second driver of the same cell beside
# the first, which takes the half of the loads that lies farther from it
# (split at the median along the wider side of the loads' box): each driver
# then carries about half the wire, and no load gains a stage, so the
# tree's balance holds. A net still over its limit is halved again in the
# next round.
proc eco_clone_clock_driver {net driver driver_xy} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    lappend loads [list $iterm $x $y]
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set values [expr {$axis == 1 ? $xs : $ys}]
  set median [lindex $values [expr {[llength $values] / 2}]]
  set low {}
  set high {}
  foreach load $loads {
    if {[lindex $load $axis] < $median} {
      lappend low $load
    } else {
      lappend high $load
    }
  }
  if {![llength $low] || ![llength $high]} {
    puts "eco: [$net getName] loads cannot be halved, left"
    return
  }
  set origin [lindex $driver_xy [expr {$axis - 1}]]
  set far [expr {abs($median - $origin) > abs([lindex $values 0] - $origin) ? $high : $low}]
  set master [$driver getMaster]
  set suffix [$driver getId]
  while {[$block findInst eco_clock_clone_$suffix] ne "NULL" || [$block findNet eco_clock_clone_net_$suffix] ne "NULL"} {
    append suffix _1
  }
  set clone [odb::dbInst_create $block $master eco_clock_clone_$suffix]
  set clone_net [odb::dbNet_create $block eco_clock_clone_net_$suffix]
  $clone_net setSigType CLOCK
  lassign [$driver getLocation] x y
  $clone setLocation $x $y
  $clone setOrient [$driver getOrient]
  $clone setPlacementStatus PLACED
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} continue
    set iterm [$clone findITerm [$mterm getName]]
    if {[$mterm getIoType] eq "OUTPUT"} {
      $iterm connect $clone_net
    } else {
      $iterm connect [[$driver findITerm [$mterm getName]] getNet]
    }
  }
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $clone_net
  }
  puts "eco: [$net getName] [llength $far] of [llength $loads] loads moved to a second [$master getName] beside its driver"
}

set split 0
set moved {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  set driver ""
  set driver_xy {}
  set loads_xy {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    lassign [$iterm getAvgXY] ok x y
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set driver_xy [list $x $y]
    } else {
      lappend loads_xy [list $x $y]
    }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  set name [$net getName]
  if {$driver eq "" || [[$driver getMaster] isBlock] || [llength [$net getBTerms]] || ![llength $loads_xy]} continue
  if {[$net getSigType] eq "CLOCK"} {
    if {$worst <= $eco_clock_slew && ![dict exists $clock_over $name]} continue
    # A clock buffer that drives registers over the clock slew limit and
    # stands far from them is moved to their middle: on the routed top of
    # 717e21d the leaf clkbuf_2_2__f_u_engine.address_clk stood 434 um from
    # its five registers, beside its sibling leaf, while its own driver
    # stood beside them. Moved, it takes the long wire off its registers
    # and puts it on its input net, which drives buffers only. Nets over
    # the slew limit at ss alone get a second driver: the middle of buffer
    # loads can lie over a macro: in a clean run of f55ca40 the legalizer
    # took the engine's gate buffers back about as far as they had moved
    # (122 um), so every round moved them again and none split their nets.
    set cx 0.0
    set cy 0.0
    foreach xy $loads_xy {
      set cx [expr {$cx + [lindex $xy 0]}]
      set cy [expr {$cy + [lindex $xy 1]}]
    }
    set cx [expr {round($cx / [llength $loads_xy])}]
    set cy [expr {round($cy / [llength $loads_xy])}]
    set away [expr {double(abs($cx - [lindex $driver_xy 0]) + abs($cy - [lindex $driver_xy 1])) / $dbu}]
    set free 1
    foreach box $macros {
      lassign $box x0 y0 x1 y1
      if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
        set free 0
      }
    }
    if {[dict exists $clock_over $name] && $free && $away > $eco_clock_move
        && [string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]]} {
      set box [$driver getBBox]
      $driver setPlacementStatus PLACED
      $driver setLocation [expr {$cx - [$box getDX] / 2}] [expr {$cy - [$box getDY] / 2}]
      lappend moved $driver
      puts "eco: [$driver getName] moved [format %.0f $away] um to the middle of its [llength $loads_xy] loads"
    } else {
      eco_clone_clock_driver $net $driver $driver_xy
    }
    incr split
    continue
  }
  if {$worst <= $eco_slew} continue
  lassign [eco_route_points $net $driver_xy $loads_xy $macros 1] - route
  # The walk ends at the route point nearest the loads' middle, which lies
  # beside the driver when most loads do: a tracker register's output net
  # read 2 um there while its third load stood 370 um away (157 fF of wire,
  # 0.82 ns at ss). The pins' half perimeter is a floor for the route.
  set xs [lmap xy [concat [list $driver_xy] $loads_xy] {lindex $xy 0}]
  set ys [lmap xy [concat [list $driver_xy] $loads_xy] {lindex $xy 1}]
  set box [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set route_um [expr {double(max($route, $box)) / $dbu}]
  if {$route_um < 200} {
    if {[eco_stronger [[$driver getMaster] getName]] ne "" || $route_um < 20} {
      puts "eco: $name stays at [format %.3f $worst] ns, route [format %.0f $route_um] um"
      continue
    }
    set x [expr {double([lindex $driver_xy 0]) / $dbu}]
    set y [expr {double([lindex $driver_xy 1]) / $dbu}]
    insert_buffer -net [get_nets $name] -buffer_cell $eco_split_buffer -location [list $x $y] \
      -buffer_name eco_split_buffer -net_name eco_split_net
    puts "eco: $name at [format %.3f $worst] ns, route [format %.0f $route_um] um, a buffer beside its driver at ([format %.1f $x], [format %.1f $y])"
    incr split
    continue
  }
  set pieces [expr {max(2, int(ceil($route_um / $eco_split_length)))}]
  lassign [eco_route_points $net $driver_xy $loads_xy $macros $pieces] cuts route
  if {![llength $cuts]} {
    puts "eco: $name stays at [format %.3f $worst] ns, route [format %.0f $route_um] um, no free route point"
    continue
  }
  set places {}
  foreach point $cuts {
    set x [expr {double([lindex $point 0]) / $dbu}]
    set y [expr {double([lindex $point 1]) / $dbu}]
    # The farthest cut first: each buffer takes the loads of the net that
    # the driver still drives.
    insert_buffer -net [get_nets $name] -buffer_cell $eco_split_buffer -location [list $x $y] \
      -buffer_name eco_split_buffer -net_name eco_split_net
    lappend places "([format %.1f $x], [format %.1f $y])"
  }
  puts "eco: $name at [format %.3f $worst] ns, route [format %.0f $route_um] um, [llength $cuts] buffers at [join $places {, }]"
  incr split
}
puts "eco: $split slow nets split"

# timing against the extracted parasitics
# Buffer removal is left out: on a routed top of 90e40d6 (a round run
# again on the database of its own last round) repair_timing stopped with
# signal 11 in UnbufferMove (Resizer::estimateSlewsAfterBufferRemoval,
# stitchTrees) on the path from u_regs.table_data[18] to
# u_sched.change_seen.
repair_timing -setup -setup_margin $eco_setup_target -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName] || $inst in $moved} {
    $inst setPlacementStatus PLACED
    lappend changed $inst
  }
}
source $::env(PROJECT_DIR)/flow/lib/padding.tcl
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of nets whose pins changed or moved, and every net of a new or
# resized cell
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
# The resizer removes the wires of every net that it edits itself, so
# those are counted apart.
set rerouted 0
set cleared 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial]} continue
  if {$wire eq "NULL"} {
    if {[dict exists $routed [$net getName]]} {
      incr cleared
    }
    continue
  }
  set name [$net getName]
  if {![dict exists $touched $name] && [dict exists $routed $name] && [dict get $routed $name] eq [eco_net_pins $net]} continue
  odb::dbWire_destroy $wire
  incr rerouted
}
puts "eco: [llength $changed] cells new or resized; of [dict size $routed] routed nets, $cleared lost their wires in the resizer and $rerouted more were cleared here"
global_route -end_incremental

# kept wires as the router reads them
source $::env(PROJECT_DIR)/scripts/wire_check.tcl

# The router writes its step reports beside -output_drc, and without it
# into the working folder.
set drc_report [file rootname $::env(ECO_OUT)]_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -drc_report_iter_step 5
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $drc_report -droute_end_iter 64 -drc_report_iter_step 5
  incr rounds
}
check_antennas

set banned 0
foreach inst [$block getInsts] {
  foreach pattern $eco_dont_use {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      puts "eco: [$inst getName] is a [[$inst getMaster] getName], a cell not to use"
      incr banned
      break
    }
  }
}
if {$banned} {
  exit 1
}

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
write_db $::env(ECO_OUT)
