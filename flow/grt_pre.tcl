# LAYER ADJUSTMENTS
# The M6 straps already take their tracks out of the global router's capacity, so the platform's reserve of a
# quarter on every layer counts them twice there. M6 keeps a reserve of a tenth.
set_global_routing_layer_adjustment M6 0.10
