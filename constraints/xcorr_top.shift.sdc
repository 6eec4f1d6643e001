# clk_core, shift clock
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.4 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_reg, shift clock
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.4 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their own delays take 10%.
set srams [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# test controls
# shift mode: every scan multiplexer selects scan data
set_case_analysis 1 [get_ports scan_en]
# shift mode: every clock gate is open and the internal resets are held off
set_case_analysis 1 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# every port has 20 ns of the shift period outside
set core [at_mean_arrival clk_core]
set core_inputs [get_ports {smp_data[*] smp_win scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_outputs [get_ports {trg_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$core -max 20.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 20.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

set reg [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[5]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[5]}]
set_input_delay {*}$reg -max 20.0 $reg_inputs
set_input_delay {*}$reg -min 0.0 $reg_inputs
set_output_delay {*}$reg -max 20.0 $reg_outputs
set_output_delay {*}$reg -min 0.0 $reg_outputs

# resets
# rst_core_n and rst_reg_n are asynchronous and reach only reset
# synchronizers, so their assertion gets one core period and no removal check.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# asynchronous assertion, see above
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# clk_core and clk_reg crossings
# The shift clocks are as unrelated as the functional ones, and no chain
# crosses from one to the other. The functional crossings still exist in
# this mode, into the same synchronizers, so they keep the functional mode's
# bound and no hold check.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# asynchronous crossing, see above
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# asynchronous crossing, see above
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
# asynchronous crossing, see above
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# slew limit
# The SRAM address and mask pins carry 0.04 ns in their view, which no kit
# cell meets. OpenSTA sets a limit only on a whole design, so they are held
# to 0.5 ns, the limit that the view gives the macro's other inputs, and the
# rest of the top with them.
set_max_transition 0.5 [current_design]
