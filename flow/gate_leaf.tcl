# ============================================================================
# gate_leaf.tcl
# Clock gates as leaves of the built tree (trial of run 25)
# ============================================================================

# The tree builder gives every gated net a root buffer and an H-tree of its
# own, two levels of BUFx12 even below a gate of 16 flops, and balances the
# gate's clock pin early by that subtree. Here, with CTS_GATE_LEAF set, the
# subtree below each gate is taken out, the gate drives its flops directly
# and is sized for them, and buffers are put in front of its clock pin
# until its flops' mean arrival at SS is back where the built tree had it.
# The delay moves from below the gate to above it, so the gate's clock pin
# leads its flops by the gate's own delay. A gate whose subtree holds an
# inverter that drives anything is left as it is. Needs propagated clocks
# and parasitics, as cts.tcl has them when it sources this.

proc gate_leaf_walk {net sinks_var buffers_var} {
  upvar $sinks_var sinks $buffers_var buffers
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set output [$inst findITerm Y]
      set next [$output getNet]
      if {[regexp {^INV} $master]} {
        # The builder's dummy loads drive nothing
        if {$next ne "NULL" && [llength [$next getITerms]] > 1} {
          return 0
        }
        lappend buffers $inst
        continue
      }
      lappend buffers $inst
      if {$next ne "NULL" && ![gate_leaf_walk $next sinks buffers]} {
        return 0
      }
      continue
    }
    lappend sinks $iterm
  }
  return 1
}

proc gate_leaf_mean {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

if {[info exists ::env(CTS_GATE_LEAF)] && $::env(CTS_GATE_LEAF) ne "" && $::env(CTS_GATE_LEAF) != 0} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set flavor [lindex [split [lindex $::env(CTS_BUF_LIST) 0] _] end]
  set delay_master [$db findMaster BUFx4_ASAP7_75t_$flavor]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set changed 0
  set done {}
  set removed 0
  set inserted 0
  set number 0
  foreach gate $gates {
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
      continue
    }
    set sinks {}
    set buffers {}
    if {![gate_leaf_walk $gclk sinks buffers] || ![llength $buffers]} {
      continue
    }
    set target [gate_leaf_mean $sinks]
    if {$target eq ""} {
      continue
    }
    # The subtree out, the flops on the gate's own net
    foreach sink $sinks {
      $sink disconnect
      $sink connect $gclk
    }
    foreach buffer $buffers {
      set net [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      if {$net ne "NULL" && $net ne $gclk && [llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    incr removed [llength $buffers]
    # The gate sized for its flops, in the tree's flavour
    set size [expr {[llength $sinks] <= 8 ? "x2" : [llength $sinks] <= 16 ? "x3" : "x4"}]
    $gate swapMaster [$db findMaster ICG${size}_ASAP7_75t_$flavor]
    lappend done [list $gate $sinks $target]
    incr changed
  }
  # Buffers in front of each gate's clock pin, a round at a time, until its
  # flops are back within 6 ps of where the built tree had them
  estimate_parasitics -placement
  for {set round 0} {$round < 8} {incr round} {
    set late 0
    foreach record $done {
      lassign $record gate sinks target
      set mean [gate_leaf_mean $sinks]
      if {$mean eq "" || $mean >= $target - 6.0} {
        continue
      }
      lassign [$gate getLocation] x y
      set clock_pin [$gate findITerm CLK]
      set feed [$clock_pin getNet]
      set buffer [odb::dbInst_create $block $delay_master gate_leaf_buf_$number]
      set net [odb::dbNet_create $block gate_leaf_net_$number]
      incr number
      $net setSigType CLOCK
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $clock_pin disconnect
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $clock_pin connect $net
      incr inserted
      incr late
    }
    puts "gate_leaf: round $round, $late gates given a buffer"
    if {!$late} {
      break
    }
    estimate_parasitics -placement
  }
  puts "gate_leaf: $changed of [llength $gates] clock gates now drive their flops, $removed subtree cells removed, $inserted buffers in front of gates"
}
