# one timing view a session, with only this corner's Liberty and parasitics loaded
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner $::env(CORNER)
set liberty [dict get {slow sky130_fd_sc_hd__ss_100C_1v60.lib typical sky130_fd_sc_hd__tt_025C_1v80.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib} $corner]
read_liberty $kit/$liberty

read_db $::env(ODB)
set design [[ord::get_db_block] getName]
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(OUT)/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$design.lef
}
