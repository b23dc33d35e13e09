# ============================================================================
# eco.tcl
# Timing ECO on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_in.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_ROOT)/flow/stage_report.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------

# One extraction serves both corners, as read_spef binds a file to one
# corner only
proc extract_both_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# A round may instead read the sign-off's own parasitics, one file per
# corner (ECO_SPEF_SLOW and ECO_SPEF_FAST), so that it repairs what the
# sign-off's timing sees at maximum and minimum RC.
proc read_corner_spefs {} {
  foreach corner {slow fast} {
    set file $::env(ECO_SPEF_[string toupper $corner])
    if {![file readable $file]} {
      error "eco: cannot read the $corner parasitics $file"
    }
    read_spef -corner $corner $file
  }
}
set signoff_spef [expr {[info exists ::env(ECO_SPEF_SLOW)] && $::env(ECO_SPEF_SLOW) ne ""}]

# The resizer re-estimates a net that it changes from placement, with the
# wire RC fitted to the extraction (flow/grt_layers.tcl), so that source is
# set first; the extracted or sign-off parasitics read after it time every
# net that the repair leaves alone.
source $::env(FLOW_ROOT)/flow/grt_layers.tcl
estimate_parasitics -placement
if {$signoff_spef} {
  read_corner_spefs
} else {
  extract_both_corners $::env(RESULTS_DIR)/5_4_eco_before.spef
}
stage_report "routed, before the ECO"

# ----------------------------------------------------------------------------
# Threshold-voltage swaps
# ----------------------------------------------------------------------------

# Swaps between a cell's flavours move nothing and change no wire, so they
# come first (flow/eco_swap.tcl). Run 11's routed layout missed hold by
# 0.373 ps on one scan hop whose launching flop was LVT, and its ECO then
# buffered the hop and could not route the result in the time it had.
source $::env(FLOW_ROOT)/flow/eco_swap.tcl
set swap_margins [dict create max 2.0 min 1.5]
set swaps [eco_swap::run $swap_margins 200 $::env(REPORTS_DIR)/5_4_eco_swaps.txt]
puts "eco: $swaps threshold-voltage swaps"
if {$swaps} {
  stage_report "routed, after the swaps"
}

# The main route's markers, from its report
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
proc marker_count {report} {
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}
set marker_report $::env(RESULTS_DIR)/5_4_eco_in_drc.rpt
if {![file readable $marker_report]} {
  error "eco: cannot read the main route's markers $marker_report"
}
set main_markers [marker_count $marker_report]
puts "eco: the main route left $main_markers markers"

# ----------------------------------------------------------------------------
# Clock sinks over the slew limit
# ----------------------------------------------------------------------------

# The tree builder can hang a few flops of an entry on a leaf buffer across
# the entry while a sibling leaf of the same gate stands beside them. Run
# 29's routed layout had two such flops 44 um from their buffer, with a
# clock slew of 61.8 ps at TT against the limit of 60 ps, and a sibling leaf
# 11 um away. A sink whose slew at SS passes the limit moves to the nearest
# sibling leaf, at the same depth of the tree, if that stands at most half as
# far. Run 29's SS slew was at least 1.07 times its TT slew at every clock pin.
set clock_slew_limit 60.0
proc manhattan {inst_a inst_b} {
  lassign [$inst_a getLocation] xa ya
  lassign [$inst_b getLocation] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}
set sink_moves {}
set dbu [$block getDbUnitsPerMicron]
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew <= $clock_slew_limit} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set sink [$iterm getInst]
  set leaf_net [$iterm getNet]
  set leaf ""
  foreach other [$leaf_net getITerms] {
    if {[$other isOutputSignal]} {
      set leaf [$other getInst]
    }
  }
  set best ""
  if {$leaf ne "" && [string match BUF* [[$leaf getMaster] getName]]} {
    set parent [[$leaf findITerm A] getNet]
    set own [manhattan $sink $leaf]
    set best_distance [expr {$own / 2}]
    foreach other [$parent getITerms] {
      set sibling [$other getInst]
      if {[$other isInputSignal] && $sibling ne $leaf
          && [string match BUF* [[$sibling getMaster] getName]]
          && [manhattan $sink $sibling] <= $best_distance} {
        set best $sibling
        set best_distance [manhattan $sink $sibling]
      }
    }
  }
  if {$best eq ""} {
    puts [format "eco: clock slew %.1f ps at %s, no sibling leaf near it" $slew [get_full_name $pin]]
    continue
  }
  set target [[$best findITerm Y] getNet]
  lappend sink_moves [list $iterm $target]
  puts [format "eco: clock slew %.1f ps at %s, %.1f um from %s; moves to %s, %.1f um away" \
    $slew [get_full_name $pin] [expr {double($own) / $dbu}] [$leaf getName] \
    [$best getName] [expr {double($best_distance) / $dbu}]]
}
puts "eco: [llength $sink_moves] clock sinks to move"

set setup_wns [sta::worst_slack -max]
set hold_wns  [sta::worst_slack -min]
set timing_met [expr {$setup_wns >= 0 && $hold_wns >= 0}]
if {$timing_met && $main_markers == 0 && ![llength $sink_moves]} {
  puts "eco: setup and hold met after $swaps swaps and no marker: no cell moves and no net is routed again"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit 0
}


