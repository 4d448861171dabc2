# Global route preparation

# Leave a quarter of the tracks on every layer to the detailed router
# Run a2 used all of them, and its first detailed route iteration left 89,440 violations, 81% of them on M2 and M3.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M2-M7
