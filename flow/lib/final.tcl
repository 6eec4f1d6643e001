# Final database, DEF and netlist of a level. The flow's own final
# report deletes every routing obstruction before it writes the DEF, and
# stops on those that a rectilinear die reserves for its notch (ODB-1111),
# so this script takes its place and keeps the reserved ones.
source $::env(FLOW_HOME)/scripts/util.tcl
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [split [string trim [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}]]] {
  if {$lib ne ""} {
    read_liberty $lib
  }
}
set results $::env(RESULTS)
read_db $::env(INPUT)
global_connect
write_db $results/6_final.odb

set block [ord::get_db_block]
set deleted 0
foreach obstruction [$block getObstructions] {
  if {[$obstruction isSystemReserved]} continue
  odb::dbObstruction_destroy $obstruction
  incr deleted
}
puts "final: deleted $deleted routing obstructions, kept [llength [$block getObstructions]] reserved for the outline"

write_def $results/6_final.def
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
