# usage: ECO_IN=release-1.0.odb ECO_OUT=odb PROJECT_DIR=... openroad -exit eco/dir_mask.tcl
# DIR_MASK on release 1.0's routed top. No tool computes a functional patch,
# so the change is drawn by hand from the patched RTL (eco/dir_mask.patch):
#   dir_mask[i]  <= core_rst_n & (write ? access_data[i] : dir_mask[i])
#   read_data[i] <= old D | (decode & !write & addr == 0x0007) & dir_mask[i]
#   fire4        <= old D & !dir_mask[direction3]
# with write = decode & request_seen & access_write & addr == 0x0007 and
# decode the one-hot DECODE bit of u_regs's state register.
#
# The script is meant to leave nothing for the frozen flow's repair rounds:
# every net that it draws is driven for its length, the new registers' data
# inputs carry their own hold delay, and their clock and scan places are
# chosen so that no start cell has to be sized or moved afterwards (a round
# that sizes a start cell lets the legalizer move it). The reasons, from the
# runs before this one (runs/eco_dir_mask.rst, What failed):
# - decode beside one address register left 530 um of wire on address bits
#   driven by sdfxtp_1 (1.7 ns of slew at ss): the address bits are decoded
#   in groups beside the registers that drive them;
# - both strobes beside the address register stood 420 um from their 16
#   loads (0.90 ns): they are made beside DECODE's register and each runs
#   to its loads from a buf_12;
# - new registers on existing leaves about 250 um away gave 186 ps of clock
#   slew at tt: they get two leaf buffers of their own, clkbuf_16 cells
#   that drive the way to them;
# - the table data reach the new registers from a gated clock branch about
#   0.4 ns earlier at ff, and the rounds mended that with 15 delay cells: each
#   data input has one dlygate4sd3_1 (0.35 ns at ff, 1.0 ns at ss);
# - the fire path crosses about 1.5 mm between u_regs and the tracker, and
#   the rounds split its five nets with ten buffers: buf_8 repeaters stand
#   on the path at most 560 um apart.
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(PROJECT_DIR)/build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_liberty $::env(PROJECT_DIR)/build/flow/xcorr_corr/abstract/xcorr_corr_slow.lib
read_db $::env(ECO_IN)
read_sdc $::env(PROJECT_DIR)/constraints/xcorr_top.func.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal met1-met5 -clock met1-met5

# distances and places in um
set near_leaf 60
set group_gap 100
set repeater_span 560

proc fail {message} {
  puts "eco: FAIL $message"
  exit 1
}

# the database keeps brackets in names escaped
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    fail "no instance $name in the start database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc um {value} {
  expr {$value * $::dbu}
}

proc mean_place {places} {
  set x 0
  set y 0
  foreach place $places {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
}

proc place_text {place} {
  format "(%.1f, %.1f)" [expr {double([lindex $place 0]) / $::dbu}] [expr {double([lindex $place 1]) / $::dbu}]
}

# New cells start on their anchor and are legalized into free sites. Every
# net drawn here ends in _net, so that no net shares a cell's name (a
# Verilog netlist cannot hold both).
set added {}
set touched [dict create]
proc add_cell {name master anchor} {
  set cell [[ord::get_db] findMaster sky130_fd_sc_hd__$master]
  if {$cell eq "NULL"} {
    fail "no master $master"
  }
  set inst [odb::dbInst_create $::block $cell [db_name $name]]
  lassign $anchor x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create $::block [db_name $name]]
  $net setSigType SIGNAL
  dict set ::touched [$net getName] 1
  return $net
}

proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    dict set ::touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

proc hook_all {inst pins} {
  foreach {pin net} $pins {
    hook $inst $pin $net
  }
}

# macros with the halo that the repair rounds also keep clear
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - [um 5]}] [expr {[$box yMin] - [um 5]}] \
      [expr {[$box xMax] + [um 5]}] [expr {[$box yMax] + [um 5]}] [$inst getName]]
  }
}
proc outside_macros {place what} {
  lassign $place x y
  foreach box $::macros {
    lassign $box x0 y0 x1 y1 name
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      fail "$what at [place_text $place] lies on $name"
    }
  }
}

