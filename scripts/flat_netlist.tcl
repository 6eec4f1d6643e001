foreach name {ODB OUT} {
  if {![info exists ::env($name)] || ![string length $::env($name)]} {
    puts "NETLIST FAIL $name is not set"
    exit 1
  }
}
if {![file readable $::env(ODB)]} {
  puts "NETLIST FAIL $::env(ODB) is missing"
  exit 1
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [split [string trim [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}]]] {
  if {$lib ne ""} {
    read_liberty $lib
  }
}
read_db $::env(ODB)

# The flow's own netlist leaves out the antenna diodes, which the extracted
# SPEF still names, so only cells without a timing view are dropped here.
set dropped {}
foreach instance [[ord::get_db_block] getInsts] {
  set master [$instance getMaster]
  if {![$master isBlock] && [sta::find_liberty_cell [$master getName]] eq "NULL"} {
    dict set dropped [$master getName] 1
  }
}
puts "left out: [lsort [dict keys $dropped]]"
write_verilog -remove_cells [dict keys $dropped] $::env(OUT)
