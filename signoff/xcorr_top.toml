include = "signoff/xcorr_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/xcorr_top/results/1_synth.v"
odb = "build/flow/xcorr_top/results/6_final.odb"
gds = "build/flow/xcorr_top/results/6_final.gds"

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
to = ["u_core_reset.stage", "u_core_reg_reset.stage"]
reason = "asynchronous reset, released through a two-stage synchronizer in clk_core for the core, and through a second one in clk_reg whose output holds the register front end's acknowledge synchronizer clear while the core is in reset"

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

# Goals of release 1.2. Power: release 1.1's 195.50 mW on the sustained
# workload less half of what its clock network (16.81 mW) and hold cells
# (0.18 mW) drew there (runs/xcorr_top_clock.rst, Power by group). Cell
# area and margins: no worse than release 1.1's.
[[goal]]
figure = "power_mw"
max = 187.0

[[goal]]
figure = "cell_area_um2"
max = 331550

[[goal]]
figure = "setup_slack_ns"
min = 0.25

[[goal]]
figure = "hold_slack_ns"
min = 0.05