# start cells and nets
set state_decode [pin_net [find_inst {u_regs.state[3]$_DFF_P_}] Q]
set request_seen [pin_net [find_inst {u_regs.u_request_sync.stage[1]$_DFF_P_}] Q]
set access_write [pin_net [find_inst {u_regs.table_write$_DFF_P_}] Q]
for {set bit 0} {$bit < 16} {incr bit} {
  set addr_reg($bit) [find_inst "u_regs.access_addr\[$bit\]\$_DFF_P_"]
  set addr($bit) [pin_net $addr_reg($bit) Q]
  set data($bit) [pin_net [find_inst "u_regs.table_data\[$bit\]\$_DFF_P_"] Q]
  set read_reg($bit) [find_inst "u_regs.read_data\[$bit\]\$_SDFF_PN0_"]
}
for {set bit 0} {$bit < 4} {incr bit} {
  set direction_reg($bit) [find_inst "u_tracker.direction3\[$bit\]\$_DFF_P_"]
  set direction($bit) [pin_net $direction_reg($bit) Q]
}
set fire_reg [find_inst {u_tracker.fire4$_DFF_P_}]

# The mask registers stand beside the read-back registers that they feed;
# the select, the masked bit's buffer and the reset tap at the middle
# (median) of those.
set xs {}
set ys {}
for {set bit 0} {$bit < 16} {incr bit} {
  lassign [center $read_reg($bit)] x y
  lappend xs $x
  lappend ys $y
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set middle [list [lindex $xs 8] [lindex $ys 8]]
puts "eco: mask registers around [place_text $middle]"

# The core reset, core_sync | test_mode, is one nor2 after synthesis and a
# buffer tree after repair, active high. The nor2 is found from the
# synchronizer's output through buffers, checked against the test_mode
# port, and the nets of its buffer tree are the taps.
proc buffer_tree {net} {
  set nets {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[regexp {__(buf|clkbuf)_\d+$} [[[$iterm getInst] getMaster] getName]]} {
        set out [[$iterm getInst] findITerm X]
        if {[$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $nets
}

proc source_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {__(buf|clkbuf)_\d+$} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc reset_nets {} {
  set sync [pin_net [find_inst {u_core_reset.stage[1]$_DFF_PN0_}] Q]
  set gates {}
  foreach net [buffer_tree $sync] {
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && ![regexp {__(buf|clkbuf)_\d+$|__s?df} $master]} {
        lappend gates [$iterm getInst]
      }
    }
  }
  if {[llength $gates] != 1 || ![regexp {__nor2_\d+$} [[[lindex $gates 0] getMaster] getName]]} {
    fail "core_sync reaches [llength $gates] gates, not one nor2"
  }
  set gate [lindex $gates 0]
  set test_mode 0
  foreach pin {A B} {
    set net [source_net [pin_net $gate $pin]]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "test_mode"} {
        set test_mode 1
      }
    }
  }
  if {!$test_mode} {
    fail "[$gate getName] does not take test_mode"
  }
  return [buffer_tree [pin_net $gate Y]]
}

proc nearest_reset {anchor} {
  set best ""
  set best_distance 1e18
  foreach net [reset_nets] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set d [distance [center [$iterm getInst]] $anchor]
      if {$d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
  }
  return $best
}

# A clock leaf is free when clock buffers alone lead from it to the
# clk_core port, with no clock gate on the way.
proc free_leaf {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set leaf $net
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk_core"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {__clkbuf_\d+$} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL" || $net eq $leaf} {
      return 0
    }
  }
}

