source $::env(PROJECT_DIR)/flow/lib/padding.tcl

# The partition's lower-layer adjustments left the top's global route with
# overflow after the clock tree; the platform's 0.2 routed its placement
# without any.
set_global_routing_layer_adjustment met1-met5 0.2

# Global routing stopped in the repair after it with GRT-0183 (heap
# underflow in 3D maze routing) on u_tracker.g_direction[6].stat_clk_1, a
# gated clock net with the tree's non-default rule. The clock nets are
# routed at the layers' own width and spacing instead.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "route: non-default rule taken off $ndr_nets nets"
