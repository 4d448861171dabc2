# Global route layer capacity

# Keep more of M2 and M3 free for pin access and vias. Four fifths of the violations after the first
# detailed-route iteration of run a2 were on these two layers, while M5 to M7 carried under a fifth of their tracks.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
