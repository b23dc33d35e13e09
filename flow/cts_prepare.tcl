# ============================================================================
# cts_prepare.tcl
# Clock wire estimate and macro clock pins before CTS
# ============================================================================

# The platform estimates every clock wire at 51 ohm/um. The tree is routed
# from M4 up and mostly on M5, which has 19, so the builder would overbuffer.
set_wire_rc -clock -layer M5

source $::env(FLOW_ROOT)/flow/padding.tcl

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, balanced apart from the
# flops. Their clock pins are taken off the net here and joined to the
# register tree once it is built.
set ::macro_clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
    set source_net([[$bterm getNet] getName]) [get_name $clock]
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [[$iterm getNet] getName]
    if {![info exists source_net($net)]} {
      error "cts_prepare: [get_full_name $pin] is on $net, which no clock source drives"
    }
    lappend ::macro_clock_pins [list $source_net($net) [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}

puts "cts_prepare: [llength $::macro_clock_pins] macro clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Clock gates split by location (trial; off unless CTS_GATE_SPLIT is set)
# ----------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/gate_split.tcl
