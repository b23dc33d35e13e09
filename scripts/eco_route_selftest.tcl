# ============================================================================
# eco_route_selftest.tcl
# Checks of flow/eco_route.tcl on a routed database, with the router stubbed
# ============================================================================
#
# Run by the flow's 'run' target on a variant that holds 5_4_eco_in.odb and
# 5_4_eco_in_drc.rpt (make eco-selftest). Three cases:
#  1. nothing to route: every routed net is held and restored, and the
#     restored wires have their shape counts;
#  2. the nets of the route's markers (or, if it has none, the first 16
#     routed signal nets) lose their wires and the stubbed router routes
#     nothing: eco_route must fail on the unrouted nets;
#  3. the stubbed router appends one held wire to another: eco_route must
#     fail on the shape count, which it checks before the unrouted nets.
# Prints 'eco_route_selftest: PASS' only if all three went as stated.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_in.odb 5_route.sdc
source $::env(FLOW_ROOT)/flow/eco_route.tcl
set block [ord::get_db_block]
remove_fillers

rename pin_access real_pin_access
proc pin_access {args} {}
rename detailed_route real_detailed_route
proc detailed_route {args} {
  if {$::stub_mode eq "damage"} {
    # One held wire gets the shapes of another, as a router that wrote into
    # it would leave it
    set first  [lindex [lindex $::eco_held 0] 1]
    set second [lindex [lindex $::eco_held 1] 1]
    $first append $second
  }
}

set failures 0

# Case 1
set ::stub_mode none
if {[catch {eco_route {} {}} err]} {
  puts "case 1 FAILED: $err"
  incr failures
} else {
  puts "case 1 passed"
}

# Case 2
set names [marker_nets $::env(RESULTS_DIR)/5_4_eco_in_drc.rpt]
puts "marker nets: [llength $names]"
set destroyed 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "case 2 FAILED: marker net $name not found"
    incr failures
    continue
  }
  if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
# A route without markers gives no marker net: the first 16 routed signal
# nets lose their wires instead
if {$destroyed == 0} {
  foreach net [$block getNets] {
    if {$destroyed >= 16} {
      break
    }
    if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
}
if {$destroyed == 0} {
  puts "case 2 FAILED: no net had wires"
  incr failures
} elseif {[catch {eco_route {} {}} err] && [string match "*nets without wires*" $err]} {
  puts "case 2 passed ($destroyed nets): $err"
} else {
  puts "case 2 FAILED: eco_route did not fail on $destroyed unrouted nets"
  incr failures
}

# Case 3, on what case 2 left: the held nets restored, the marker nets
# without wires. The shape counts are checked before the unrouted nets.
set ::stub_mode damage
if {[catch {eco_route {} {}} err] && [string match "*had * shapes and has *" $err]} {
  puts "case 3 passed: $err"
} else {
  puts "case 3 FAILED: eco_route did not fail on a changed held wire"
  incr failures
}

if {$failures == 0} {
  puts "eco_route_selftest: PASS"
} else {
  puts "eco_route_selftest: FAIL ($failures)"
  exit 1
}
