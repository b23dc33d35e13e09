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
# register tree once it is built. A macro clock behind its own clock gate
# keeps the gate, and the gate's clock pin is taken off instead.
set ::macro_clock_pins {}
set ::macro_clock_gates {}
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
    if {[info exists source_net($net)]} {
      lappend ::macro_clock_pins [list $source_net($net) [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
      continue
    }

    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "cts_prepare: [get_full_name $pin] is on $net, which neither a clock source nor a clock gate drives"
    }
    set gate [$driver getInst]
    set gate_clock [$gate findITerm CLK]
    set gate_net [[$gate_clock getNet] getName]
    if {![info exists source_net($gate_net)] || [[$iterm getNet] getITermCount] != 2} {
      error "cts_prepare: clock gate [$gate getName] of [get_full_name $pin] is not a macro's own gate on a clock source"
    }
    lappend ::macro_clock_gates [list $source_net($gate_net) [$gate getName] [$inst getName] [[$iterm getMTerm] getName]]
    $gate_clock disconnect
  }
}

puts "cts_prepare: [llength $::macro_clock_pins] macro clock pins and [llength $::macro_clock_gates] macro clock gates taken off the tree"

# ----------------------------------------------------------------------------
# Clock gates split by location (trial; off unless CTS_GATE_SPLIT is set)
# ----------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/gate_split.tcl