# ----------------------------------------------------------------------------
# Global-route guides set aside
# ----------------------------------------------------------------------------

# The detailed router keeps a net's wires only inside the net's guides. With
# every guide cleared it took each net again and reported about 1.4 million
# markers by 30% of its first iteration (runs 09 and 10); the same database
# read with its guides had 583 there. The resizer's estimates stop on the
# guides (GRT-0703, run 10), so they are kept aside during the repair and
# given back to each net that keeps its wires.
set kept_guides [dict create]
set guide_count 0
foreach net [$block getNets] {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  if {[llength $guides]} {
    dict set kept_guides [$net getName] $guides
    incr guide_count [llength $guides]
  }
  $net clearGuides
}
puts "eco: $guide_count guides of [dict size $kept_guides] nets kept aside"

# ----------------------------------------------------------------------------
# Pins of every net before the repair
# ----------------------------------------------------------------------------


proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@$x,$y,[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set before([$net getName]) [net_pins $net]
}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

foreach move $sink_moves {
  lassign $move iterm target
  $iterm disconnect
  $iterm connect $target
}

# The repair estimates what it changes from placement, and the extracted or
# sign-off parasitics time the rest. It is left out where only clock sinks
# moved.
remove_fillers
if {!$timing_met || $main_markers > 0} {
  repair_design
  # A few ps of margin cover the routes of the changed nets
  repair_timing -setup -setup_margin 5 -sequence "unbuffer,sizeup,swap,buffer"
  repair_timing -hold -hold_margin 3

  # Only new and resized cells move in legalisation
  source $::env(FLOW_ROOT)/flow/padding.tcl
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists master_before($name)]
        && $master_before($name) eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Wires of a net whose pins changed or moved are removed, so that the
# router takes the net again from the new global route. So are the wires of
# each net that the main route left in a marker.

set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![info exists before($name)] || $before($name) ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
set marked 0
foreach name [marker_nets $marker_report] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: marker net $name is not in the database"
  }
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr marked
  }
}
puts "eco: $changed changed nets and $marked nets of markers to route again"

# ----------------------------------------------------------------------------
# Pins without an access point
# ----------------------------------------------------------------------------

# A routed net with a pin that has no access point beside the new and
# resized cells stopped run 10's ECO route at 70% of its first iteration
# (DRT-1231 on u_accuracy.used_count[309]/SE, a net that the repair had not
# touched). Pin access is found first, and each routed net with such a pin
# loses its wires and is routed again with the changed nets.
pin_access
set no_access {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock] && ![llength [$iterm getPrefAccessPoints]]} {
      lappend no_access $net
      puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] of [$net getName] has no access point"
      break
    }
  }
}
foreach net $no_access {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: [llength $no_access] routed nets with a pin without access point to route again"

# The global router routes the nets without wires alone, with the layers
# and capacities of the main global route. Every net that kept its wires
# then gets its guides back.
global_connect
source $::env(FASTROUTE_TCL)
source $::env(FLOW_ROOT)/flow/grt_layers.tcl
# Global route of the nets without wires, then the kept guides back on
# every net that still has its wires
proc eco_global_route {block kept_guides} {
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)

  set restored 0
  set rect [odb::Rect]
  dict for {name guides} $kept_guides {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [llength [$net getGuides]]} {
      continue
    }
    foreach entry $guides {
      lassign $entry layer via_layer x0 y0 x1 y1 congested jumper on_term
      $rect init $x0 $y0 $x1 $y1
      set guide [odb::dbGuide_create $net $layer $via_layer $rect $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $on_term
    }
    incr restored
  }
  set unguided {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]
        && [$net getWire] ne "NULL" && ![llength [$net getGuides]]} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided]} {
    error "eco: [llength $unguided] routed nets without guides, such as [lrange $unguided 0 4]"
  }
  puts "eco: guides given back to $restored nets"
}
eco_global_route $block $kept_guides

# ----------------------------------------------------------------------------
# Routing, fill and timing of the result
# ----------------------------------------------------------------------------

# The router can still stop on a pin of an untouched net that has no
# access point (DRT-1231). Its messages are kept in a file, and each net
# that it names loses its wires and is routed again, twice at most.
# The ECO must end with no marker, and after its first pass the router only
# works where markers are, so it may take twelve iterations where the main
# route takes six.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_preroute.odb
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set route_log  $::env(REPORTS_DIR)/5_4_eco_route.log
for {set attempt 1} {1} {incr attempt} {
  utl::teeFileBegin $route_log
  set failed [catch {
    detailed_route -output_drc $drc_report -verbose 1 \
      -droute_end_iter 12
  } message]
  utl::teeFileEnd
  if {!$failed} {
    break
  }
  set file [open $route_log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
  close $file
  if {$attempt == 3 || ![llength $pins]} {
    error "eco: detailed route stopped: $message"
  }
  foreach {match pin_name} $pins {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: no pin $pin_name in the database"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: $pin_name has no access point, [$net getName] is routed again"
  }
  eco_global_route $block $kept_guides
}
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}
set markers [llength [marker_nets $drc_report]]
set violations [marker_count $drc_report]
if {$violations > 0} {
  error "eco: $violations markers left after the detailed route, on $markers nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

extract_both_corners $::env(RESULTS_DIR)/5_4_eco_after.spef
stage_report "routed, after the ECO"
