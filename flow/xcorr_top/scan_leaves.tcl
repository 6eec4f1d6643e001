# Chain 4 stitched again once the tree is built, leaf by leaf: the registers
# of one clock leaf follow each other in the order they had, and the leaves
# follow the mean place of their registers in the chain. A hop inside a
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
        if {[regexp {__(buf|clkbuf|dlygate|dlymetal)_} [[$inst getMaster] getName]]} {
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

set members [dict create]
set places [dict create]
set index 0
foreach inst $order {
  set leaf [driver_of [[$inst findITerm CLK] getNet]]
  set key [expr {$leaf eq "" ? [$inst getName] : [$leaf getName]}]
  dict lappend members $key $inst
  dict lappend places $key $index
  incr index
}
set keyed {}
dict for {key list} $places {
  lappend keyed [list [expr {[tcl::mathop::+ {*}$list] / double([llength $list])}] $key]
}
set stitched {}
foreach entry [lsort -real -index 0 $keyed] {
  lappend stitched {*}[dict get $members [lindex $entry 1]]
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
utl::info FLW 939 "scan: chain 4 stitched again over [dict size $members] clock leaves, [llength $stitched] registers"
