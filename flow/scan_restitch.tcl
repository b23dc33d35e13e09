# ============================================================================
# scan_restitch.tcl
# Scan chains restitched in clock leaf order
# ============================================================================

source $::env(FLOW_ROOT)/flow/setup.tcl
source $::env(FLOW_ROOT)/flow/scan_chains.tcl

# Chains stitched by placed location hop between clock leaves whose arrivals
# differ by up to about 100 ps, and hold repair then buffers the hop. Once
# the tree is built, the flops are ordered leaf by leaf, so that a hop stays
# within its leaf or crosses to a neighbouring one. Only the SI pins and the
# chain ends are rewired, and the ports keep their buffers.

set block     [ord::get_db_block]
set flops     [scan::flops_by_domain $block]
set follower  [scan::followers $flops]
set followers [dict values $follower]

# ----------------------------------------------------------------------------
# Chain ends and hops as stitched
# ----------------------------------------------------------------------------

proc ::scan::through_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Net that feeds the first SI of a chain, behind the port's input buffer
proc ::scan::head_net {block index} {
  set queue [list [[$block findBTerm "scan_in\[$index\]"] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      set inst [$iterm getInst]
      if {[through_buffer $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  utl::error FLW 930 "scan_in\[$index\] reaches no SI pin"
}

# Pin that takes the last flop's output on its way to the output port. The
# walk back from the port passes only buffers that feed nothing else, because
# a placement buffer on the old last flop's output can also drive its logic.
proc ::scan::tail_sink {block index} {
  set sink [$block findBTerm "scan_out\[$index\]"]
  set net [$sink getNet]
  set alone 1
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $sink
    }
    if {![through_buffer $inst]} break
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
      set alone 0
    }
    if {$alone} {
      set sink [$inst findITerm A]
    }
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 931 "scan_out\[$index\] is not driven from a scan flop through buffers"
}

# Scan flop whose QN reaches this SI pin's net through buffers
proc ::scan::previous_flop {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![through_buffer $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc ::scan::crossing_hops {flops} {
  set count 0
  foreach inst [concat {*}[dict values $flops]] {
    set previous [previous_flop [[$inst findITerm SI] getNet]]
    if {$previous ne "" && [[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
      incr count
    }
  }
  return $count
}

set chain_count [tcl::mathop::+ {*}[dict values $scan::chains]]
set heads {}
set tails {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend heads [scan::head_net $block $index]
  lappend tails [scan::tail_sink $block $index]
}
set hops_before [scan::crossing_hops $flops]

# ----------------------------------------------------------------------------
# Leaves in serpentine order
# ----------------------------------------------------------------------------

# Each domain's leaves are dealt into horizontal strips of equal flop count,
# two strips a chain. The order runs east along even strips and west along
# odd ones, so that every chain starts and ends near the west edge, where
# its ports are. The leaf takes its driver's location.
proc ::scan::leaf_order {members follower count} {
  set leaves [dict create]
  foreach inst $members {
    set net [[$inst findITerm CLK] getNet]
    dict lappend leaves $net $inst
  }

  set items {}
  set total 0
  dict for {net insts} $leaves {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [location [$driver getInst]] x y
    } else {
      lassign [location [lindex $insts 0]] x y
    }
    set size 0
    foreach inst $insts {
      incr size [expr {[dict exists $follower $inst] ? 2 : 1}]
    }
    lappend items [list $x $y $size $insts]
    incr total $size
  }

  set strips [expr {2 * $count}]
  set strip_size [expr {double($total) / $strips}]
  set taken 0
  array set strip {}
  foreach item [lsort -real -index 1 $items] {
    set size [lindex $item 2]
    set index [expr {min($strips - 1, int(($taken + $size / 2.0) / $strip_size))}]
    lappend strip($index) $item
    incr taken $size
  }

  # Within a leaf, each flop is followed by the nearest one not yet taken,
  # starting from the one nearest the previous leaf's last flop
  set order {}
  set here ""
  for {set index 0} {$index < $strips} {incr index} {
    if {![info exists strip($index)]} continue
    set direction [expr {$index % 2 ? "-decreasing" : "-increasing"}]
    foreach item [lsort -real $direction -index 0 $strip($index)] {
      set points [lsort -real $direction -index 0 [lmap inst [lindex $item 3] {list {*}[location $inst] $inst}]]
      if {$here eq ""} {
        set here [lrange [lindex $points 0] 0 1]
      }
      while {[llength $points]} {
        lassign $here x y
        set best 0
        set best_distance Inf
        for {set i 0} {$i < [llength $points]} {incr i} {
          lassign [lindex $points $i] px py
          set distance [expr {abs($px - $x) + abs($py - $y)}]
          if {$distance < $best_distance} {
            set best $i
            set best_distance $distance
          }
        }
        set point [lindex $points $best]
        set points [lreplace $points $best $best]
        lappend order [lindex $point 2]
        set here [lrange $point 0 1]
      }
    }
  }
  return $order
}

# ----------------------------------------------------------------------------
# Cut and stitch
# ----------------------------------------------------------------------------

set old_nets {}
set chain_index 0
foreach {domain count} $scan::chains {
  set members [lmap inst [dict get $flops $domain] {
    if {$inst in $followers} continue
    set inst
  }]
  set stages {}
  foreach inst [scan::leaf_order $members $follower $count] {
    lappend stages $inst
    if {[dict exists $follower $inst]} {
      lappend stages [dict get $follower $inst]
    }
  }

  # A chain is cut only after a second stage, never after a first one
  set total [llength $stages]
  set position 0
  for {set part 0} {$part < $count} {incr part} {
    set limit [expr {round(($part + 1) * double($total) / $count)}]
    set previous [lindex $heads $chain_index]
    set length 0
    while {$position < $total && ($position < $limit || [dict exists $follower [lindex $stages $position-1]])} {
      set stage [lindex $stages $position]
      set si [$stage findITerm SI]
      lappend old_nets [$si getNet]
      $si disconnect
      $si connect $previous
      set previous [[$stage findITerm QN] getNet]
      incr position
      incr length
    }

    set tail [lindex $tails $chain_index]
    lappend old_nets [$tail getNet]
    $tail disconnect
    $tail connect $previous

    utl::report "Scan: chain $chain_index on $domain, $length flops"
    incr chain_index
  }
}

# ----------------------------------------------------------------------------
# Buffers left without a load
# ----------------------------------------------------------------------------

# Placement repair buffered some hops. A buffer that fed only an SI pin now
# drives nothing and is removed, back to the next cell with another load.
set removed 0
set checked [dict create]
while {[llength $old_nets]} {
  set old_nets [lassign $old_nets net]
  if {[dict exists $checked $net] || [llength [$net getBTerms]]} continue
  dict set checked $net 1
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} continue
  if {$driver ne "" && [scan::through_buffer $driver]} {
    lappend old_nets [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    incr removed
  }
  if {$driver eq "" || [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

set hops_after [scan::crossing_hops $flops]
utl::report "Scan: hops across clock leaves $hops_before before, $hops_after after; $removed buffers removed"
