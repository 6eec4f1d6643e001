set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_core [$block getCoreArea]

proc inside_core {x y} {
  set core $::clock_core
  list [expr {min(max($x, [$core xMin]), [$core xMax] - 10000)}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - 10000)}]
}

# root buffers beside the clock ports
# The port itself drives only this buffer's input, so its net stays short
# and the tree below starts from a kit cell's drive.
set root_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
foreach port {clk_core clk_reg} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set root_net [odb::dbNet_create $block "${port}_root"]
  $root_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }
  set root [odb::dbInst_create $block $root_master "${port}_root_buffer"]
  [$root findITerm A] connect $port_net
  [$root findITerm X] connect $root_net
  set pin [$bterm getBBox]
  $root setLocation {*}[inside_core [$pin xMin] [$pin yMin]]
  $root setPlacementStatus PLACED
  utl::info FLW 940 "clock: $port drives ${port}_root_buffer alone"
}

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers beside them. Their clock pins leave the clock
# net here and get leaves of their own after the tree is built (clock.tcl).
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_sram_1kbyte_1rw1r_32x256_8"} continue
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    lappend ::sram_clock_pins [$inst getName] $pin
    $iterm disconnect
  }
}

# partition clock pins
# They leave the tree builder's hands and get trunks of their own once the
# register tree is built (clock_balance.tcl).
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xcorr_corr"} {
    [$inst findITerm clk_core] disconnect
  }
}

global_connect
source $::env(PROJECT_DIR)/flow/lib/padding.tcl
