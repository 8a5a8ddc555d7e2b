# ROUTING LAYERS
# Signals stay on met1 to met4 and the clock on met3 and met4.
# Global routing keeps a fifth of the met1 and met2 tracks for the detailed router's pin access,
# the kit flow's usual share, and a tenth of met3 and met4, which carry no cell pins. An earlier
# setting kept 45% of met1 and 35% of met2; on the revision 3 outline the zones stand at 56% or
# less, and that setting turned the channels' overflow into routes across the macros
# (runs/floorplan_r3.rst, trial c3: 16,430 gcell edges against 2,263 with this setting).
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
