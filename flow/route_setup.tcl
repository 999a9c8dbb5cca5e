source flow/padding.tcl

# ROUTING RESOURCES
# Lower layers keep room for pin access, since the cells' pins and rails
# crowd met1 and met2. met3 and met4 carry the buses through the channels
# beside the macros, and the tree's wires on the free tracks.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15
