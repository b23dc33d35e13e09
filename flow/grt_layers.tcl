# ============================================================================
# grt_layers.tcl
# Global-route capacity, wire RC and repair margins
# ============================================================================

source $::env(FLOW_ROOT)/flow/padding.tcl

# ----------------------------------------------------------------------------
# Layer capacity
# ----------------------------------------------------------------------------

# Run 08 routed globally with 52% of M2 and M3 used and under 22% of M5 to
# M7, and detailed routing of the lanes then met 51,015 violations after
# its first pass. Cutting the low layers' capacity most moves wires up,
# out of the layers that the cells' pins crowd.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15

# ----------------------------------------------------------------------------
# Wire RC, kohm/um and fF/um
# ----------------------------------------------------------------------------

# Fitted to the sign-off extraction of run 10 over the routed length of each
# layer, cut resistance taken out (scripts/grt_correlation.tcl). The
# platform's M2 resistance is 47% above the extraction's and its M4
# capacitance 12% below, and with its figures the estimate read the 100
# worst routed endpoints 15.5 ps optimistic on average, with these 7.3 ps.
#
#   Layer   Platform ohm/um  fF/um    Extracted ohm/um  fF/um
#   M2      46.2             0.185    31.5              0.174
#   M3      36.3             0.154    32.2              0.169
#   M4      20.3             0.189    18.4              0.216
#   M5      19.3             0.172    19.1              0.175
#   M6      11.9             0.176    12.0              0.180
#   M7      12.5             0.147    12.6              0.143
set_layer_rc -layer M2 -resistance 3.15E-02 -capacitance 1.74E-01
set_layer_rc -layer M3 -resistance 3.22E-02 -capacitance 1.69E-01
set_layer_rc -layer M4 -resistance 1.84E-02 -capacitance 2.16E-01
set_layer_rc -layer M5 -resistance 1.91E-02 -capacitance 1.75E-01
set_layer_rc -layer M6 -resistance 1.20E-02 -capacitance 1.80E-01
set_layer_rc -layer M7 -resistance 1.26E-02 -capacitance 1.43E-01

# Extracted mean over every layer, for any net that the stage estimates
# from placement
set_wire_rc -signal -resistance 2.25E-02 -capacitance 1.86E-01
set_wire_rc -clock  -resistance 2.45E-02 -capacitance 1.71E-01

# ----------------------------------------------------------------------------
# Repair margins
# ----------------------------------------------------------------------------

# Read by the repair after global routing, and by no earlier stage. With the
# RC above, the 100 worst routed endpoints of run 10 came out 7.3 ps below
# the estimate on average (sigma 3.5 ps, worst 16.6 ps). The legalisation
# and rerouting after the repair take 2 to 5 ps more (run 10 repaired to
# 0.2 ps and reported -4.4 ps, a margin of 15 ps ended at 9.6 ps), so setup
# is repaired to 22 ps.
set ::env(SETUP_SLACK_MARGIN) 22

# The scan-enable leaves in lane 1 routed up to 1.35 times the slew that the
# estimate gave them (254 ps estimated, 343 ps routed), so slew is repaired
# to 74% of the limit, 237 ps against the Liberty's 320 ps.
set ::env(SLEW_MARGIN) 26
