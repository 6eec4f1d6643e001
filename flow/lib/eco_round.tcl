# one repair round on a routed database, with parasitics extracted from it
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
read_liberty -corner slow $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach {corner lib} $eco_libs {
  read_liberty -corner $corner $lib
}

read_db $::env(ECO_IN)
set_routing_layers -signal $eco_layers -clock $eco_layers
set ::clock_tree_built 1
read_sdc $eco_sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_propagated_clock [all_clocks]
# each corner with the kit's extraction rules for it
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
define_process_corner -ext_model_index 0 X
foreach {corner bound} {slow max fast min} {
  extract_parasitics -ext_model_file $rules.$bound.calibre
  write_spef $::env(ECO_OUT).$corner.spef
}
foreach corner {slow fast} {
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

global_route -start_incremental

# A clock port drives the wire to the tree's root from the input's driving
# cell. A clock buffer beside the port takes that wire instead, and delays
# every sink of the tree alike.
foreach port $eco_clock_ports {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {max([$box xMin], [$core xMin] + 5 * $dbu) / double($dbu)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax]) / double($dbu)}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets $port] -location [list $x $y] \
    -buffer_name ${port}_port_buffer -net_name ${port}_port
}

# Clock nets whose register pins see a slow edge get a clock buffer for
# each group of sinks that lie together. The SRAMs' clock pins hang on
# register leaves, and gated branches run along the banks, so some leaf
# wires span over a millimetre.
set eco_groups 0
set slow {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $eco_clock_slew} {
    dict set slow [sta::sta_to_db_net [get_nets -of_objects $pin]] 1
  }
}

proc eco_split {sinks span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || $width + $height <= $span} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [eco_split [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [eco_split [lrange $sorted $half end] $span]]
}

dict for {net -} $slow {
  set name [$net getName]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] - x y
    lappend sinks [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach group [eco_split $sinks [expr {$eco_clock_span * $dbu}]] {
    set pins [lmap sink $group {get_pins [lindex $sink 0]}]
    set x [expr {[::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]) / $dbu}]
    set y [expr {[::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]) / $dbu}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $pins \
      -location [list $x $y] -buffer_name eco_clock_buffer_$eco_groups -net_name eco_clock_net_$eco_groups
    incr eco_groups
  }
}
puts "eco: [dict size $slow] clock nets over $eco_clock_slew ns at their registers, $eco_groups clock buffers added"

repair_design
repair_timing -hold -hold_margin 0.03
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

# Every detailed wire goes and the router draws the whole level again from
# the global route. Wires kept on untouched nets were refused by the router
# on reading (DRT-1010, non-orthogonal wire), one handful a run.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [llength $changed] cells new or resized, wires of $rerouted nets removed"
global_route -end_incremental

detailed_route -droute_end_iter 64 -drc_report_iter_step 5
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -droute_end_iter 64 -drc_report_iter_step 5
  incr rounds
}
check_antennas

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
write_db $::env(ECO_OUT)
