# Runs inside clock.tcl once the tree is built and timed on placement
# parasitics.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_net [$block findNet clk_core_root]
set pass_tag [expr {[info exists ::clock_trunks_built] ? 2 : 1}]
set balance_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set pad_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
set trunk_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

# arrivals are searched only for a timing report
proc search_arrivals {} {
  report_worst_slack -max -digits 3
}

proc late_arrival {inst pin} {
  set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
  if {$sta_pin eq ""} {
    return ""
  }
  set vertex [lindex [$sta_pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  sta::time_sta_ui [$path arrival]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc is_register {inst} {
  string match sky130_fd_sc_hd__*df* [[$inst getMaster] getName]
}

proc is_gate {inst} {
  string match *dlclkp* [[$inst getMaster] getName]
}

proc clock_in {inst} {
  expr {[is_gate $inst] ? "CLK" : "A"}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc new_buffer {master name location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc remove_buffer_before {inst} {
  set pin [$inst findITerm [clock_in $inst]]
  set between [$pin getNet]
  set buffer [driver_of $between]
  set net [[$buffer findITerm A] getNet]
  $pin disconnect
  $pin connect $net
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $between
}

# buffer in front of an instance's clock input, beside it
proc buffer_before {inst master name} {
  set pin [$inst findITerm [clock_in $inst]]
  set net [$pin getNet]
  set buffer [new_buffer $master $name [$inst getLocation]]
  set between [new_net ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $between
  $pin disconnect
  $pin connect $between
  return $buffer
}

# clk_core's clock nets, walked down from the root
proc core_nets {root} {
  set nets [dict create]
  set front [list $root]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      dict set nets [$net getName] $net
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]] || [is_gate $inst]} {
          set below [output_net $inst]
          if {$below ne "" && ![dict exists $nets [$below getName]]} {
            lappend next $below
          }
        }
      }
    }
    set front $next
  }
  return $nets
}

# leaf drivers: buffers and gates that drive registers and nothing else
proc leaf_drivers {root} {
  set leaves [dict create]
  foreach net [dict values [core_nets $root]] {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]] && ![is_gate $driver]} continue
    set registers {}
    set mixed 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[is_register [$iterm getInst]]} {
        lappend registers [$iterm getInst]
      } else {
        set mixed 1
      }
    }
    if {[llength $registers] && !$mixed} {
      dict set leaves [$driver getName] [list $driver $registers]
    }
  }
  return $leaves
}

proc leaf_mean {registers} {
  set times {}
  foreach register $registers {
    set time [late_arrival $register CLK]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  mean $times
}

# levelling units: each gate with every register below it, and each leaf
# driver that no gate stands above
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {[string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]] || [is_gate $inst]} {
      set below [output_net $inst]
      if {$below ne ""} {
        lappend found {*}[registers_below $below]
      }
    }
  }
  return $found
}

proc level_units {root} {
  set units [dict create]
  dict for {name entry} [leaf_drivers $root] {
    lassign $entry driver registers
    if {![behind_gate $driver]} {
      dict set units $name [list $driver $registers 0]
    }
  }
  foreach net [dict values [core_nets $root]] {
    set driver [driver_of $net]
    if {$driver ne "" && [is_gate $driver]} {
      dict set units [$driver getName] [list $driver [registers_below $net] 1]
    }
  }
  return $units
}

# branch drivers: buffers below the tree's first levels that drive only
# buffers and gates, with every free register below them
proc branch_units {root} {
  set units [dict create]
  foreach net [dict values [core_nets $root]] {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]]} continue
    if {[[$driver findITerm A] getNet] eq $root} continue
    set branch 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [is_register [$iterm getInst]]} {
        set branch 0
      }
    }
    if {!$branch || [behind_gate $driver]} continue
    dict set units [$driver getName] [list $driver [registers_below $net] 0]
  }
  return $units
}

