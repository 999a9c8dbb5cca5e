source flow/padding.tcl

# ROUTING RESOURCES
# The cells' pins and rails crowd met1 and met2. With 0.45 and 0.35 there, the
# global router left met3 and met4 at 16% and 14% of their tracks and the
# detailed router began from 7,600 shorts on met1, so less of met1 and met2 is
# offered to the global router and the long nets move up.
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15

# CLOCK LAYERS
# The scripted trees give core_clk about 3,200 nets, most of them short leaf
# nets. Held to met3 and met4, as the platform holds clock nets, they left 62
# overflows there beside the west macro column (GRT-0116), so clock nets may
# use met2 as well.
set_routing_layers -clock met2-met4

# SRAM INPUT DRIVERS
# The drivers beside the SRAM inputs are kept through placement and the tree
# step, so that repair does not take them out. The router's repair refuses to
# buffer a net whose loads are kept (RSZ-3006), so they are released here.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_sram_*_driver [$inst getName]]} { $inst setDoNotTouch 0 }
}
