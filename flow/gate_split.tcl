# ============================================================================
# gate_split.tcl
# Clock gates split by location before the tree (trial of run 25)
# ============================================================================

# Synthesis gives each enable one clock gate, which clocks up to 84 flops
# over up to 80 um. The tree builder then puts a subtree of leaf buffers
# below the gate and balances it, so that the gate's clock pin leads its
# flops by that subtree, up to 110.8 ps on run 23 against the plan's 40 ps.
# Here each gate with more than CTS_GATE_SPLIT flops is copied, its flops
# are split into compact groups of at most that many by halving the set
# along its longer side, and each group gets a gate of its own at its
# centre, on the same clock, enable and scan enable nets. The function is
# unchanged: every copy gates the same clock by the same enable.
# CTS_GATE_SPLIT of 0 or unset leaves the gates as synthesis made them.

proc gate_split_groups {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  # Halves whose sizes are multiples of the limit where possible, so that
  # 84 flops at a limit of 21 give four groups, not five
  set count [llength $sorted]
  set groups [expr {($count + $limit - 1) / $limit}]
  set left [expr {(($groups + 1) / 2) * $count / $groups}]
  return [concat [gate_split_groups [lrange $sorted 0 [expr {$left - 1}]] $limit] \
                 [gate_split_groups [lrange $sorted $left end] $limit]]
}

set gate_split_limit 0
if {[info exists ::env(CTS_GATE_SPLIT)] && $::env(CTS_GATE_SPLIT) ne ""} {
  set gate_split_limit $::env(CTS_GATE_SPLIT)
}

if {$gate_split_limit > 0} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set split 0
  set added 0
  foreach gate $gates {
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$gclk getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] <= $gate_split_limit} {
      continue
    }
    set groups [gate_split_groups $sinks $gate_split_limit]
    set master [$gate getMaster]
    set inputs {}
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set number 0
    foreach group $groups {
      set x 0
      set y 0
      foreach sink $group {
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      if {$number == 0} {
        # The first group keeps the synthesised gate, moved to its centre
        $gate setLocation $x $y
        incr number
        continue
      }
      set name "[$gate getName]_split$number"
      set copy [odb::dbInst_create $block $master $name]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      foreach {pin net} $inputs {
        [$copy findITerm $pin] connect $net
      }
      set net [odb::dbNet_create $block "[$gclk getName]_split$number"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr number
      incr added
    }
    incr split
  }
  puts "gate_split: $split of [llength $gates] clock gates split into groups of at most $gate_split_limit flops, $added gates added"
}
