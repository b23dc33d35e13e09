# ============================================================================
# cts.tcl
# Macro clocks on the register tree, then timing repair
# ============================================================================

source $::env(FLOW_ROOT)/flow/stage_report.tcl

# ----------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ----------------------------------------------------------------------------

# Each macro gets a clock buffer of its own beside its clock pin, fed from
# the nearest net that feeds leaf buffers, so that it is clocked with the
# flops around it. A macro clock pin loads about 25 fF, and two of them on
# one leaf net made that leaf 30 ps later than the rest. A leaf is taken
# only if buffers and inverters alone lead back to the port, because a macro
# clock behind a clock gate would stop with the gate's enable.
proc ungated_clock_net {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      return 0
    }
  }
  return [expr {[$net getBTermCount] > 0}]
}

set block [ord::get_db_block]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set feeds($clock_name) {}
  array unset seen
  array unset fed
  foreach pin [all_registers -clock $clock -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [info exists seen([$net getName])]} {
      continue
    }
    set seen([$net getName]) 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![ungated_clock_net $net]} {
      continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    set parent_driver [$parent getFirstOutput]
    if {$parent_driver ne "NULL" && ![info exists fed([$parent getName])]} {
      set fed([$parent getName]) 1
      lappend feeds($clock_name) [list $parent {*}[$parent_driver getAvgXY]]
    }
  }
}

set macro_pins [dict create]
foreach record $::macro_clock_pins {
  lassign $record clock_name inst_name pin_name
  dict lappend macro_pins [list $clock_name $inst_name] $pin_name
}

set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set index 0
dict for {key pin_names} $macro_pins {
  lassign $key clock_name inst_name
  set macro [$block findInst $inst_name]
  lassign [[$macro findITerm [lindex $pin_names 0]] getAvgXY] found x y

  set parent ""
  set best Inf
  foreach feed $feeds($clock_name) {
    lassign $feed net found feed_x feed_y
    set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set parent $net
    }
  }
  if {$parent eq ""} {
    error "cts: no ungated clock net of $clock_name near $inst_name"
  }

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$macro findITerm $pin_name] connect $net
  }
  puts [format "cts: %s (%s) on clkbuf_macro_%d, fed from %s %.1f um away" $inst_name [join $pin_names " "] $index [$parent getName] [ord::dbu_to_microns $best]]
  incr index
}

# A macro's own clock gate takes the buffer's place. It is placed at the
# macro clock pin and sized up from the RTL's ICGx1, which would give the
# 25 fF pin a slew of about 130 ps, and it is fed like the buffer.
set gate_master [[ord::get_db] findMaster $::env(CTS_MACRO_GATE)]
foreach record $::macro_clock_gates {
  lassign $record clock_name gate_name inst_name pin_name
  set gate [$block findInst $gate_name]
  set macro [$block findInst $inst_name]
  lassign [[$macro findITerm $pin_name] getAvgXY] found x y

  set parent ""
  set best Inf
  foreach feed $feeds($clock_name) {
    lassign $feed net found feed_x feed_y
    set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set parent $net
    }
  }
  if {$parent eq ""} {
    error "cts: no ungated clock net of $clock_name near $inst_name"
  }

  $gate swapMaster $gate_master
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $parent
  puts [format "cts: %s (%s) behind %s, fed from %s %.1f um away" $inst_name $pin_name $gate_name [$parent getName] [ord::dbu_to_microns $best]]
}
detailed_placement

# ----------------------------------------------------------------------------
# Scan chains in clock leaf order
# ----------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/scan_restitch.tcl

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the SDC is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# Clock gates as leaves (trial; off unless CTS_GATE_LEAF is set)
source $::env(FLOW_ROOT)/flow/gate_leaf.tcl
if {[info exists ::env(CTS_GATE_LEAF)] && $::env(CTS_GATE_LEAF) ne "" && $::env(CTS_GATE_LEAF) != 0} {
  detailed_placement
  estimate_parasitics -placement
}
set cells_before [stage_report "clock tree, before repair"]

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement
global_connect

set cells_after [stage_report "clock tree, after repair"]
puts "cts: repair added [expr {$cells_after - $cells_before}] cells"
