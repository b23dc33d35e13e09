# ============================================================================
# eco_route.tcl
# Detailed routing of the nets that an ECO changed, with every other wire held
# ============================================================================
#
# Read from a routed database, the detailed router takes every net again,
# and its routed wires too: on the full layout it reported 1,387,410
# markers by 30% of its first iteration (run 09). So each net that keeps
# its wires is held for the time of the route: it is made special, so that
# the router does not route it, and its wires are copied as routing
# obstructions, which the router keeps clear of. The router then routes
# only the regular nets that have no wires.
#
# Copied as special wires instead, the held wires gave 2,298,973 markers by
# 60% of the first iteration on run 10, at 39.7 GB, and the markers that
# its log shows name one held net alone, on rectangles of 18 to 36 nm: the
# router checks each special rectangle against the others of its net.
# Obstructions are fixed shapes, and the router is not expected to check
# one fixed shape against another.
#
# Three more things of the router shape the steps (seen on a small routed
# block first):
# - it reads the guides of special nets too and stops on them (DRT-0218), so
#   a held net loses its global-route guides, which nothing later reads;
# - its own pin access leaves the pins of special nets without an access
#   point and then crashes writing them (signal 11 in
#   dbITerm::setAccessPoint), so pin access runs first, with every net
#   regular, and the route itself skips it (-no_pin_access);
# - it rewrites the wiring of every net it read, special nets included, and
#   drops their regular wires, so each held net's wire is detached for the
#   time of the route and attached again afterwards, in place of what the
#   router wrote.

# Names of the nets in a detailed-route marker report
proc marker_nets {report} {
  set names {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*srcs:} $line]} {
      foreach src [lrange [regexp -all -inline {\S+} $line] 1 end] {
        if {[string match net:* $src]} {
          lappend names [string range $src 4 end]
        }
      }
    }
  }
  close $file
  return [lsort -unique $names]
}

# Copies the routed wires of a net as routing obstructions, one for each
# wire rectangle and one for each layer rectangle of each via; returns the
# number of wire shapes and vias. The obstructions are kept in
# ::eco_obstructions.
proc eco_hold_net {net itr path pshape} {
  set block [$net getBlock]
  set count 0
  $itr begin [$net getWire]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {$via eq "NULL"} {
          error "eco_route: a via of [$net getName] has no via definition"
        }
        set point [$pshape cget -point]
        set x [$point getX]
        set y [$point getY]
        foreach box [$via getBoxes] {
          lappend ::eco_obstructions [odb::dbObstruction_create $block [$box getTechLayer] \
            [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        lappend ::eco_obstructions [odb::dbObstruction_create $block [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      incr count
    }
  }
  return $count
}

proc eco_signal_net {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

proc eco_pin_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# Routes the signal nets that have no wires, with every routed signal net
# held. pin_args go to pin_access, route_args to detailed_route. Fails if a
# net is left without wires afterwards or a held net's wire changed.
proc eco_route {pin_args route_args} {
  set block [ord::get_db_block]
  set itr    [odb::new_dbWirePathItr]
  set path   [odb::new_dbWirePath]
  set pshape [odb::new_dbWirePathShape]

  pin_access {*}$pin_args

  set ::eco_held {}
  set ::eco_obstructions {}
  set to_route 0
  set shapes 0
  foreach net [$block getNets] {
    if {![eco_signal_net $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[eco_pin_count $net] > 1} {
        incr to_route
      }
      continue
    }
    set count [eco_hold_net $net $itr $path $pshape]
    incr shapes $count
    $net clearGuides
    $wire detach
    $net setSpecial
    lappend ::eco_held [list $net $wire $count]
  }
  puts "eco_route: [llength $::eco_held] nets held ($shapes shapes, [llength $::eco_obstructions] obstructions), $to_route nets to route"

  detailed_route -no_pin_access {*}$route_args

  # The obstructions go, and the held nets are regular again, each with its
  # own wire
  foreach obstruction $::eco_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set ::eco_obstructions {}
  foreach entry $::eco_held {
    lassign $entry net wire count
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
  }
  # Each held net has as many shapes as before the route
  foreach entry $::eco_held {
    lassign $entry net wire count
    set now [eco_hold_count $net $itr $path $pshape]
    if {$now != $count} {
      error "eco_route: held net [$net getName] had $count shapes and has $now"
    }
  }
  set unrouted {}
  foreach net [$block getNets] {
    if {[eco_signal_net $net] && [$net getWire] eq "NULL" && [eco_pin_count $net] > 1} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted] > 0} {
    error "eco_route: [llength $unrouted] nets without wires after routing: [lrange $unrouted 0 9]"
  }
  puts "eco_route: routed, [llength $::eco_held] held nets restored"
}

proc eco_hold_count {net itr path pshape} {
  set count 0
  $itr begin [$net getWire]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $pshape]} {
      incr count
    }
  }
  return $count
}
