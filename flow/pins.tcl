# ============================================================================
# pins.tcl
# Pin sides and ranges by interface
# ============================================================================

source $::env(FLOW_ROOT)/flow/setup.tcl

set core [fp::core_box]
set die  [fp::die_box]

# The clock enters at the north centre, the mesh links north over the band,
# each command link south under its lane, and the register port and scan
# along the whole west edge.
foreach {patterns edge span} $fp::pin_sides {
  set interval [fp::pin_span $span $core $die]
  if {[llength $interval]} {
    set region [format "%s:%.3f-%.3f" $edge {*}$interval]
  } else {
    set region "$edge:*"
  }
  set_io_pin_constraint -pin_names [get_ports $patterns] -region $region
}