# gated registers sit on nets below a gate
proc behind_gate {inst} {
  set cell $inst
  for {set hop 0} {$hop < 30} {incr hop} {
    if {[is_gate $cell]} {
      return 1
    }
    set input [[$cell findITerm [clock_in $cell]] getNet]
    if {$input eq "NULL"} {
      return 0
    }
    set cell [driver_of $input]
    if {$cell eq ""} {
      return 0
    }
  }
  return 0
}

proc unit_means {root} {
  set means [dict create]
  dict for {name entry} [level_units $root] {
    lassign $entry driver registers gated
    set value [leaf_mean $registers]
    if {$value ne ""} {
      dict set means $name [list $value $gated $driver]
    }
  }
  return $means
}

proc unit_range {means} {
  set values [lmap entry [dict values $means] {lindex $entry 0}]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Registers on a net that also drives buffers or gates get a leaf of their
# own, so that levelling can move them.
set split 0
foreach net [dict values [core_nets $root_net]] {
  set registers {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[is_register [$iterm getInst]]} {
      lappend registers $iterm
    } else {
      incr others
    }
  }
  if {![llength $registers] || !$others} continue
  set xs [lmap iterm $registers {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $registers {lindex [[$iterm getInst] getLocation] 1}]
  set leaf [new_buffer $balance_buffer clock_split${pass_tag}_$split \
    [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]]
  set leaf_net [new_net clock_split${pass_tag}_${split}_net]
  [$leaf findITerm A] connect $net
  [$leaf findITerm X] connect $leaf_net
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  incr split
}
if {$split} {
  utl::info FLW 929 "clock: $split leaves made for registers on branch nets"
  estimate_parasitics -placement
}

# leaf levelling
# The tree builder's leaves differ by up to 0.9 ns at ss, while the
# registers on one leaf agree within a few ps. A unit is a gate with every
# register below it, or a leaf driver that no gate stands above. First,
# late units move up to the ancestor net, with its driver within 400 um,
# that brings them nearest the target; a round whose moves make the latest
# unit later is undone, since a move loads the net it joins. Then units
# more than the window below the latest are slowed: a leaf buffer is sized
# down, and a gate or a smallest buffer gets a clkbuf_2 in front. Gated
# units aim 0.1 ns early, since their data comes mostly from free
# registers and an early capture there is safe for hold.
set gated_lead 0.1
set level_window 0.45
set step_delay 0.18
set added 0
search_arrivals
set means [unit_means $root_net]
set start_times {}
dict for {name entry} $means {
  if {![lindex $entry 1]} {
    lappend start_times [lindex $entry 0]
  }
}
set target [lindex [lsort -real $start_times] [expr {[llength $start_times] / 2}]]
lassign [unit_range $means] low high
utl::info FLW 930 "clock: units from [format %.3f $low] to [format %.3f $high] ns, target [format %.3f $target] ns"

for {set round 1} {$round <= 4} {incr round} {
  set moves {}
  dict for {name entry} $means {
    lassign $entry value gated driver
    set goal [expr {$gated ? $target - $gated_lead : $target}]
    if {$value <= $goal + 0.2} continue
    set pin [$driver findITerm [clock_in $driver]]
    set at_pin [late_arrival $driver [clock_in $driver]]
    if {$at_pin eq ""} continue
    set below [expr {$value - $at_pin}]
    set best ""
    set best_error [expr {$value - $goal - 0.05}]
    set net [$pin getNet]
    while {$net ne $root_net} {
      set parent [driver_of $net]
      if {$parent eq "" || ![string match sky130_fd_sc_hd__clkbuf_* [[$parent getMaster] getName]]} break
      set input [[$parent findITerm A] getNet]
      set at_input [late_arrival $parent A]
      if {$at_input eq "" || $input eq $root_net} break
      set grand [driver_of $input]
      if {$grand ne "" && [distance $grand $driver] <= 400} {
        set error [expr {abs($at_input + $below - $goal)}]
        if {$error < $best_error} {
          set best $input
          set best_error $error
        }
      }
      set net $input
    }
    if {$best ne ""} {
      lappend moves $pin [$pin getNet]
      $pin disconnect
      $pin connect $best
    }
  }
  if {![llength $moves]} break
  estimate_parasitics -placement
  search_arrivals
  set after [unit_means $root_net]
  lassign [unit_range $after] new_low new_high
  if {$new_high > $high + 0.01} {
    foreach {pin net} $moves {
      $pin disconnect
      $pin connect $net
    }
    estimate_parasitics -placement
    search_arrivals
    utl::info FLW 931 "clock: round $round moved [expr {[llength $moves] / 2}] units up, latest [format %.3f $new_high] ns, undone"
    break
  }
  set means $after
  set high $new_high
  utl::info FLW 931 "clock: round $round moved [expr {[llength $moves] / 2}] units up, units now up to [format %.3f $high] ns"
}

set floor [expr {$high - $level_window}]
set settled [dict create]
for {set round 1} {$round <= 5} {incr round} {
  set slowed {}
  dict for {name entry} $means {
    lassign $entry value gated driver
    set limit [expr {$gated ? $floor - $gated_lead : $floor}]
    if {$value >= $limit || [dict exists $settled $name]} continue
    buffer_before $driver $pad_buffer clock_level${pass_tag}_$added
    incr added
    lappend slowed $name $value
  }
  if {![llength $slowed]} break
  estimate_parasitics -placement
  search_arrivals
  set means [unit_means $root_net]

  # a unit pushed past the latest loses its last buffer and stays
  set undone 0
  foreach {name value} $slowed {
    if {![dict exists $means $name]} continue
    lassign [dict get $means $name] now gated driver
    if {$now > $high} {
      remove_buffer_before $driver
      incr added -1
      incr undone
      dict set settled $name 1
    }
  }
  if {$undone} {
    estimate_parasitics -placement
    search_arrivals
    set means [unit_means $root_net]
  }
  lassign [unit_range $means] low new_high
  utl::info FLW 932 "clock: round $round slowed [expr {[llength $slowed] / 2 - $undone}] units ($undone undone),\
    $added buffers in all, units from [format %.3f $low] to [format %.3f $new_high] ns"
}

# buffers left without a load
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} continue
  set net [output_net $inst]
  if {$net ne "" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
estimate_parasitics -placement

# top registers' arrival after levelling
search_arrivals
set top_times {}
dict for {name entry} [leaf_drivers $root_net] {
  foreach register [lindex $entry 1] {
    set time [late_arrival $register CLK]
    if {$time ne ""} {
      lappend top_times $time
    }
  }
}
set low [tcl::mathfunc::min {*}$top_times]
set high [tcl::mathfunc::max {*}$top_times]
utl::info FLW 933 "clock: top registers from [format %.3f $low] to [format %.3f $high] ns at ss"

# partition trunks
# Each partition's clock pin is reached by a chain of clkbuf_16 from the
# root through the channels of the floorplan, at most 800 um a stage, and its
# arrival is set to the middle of the top registers' arrivals less the
# partition's own insertion delay. When a pin cannot come that early, the
# register tree's root is delayed instead.
set partition_insertion $::env(XCORR_PARTITION_INSERTION)
set trunk_stage 800
set trunk_paths {
  u_corr0 {{600 1100} {600 1700} {289 1712}}
  u_corr1 {{600 1100} {600 1700} {877 1712}}
  u_corr2 {{600 1100} {1250 950} {1575 740}}
  u_corr3 {{600 1100} {1250 950} {1575 740} {2162 740}}
}

proc stage_points {from to stage} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / double($stage))))}]
  set points {}
  for {set index 1} {$index <= $count} {incr index} {
    lappend points [list [expr {$x0 + ($x1 - $x0) * $index / double($count)}] [expr {$y0 + ($y1 - $y0) * $index / double($count)}]]
  }
  return $points
}

