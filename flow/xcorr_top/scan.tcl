source $::env(PROJECT_DIR)/flow/xcorr_top/beside.tcl
source $::env(PROJECT_DIR)/flow/lib/scan.tcl
source $::env(PROJECT_DIR)/flow/xcorr_top/scan_order.tcl

# top chains
# Chains 0 to 3 pass through the partitions as the RTL connects them.
set first_stage {*.stage\\\[0\\\]*}
set enable [scan_port_net scan_en]
foreach {chain clock} {4 clk_core 5 clk_reg} {
  set registers [scan_l_order [scan_registers $clock] "scan_in\[$chain\]" "scan_out\[$chain\]"]
  set registers [scan_avoid_end $registers $first_stage]
  set last [scan_stitch $chain $registers [scan_port_net "scan_in\[$chain\]"] $enable]
  scan_drive_port "scan_out\[$chain\]" $last
}
