# Clock nets on M5 and M6, lower layers derated more (PRE_GLOBAL_ROUTE_TCL)
# M2 and M3 carry the pin access, and at the platform's uniform 0.25 they took
# 52% and 70% of their tracks while M4, M6 and M7 stayed near 30%. Detailed
# routing then needed four hours to clear their spacing violations. Set here
# rather than at the floorplan, so that placement does not inflate cells.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M6
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