# Shared stages keep one buffer, keyed by their point. The trunks are
# built once; a second pass after legalization only levels and pads.
if {![info exists ::clock_trunks_built]} {
  set trunk_nets [dict create]
  set root_driver [driver_of $root_net]
  lassign [$root_driver getLocation] root_x root_y
  set trunk_count 0
  foreach {partition path} $trunk_paths {
    set net $root_net
    set from [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
    foreach point $path {
      foreach step [stage_points $from $point $trunk_stage] {
        set key [format "%.0f_%.0f" {*}$step]
        if {[dict exists $trunk_nets "$net $key"]} {
          set net [dict get $trunk_nets "$net $key"]
        } else {
          set buffer [new_buffer $trunk_buffer clock_trunk_$trunk_count \
            [list [expr {round([lindex $step 0] * $dbu)}] [expr {round([lindex $step 1] * $dbu)}]]]
          set out [new_net clock_trunk_${trunk_count}_net]
          [$buffer findITerm A] connect $net
          [$buffer findITerm X] connect $out
          dict set trunk_nets "$net $key" $out
          set net $out
          incr trunk_count
        }
      }
      set from $point
    }
    [[$block findInst $partition] findITerm clk_core] connect $net
  }
  utl::info FLW 935 "clock: partition trunks of $trunk_count clkbuf_16"
  set ::clock_trunks_built 1
}

estimate_parasitics -placement
search_arrivals

proc top_middle {root} {
  set times {}
  dict for {name entry} [leaf_drivers $root] {
    foreach register [lindex $entry 1] {
      set time [late_arrival $register CLK]
      if {$time ne ""} {
        lappend times $time
      }
    }
  }
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}
}

