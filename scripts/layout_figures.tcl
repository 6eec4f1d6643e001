proc stop {text} {
  puts "LAYOUT FAIL $text"
  exit 1
}

foreach name {TOP_ODB PARTITION_ODB REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach name {TOP_ODB PARTITION_ODB} {
  if {![file readable $::env($name)]} {
    stop "$name: $::env($name) is missing"
  }
}
set report [open $::env(REPORT) w]
proc out {text} {
  puts $::report $text
  puts $text
}

# Every macro keeps a 10 um halo, the partitions at the top included.
set halo 10.0
set excluded_types {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT
  ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}

proc inside_polygon {x y points} {
  set inside 0
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] x1 y1
    lassign [lindex $points [expr {($index + 1) % $count}]] x2 y2
    if {($y1 > $y) != ($y2 > $y) && $x < ($x2 - $x1) * ($y - $y1) / double($y2 - $y1) + $x1} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

proc inside_any {x y rectangles} {
  foreach rectangle $rectangles {
    lassign $rectangle x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

# Areas on a grid of every rectangle's edges: the core (the core box less
# the die's notches, each grown by the core margins) and the part of it
# under macros and their halos.
proc core_areas {core notches macros} {
  set xs {}
  set ys {}
  foreach rectangle [concat [list $core] $notches $macros] {
    lassign $rectangle x1 y1 x2 y2
    lappend xs $x1 $x2
    lappend ys $y1 $y2
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set core_area 0.0
  set blocked 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs $i+1]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set bottom [lindex $ys $j]
      set top [lindex $ys $j+1]
      set x [expr {($left + $right) / 2.0}]
      set y [expr {($bottom + $top) / 2.0}]
      if {![inside_any $x $y [list $core]] || [inside_any $x $y $notches]} {
        continue
      }
      set area [expr {($right - $left) * ($top - $bottom)}]
      set core_area [expr {$core_area + $area}]
      if {[inside_any $x $y $macros]} {
        set blocked [expr {$blocked + $area}]
      }
    }
  }
  return [list $core_area $blocked]
}

proc box {rectangle dbu} {
  return [list [expr {[$rectangle xMin] / $dbu}] [expr {[$rectangle yMin] / $dbu}] \
    [expr {[$rectangle xMax] / $dbu}] [expr {[$rectangle yMax] / $dbu}]]
}

proc level_figures {name path} {
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} message]} {
    stop "$name: $path can't be read: $message"
  }
  set block [[$database getChip] getBlock]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  set die [box [$block getDieArea] $dbu]
  set core [box [$block getCoreArea] $dbu]
  lassign $die die_left die_bottom die_right die_top
  lassign $core core_left core_bottom core_right core_top
  set outline {}
  set xs [list $die_left $die_right]
  set ys [list $die_bottom $die_top]
  set points [[$block getDieAreaPolygon] getPoints]
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend outline [list [expr {[$point getX] / $dbu}] [expr {[$point getY] / $dbu}]]
    lappend xs [expr {[$point getX] / $dbu}]
    lappend ys [expr {[$point getY] / $dbu}]
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set notches {}
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set left [lindex $xs $i]
      set right [lindex $xs $i+1]
      set bottom [lindex $ys $j]
      set top [lindex $ys $j+1]
      if {![inside_polygon [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}] $outline]} {
        lappend notches [list [expr {$left - ($core_left - $die_left)}] [expr {$bottom - ($core_bottom - $die_bottom)}] \
          [expr {$right + ($die_right - $core_right)}] [expr {$top + ($die_top - $core_top)}]]
      }
    }
  }

  set cell_area 0.0
  set cells 0
  set excluded {}
  set macros {}
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set box [$instance getBBox]
      lappend macros [list [$instance getName] [$master getName] \
        [expr {[$box xMin] / $dbu - $::halo}] [expr {[$box yMin] / $dbu - $::halo}] \
        [expr {[$box xMax] / $dbu + $::halo}] [expr {[$box yMax] / $dbu + $::halo}]]
    } elseif {[$master getType] in $::excluded_types} {
      dict update excluded [$master getName] entry {
        lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count sum
        set entry [list [incr count] [expr {$sum + $area}]]
      }
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  if {!$cells} {
    stop "$name: no standard cell found"
  }
  lassign [core_areas $core $notches [lmap macro $macros {lrange $macro 2 5}]] core_area blocked
  if {$core_area <= 0} {
    stop "$name: the core has no area"
  }
  set available [expr {$core_area - $blocked}]

  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / $dbu / $dbu}]
  }

  out "$name ([file normalize $path])"
  out [format "  core less %d notch(es)          %12.1f um2" [llength $notches] $core_area]
  out [format "  macros with %.0f um halo         %12.1f um2" $::halo $blocked]
  set kinds {}
  foreach macro $macros {
    dict incr kinds [lindex $macro 1]
  }
  dict for {master count} $kinds {
    out [format "    %-36s %6d" $master $count]
  }
  out [format "  available                      %12.1f um2" $available]
  out [format "  standard cells, %6d         %12.1f um2" $cells $cell_area]
  out [format "  utilization                    %12.1f %%" [expr {100.0 * $cell_area / $available}]]
  out [format "  row area, for comparison       %12.1f um2 (%.1f %%)" $row_area [expr {100.0 * $cell_area / $row_area}]]
  if {[dict size $excluded]} {
    out "  not counted:"
    dict for {master entry} $excluded {
      out [format "    %-36s %6d cells %10.1f um2" $master {*}$entry]
    }
  }
  set instances [lmap macro $macros {lindex $macro 1}]
  return [list $cell_area $available $instances]
}

lassign [level_figures xcorr_corr $::env(PARTITION_ODB)] partition_cells partition_available
out ""
lassign [level_figures xcorr_top $::env(TOP_ODB)] top_cells top_available top_macros
set copies [llength [lsearch -all -exact $top_macros xcorr_corr]]
if {$copies != 4} {
  stop "the top holds $copies partitions, not four"
}

# The flat figure adds the four partitions' cells and available rows to the
# top's, whose own figure leaves out each partition and its halo.
set flat_cells [expr {$top_cells + $copies * $partition_cells}]
set flat_available [expr {$top_available + $copies * $partition_available}]
out ""
out "flat, top and $copies partitions"
out [format "  standard cells                 %12.1f um2" $flat_cells]
out [format "  available                      %12.1f um2" $flat_available]
out [format "  utilization                    %12.1f %%" [expr {100.0 * $flat_cells / $flat_available}]]
close $report
