# placed-design figures for runs/: setup at ss, hold at ff, overflow and area
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
read_liberty -corner slow $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib [split [string trim [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}]]] {
  if {$lib eq ""} continue
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}
if {[info exists ::env(ABSTRACT)]} {
  read_liberty -corner slow $::env(ABSTRACT)/xcorr_corr_slow.lib
  read_liberty -corner fast $::env(ABSTRACT)/xcorr_corr_fast.lib
}

read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

set out [open $::env(REPORT) w]
proc line {text} {
  upvar #0 out out
  puts $out $text
  puts $text
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *tapvpwrvgnd* [$master getName]]} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
}
set core [$block getCoreArea]
line [format "cells %d" $cells]
line [format "cell_area_um2 %.0f" $area]
line [format "die_um %.2f x %.2f" [expr {[[$block getDieArea] dx] / double($dbu)}] [expr {[[$block getDieArea] dy] / double($dbu)}]]
line [format "utilization_pct %.1f" [expr {100.0 * [rsz::utilization]}]]

# slack as the timing reports state it
proc reported {command pattern} {
  set file $::env(REPORT).tmp
  {*}$command > $file
  set handle [open $file]
  regexp $pattern [read $handle] -> value
  close $handle
  file delete $file
  return $value
}
line "setup_wns_ns [reported {report_worst_slack -max -digits 3} {worst slack max (\S+)}]"
line "setup_tns_ns [reported {report_tns -max -digits 3} {tns max (\S+)}]"
line "hold_wns_ns [reported {report_worst_slack -min -digits 3} {worst slack min (\S+)}]"
line "hold_tns_ns [reported {report_tns -min -digits 3} {tns min (\S+)}]"

# failing setup endpoints by unit, the first part of their names
set file $::env(REPORT).endpoints
report_checks -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format end > $file
set handle [open $file]
set units {}
foreach row [split [read $handle] "\n"] {
  if {![regexp {^(\S+)\s.*\s(-[0-9.]+) \(VIOLATED\)} $row -> endpoint slack]} continue
  set unit [regsub {[0-9]+$} [lindex [split [regsub -all {\[[0-9]+\]} $endpoint ""] "./"] 0] ""]
  dict set units $unit count [expr {[dict exists $units $unit count] ? [dict get $units $unit count] + 1 : 1}]
  if {![dict exists $units $unit worst] || $slack < [dict get $units $unit worst]} {
    dict set units $unit worst $slack
  }
}
close $handle
dict for {unit figures} $units {
  line [format "failing %-12s %5d endpoints, worst %s ns" $unit [dict get $figures count] [dict get $figures worst]]
}

# global route only for its overflow, not saved
set_routing_layers -signal $::env(ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.2
# Without -allow_congestion the router stops with an error when overflow
# remains, and writes its congestion report only then.
file delete -force $::env(REPORT).congestion
set overflow 0
set gcells 0
if {[catch {global_route -congestion_report_file $::env(REPORT).congestion} message]} {
  if {![file exists $::env(REPORT).congestion]} {
    utl::error FLW 940 "global route failed without a congestion report: $message"
  }
  set handle [open $::env(REPORT).congestion]
  foreach {- count} [regexp -all -inline {overflow:([0-9]+)} [read $handle]] {
    incr overflow $count
    incr gcells
  }
  close $handle
  if {$gcells == 0} {
    utl::error FLW 941 "global route failed and its congestion report lists no overflow: $message"
  }
}
line "overflow $overflow in $gcells gcell edges, layer adjustment 0.2"

# slack again with the global route's parasitics
estimate_parasitics -global_routing
line "grt_setup_wns_ns [reported {report_worst_slack -max -digits 3} {worst slack max (\S+)}]"
line "grt_setup_tns_ns [reported {report_tns -max -digits 3} {tns max (\S+)}]"
line "grt_hold_wns_ns [reported {report_worst_slack -min -digits 3} {worst slack min (\S+)}]"
close $out

report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -digits 3
