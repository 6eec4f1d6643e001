set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock leaves
# Each SRAM clock pin gets a buffer of its own beside it, fed from the parent
# net of the nearest ungated register leaf, so that the pin is clocked with
# the registers around it and no register leaf carries a wire to the macro.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc ungated_leaf {driver root} {
  set cell $driver
  while {1} {
    set input [[$cell findITerm A] getNet]
    if {[$input getName] eq $root} {
      return 1
    }
    set cell [driver_of $input]
    if {$cell eq "" || ![string match sky130_fd_sc_hd__clkbuf_* [[$cell getMaster] getName]]} {
      return 0
    }
  }
}

set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  set driver [driver_of $net]
  set registers 0
  foreach iterm [$net getITerms] {
    if {[string match sky130_fd_sc_hd__*df* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 0 && $driver ne "" && [ungated_leaf $driver clk_core_root]} {
    lappend leaves $driver
  }
}
utl::info FLW 921 "clock: [llength $leaves] ungated register leaves on clk_core"
if {$leaves eq ""} {
  utl::error FLW 922 "clock: no ungated register leaf on clk_core"
}

foreach {name pin} $::sram_clock_pins {
  set iterm [[$block findInst $name] findITerm $pin]
  lassign [$iterm getAvgXY] ok x y
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $leaf
      set nearest $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$best getMaster] "[regsub -all {[^A-Za-z0-9_]} $name _]_${pin}_buffer"]
  set net [odb::dbNet_create $block "[regsub -all {[^A-Za-z0-9_]} $name _]_${pin}"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 920 "clock: $name/$pin from [$parent getName], beside [$best getName] at\
    [format %.0f [expr {$nearest / double($dbu)}]] um"
}

# a buffer on net for a group of its sinks, placed amid them
proc group_buffer {master name net group} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  set leaf [odb::dbNet_create $block $name]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf
  set xs {}
  set ys {}
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $leaf
    lassign [sink_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  $buffer setLocation [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
    [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
  $buffer setPlacementStatus PLACED
}

# wide branch nets
# Some branch nets of the register tree reach leaf buffers over 500 um
# apart (0.59 ns at their inputs at ss). Every sink of such a net moves
# behind a buffer for its group, so all of them gain the same stage.
set branch_span [expr {300 * $dbu}]
set branch_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set branch_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "" || ![string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]]} continue
  set sinks {}
  set branch 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend sinks $iterm
    if {[string match sky130_fd_sc_hd__clkbuf_* [[[$iterm getInst] getMaster] getName]]} {
      set branch 1
    }
  }
  if {!$branch} continue
  set groups [split_groups $sinks $branch_span]
  if {[llength $groups] < 2} continue
  foreach group $groups {
    group_buffer $branch_master clock_branch_$branch_count $net $group
    incr branch_count
  }
}
utl::info FLW 924 "clock: $branch_count buffers split branch nets wider than 300 um"

# far sinks
# The tree builder hangs some registers on branch nets, up to 560 um from
# the branch's buffer (202 ps of clock slew at tt). Such sinks, and any sink
# farther than far_span from its driver, get a buffer of their own beside
# them, one for each group that lies within group_span.
set far_span [expr {200 * $dbu}]
set group_span [expr {100 * $dbu}]
set far_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set far_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "" || ![string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]]} continue
  lassign [$driver getLocation] driver_x driver_y
  set branch 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match sky130_fd_sc_hd__clkbuf_* [[[$iterm getInst] getMaster] getName]]} {
      set branch 1
    }
  }
  set far {}
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {[$iterm isOutputSignal] || !([string match sky130_fd_sc_hd__*df* [[$sink getMaster] getName]] ||
        [string match *_clk?_buffer [$sink getName]])} continue
    lassign [$sink getLocation] x y
    if {$branch || abs($x - $driver_x) + abs($y - $driver_y) > $far_span} {
      lappend far $iterm
    }
  }
  if {$far eq ""} continue
  foreach group [split_groups $far $group_span] {
    group_buffer $far_master clock_far_$far_count $net $group
    incr far_count
  }
}
utl::info FLW 923 "clock: $far_count buffers for sinks on branch nets or over 200 um from their driver"

# strong trunk
# The tree is built from clkbuf_8 (CTS_BUF_LIST), and a clkbuf_8 on a trunk
# net of 1 to 2 mm (362 fF on one) gave its branch buffers 1.06 ns of slew
# at ss. A clkbuf_8 whose net spans over 200 um becomes a clkbuf_16; the
# leaves keep the smaller cell.
set trunk_span [expr {200 * $dbu}]
set trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set trunk_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_8"} continue
  set net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "" || $net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > $trunk_span} {
    $inst swapMaster $trunk_master
    incr trunk_count
  }
}
utl::info FLW 925 "clock: $trunk_count clkbuf_8 on nets wider than 200 um made clkbuf_16"
detailed_placement

# port budgets count from the mean arrival once the tree is built
set ::clock_tree_built 1
read_sdc $::env(XCORR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

# cells added by the repair join the supplies
global_connect
