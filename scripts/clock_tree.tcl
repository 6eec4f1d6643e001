# Clock tree of the top: its cells, the hold cells, and the arrival of
# clk_core at the top's own registers at ss, on a placed, clock-tree or
# routed database. With SPEF set the parasitics are read from it;
# otherwise they are estimated from placement (global routes where the
# database has them is not assumed). With BOUNDS=1 each bound of the clock
# structure is printed with PASS or FAIL and the script fails on any FAIL.
#
# env: ODB, SDC, LIBS (ss Liberty: cells, SRAM, partition), SPEF
# (optional), REPORT (optional), BOUNDS (optional), and the bounds
# SPREAD_NS (0.6), TREE_CELLS (500), HOLD_CELLS (200).
set failures {}
proc out {text} {
  if {[info exists ::report]} {
    puts $::report $text
  }
  puts $text
}
proc stop {text} {
  out "clock tree: FAIL, $text"
  exit 1
}

foreach name {ODB SDC LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach path [concat $::env(ODB) $::env(SDC) $::env(LIBS)] {
  if {![file readable $path]} {
    stop "$path is missing"
  }
}
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  set report [open $::env(REPORT) w]
}
set bounds [expr {[info exists ::env(BOUNDS)] && $::env(BOUNDS) eq "1"}]
proc bound {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set spread_bound [bound SPREAD_NS 0.6]
set tree_bound [bound TREE_CELLS 500]
set hold_bound [bound HOLD_CELLS 200]

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
set ::env(XCORR_TEST_FREE) 1
if {[catch {read_sdc $::env(SDC)} message]} {
  stop "SDC: $message"
}
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "clk_core clk_reg"}]
foreach clock $clocks {
  if {[get_clocks -quiet $clock] eq ""} {
    stop "the SDC defines no clock $clock"
  }
}
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file readable $::env(SPEF)]} {
    stop "$::env(SPEF) is missing"
  }
  if {[catch {read_spef $::env(SPEF)} message]} {
    stop "SPEF: $message"
  }
  set parasitics "extracted ($::env(SPEF))"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
out "clock tree of [file tail $::env(ODB)], ss, parasitics $parasitics"

# the cells of each clock's network: every cell whose output drives a
# clock net, walked down from the port
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc is_register {master} {
  expr {[string match sky130_fd_sc_hd__*df* $master] || [string match sky130_fd_sc_hd__dlx* $master]}
}

set tree_kinds [dict create "clock buffers" 0 "clock inverters" 0 "delay buffers" 0 "clock gates" 0 other 0]
set register_pins {}
set sram_pins {}
set partition_pins {}
set clock_pin_delays {}
foreach port $clocks {
  set seen [dict create]
  set front [list [[$block findBTerm $port] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [$iterm getMTerm]
        if {$master eq "xcorr_corr"} {
          if {$port eq "clk_core"} {
            lappend partition_pins "[$inst getName]/[$pin getName]"
          }
          continue
        }
        if {[string match sky130_sram_* $master]} {
          lappend sram_pins "[$inst getName]/[$pin getName]"
          continue
        }
        if {[is_register $master]} {
          lappend register_pins $port [$inst getName] $iterm
          continue
        }
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {[string match *dlclkp* $master]} {
          set kind "clock gates"
        } elseif {[string match *clkdlybuf* $master] || [string match *dlygate* $master] || [string match *dlymetal* $master]} {
          set kind "delay buffers"
        } elseif {[string match *inv* $master]} {
          set kind "clock inverters"
        } elseif {[string match *buf* $master]} {
          set kind "clock buffers"
        } else {
          set kind other
        }
        if {$port eq "clk_core"} {
          dict incr tree_kinds $kind
        }
        set out_net ""
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set out_net [$other getNet]
          }
        }
        if {$out_net eq ""} continue
        # a delay cell whose output reaches a register clock pin
        if {$kind eq "delay buffers"} {
          foreach load [$out_net getITerms] {
            if {![$load isOutputSignal] && [is_register [[[$load getInst] getMaster] getName]]} {
              lappend clock_pin_delays [$inst getName]
              break
            }
          }
        }
        lappend next $out_net
      }
    }
    set front $next
  }
}
set tree_cells [expr {[dict get $tree_kinds {clock buffers}] + [dict get $tree_kinds {clock inverters}] + [dict get $tree_kinds {delay buffers}]}]
out ""
out "clk_core network"
dict for {kind count} $tree_kinds {
  out [format "  %-18s %6d" $kind $count]
}
out [format "  %-18s %6d  (buffers, inverters and delay buffers; gates apart)" "tree cells" $tree_cells]
out [format "  %-18s %6d" "partition pins" [llength $partition_pins]]
out [format "  %-18s %6d" "SRAM clock pins" [llength $sram_pins]]
out [format "  %-18s %6d" "delay cells on register clock pins" [llength [lsort -unique $clock_pin_delays]]]