# free leaves of u_regs, by their buffer's place
set free_leaves {}
set seen [dict create]
foreach inst [$block getInsts] {
  if {![string match u_regs.* [$inst getName]] || ![regexp {__s?df} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  if {[free_leaf $net]} {
    lappend free_leaves [list $net [center [[$net getFirstOutput] getInst]]]
  }
}
if {![llength $free_leaves]} {
  fail "no free clock leaf in u_regs"
}

global_route -start_incremental

# The strobes are made beside the registers of DECODE, the synchronized
# request and the access write bit, so that those start nets gain only a
# short branch, and each strobe runs to its 16 loads from a buf_12 (an and4_4
# at the loads' middle gave 0.62 ns of slew at ss there).
set strobe_site [mean_place [list [center [find_inst {u_regs.state[3]$_DFF_P_}]] \
  [center [find_inst {u_regs.u_request_sync.stage[1]$_DFF_P_}]] [center [find_inst {u_regs.table_write$_DFF_P_}]]]]

# Address 0x0007. The address registers lie in groups up to some hundred um
# apart, each group beside the logic that already reads it. Each group is
# decoded beside its registers into one term: zeros by nor2 gates (a nor4_1
# gave 0.62 ns at ss into the gate beside it), ones with at most one zero by
# an and gate with an inverted input, and the terms joined by an and gate.
# A term more than far_term from the strobes leaves through a buf_8.
set far_term 100
proc group_cell {kind count} {
  return [dict get {
    nor {1 inv_1 2 nor2_1}
    and {2 and2_1 3 and3_1 4 and4_1}
    andb {2 and2b_1 3 and3b_1 4 and4b_1}
    join {2 and2_1 3 and3_1 4 and4_1}
  } $kind $count]
}
set order [lsort -command {apply {{a b} {
  expr {[lindex [center $::addr_reg($a)] 1] - [lindex [center $::addr_reg($b)] 1]}
}}} [lsort -integer [array names addr]]]
set groups {}
set group {}
set last_y ""
foreach bit $order {
  set y [lindex [center $addr_reg($bit)] 1]
  if {$last_y ne "" && $y - $last_y > [um $group_gap]} {
    lappend groups $group
    set group {}
  }
  lappend group $bit
  set last_y $y
}
lappend groups $group
set terms {}
set index 0
foreach group $groups {
  set anchor [mean_place [lmap bit $group {center $addr_reg($bit)}]]
  set zeros {}
  set ones {}
  foreach bit $group {
    if {$bit < 3} {
      lappend ones $bit
    } else {
      lappend zeros $bit
    }
  }
  set parts {}
  set part 0
  while {[llength $zeros] > 1 || ([llength $zeros] == 1 && ![llength $ones])} {
    set take [lrange $zeros 0 1]
    set zeros [lrange $zeros 2 end]
    set net [add_net eco_dir_mask_addr_${index}_${part}_net]
    set pins {}
    foreach pin {A B} bit $take {
      if {$bit ne ""} {
        lappend pins $pin $addr($bit)
      }
    }
    set cell [group_cell nor [llength $take]]
    hook_all [add_cell eco_dir_mask_addr_${index}_$part $cell $anchor] [concat $pins [list Y $net]]
    lappend parts $net
    incr part
  }
  if {[llength $ones] == 1 && ![llength $zeros]} {
    lappend parts $addr([lindex $ones 0])
  } elseif {[llength $ones]} {
    set net [add_net eco_dir_mask_addr_${index}_${part}_net]
    set pins {}
    set kind and
    set names {A B C D}
    if {[llength $zeros]} {
      set pins [list A_N $addr([lindex $zeros 0])]
      set kind andb
      set names {B C D}
    }
    foreach pin $names bit $ones {
      if {$bit ne ""} {
        lappend pins $pin $addr($bit)
      }
    }
    if {[llength $pins] / 2 < 2 || [llength $pins] / 2 > 4} {
      fail "address group $group has no gate"
    }
    hook_all [add_cell eco_dir_mask_addr_${index}_$part [group_cell $kind [expr {[llength $pins] / 2}]] $anchor] \
      [concat $pins [list X $net]]
    lappend parts $net
    incr part
  }
  if {[llength $parts] > 4} {
    fail "address group $group has [llength $parts] terms"
  }
  if {[llength $parts] == 1} {
    set term [lindex $parts 0]
  } else {
    set term [add_net eco_dir_mask_addr_${index}_net]
    set pins {}
    foreach pin {A B C D} net $parts {
      if {$net ne ""} {
        lappend pins $pin $net
      }
    }
    hook_all [add_cell eco_dir_mask_addr_$index [group_cell join [llength $parts]] $anchor] [concat $pins [list X $term]]
  }
  set how "[llength $parts] terms"
  if {[distance $anchor $strobe_site] > [um $far_term]} {
    set out [add_net eco_dir_mask_addr_${index}_far_net]
    hook_all [add_cell eco_dir_mask_addr_${index}_far buf_8 $anchor] [list A $term X $out]
    set term $out
    append how ", a buf_8"
  }
  lappend terms $term
  puts "eco: address bits $group decoded at [place_text $anchor] into [$term getName] ($how)"
  incr index
}
if {[llength $terms] < 2 || [llength $terms] > 3} {
  fail "the address falls into [llength $terms] groups"
}

# DECODE & request & write & address for the write strobe, DECODE & !write
# & address for the read strobe
set write_gate [add_net eco_dir_mask_write_gate_net]
set read_gate [add_net eco_dir_mask_read_gate_net]
set write_strobe [add_net eco_dir_mask_write_net]
set read_select [add_net eco_dir_mask_read_net]
# the address terms are joined first: with the controls they would need
# more inputs than one gate has
set addr_match [add_net eco_dir_mask_addr_match_net]
set pins {}
foreach pin {A B C D} net $terms {
  if {$net ne ""} {
    lappend pins $pin $net
  }
}
hook_all [add_cell eco_dir_mask_addr_match and[llength $terms]_1 $strobe_site] [concat $pins [list X $addr_match]]
hook_all [add_cell eco_dir_mask_write_gate and4_1 $strobe_site] \
  [list A $state_decode B $request_seen C $access_write D $addr_match X $write_gate]
hook_all [add_cell eco_dir_mask_read_gate and3b_1 $strobe_site] \
  [list A_N $access_write B $state_decode C $addr_match X $read_gate]
hook_all [add_cell eco_dir_mask_write buf_12 $strobe_site] [list A $write_gate X $write_strobe]
hook_all [add_cell eco_dir_mask_read buf_12 $strobe_site] [list A $read_gate X $read_select]
puts "eco: strobes made at [place_text $strobe_site]"

# The registers, their hold delay, reset gate and hold mux stand beside the
# read-back register of their bit, or at the middle where that lies more
# than far_bit away (bit 3's lies about 240 um north of the others); the
# read-back gate always beside its register. A register whose read-back
# gate is far is a sdfxtp_4, for that wire.
set far_bit 100
set reset_local [add_net eco_dir_mask_reset_net]
hook_all [add_cell eco_dir_mask_reset buf_4 $middle] [list A [nearest_reset $middle] X $reset_local]
for {set bit 0} {$bit < 16} {incr bit} {
  set read_place [center $read_reg($bit)]
  set anchor $read_place
  set size sdfxtp_2
  if {[distance $read_place $middle] > [um $far_bit]} {
    set anchor $middle
    set size sdfxtp_4
  }
  set register_place($bit) $anchor
  set q($bit) [add_net "u_regs.dir_mask\[$bit\]"]
  set delayed [add_net eco_dir_mask_data_${bit}_net]
  set hold [add_net eco_dir_mask_hold_${bit}_net]
  set next [add_net eco_dir_mask_next_${bit}_net]
  set read_next [add_net eco_dir_mask_read_data_${bit}_net]
  set old_read [pin_net $read_reg($bit) D]
  set register($bit) [add_cell "u_regs.dir_mask\[$bit\]\$_SDFFE_PN0P_" $size $anchor]
  hook_all [add_cell eco_dir_mask_delay_$bit dlygate4sd3_1 $anchor] [list A $data($bit) X $delayed]
  hook_all [add_cell eco_dir_mask_mux_$bit mux2_1 $anchor] \
    [list A0 $q($bit) A1 $delayed S $write_strobe X $hold]
  hook_all [add_cell eco_dir_mask_clear_$bit and2b_1 $anchor] \
    [list A_N $reset_local B $hold X $next]
  hook_all $register($bit) [list D $next Q $q($bit)]
  hook_all [add_cell eco_dir_mask_read_or_$bit a21o_1 $read_place] \
    [list A1 $read_select A2 $q($bit) B1 $old_read X $read_next]
  hook $read_reg($bit) D $read_next
}

# Repeated nets: buf_8 cells along an L from one place to another, turning
# at corner, at most repeater_span apart. Returns the last piece's net.
proc repeat {name from corner to first_net} {
  set length [expr {[distance $from $corner] + [distance $corner $to]}]
  set pieces [expr {max(1, int(ceil(double($length) / [um $::repeater_span])))}]
  set net $first_net
  set places {}
  for {set i 1} {$i < $pieces} {incr i} {
    set along [expr {$length * $i / $pieces}]
    set first [distance $from $corner]
    if {$along <= $first} {
      set a $from
      set b $corner
      set t [expr {double($along) / max(1, $first)}]
    } else {
      set a $corner
      set b $to
      set t [expr {double($along - $first) / max(1, [distance $corner $to])}]
    }
    set place [list [expr {round([lindex $a 0] + $t * ([lindex $b 0] - [lindex $a 0]))}] \
      [expr {round([lindex $a 1] + $t * ([lindex $b 1] - [lindex $a 1]))}]]
    outside_macros $place "repeater $i of $name"
    set out [add_net ${name}_${i}_net]
    hook_all [add_cell ${name}_$i buf_8 $place] [list A $net X $out]
    set net $out
    lappend places [place_text $place]
  }
  puts "eco: $name, [format %.0f [expr {double($length) / $::dbu}]] um, repeaters at [join $places {, }]"
  return $net
}

# Fire path. u_regs lies about a millimetre south of the tracker. The 16:1
# select stands with the mask registers, so that four copies of direction3
# go south and one masked bit comes back, in place of sixteen mask nets.
# Both run north from the registers' middle to the tracker's height, then
# east or west.
set fire_place [center $fire_reg]
for {set bit 0} {$bit < 4} {incr bit} {
  set source [center $direction_reg($bit)]
  set copy [add_net eco_dir_mask_direction_${bit}_net]
  hook_all [add_cell eco_dir_mask_direction_$bit buf_8 $source] [list A $direction($bit) X $copy]
  set direction_copy($bit) [repeat eco_dir_mask_direction_${bit}_repeater $source \
    [list [lindex $middle 0] [lindex $source 1]] $middle $copy]
}
for {set group 0} {$group < 4} {incr group} {
  set select($group) [add_net eco_dir_mask_select_${group}_net]
  set base [expr {4 * $group}]
  hook_all [add_cell eco_dir_mask_select_$group mux4_1 $middle] \
    [list A0 $q($base) A1 $q([expr {$base + 1}]) A2 $q([expr {$base + 2}]) A3 $q([expr {$base + 3}]) \
      S0 $direction_copy(0) S1 $direction_copy(1) X $select($group)]
}
set selected [add_net eco_dir_mask_selected_net]
hook_all [add_cell eco_dir_mask_select mux4_1 $middle] \
  [list A0 $select(0) A1 $select(1) A2 $select(2) A3 $select(3) S0 $direction_copy(2) S1 $direction_copy(3) X $selected]
set masked [add_net eco_dir_mask_masked_net]
hook_all [add_cell eco_dir_mask_masked buf_8 $middle] [list A $selected X $masked]
set masked_end [repeat eco_dir_mask_masked_repeater $middle [list [lindex $middle 0] [lindex $fire_place 1]] \
  $fire_place $masked]
set fire_old [pin_net $fire_reg D]
set fire_next [add_net eco_dir_mask_fire_net]
hook_all [add_cell eco_dir_mask_fire and2b_1 $fire_place] [list A_N $masked_end B $fire_old X $fire_next]
hook $fire_reg D $fire_next

# Clock. A register within near_leaf of a free leaf of u_regs goes on that
# leaf, at most three a leaf. The others share two leaves of their own:
# clkbuf_16 cells beside the free leaf buffer nearest to their middle, on
# that buffer's input net, so that they sit one buffer below the same
# branch as their neighbours' leaves and the long wire hangs on the new
# leaves alone.
# With a clkbuf_8 beside the registers instead, the branch net gained 390 um,
# its slew at ss rose from 0.15 to 0.27 ns for every leaf on it, and the new
# leaf came 0.28 ns after its neighbours at ff, which left 0.03 ns of hold
# on the table data path through its delay cell.
set own {}
set leaf_load [dict create]
for {set bit 0} {$bit < 16} {incr bit} {
  set anchor $register_place($bit)
  set best ""
  set best_distance [um $near_leaf]
  foreach leaf $free_leaves {
    lassign $leaf net place
    set d [distance $place $anchor]
    if {$d <= $best_distance && (![dict exists $leaf_load [$net getName]] || [dict get $leaf_load [$net getName]] < 3)} {
      set best $net
      set best_distance $d
    }
  }
  if {$best ne ""} {
    dict incr leaf_load [$best getName]
    set clock($bit) $best
  } else {
    lappend own $bit
  }
}
if {[llength $own]} {
  set leaf_place [mean_place [lmap bit $own {set register_place($bit)}]]
  set best ""
  set best_distance 1e18
  foreach leaf $free_leaves {
    lassign $leaf net place
    set d [distance $place $leaf_place]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  set sibling [[$best getFirstOutput] getInst]
  set parent [[$sibling findITerm A] getNet]
  # Two leaves, each for the half of the registers on one side of their
  # middle along the wider side of their box: with one clkbuf_16 for all
  # sixteen, the leaf net came to 0.11 pF and the clock pins to 0.14 ns of
  # slew at tt, against sign-off's 0.15.
  set xs [lsort -integer [lmap bit $own {lindex $register_place($bit) 0}]]
  set ys [lsort -integer [lmap bit $own {lindex $register_place($bit) 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    set d [expr {[lindex $::register_place($a) $axis] - [lindex $::register_place($b) $axis]}]
    expr {$d != 0 ? $d : $a - $b}
  }} $axis] $own]
  set half [expr {([llength $sorted] + 1) / 2}]
  set halves [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  foreach part {0 1} bits $halves {
    if {![llength $bits]} continue
    set own_leaf [odb::dbNet_create $block eco_dir_mask_clock_${part}_net]
    $own_leaf setSigType CLOCK
    dict set touched [$own_leaf getName] 1
    hook_all [add_cell eco_dir_mask_clock_$part clkbuf_16 [center $sibling]] [list A $parent X $own_leaf]
    foreach bit $bits {
      set clock($bit) $own_leaf
    }
    puts "eco: registers $bits on their own leaf beside [$sibling getName], fed from [$parent getName]"
  }
}
for {set bit 0} {$bit < 16} {incr bit} {
  hook $register($bit) CLK $clock($bit)
  puts "eco: [$register($bit) getName] clocked by [$clock($bit) getName]"
}

# fill is taken out for the legalizer and placed again after routing
set fillers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sky130_fd_sc_hd__fill_* $master]} {
    lappend fillers [list [$inst getName] $master [$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}

# only the given new cells move
source $::env(PROJECT_DIR)/flow/lib/padding.tcl
proc legalize {cells} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize $added

# Scan. The new registers go into the chain between a u_regs register
# and its successor whose clocks arrive within scan_window of the new
# registers' own at ss (so that shift-mode hold does not rest on a clock
# branch that arrives early), as near to them as such a pair lies. Arrivals
# come from the placement's wire estimate.
set scan_window 0.15
estimate_parasitics -placement
proc arrival {inst} {
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {$pin eq ""} {
    return ""
  }
  get_property $pin arrival_max_rise
}
set sum 0.0
for {set bit 0} {$bit < 16} {incr bit} {
  set sum [expr {$sum + [arrival $register($bit)]}]
}
set own_arrival [expr {$sum / 16}]
set places [lmap bit [lsort -integer [array names register]] {center $register($bit)}]
set registers_middle [mean_place $places]
proc scan_source {net} {
  # the register whose Q reaches net through buffers alone
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__sdf} $master] && [[$driver getMTerm] getName] eq "Q"} {
      return $inst
    }
    if {![regexp {__(buf|dlygate|dlymetal|clkbuf)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}
set successor ""
set best_distance 1e18
foreach inst [$block getInsts] {
  if {![string match u_regs.* [$inst getName]] || [lsearch -exact $added $inst] >= 0} continue
  if {![regexp {__sdfxtp_\d+$} [[$inst getMaster] getName]]} continue
  set source [scan_source [pin_net $inst SCD]]
  if {$source eq "" || [lsearch -exact $added $source] >= 0} continue
  set late [arrival $inst]
  set early [arrival $source]
  if {$late eq "" || $early eq "" || abs($late - $own_arrival) > $scan_window || abs($early - $own_arrival) > $scan_window} continue
  set d [expr {[distance [center $inst] $registers_middle] + [distance [center $source] $registers_middle]}]
  if {$d < $best_distance} {
    set successor $inst
    set best_distance $d
  }
}
if {$successor eq ""} {
  fail "no scan register pair of u_regs within $scan_window ns of the new registers' clock"
}
set scan_in [pin_net $successor SCD]
set entry [center [scan_source $scan_in]]
# The new registers' scan enable comes from a buf_4 of their own on the
# successor's enable net (sixteen more loads on that net gave it 1.2 ns of
# slew at ss), and their scan input through a dlygate4sd3_1 beside the
# register that now feeds them: with one clkbuf_8 leaf beside the
# registers, that leaf came about 0.06 ns after that register's clock at
# ff, which left -0.06 ns of hold on the first scan input. The exit into the successor runs from the later clock to the
# earlier one.
set scan_enable [add_net eco_dir_mask_scan_enable_net]
hook_all [add_cell eco_dir_mask_scan_enable buf_4 $registers_middle] [list A [pin_net $successor SCE] X $scan_enable]
set scan_delayed [add_net eco_dir_mask_scan_in_net]
hook_all [add_cell eco_dir_mask_scan_in dlygate4sd3_1 $entry] [list A $scan_in X $scan_delayed]
set late_cells [lrange $added end-1 end]
set order {}
set left [lsort -integer [array names register]]
set here $entry
while {[llength $left]} {
  set best ""
  set best_distance 1e18
  foreach bit $left {
    set d [distance [center $register($bit)] $here]
    if {$d < $best_distance} {
      set best $bit
      set best_distance $d
    }
  }
  lappend order $best
  set left [lsearch -all -inline -not -exact $left $best]
  set here [center $register($best)]
}
set previous $scan_delayed
foreach bit $order {
  hook_all $register($bit) [list SCD $previous SCE $scan_enable]
  set previous $q($bit)
}
hook $successor SCD $previous
legalize $late_cells
puts [format "eco: scan chain entered from %s, 16 registers ahead of %s; clocks at ss %.3f (new), %.3f and %.3f ns" \
  [$scan_in getName] [$successor getName] $own_arrival [arrival [scan_source $scan_in]] [arrival $successor]]

# wires of every touched net
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [llength $added] cells added, [dict size $touched] nets touched, $rerouted of them had wires"
global_route -end_incremental
source $::env(PROJECT_DIR)/scripts/wire_check.tcl

set drc_report [file rootname $::env(ECO_OUT)]_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -drc_report_iter_step 5
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $drc_report -droute_end_iter 64 -drc_report_iter_step 5
  incr rounds
}
check_antennas

# Fill again. filler_placement names each piece after its row and site, so
# the pieces away from the new cells come back under their old names.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set kept 0
foreach filler $fillers {
  lassign $filler name master location orient
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
    incr kept
  }
}
puts "eco: [llength $fillers] fill cells before, $kept of them again in place under their names"
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
