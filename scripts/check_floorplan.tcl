# Holds a placed level and its flow settings to the floorplan and scan
# targets. usage: BLOCK=xcorr_corr|xcorr_top ODB=placed.odb CONFIG=config.mk
# SYNTH_STAT=synth_stat.txt [EXTRA_LIBS=...] openroad -exit scripts/check_floorplan.tcl

set block_name $::env(BLOCK)
set top [expr {$block_name eq "xcorr_top"}]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [split [string trim [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}]]] {
  if {$lib ne ""} {
    read_liberty $lib
  }
}
read_db $::env(ODB)
set ::env(XCORR_TEST_FREE) 1
read_sdc $::env(PROJECT_DIR)/constraints/$block_name.func.sdc

set checks 0
set failures 0
proc check {condition text} {
  incr ::checks
  if {![uplevel 1 [list expr $condition]]} {
    incr ::failures
    puts "FAIL $text"
  }
}

# targets
set halo_target 10.0
set rows_target 20.0
set utilization_target 0.50
set partition_gap_limit 40.0
set placed_utilization_limit 0.70
set top_layer [expr {$top ? "met5" : "met4"}]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# flow settings
set settings {}
set handle [open $::env(CONFIG)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(?:export\s+)?(?:override\s+export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $handle
proc setting {name} {
  if {![dict exists $::settings $name]} {
    check 0 "flow setting $name is missing"
    return ""
  }
  return [dict get $::settings $name]
}
check {[setting MIN_ROUTING_LAYER] eq "met1"} "flow routes from [setting MIN_ROUTING_LAYER], not met1"
check {[setting MAX_ROUTING_LAYER] eq $top_layer} "flow routes up to [setting MAX_ROUTING_LAYER], not $top_layer"

# outline and utilization
set corners [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [$corners size]} {incr index} {
  set point [$corners get $index]
  lappend outline [list [um [$point getX]] [um [$point getY]]]
}
if {[lindex $outline 0] eq [lindex $outline end]} {
  set outline [lrange $outline 0 end-1]
}
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set half [expr {$width / 2}]
if {$top} {
  check {[llength $outline] == 6} "the outline has [llength $outline] corners, not the six of an L"
  check {abs($width - $height) < 0.01} "the outline's box is $width x $height um, not square"
  check {[lsearch -exact $outline [list $half $half]] >= 0 && [lsearch -exact $outline [list $width $height]] < 0} \
    "the notch is not the north-east quarter"
} else {
  check {[llength $outline] == 4} "the partition is not rectangular"
}

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  # Fill pieces only take up the empty sites of a finished layout.
  if {[string match *__fill_* [$master getName]]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed [expr {$cell_area / $row_area}]
check {$placed <= $placed_utilization_limit} [format "placed utilization %.1f%% is over %.0f%%" \
  [expr {100 * $placed}] [expr {100 * $placed_utilization_limit}]]
if {!$top} {
  check {[setting XCORR_UTILIZATION] == $utilization_target} \
    "outline set at [setting XCORR_UTILIZATION] of the synthesized area, not $utilization_target"
  set handle [open $::env(SYNTH_STAT)]
  regexp {Chip area for module '\\?xcorr_corr': ([0-9.]+)} [read $handle] -> synthesized
  close $handle
  set core [$block getCoreArea]
  set starting [expr {$synthesized / ([um [$core dx]] * [um [$core dy]])}]
  check {abs($starting - $utilization_target) <= 0.02} \
    [format "starting utilization %.1f%%, not %.0f%%" [expr {100 * $starting}] [expr {100 * $utilization_target}]]
  check {[llength $macros] == 0} "the partition holds [llength $macros] macros"
}

# pins: side and layer
proc pin_place {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [$layer getRoutingLevel] [$layer getName]]
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set edge 1.0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![llength [$bterm getBPins]]} {
    check 0 "pin $name is not placed"
    continue
  }
  lassign [pin_place $bterm] x y level layer
  check {$level <= $top_level} "pin $name is on $layer, above $top_layer"
  if {[$bterm getSigType] in {POWER GROUND}} {
    check {$layer eq $top_layer} "supply pin $name is on $layer, not $top_layer"
    continue
  }
  if {!$top} {
    check {$y < $edge} "pin $name is not on the south edge"
  } elseif {[string match smp_* $name] || $name in {clk_core rst_core_n}} {
    check {$x < $edge} "pin $name is not on the west edge"
  } elseif {[regexp {^(reg_|scan_|clk_reg|rst_reg_n|test_mode)} $name]} {
    check {$y < $edge} "pin $name is not on the south edge"
  } elseif {[string match trg_* $name]} {
    set notch [expr {(abs($x - $half) < $edge && $y >= $half) || (abs($y - $half) < $edge && $x >= $half)}]
    check $notch "pin $name is not on an inner edge of the notch"
  }
}

if {$top} {
  # macros: orientation, partition channels, halos and rows beside the banks
  set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
  set partitions {}
  set srams {}
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq "xcorr_corr"} {
      lappend partitions $inst
      check {[$inst getOrient] in {R0 MX}} "partition [$inst getName] stands in [$inst getOrient], not N or FS"
    } elseif {$master eq $sram_master} {
      lappend srams $inst
      # dout1 faces the engine: down in the west leg, up elsewhere
      set allowed [expr {[um [$box yMin]] > $half ? {MX R180} : {R0 MY}}]
      check {[$inst getOrient] in $allowed} "SRAM [$inst getName] stands in [$inst getOrient], not [join $allowed { or }]"
    }
  }
  check {[llength $partitions] == 4} "[llength $partitions] partitions, not 4"
  check {[llength $srams] == 8} "[llength $srams] SRAMs, not 8"
  lassign [setting MACRO_PLACE_HALO] halo_x halo_y
  check {[setting XCORR_HALO] == $halo_target && $halo_x == $halo_target && $halo_y == $halo_target} \
    "halos set at [setting XCORR_HALO] and [setting MACRO_PLACE_HALO], not $halo_target"
  check {[setting XCORR_ROWS] >= $rows_target} "rows beside the banks set at [setting XCORR_ROWS], not $rows_target"
  check {[setting XCORR_PARTITION_GAP] <= $partition_gap_limit} \
    "partition channel set at [setting XCORR_PARTITION_GAP], over $partition_gap_limit"

  foreach first $partitions {
    foreach second $partitions {
      set a [$first getBBox]
      set b [$second getBBox]
      if {$first eq $second || [$a yMin] != [$b yMin] || [$a xMax] > [$b xMin]} continue
      set gap [um [expr {[$b xMin] - [$a xMax]}]]
      if {$gap < 200} {
        check {$gap <= $partition_gap_limit} "the channel between [$first getName] and [$second getName] is $gap um"
      }
    }
  }

  # no cell within a macro's halo
  set violations 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    foreach macro $macros {
      set box [$macro getBBox]
      set reach [expr {round($halo_target * $dbu) - 1}]
      if {[$cell xMax] > [$box xMin] - $reach && [$cell xMin] < [$box xMax] + $reach &&
          [$cell yMax] > [$box yMin] - $reach && [$cell yMin] < [$box yMax] + $reach} {
        incr violations
        break
      }
    }
  }
  check {$violations == 0} "$violations cells stand within a macro's halo"

  # rows beyond the halo: both long edges of each SRAM and its pin-side corners
  proc row_cover {x0 y0 x1 y1} {
    set covered 0.0
    foreach row [$::block getRows] {
      set box [$row getBBox]
      set dx [expr {min($x1, [um [$box xMax]]) - max($x0, [um [$box xMin]])}]
      set dy [expr {min($y1, [um [$box yMax]]) - max($y0, [um [$box yMin]])}]
      if {$dx > 0 && $dy > 0} {
        set covered [expr {$covered + $dx * $dy}]
      }
    }
    return [expr {$covered / (($x1 - $x0) * ($y1 - $y0))}]
  }
  set strip [expr {$rows_target - 2 * 2.72}]
  foreach inst $srams {
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    set y0 [um [$box yMin]]
    set y1 [um [$box yMax]]
    set below [expr {$y0 - $halo_target - $strip}]
    set above [expr {$y1 + $halo_target}]
    set pin_side [expr {[$inst getOrient] in {R0 MX} ? "east" : "west"}]
    set cx [expr {$pin_side eq "east" ? $x1 + $halo_target : $x0 - $halo_target - $strip}]
    foreach {where xa ya xb yb} [list \
      "north edge" $x0 $above $x1 [expr {$above + $strip}] \
      "south edge" $x0 $below $x1 [expr {$below + $strip}] \
      "$pin_side corner, north" $cx [expr {$y1 - 60}] [expr {$cx + $strip}] $y1 \
      "$pin_side corner, south" $cx $y0 [expr {$cx + $strip}] [expr {$y0 + 60}]] {
      set cover [row_cover $xa $ya $xb $yb]
      check {$cover >= 0.9} [format "SRAM %s has rows on %.0f%% of its %s strip" [$inst getName] [expr {100 * $cover}] $where]
    }
  }
}