proc pin_arrival {partition} {
  late_arrival [[ord::get_db_block] findInst $partition] clk_core
}

# the register tree's root waits for the farthest pin if need be
set register_root ""
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isOutputSignal] && ![string match clock_trunk_* [$inst getName]]} {
    lappend register_root $inst
  }
}
set middle [top_middle $root_net]
set late_by 0.0
foreach {partition path} $trunk_paths {
  set late_by [expr {max($late_by, [pin_arrival $partition] + $partition_insertion - $middle)}]
}
set root_delays 0
while {$late_by > 0.05 && $root_delays < 12} {
  set index 0
  foreach inst $register_root {
    buffer_before $inst $trunk_buffer clock_root_delay${pass_tag}_${root_delays}_$index
    incr index
  }
  incr root_delays
  estimate_parasitics -placement
  search_arrivals
  set middle [top_middle $root_net]
  set late_by 0.0
  foreach {partition path} $trunk_paths {
    set late_by [expr {max($late_by, [pin_arrival $partition] + $partition_insertion - $middle)}]
  }
}
utl::info FLW 936 "clock: register tree root delayed by $root_delays clkbuf_16, top registers' middle [format %.3f $middle] ns"

# each pin padded up to its target by clkbuf_2 in front of it
set pads 0
foreach {partition path} $trunk_paths {
  set inst [$block findInst $partition]
  set pin [$inst findITerm clk_core]
  for {set step 0} {$step < 16} {incr step} {
    set early [expr {$middle - $partition_insertion - [pin_arrival $partition]}]
    if {$early < 0.08} break
    set net [$pin getNet]
    set buffer [new_buffer $pad_buffer clock_pad${pass_tag}_$pads [[driver_of $net] getLocation]]
    set between [new_net clock_pad${pass_tag}_${pads}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $between
    $pin disconnect
    $pin connect $between
    incr pads
    estimate_parasitics -placement
    search_arrivals
  }
  utl::info FLW 937 "clock: $partition clock pin at [format %.3f [pin_arrival $partition]] ns, target\
    [format %.3f [expr {$middle - $partition_insertion}]] ns"
}
utl::info FLW 938 "clock: $pads padding buffers on the partition trunks"
