# ROUTING LAYERS
# Signals stay on met1 to met4 and the clock on met3 and met4. met1 and met2 carry the cells' pin
# access, so global routing leaves more of their tracks to the detailed router.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
