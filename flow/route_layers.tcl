# LAYERS
# Signals stay on M2 to M7. The clock leaves M2 and M3 to the signals below its
# leaf pins.
set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7

# CAPACITY
# Pin access to the cells' M1 pins fills M2, and the detailed router's M2 end of
# line rules were most of its work at a flat 0.25, so global routing keeps half
# of M2 free and moves long wires up.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2
