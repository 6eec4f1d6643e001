# usage: ECO_IN=release-1.0.odb ECO_OUT=odb PROJECT_DIR=... openroad -exit eco/dir_mask.tcl
# DIR_MASK on release 1.0's routed top. No tool computes a functional patch,
# so the change is drawn by hand from the patched RTL (eco/dir_mask.patch):
#   dir_mask[i]  <= core_rst_n & (write ? access_data[i] : dir_mask[i])
#   read_data[i] <= old D | (decode & !write & addr == 0x0007) & dir_mask[i]
#   fire4        <= old D & !dir_mask[direction3]
# with write = decode & request_seen & access_write & addr == 0x0007 and
# decode the one-hot DECODE bit of u_regs's state register.
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(PROJECT_DIR)/build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_liberty $::env(PROJECT_DIR)/build/flow/xcorr_corr/abstract/xcorr_corr_slow.lib
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal met1-met5 -clock met1-met5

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

# new cells start on their anchor and are legalized into free sites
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

# start cells and nets
set state_decode [pin_net [find_inst {u_regs.state[3]$_DFF_P_}] Q]
set request_seen [pin_net [find_inst {u_regs.u_request_sync.stage[1]$_DFF_P_}] Q]
set access_write [pin_net [find_inst {u_regs.table_write$_DFF_P_}] Q]
for {set bit 0} {$bit < 16} {incr bit} {
  set addr($bit) [pin_net [find_inst "u_regs.access_addr\[$bit\]\$_DFF_P_"] Q]
  set data($bit) [pin_net [find_inst "u_regs.table_data\[$bit\]\$_DFF_P_"] Q]
  set read_reg($bit) [find_inst "u_regs.read_data\[$bit\]\$_SDFF_PN0_"]
}
for {set bit 0} {$bit < 4} {incr bit} {
  set direction($bit) [pin_net [find_inst "u_tracker.direction3\[$bit\]\$_DFF_P_"] Q]
}
set fire_reg [find_inst {u_tracker.fire4$_DFF_P_}]
set decode_anchor [center [find_inst {u_regs.access_addr[7]$_DFF_P_}]]
set fire_anchor [center $fire_reg]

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
  lassign $anchor ax ay
  set best ""
  set best_distance 1e18
  foreach net [reset_nets] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [center [$iterm getInst]] x y
      set distance [expr {abs($x - $ax) + abs($y - $ay)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# Clock pins go on the free-tree leaf of a u_regs register whose buffer
# stands nearest, at most three new pins a leaf: with six, and the leaf
# chosen by its register's place, a leaf's clock slew rose to 157 ps at tt
# against the limit of 150. A leaf is free when clock buffers
# alone lead from it to the clk_core port, with no clock gate on the way.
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

set leaf_load [dict create]
proc nearest_leaf {anchor} {
  lassign $anchor ax ay
  set best ""
  set best_distance 1e18
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match u_regs.* $name] || ![regexp {__s?df} [[$inst getMaster] getName]]} continue
    if {[lsearch -exact $::added $inst] >= 0} continue
    set net [[$inst findITerm CLK] getNet]
    if {![free_leaf $net]} continue
    if {[dict exists $::leaf_load [$net getName]] && [dict get $::leaf_load [$net getName]] >= 3} continue
    lassign [center [[$net getFirstOutput] getInst]] x y
    set distance [expr {abs($x - $ax) + abs($y - $ay)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no clock leaf of u_regs for a new register"
  }
  dict incr ::leaf_load [$best getName]
  return $best
}

global_route -start_incremental

# address 0x0007 and the two strobes
set addr_high [add_net eco_dir_mask_addr_high]
set addr_middle [add_net eco_dir_mask_addr_middle]
set addr_low [add_net eco_dir_mask_addr_low]
set addr_bits [add_net eco_dir_mask_addr_bits]
set addr_match [add_net eco_dir_mask_addr_match]
set write_strobe [add_net eco_dir_mask_write]
set read_select [add_net eco_dir_mask_read]
hook_all [add_cell eco_dir_mask_nor_high nor4_1 $decode_anchor] \
  [list A $addr(15) B $addr(14) C $addr(13) D $addr(12) Y $addr_high]
hook_all [add_cell eco_dir_mask_nor_middle nor4_1 $decode_anchor] \
  [list A $addr(11) B $addr(10) C $addr(9) D $addr(8) Y $addr_middle]
hook_all [add_cell eco_dir_mask_nor_low nor4_1 $decode_anchor] \
  [list A $addr(7) B $addr(6) C $addr(5) D $addr(4) Y $addr_low]
hook_all [add_cell eco_dir_mask_and_bits and4b_1 $decode_anchor] \
  [list A_N $addr(3) B $addr(2) C $addr(1) D $addr(0) X $addr_bits]
hook_all [add_cell eco_dir_mask_and_match and4_1 $decode_anchor] \
  [list A $addr_high B $addr_middle C $addr_low D $addr_bits X $addr_match]
hook_all [add_cell eco_dir_mask_and_write and4_4 $decode_anchor] \
  [list A $state_decode B $request_seen C $access_write D $addr_match X $write_strobe]
hook_all [add_cell eco_dir_mask_and_read and3b_4 $decode_anchor] \
  [list A_N $access_write B $state_decode C $addr_match X $read_select]

# the register, its read path and reset
set reset_local [add_net eco_dir_mask_reset]
set reset_anchor [center $read_reg(8)]
hook_all [add_cell eco_dir_mask_reset_buffer buf_4 $reset_anchor] \
  [list A [nearest_reset $reset_anchor] X $reset_local]
for {set bit 0} {$bit < 16} {incr bit} {
  set anchor [center $read_reg($bit)]
  set q($bit) [add_net "dir_mask\[$bit\]"]
  set hold [add_net eco_dir_mask_hold_$bit]
  set next [add_net eco_dir_mask_next_$bit]
  set read_next [add_net eco_dir_mask_read_data_$bit]
  set old_read [pin_net $read_reg($bit) D]
  set register($bit) [add_cell "u_regs.dir_mask\[$bit\]\$_SDFFE_PN0P_" sdfxtp_1 $anchor]
  hook_all [add_cell eco_dir_mask_mux_$bit mux2_1 $anchor] \
    [list A0 $q($bit) A1 $data($bit) S $write_strobe X $hold]
  hook_all [add_cell eco_dir_mask_clear_$bit and2b_1 $anchor] \
    [list A_N $reset_local B $hold X $next]
  hook_all $register($bit) [list D $next Q $q($bit)]
  hook_all [add_cell eco_dir_mask_read_or_$bit a21o_1 $anchor] \
    [list A1 $read_select A2 $q($bit) B1 $old_read X $read_next]
  hook $read_reg($bit) D $read_next
}

# fire path
# u_regs lies about a millimetre south of the tracker. The 16:1 select
# stands beside the mask registers, so that four copies of direction3 go
# south and one masked bit comes back, in place of sixteen mask nets of
# over a millimetre each (a first run's repair rounds split those twice).
set fire_old [pin_net $fire_reg D]
set masked [add_net eco_dir_mask_masked]
set fire_next [add_net eco_dir_mask_fire]
set select_anchor [center $read_reg(8)]
for {set bit 0} {$bit < 4} {incr bit} {
  set direction_copy($bit) [add_net eco_dir_mask_direction_$bit]
  hook_all [add_cell eco_dir_mask_direction_buffer_$bit buf_4 $fire_anchor] \
    [list A $direction($bit) X $direction_copy($bit)]
}
for {set group 0} {$group < 4} {incr group} {
  set select($group) [add_net eco_dir_mask_select_$group]
  set base [expr {4 * $group}]
  hook_all [add_cell eco_dir_mask_select_$group mux4_1 $select_anchor] \
    [list A0 $q($base) A1 $q([expr {$base + 1}]) A2 $q([expr {$base + 2}]) A3 $q([expr {$base + 3}]) \
      S0 $direction_copy(0) S1 $direction_copy(1) X $select($group)]
}
hook_all [add_cell eco_dir_mask_select mux4_4 $select_anchor] \
  [list A0 $select(0) A1 $select(1) A2 $select(2) A3 $select(3) S0 $direction_copy(2) S1 $direction_copy(3) X $masked]
hook_all [add_cell eco_dir_mask_fire and2b_1 $fire_anchor] [list A_N $masked B $fire_old X $fire_next]
hook $fire_reg D $fire_next

# fill is taken out for the legalizer and placed again after routing
set fillers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sky130_fd_sc_hd__fill_* $master]} {
    lappend fillers [list [$inst getName] $master [$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}

# only the new cells move
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
source $::env(PROJECT_DIR)/flow/lib/padding.tcl
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# clock and scan, once the registers have their places
set order {}
set left [lsort -integer [array names register]]
set here [center $register(0)]
while {[llength $left]} {
  set best ""
  set best_distance 1e18
  foreach bit $left {
    lassign [center $register($bit)] x y
    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if {$distance < $best_distance} {
      set best $bit
      set best_distance $distance
    }
  }
  lappend order $best
  set left [lsearch -all -inline -not -exact $left $best]
  set here [center $register($best)]
}
foreach bit $order {
  set leaf [nearest_leaf [center $register($bit)]]
  hook $register($bit) CLK $leaf
  puts "eco: [$register($bit) getName] clocked by [$leaf getName]"
}

# The new registers join the chain at the scan register of u_regs on the
# free tree nearest the first of them: its scan input now comes from the
# last new register.
lassign [center $register([lindex $order 0])] fx fy
set successor ""
set best_distance 1e18
foreach inst [$block getInsts] {
  if {![string match u_regs.* [$inst getName]] || [lsearch -exact $added $inst] >= 0} continue
  if {![regexp {__sdfxtp_\d+$} [[$inst getMaster] getName]]} continue
  if {![free_leaf [[$inst findITerm CLK] getNet]]} continue
  lassign [center $inst] x y
  set distance [expr {abs($x - $fx) + abs($y - $fy)}]
  if {$distance < $best_distance} {
    set successor $inst
    set best_distance $distance
  }
}
if {$successor eq ""} {
  fail "no scan register in u_regs"
}
set scan_in [pin_net $successor SCD]
set scan_enable [pin_net $successor SCE]
set previous $scan_in
foreach bit $order {
  hook_all $register($bit) [list SCD $previous SCE $scan_enable]
  set previous $q($bit)
}
hook $successor SCD $previous
puts "eco: scan chain entered from [$scan_in getName], 16 registers ahead of [$successor getName]"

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
