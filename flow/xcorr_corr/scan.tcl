source $::env(PROJECT_DIR)/flow/lib/scan.tcl

# The chain is stitched on the global placement, so that it follows the
# placement instead of pulling registers along an order of its own.
set registers [scan_registers clk_core]
set last [scan_stitch chain [scan_serpentine $registers] [scan_port_net scan_in] [scan_port_net scan_en]]
scan_drive_port scan_out $last

# cells added since the grid was built join the supplies
global_connect
