source $::env(PROJECT_DIR)/flow/lib/padding.tcl

# Less of met1 and met2 for the global route, so that the detailed router
# finds room for pin access on the lower layers and moves long runs up.
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
