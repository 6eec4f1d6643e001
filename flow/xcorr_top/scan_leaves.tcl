# Chain 4 stitched again once the tree is built, so that registers of one
# clock leaf follow each other where the chain passes them. A hop inside a
# leaf has no skew and a common clock path to the leaf, so only the hops
# between leaves can need hold cells (209 scan inputs took them before).
source $::env(PROJECT_DIR)/flow/lib/scan.tcl
set block [ord::get_db_block]
set scan_in [scan_port_net "scan_in\[4\]"]

# the next register's scan input, also behind buffers that repair put on
# the output net
proc next_on_chain {net} {
  set front [list $net]
  for {set depth 0} {$depth < 6 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          return $inst
        }
        if {[regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return ""
}

set order {}
set net $scan_in
while {[set inst [next_on_chain $net]] ne ""} {
  lappend order $inst
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength $order] > 100000} break
}

# inside a leaf, each next register is the nearest one left
proc nearest_walk {insts from} {
  set left $insts
  set walk {}
  lassign $from x y
  while {[llength $left]} {
    set best 0
    set best_distance ""
    set index 0
    foreach inst $left {
      lassign [$inst getLocation] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $left $best]
    lappend walk $inst
    lassign [$inst getLocation] x y
    set left [lreplace $left $best $best]
  }
  return $walk
}

# The old order is cut into runs of 32 registers. Inside a run the
# registers of one leaf follow each other, the leaves in the order they
# first appear, so the chain keeps its course and its ends.
set run_length $::env(XCORR_SCAN_RUN)
set stitched {}
lassign [[lindex $order 0] getLocation] x y
set from [list $x $y]
for {set start 0} {$start < [llength $order]} {incr start $run_length} {
  set run [lrange $order $start [expr {$start + $run_length - 1}]]
  set groups [dict create]
  foreach inst $run {
    set leaf [driver_of [[$inst findITerm CLK] getNet]]
    dict lappend groups [expr {$leaf eq "" ? [$inst getName] : [$leaf getName]}] $inst
  }
  dict for {key group} $groups {
    set walk [nearest_walk $group $from]
    lappend stitched {*}$walk
    set from [[lindex $walk end] getLocation]
  }
}
set length 0
foreach previous [lrange $stitched 0 end-1] inst [lrange $stitched 1 end] {
  lassign [$previous getLocation] px py
  lassign [$inst getLocation] ix iy
  set length [expr {$length + abs($ix - $px) + abs($iy - $py)}]
}
set stitched [scan_avoid_end $stitched {*.stage\\\[0\\\]*}]

set registers [llength [scan_registers clk_core]]
if {[llength $stitched] != $registers} {
  utl::error FLW 928 "scan: chain 4 traced through [llength $stitched] of $registers registers"
}

set last [scan_stitch 4 $stitched $scan_in [scan_port_net scan_en]]
set port_buffer [[[$block findBTerm "scan_out\[4\]"] getNet] getITerms]
foreach iterm $port_buffer {
  if {[$iterm isOutputSignal]} {
    set buffer_in [[$iterm getInst] findITerm A]
    $buffer_in disconnect
    $buffer_in connect $last
  }
}
utl::info FLW 939 "scan: chain 4 stitched again in runs of $run_length, [llength $stitched] registers,\
  [format %.0f [expr {$length / double([$block getDbUnitsPerMicron])}]] um between registers"
