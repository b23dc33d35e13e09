# ============================================================================
# grt_layers.tcl
# Global-route capacity by layer
# ============================================================================

# Run 08 routed globally with 52% of M2 and M3 used and under 22% of M5 to
# M7, and detailed routing of the lanes then met 51,015 violations after
# its first pass. Cutting the low layers' capacity most moves wires up,
# out of the layers that the cells' pins crowd.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
