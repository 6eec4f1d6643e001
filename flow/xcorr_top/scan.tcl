source $::env(PROJECT_DIR)/flow/xcorr_top/beside.tcl
source $::env(PROJECT_DIR)/flow/lib/scan.tcl

# The chains are stitched on the global placement, with the registers
# beside the SRAMs already moved, so that they follow the placement.

# Chains 0 to 3 run through the partitions, as the RTL connects them.
# Chain 4 holds the top's clk_core registers and chain 5 its clk_reg
# registers. Neither ends on the first stage of a synchronizer.
set first_stage {*.stage\\\[0\\\]*}
set enable [scan_port_net scan_en]
foreach {chain clock} {4 clk_core 5 clk_reg} {
  set registers [scan_avoid_end [scan_serpentine [scan_registers $clock]] $first_stage]
  set last [scan_stitch $chain $registers [scan_port_net "scan_in\[$chain\]"] $enable]
  scan_drive_port "scan_out\[$chain\]" $last
}
