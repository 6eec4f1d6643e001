# Every pin stands on the south edge. The partition is placed N at the north
# end of the west leg and FS in the south leg, so the edge faces the top
# logic in both.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set left [expr {double([$die xMin]) / $dbu}]
set width [expr {double([$die dx]) / $dbu}]
set bottom [expr {double([$die yMin]) / $dbu}]

proc bus_bits {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]
}

# west half: inputs, the clock in the middle, east half: outputs
set west [concat {scan_in scan_en test_mode rst_core_n smp_win} [bus_bits {smp_data[*]}]]
set east [concat {acc_valid} [bus_bits {acc_data[*]}] {scan_out}]

# met2 tracks lie at 0.23 + 0.46 k
proc edge_pin {name x y} {
  set x [expr {0.23 + round(($x - 0.23) / 0.46) * 0.46}]
  place_pin -pin_name $name -layer met2 -location [list $x $y] -pin_size {0.28 1.0} -force_to_die_boundary
}

set count [expr {max([llength $west], [llength $east]) + 1}]
set pitch [expr {floor(($width / 2 - 20.0) / $count / 0.46) * 0.46}]
set centre [expr {$left + $width / 2}]
set x [expr {$centre - 10.0 - $pitch * [llength $west]}]
foreach name $west {
  edge_pin $name $x $bottom
  set x [expr {$x + $pitch}]
}
edge_pin clk_core $centre $bottom
set x [expr {$centre + 10.0 + $pitch}]
foreach name $east {
  edge_pin $name $x $bottom
  set x [expr {$x + $pitch}]
}
