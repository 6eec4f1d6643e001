# usage: ECO_IN=odb ECO_OUT=odb openroad -exit flow/xcorr_top/eco.tcl
set views $::env(PROJECT_DIR)/build/flow
set eco_sdc $::env(PROJECT_DIR)/constraints/xcorr_top.func.sdc
set eco_libs [list \
  slow $views/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lib \
  fast $views/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lib \
  slow $views/xcorr_corr/abstract/xcorr_corr_slow.lib \
  fast $views/xcorr_corr/abstract/xcorr_corr_fast.lib]
set eco_layers met1-met5
set eco_clock_ports {clk_core}
# a clock edge of 0.2 ns at ss is about 0.135 ns at tt, inside the 150 ps limit
set eco_clock_slew 0.2
set eco_clock_span 120
source $::env(PROJECT_DIR)/flow/lib/eco_round.tcl