if {$top} {
  # SRAM data outputs: every load within 100 um of its pin
  set far 0
  foreach inst $srams {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      foreach load [[$iterm getNet] getITerms] {
        if {$load eq $iterm} continue
        set box [[$load getInst] getBBox]
        set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
        if {$distance > 100.0} {
          incr far
        }
      }
    }
  }
  check {$far == 0} "$far loads of SRAM data pins stand over 100 um from their pin"
}

# scan chains: trace each from its scan_in through SCD and Q to its scan_out,
# across the buffers that the repair put on the way
proc is_buffer {inst} {
  return [regexp {__(buf|clkbuf|clkdlybuf|dlygate|dlymetal|dlybuf)[0-9a-z]*_[0-9]+$} [[$inst getMaster] getName]]
}

# the pins and ports that a net reaches through buffers
proc reach {net} {
  set pins {}
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach iterm_out [$inst getITerms] {
        if {[$iterm_out isOutputSignal] && [$iterm_out getNet] ne "NULL"} {
          lassign [reach [$iterm_out getNet]] more_pins more_ports
          lappend pins {*}$more_pins
          lappend ports {*}$more_ports
        }
      }
    } else {
      lappend pins $iterm
    }
  }
  return [list $pins $ports]
}

proc trace {start stop} {
  set net $start
  set registers {}
  while {[llength $registers] < 100000} {
    lassign [reach $net] pins ports
    set next ""
    foreach iterm $pins {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return [expr {$stop in $ports ? $registers : ""}]
    }
    lappend registers $next
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}
lassign [reach [[$block findBTerm scan_en] getNet]] enabled
set enabled [dict create {*}[concat {*}[lmap iterm $enabled {list $iterm 1}]]]
set loose 0
foreach inst $flops {
  if {![dict exists $enabled [$inst findITerm SCE]] || [[$inst findITerm SCD] getNet] eq "NULL"} {
    incr loose
  }
}
check {$loose == 0} "$loose scan flops have their enable or scan input off the chain"

set plain 0
foreach register [all_registers -edge_triggered] {
  set inst [sta::sta_to_db_inst $register]
  if {![[$inst getMaster] isBlock] && [$inst findITerm SCD] eq "NULL"} {
    incr plain
  }
}
check {$plain == 0} "$plain flip-flops are not scan flops"

if {$top} {
  set chained 0
  foreach {chain clock} {4 clk_core 5 clk_reg} {
    set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set registers [trace $start "scan_out\[$chain\]"]
    check {[llength $registers] > 0} "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
    if {![llength $registers]} continue
    incr chained [llength $registers]
    set domain {}
    foreach register [all_registers -rise_clock $clock -edge_triggered] {
      dict set domain [sta::sta_to_db_inst $register] 1
    }
    set foreign 0
    foreach inst $registers {
      if {![dict exists $domain $inst]} {
        incr foreign
      }
    }
    check {$foreign == 0} "chain $chain holds $foreign registers that $clock does not clock"
    check {![string match {*.stage\\\[0\\\]*} [[lindex $registers end] getName]]} \
      "chain $chain ends on a synchronizer's first stage"
  }
  check {$chained == [llength $flops]} "chains 4 and 5 hold $chained of [llength $flops] scan flops"
  for {set chain 0} {$chain < 4} {incr chain} {
    set partition [$block findInst u_corr$chain]
    set in [$partition findITerm scan_in]
    lassign [reach [[$block findBTerm "scan_in\[$chain\]"] getNet]] pins
    check {$in in $pins} "scan_in\[$chain\] does not reach u_corr$chain"
    lassign [reach [[$partition findITerm scan_out] getNet]] pins ports
    check {"scan_out\[$chain\]" in $ports} "scan_out\[$chain\] does not come from u_corr$chain"
  }
} else {
  set registers [trace [[$block findBTerm scan_in] getNet] scan_out]
  check {[llength $registers] == [llength $flops]} \
    "the chain from scan_in to scan_out holds [llength $registers] of [llength $flops] scan flops"
}

puts "check_floorplan $block_name: $checks checks, $failures failed"
if {$failures} {
  exit 1
}
