include = "signoff/xcorr_corr.limits.toml"
design = "designs/xcorr_corr.json"

[files]
synth = "build/flow/xcorr_corr/results/1_synth.v"
odb = "build/flow/xcorr_corr/results/6_final.odb"
gds = "build/flow/xcorr_corr/results/6_final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# scan is stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers at the floorplan and the chains are stitched after global placement"

[[mode]]
name = "func"
sdc = ["constraints/xcorr_corr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xcorr_corr.shift.sdc"]

# partition budgets: 60% of the period outside the partition, both ways
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20
