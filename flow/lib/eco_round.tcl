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

# The fill is placed again at the end. remove_fillers only knows the
# masters of a filler_placement in this session.
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

# Only new and resized cells may move.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set held {}
foreach inst [$block getInsts] {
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
    }
  }
  set changed_now 0
  dict for {driver -} $slow_drivers {
    set stronger [eco_stronger [[$driver getMaster] getName]]
    if {$stronger eq ""} continue
    replace_cell [get_cells [$driver getName]] $stronger
    incr changed_now
  }
  puts "eco: pass $pass, [dict size $slow_drivers] drivers over $eco_slew ns, $changed_now sized up"
  incr resized $changed_now
  if {$changed_now == 0} break
}

# A net that stays slow behind the largest drive of its function runs a long
# detour (round an SRAM, 1 to 2 kohm of wire on the routed top). It gets a
# buffer half way along its route from the driver to the load nearest the
# middle of its loads, on a route point outside every macro, so that each
# half carries about half the wire. A route under 200 um is left, since a
# buffer would not split much wire there.
proc eco_route_middle {net driver_xy loads_xy macros} {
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
  # the route point nearest half way, outside the macros
  set best {}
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
    set off [expr {abs([dict get $dist $point] - $total / 2.0)}]
    if {!$inside && ($best eq "" || $off < $best_off)} {
      set best $point
      set best_off $off
    }
    if {![dict exists $from $point]} break
    set point [dict get $from $point]
  }
  return [list $best $total]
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
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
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
  if {$driver eq "" || $worst <= $eco_slew || [[$driver getMaster] isBlock] || [llength [$net getBTerms]]
      || ![llength $loads_xy] || [eco_stronger [[$driver getMaster] getName]] ne ""} continue
  lassign [eco_route_middle $net $driver_xy $loads_xy $macros] point route
  if {![llength $point] || $route < 200 * $dbu} {
    puts "eco: [$net getName] stays at [format %.3f $worst] ns, route [format %.0f [expr {double($route) / $dbu}]] um"
    continue
  }
  set x [expr {double([lindex $point 0]) / $dbu}]
  set y [expr {double([lindex $point 1]) / $dbu}]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $eco_split_buffer -location [list $x $y] \
    -buffer_name eco_split_buffer -net_name eco_split_net
  puts "eco: [$net getName] at [format %.3f $worst] ns, route [format %.0f [expr {double($route) / $dbu}]] um, split by a buffer at ([format %.1f $x], [format %.1f $y])"
  incr split
}
puts "eco: $split slow nets split"

# timing against the extracted parasitics
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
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
