# Global routing resources

# Keep tie cells one site from their neighbours
source [file join [file dirname [info script]] padding.tcl]

# Reserve track capacity by layer
# met1 carries the rails and the cells' own pins, and met2 most pin access, so the global
# router gets less of them than of met3 and met4. The placer never reads these figures,
# since they are set only here.
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15
