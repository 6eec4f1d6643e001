# position along the L and depth from the notch edges
# The position runs from the north end of the west leg, round the notch's
# inner corner on a quarter circle, to the east end of the south leg.
proc scan_l_position {x y pivot_x pivot_y leg} {
  set dx [expr {double($pivot_x - $x)}]
  set dy [expr {double($pivot_y - $y)}]
  if {$dy < 0} {
    return [list [expr {$leg + $dy}] $dx]
  }
  if {$dx < 0} {
    return [list [expr {$leg * (1 + acos(0)) - $dx}] $dy]
  }
  return [list [expr {$leg + $leg * atan2($dy, $dx)}] [expr {max($dx, $dy)}]]
}

# band edges over from..to, one set a region, with a count of the given parity
proc scan_band_edges {from to edges pitch parity} {
  set cuts [list $from $to]
  foreach edge $edges {
    if {$edge > min($from, $to) && $edge < max($from, $to)} {
      lappend cuts $edge
    }
  }
  set cuts [lsort -real $cuts]
  set counts [lmap low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
    expr {max(1, round(($high - $low) / $pitch))}
  }]
  if {[tcl::mathop::+ {*}$counts] % 2 != $parity} {
    set widest 0
    for {set index 1} {$index < [llength $counts]} {incr index} {
      if {[lindex $cuts $index+1] - [lindex $cuts $index] > [lindex $cuts $widest+1] - [lindex $cuts $widest]} {
        set widest $index
      }
    }
    lset counts $widest [expr {[lindex $counts $widest] + 1}]
  }
  set bands {}
  foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] count $counts {
    for {set index 1} {$index <= $count} {incr index} {
      lappend bands [expr {$low + ($high - $low) * $index / $count}]
    }
  }
  set bands [linsert $bands 0 [lindex $cuts 0]]
  return [expr {$from < $to ? $bands : [lreverse $bands]}]
}

# index of the band that holds position, edges in walking order
proc scan_band {position edges} {
  set last [expr {[llength $edges] - 2}]
  for {set index 0} {$index < $last} {incr index} {
    if {($position - [lindex $edges $index+1]) * ([lindex $edges 1] - [lindex $edges 0]) < 0} {
      return $index
    }
  }
  return $last
}

# Chains of the L leave their scan_in port on the outer lane toward the west
# leg, return on the inner lane to the east end of the south leg, and come
# back on the outer lane to scan_out. A lane is cut into bands across the L,
# with band edges on the leg boundaries, and each band is walked across the
# lane, so a chain changes region only four times.
proc scan_l_order {insts scan_in scan_out} {
  set block [ord::get_db_block]
  if {[llength [lsort -unique [lmap inst $insts {scan_l_region $inst}]]] == 1} {
    return [scan_serpentine $insts]
  }
  set die [$block getDieArea]
  set pivot_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set pivot_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set leg [expr {double([$die xMax] - $pivot_x)}]
  set end [expr {$leg * (2 + acos(0))}]
  set corner_edges [list $leg [expr {$leg * (1 + acos(0))}]]

  set ports [list [[$block findBTerm $scan_in] getBBox] [[$block findBTerm $scan_out] getBBox]]
  set port_x [expr {([[lindex $ports 0] xMin] + [[lindex $ports 1] xMin]) / 2}]
  set port_y [expr {([[lindex $ports 0] yMin] + [[lindex $ports 1] yMin]) / 2}]
  lassign [scan_l_position $port_x $port_y $pivot_x $pivot_y $leg] port_position
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set spread [expr {double($width) * $height}]
  set pitch [expr {max(2.0 * sqrt($spread / [llength $insts]), $leg / 200)}]

  # outbound outer lane, inner lane, return outer lane
  set lanes [list \
    [scan_band_edges $port_position 0 $corner_edges $pitch 1] \
    [scan_band_edges 0 $end $corner_edges $pitch 0] \
    [scan_band_edges $end $port_position $corner_edges $pitch 1]]

  # Lanes split at the median depth of each region, because the partitions
  # leave the outer half of a leg almost empty and a lane there would jump
  # back along the whole leg.
  set placed {}
  set depths {}
  foreach inst $insts x $xs y $ys {
    lassign [scan_l_position $x $y $pivot_x $pivot_y $leg] position depth
    set region [expr {$position < $leg ? 0 : $position > $end - $leg ? 2 : 1}]
    dict lappend depths $region $depth
    lappend placed [list $inst $position $depth $region]
  }
  set split {}
  foreach region {0 1 2} {
    set sorted [lsort -real [expr {[dict exists $depths $region] ? [dict get $depths $region] : 0}]]
    lappend split [lindex $sorted [expr {[llength $sorted] / 2}]]
  }

  set keyed {}
  foreach entry $placed {
    lassign $entry inst position depth region
    if {$depth <= [lindex $split $region]} {
      set lane 1
    } elseif {$position <= $port_position} {
      set lane 0
    } else {
      set lane 2
    }
    set band [scan_band $position [lindex $lanes $lane]]
    set inward [expr {$lane == 1 ? $band % 2 == 0 : ($lane == 0) == ($band % 2 == 0)}]
    set key [expr {$inward ? -$depth : $depth}]
    lappend keyed [list $lane $band $key [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 [lsort -index 3 $keyed]]]]
  return [scan_untangle [lmap entry $sorted {lindex $entry 4}] 120]
}

# Runs of up to window registers are reversed wherever that shortens the
# chain. A run never spans two regions, so the crossings stay where the
# lanes put them.
proc scan_untangle {insts window} {
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  set runs {}
  set run 0
  set region ""
  foreach inst $insts {
    set here [scan_l_region $inst]
    if {$here ne $region} {
      incr run
      set region $here
    }
    lappend runs $run
  }

  set last [expr {[llength $insts] - 2}]
  for {set pass 0} {$pass < 4} {incr pass} {
    set gain 0
    for {set first 1} {$first < $last} {incr first} {
      set before [expr {$first - 1}]
      set xb [lindex $xs $before]
      set yb [lindex $ys $before]
      set xf [lindex $xs $first]
      set yf [lindex $ys $first]
      set stop [expr {min($first + $window, $last)}]
      for {set end [expr {$first + 1}]} {$end <= $stop} {incr end} {
        set after [expr {$end + 1}]
        if {[lindex $runs $after] != [lindex $runs $before]} break
        set xe [lindex $xs $end]
        set ye [lindex $ys $end]
        set xa [lindex $xs $after]
        set ya [lindex $ys $after]
        set change [expr {abs($xb - $xe) + abs($yb - $ye) + abs($xf - $xa) + abs($yf - $ya)
          - abs($xb - $xf) - abs($yb - $yf) - abs($xe - $xa) - abs($ye - $ya)}]
        if {$change < 0} {
          set insts [lreplace $insts $first $end {*}[lreverse [lrange $insts $first $end]]]
          set xs [lreplace $xs $first $end {*}[lreverse [lrange $xs $first $end]]]
          set ys [lreplace $ys $first $end {*}[lreverse [lrange $ys $first $end]]]
          set gain [expr {$gain - $change}]
          set xf $xe
          set yf $ye
        }
      }
    }
    if {$gain == 0} break
  }
  return $insts
}

proc scan_l_region {inst} {
  set die [[ord::get_db_block] getDieArea]
  set pivot_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set pivot_y [expr {([$die yMin] + [$die yMax]) / 2}]
  lassign [$inst getLocation] x y
  if {$y > $pivot_y} {
    return west
  }
  if {$x > $pivot_x} {
    return south
  }
  return corner
}
