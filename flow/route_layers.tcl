# LAYERS
# Signals stay on M2 to M7. The clock leaves M2 and M3 to the signals below its
# leaf pins. Global placement reads the stock capacity set here.
set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
