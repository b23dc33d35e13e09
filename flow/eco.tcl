# ============================================================================
# eco.tcl
# Timing ECO on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_in.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_ROOT)/flow/stage_report.tcl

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

# The resizer re-estimates a net that it changes from placement, so that
# source is set first; the extracted or sign-off parasitics read after it
# time every net that the repair leaves alone.
estimate_parasitics -placement
if {$signoff_spef} {
  read_corner_spefs
} else {
  extract_both_corners $::env(RESULTS_DIR)/5_4_eco_before.spef
}
stage_report "routed, before the ECO"

set setup_wns [sta::worst_slack -max]
set hold_wns  [sta::worst_slack -min]
if {$setup_wns >= 0 && $hold_wns >= 0} {
  puts "eco: setup and hold met on the routed wires, nothing to change"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit 0
}

# ----------------------------------------------------------------------------
# Pins of every net before the repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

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

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The routed database keeps the global route's guides. With them loaded the
# first resized cell crashed the global router's database callback (signal
# 11 in addDirtyNet, run 09); under an incremental global route the
# resizer took estimates of changed nets from those guides and stopped
# (RSZ-0074 in run 09, GRT-0703 in run 10). The guides are cleared, so the
# repair estimates what it changes from placement and the extracted or
# sign-off parasitics time the rest. A held net needs no guide, since
# flow/eco_route.tcl routes only the nets without wires.
remove_fillers
foreach net [$block getNets] {
  $net clearGuides
}
repair_design
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin 3
detailed_placement
check_placement -verbose

# Wires of a net whose pins changed or moved are removed, so that the
# router takes the net again from the new global route. So are the wires of
# each net that the main route left in a marker, so that it gets another
# route among nets that are now fixed (marker_nets, flow/eco_route.tcl).
source $::env(FLOW_ROOT)/flow/eco_route.tcl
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
set marker_report $::env(RESULTS_DIR)/5_4_eco_in_drc.rpt
if {![file readable $marker_report]} {
  error "eco: cannot read the main route's markers $marker_report"
}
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
# The global router routes the nets without wires alone, with the layers
# and capacities of the main global route
global_connect
source $::env(FASTROUTE_TCL)
source $::env(FLOW_ROOT)/flow/grt_layers.tcl
global_route {*}$::env(GLOBAL_ROUTE_ARGS)

# ----------------------------------------------------------------------------
# Routing, fill and timing of the result
# ----------------------------------------------------------------------------

# Only the nets without wires are routed; every other net is held
# (flow/eco_route.tcl). Bounded as the main route is: the markers between
# stacked banks stay in every iteration.
eco_route {} [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

extract_both_corners $::env(RESULTS_DIR)/5_4_eco_after.spef
stage_report "routed, after the ECO"