# hold cells: repair_timing's hold buffers, the scan script's delay cells,
# and any delay cell in the data paths
set hold_cells 0
set hold_kinds [dict create]
set port_buffers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set kind ""
  if {[regexp {^hold[0-9]+$} $name]} {
    set kind "hold repair"
  } elseif {[string match *_scan_hold $name]} {
    set kind "scan script"
  } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
    # the flow's port buffers, some of them clkdlybuf4s15_1, are no hold cells
    dict incr port_buffers $master
    continue
  } elseif {[string match *dlygate* $master] || [string match *dlymetal* $master] || [string match *clkdlybuf* $master]} {
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output ne "" && $output ne "NULL" && [$output getSigType] eq "CLOCK"} continue
    set kind "other delay cells"
  }
  if {$kind ne ""} {
    dict incr hold_kinds $kind
    incr hold_cells
  }
}
out ""
out "hold cells"
dict for {kind count} $hold_kinds {
  out [format "  %-18s %6d" $kind $count]
}
out [format "  %-18s %6d" "hold cells" $hold_cells]
dict for {master count} $port_buffers {
  out [format "  %-18s %6d  (%s, not counted)" "port buffers" $count $master]
}

# arrivals at the top's own registers, rising edge, late, at ss
report_worst_slack -max -digits 3
proc arrival {pin_name} {
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}
set rows [dict create]
set all {}
foreach {port name iterm} $register_pins {
  if {$port ne "clk_core"} continue
  set time [arrival "$name/[[$iterm getMTerm] getName]"]
  if {$time eq ""} continue
  lappend all $time
  # the gate above the register, if any, and its region (500 um squares)
  set net [$iterm getNet]
  set gated free
  set hops 0
  while {1} {
    set d [driver $net]
    if {$d eq ""} break
    set inst [$d getInst]
    set master [[$inst getMaster] getName]
    if {[string match *dlclkp* $master]} {
      set gated gated
    }
    set input ""
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
        set input [$other getNet]
      }
    }
    incr hops
    if {$input eq "" || $hops > 40} break
    set net $input
  }
  lassign [[$iterm getInst] getLocation] x y
  set region "[expr {$x / $dbu / 500}],[expr {$y / $dbu / 500}]"
  dict lappend rows "$gated levels $hops" $time
  dict lappend rows "region $region" $time
  dict lappend rows $gated $time
}
if {![llength $all]} {
  stop "no clk_core register has an arrival"
}
proc row {label values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  out [format "  %-28s %6d %8.3f %8.3f %8.3f %8.3f" $label [llength $values] $low $mean $high [expr {$high - $low}]]
}
out ""
out "clk_core arrival at the top's own registers, late, rising, ss (ns)"
out [format "  %-28s %6s %8s %8s %8s %8s" group count min mean max spread]
foreach key [lsort -dictionary [dict keys $rows]] {
  row $key [dict get $rows $key]
}
row "all top registers" $all
set partition_times {}
foreach pin $partition_pins {
  set time [arrival $pin]
  if {$time ne ""} {
    lappend partition_times $time
    out [format "  %-28s %6s %8.3f" "pin $pin" "" $time]
  }
}
foreach pin $sram_pins {
  set time [arrival $pin]
  if {$time ne ""} {
    out [format "  %-28s %6s %8.3f" "pin $pin" "" $time]
  }
}
set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]

if {$bounds} {
  out ""
  out "bounds"
  foreach {label value limit} [list \
      "top register clk_core arrival spread at ss (ns)" [format %.3f $spread] $spread_bound \
      "clk_core tree cells (buffers, inverters, delay buffers)" $tree_cells $tree_bound \
      "hold cells" $hold_cells $hold_bound \
      "delay cells on register clock pins" [llength [lsort -unique $clock_pin_delays]] 0] {
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      lappend failures $label
    }
    out [format "  %-58s %9s  at most %-6s %s" $label $value $limit $verdict]
  }
  if {[llength $failures]} {
    out "clock tree: FAIL, [llength $failures] bounds missed"
    exit 1
  }
  out "clock tree: PASS, every bound met"
}
