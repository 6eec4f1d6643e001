source $::env(PROJECT_DIR)/flow/lib/padding.tcl

# The partition's lower-layer adjustments left the top's global route with
# overflow after the clock tree; the platform's 0.2 routed its placement
# without any.
set_global_routing_layer_adjustment met1-met5 0.2
