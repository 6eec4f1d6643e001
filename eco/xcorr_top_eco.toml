# Sign-off of release 1.1: release 1.0's routed top with the DIR_MASK change
# made as an ECO (eco/dir_mask.patch for the RTL, bench and specification,
# eco/dir_mask.tcl for the layout). The limits are the top's, unchanged.
name = "xcorr_top-dirmask"
include = "signoff/xcorr_top.limits.toml"
design = "designs/xcorr_top_eco.json"

[files]
synth = "build/eco/synth/results/1_synth.v"
odb = "build/eco/final/6_final.odb"
gds = "build/eco/final/6_final.gds"

# the flow's copy of the SRAM LEF, with a gate area on every input pin
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]
lef = "build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# scan is stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers at the floorplan and the chains are stitched after global placement"

# clock and reset crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request", "u_regs.acknowledge"]
reason = "register port handshake: the request enters u_regs.u_request_sync in clk_core, the acknowledge u_regport.u_acknowledge_sync in clk_reg"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset.stage"]
reason = "asynchronous reset, released through its own two-stage synchronizer in clk_reg"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage"]
reason = "asynchronous reset, released through its own two-stage synchronizer in clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_regport.request_write", "u_regport.request_data", "u_regport.request_addr"]
reason = "request fields held in clk_reg from before the request rises until the acknowledge returns, loaded in clk_core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
to = ["u_regport.reg_rdata"]
reason = "read data held in clk_core until the request falls, loaded in clk_reg only after the synchronized acknowledge"

[[mode]]
name = "func"
sdc = ["constraints/xcorr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xcorr_top.shift.sdc"]

[[macro]]
name = "xcorr_corr"
lef = "build/flow/xcorr_corr/abstract/xcorr_corr.lef"
gds = "build/flow/xcorr_corr/results/6_final.gds"
lib = { slow = "build/flow/xcorr_corr/abstract/xcorr_corr_slow.lib", typical = "build/flow/xcorr_corr/abstract/xcorr_corr_typical.lib", fast = "build/flow/xcorr_corr/abstract/xcorr_corr_fast.lib" }

# The SRAM view limits its address and mask inputs to 0.04 ns, which no kit
# cell can drive. The SDC holds them to 0.5 ns, the view's limit on the other
# inputs, and the address pipe registers stand beside each macro.
[[timing.macro_pin]]
name = ["*u_sram.u_sram/addr0*", "*u_sram.u_sram/addr1*", "*u_sram.u_sram/wmask0*"]
reason = "the SRAM view's 0.04 ns input transition limit is below what any sky130hd cell drives"

# In func the scan ports only feed and leave the scan path, which the SDC
# still times against 60% of the period outside.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# The ECO starts from release 1.0's routed top, as make builds it.
# ports, pins, pin_order: the station chip's top is wired to release 1.0's
# pins, so no port, pin shape or pin place may change.
# outline: the L is fixed with the station chip's floorplan.
# placement: release 1.0's cells stay where they are, so that only the new
# cells and the nets they touch are placed and routed again.
[frozen]
start = "build/flow/xcorr_top/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# Sizes of the change, counted from the patched RTL's synthesis and the
# first ECO script (runs/eco_dir_mask.rst): 82 cells drawn (16 scan
# registers, 16 hold muxes, 16 reset gates, 16 read-back gates, 7 decode and
# strobe cells, 1 reset buffer, 10 fire-path cells) and about 145 nets
# touched. The bounds, set before the first run, leave the repair rounds
# about as much again (hold cells on the new paths, split buffers, antenna
# diodes). They are kept as set: the present script draws 122 cells,
# among them the hold delays, repeaters and leaf buffers that the repair
# rounds added before, and touches 182 nets.
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "nets_rerouted"
max = 300
