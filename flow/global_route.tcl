# Metal2 and Metal3 carry the pin access, so global routing leaves most of
# their tracks to the detailed router.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Repair at this stage holds every net to 1.0 ns of slew, not the kit's
# 2.5 ns. A slow edge through one more gate reached an SRAM data pin at
# 0.70 ns against its 0.60 ns, and repair only weighs the pin's own net.
set_max_transition 1.0 [current_design]
