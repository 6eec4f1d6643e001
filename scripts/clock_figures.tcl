set title "clock figures"
source [file join [file dirname [info script]] flat_load.tcl]
if {$corner ne "ss"} {
  stop "clock figures are taken at ss, not $corner"
}

foreach clock {clk_core clk_reg} {
  if {[get_clocks -quiet $clock] eq ""} {
    stop "the SDC defines no clock $clock"
  }
}

# arrivals are searched only for a timing report
report_worst_slack -max -digits 3

proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# late arrival of the rising edge, the insertion delay from the clock port
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [$path arrival]
}

proc row {label values} {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  out [format "  %-34s %6d %8s %8s %8s %8s" $label $count [ns $low] [ns $mean] [ns $high] [ns [expr {$high - $low}]]]
}

# Clock gates are no sinks, and SRAM clock pins get a row of their own.
proc sinks {clock} {
  set registers {}
  set srams {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set master [get_property [$pin instance] ref_name]
    if {[string match *dlclkp* $master]} {
      continue
    }
    set time [arrival $pin]
    if {$time eq ""} {
      continue
    }
    if {$master eq $::sram_master} {
      lappend srams [get_full_name $pin] $time
    } else {
      lappend registers [get_full_name $pin] $time
    }
  }
  return [list $registers $srams]
}

out ""
out "clock arrival at register clock pins, late, rising edge (ns)"
out [format "  %-34s %6s %8s %8s %8s %8s" sinks count min mean max skew]

# clk_core, by level and flat
lassign [sinks clk_core] registers srams
if {![dict size $registers]} {
  stop "no register on clk_core"
}
set levels [dict create top {}]
foreach partition $partitions {
  dict set levels $partition {}
}
dict for {pin time} $registers {
  set level [lindex [split $pin /] 0]
  if {![dict exists $levels $level]} {
    set level top
  }
  dict lappend levels $level $time
}
dict for {level times} $levels {
  if {![llength $times]} {
    stop "no clk_core register in $level"
  }
}
row "clk_core, top's own registers" [dict get $levels top]
foreach partition $partitions {
  row "clk_core, $partition through the top" [dict get $levels $partition]
}

# A partition's own insertion delay counts from its root clock buffer,
# the first leaf load inside it on its clock port.
foreach partition $partitions {
  set roots {}
  foreach pin [get_pins -quiet -of_objects [get_nets $partition/clk_core]] {
    if {[$pin is_leaf] && [$pin is_load]} {
      set time [arrival $pin]
      if {$time ne ""} {
        lappend roots $time
      }
    }
  }
  if {![llength $roots]} {
    stop "no clock load found on $partition/clk_core"
  }
  set root [tcl::mathfunc::min {*}$roots]
  row "clk_core, $partition own" [lmap time [dict get $levels $partition] {expr {$time - $root}}]
}
row "clk_core, flat" [dict values $registers]
# the SRAM clock pins load the tree as the typical-only view gives them
if {[dict size $srams]} {
  row "clk_core, SRAM clock pins, ESTIMATE" [dict values $srams]
}

# bounds of the clock structure at ss
proc spread {times} {
  expr {[sta::time_sta_ui [tcl::mathfunc::max {*}$times]] - [sta::time_sta_ui [tcl::mathfunc::min {*}$times]]}
}
set bounds_missed 0
foreach {label times limit} [list \
    "top's own registers, clk_core arrival spread" [dict get $levels top] 0.6 \
    "flat spread, top and partition registers" [dict values $registers] 0.8] {
  set value [spread $times]
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr bounds_missed
  }
  out [format "  bound: %-46s %6.3f ns, at most %.1f ns: %s" $label $value $limit $verdict]
}

# clk_reg at the top
lassign [sinks clk_reg] reg_registers
if {![dict size $reg_registers]} {
  stop "no register on clk_reg"
}
row "clk_reg, top" [dict values $reg_registers]

# The worst skew between launch and capture, capture minus launch latency
# over the worst path to every register endpoint. Clock gate enables are
# left out, because a gate's clock pin sits early on the tree by design.
proc clock_pin_arrival {pin} {
  set instance [$pin instance]
  if {![info exists ::clock_arrivals($instance)]} {
    set times {}
    foreach clock_pin [get_pins -quiet -of_objects $instance -filter "is_clock == 1"] {
      set time [arrival $clock_pin]
      if {$time ne ""} {
        lappend times $time
      }
    }
    set ::clock_arrivals($instance) [expr {[llength $times] ? [tcl::mathfunc::max {*}$times] : ""}]
  }
  return $::clock_arrivals($instance)
}

out ""
out "worst skew between launch and capture on timed register paths (ns)"
foreach {check delay} {setup max hold min} {
  set worst 0.0
  set worst_path ""
  set paths 0
  foreach path_end [find_timing_paths -path_group clk_core -path_delay $delay -group_path_count 1000000 \
                        -endpoint_path_count 1] {
    if {[$path_end is_gated_clock] || ![$path_end is_check]} {
      continue
    }
    set start [[$path_end path] start_path]
    if {[[$start pin] is_top_level_port]
        || [string match *dlclkp* [get_property [[$path_end pin] instance] ref_name]]} {
      continue
    }
    incr paths
    set launch [clock_pin_arrival [$start pin]]
    set capture [clock_pin_arrival [$path_end pin]]
    if {$launch eq "" || $capture eq ""} {
      continue
    }
    set skew [expr {$capture - $launch}]
    if {abs($skew) > abs($worst)} {
      set worst $skew
      set worst_path "[get_full_name [$start pin]] -> [get_full_name [$path_end pin]]"
    }
  }
  if {!$paths} {
    stop "no timed register path on clk_core for $check"
  }
  out [format "  %-6s %8s over %d endpoints, %s" $check [ns $worst] $paths $worst_path]
}
out ""
out "report_clock_skew, which also counts clock gating checks"
report_clock_skew -setup -digits 3 > [file rootname $::env(REPORT)].skew
report_clock_skew -hold -digits 3 >> [file rootname $::env(REPORT)].skew
set handle [open [file rootname $::env(REPORT)].skew]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] ne ""} {
    out "  $line"
  }
}
close $handle
close $report
if {$bounds_missed} {
  puts "FLAT FAIL $bounds_missed clock spread bounds missed"
  exit 1
}
