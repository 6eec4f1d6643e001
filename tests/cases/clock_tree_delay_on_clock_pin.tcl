# The placed partition with a clkdlybuf4s50_2 on one register's clock pin,
# which the clock tree bounds must refuse.
# usage: ODB=in.odb OUT=out.odb openroad -exit clock_tree_delay_on_clock_pin.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__*df* [[$inst getMaster] getName]]} {
    set register $inst
    break
  }
}
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
set delay [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_2] bad_clock_delay]
set delayed [odb::dbNet_create $block bad_clock_delay_net]
$delayed setSigType CLOCK
[$delay findITerm A] connect $net
[$delay findITerm X] connect $delayed
$clock_pin disconnect
$clock_pin connect $delayed
$delay setLocation {*}[$register getLocation]
$delay setPlacementStatus PLACED
write_db $::env(OUT)
