# LAYER ADJUSTMENTS
# At a flat 0.25 the placed design used 37% of M2, 36% of M3, 21% of M4 and little above.
# M2 and M3 also carry the pin access of the dense register channels, so global routing
# leaves them more room and pushes long nets up to M4 to M7.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.15
