# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placed location
# ============================================================================

source $::env(FLOW_ROOT)/flow/setup.tcl

set block [ord::get_db_block]

# Fifteen chains on clk and one, the last, on reg_clk
set chains {clk 15 reg_clk 1}

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------

set flops [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [fp::clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $port]} {
    utl::error FLW 920 "[$inst getName] is clocked from '$port', neither clk nor reg_clk"
  }
  dict lappend flops $port $inst
}

# ----------------------------------------------------------------------------
# Synchroniser pairs
# ----------------------------------------------------------------------------

# The first stage of a synchroniser is followed in its chain by its second
# stage, so that no chain ends on a first stage and the pair stays adjacent.
proc second_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [[$load getMaster] getName]] && $pin eq "D"} {
        return $load
      }
      if {[regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
        set next [[$load findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

set follower [dict create]
foreach inst [concat [dict get $flops clk] [dict get $flops reg_clk]] {
  if {![string match *_sync.meta* [$inst getName]]} continue
  set next [second_stage $inst]
  if {$next eq ""} {
    utl::error FLW 921 "synchroniser stage [$inst getName] drives no second stage"
  }
  dict set follower $inst $next
}
set followers [dict values $follower]

# ----------------------------------------------------------------------------
# Order and stitch
# ----------------------------------------------------------------------------

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

set chain_index 0
foreach {domain count} $chains {
  set members [lmap inst [dict get $flops $domain] {
    if {$inst in $followers} continue
    list {*}[location $inst] $inst
  }]

  # Each chain takes a band of rows, runs east along its lower half and
  # back west along its upper half, so that both ends sit near the west edge.
  set members [lsort -real -index 1 $members]
  set size [expr {int(ceil([llength $members] / double($count)))}]
  for {set part 0} {$part < $count} {incr part} {
    set band [lrange $members [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    set half [expr {[llength $band] / 2}]
    set order [concat \
      [lsort -real -index 0 [lrange $band 0 [expr {$half - 1}]]] \
      [lsort -real -decreasing -index 0 [lrange $band $half end]]]

    set previous [$block findNet "scan_in\[$chain_index\]"]
    set length 0
    foreach item $order {
      set inst [lindex $item 2]
      set stages [list $inst]
      if {[dict exists $follower $inst]} {
        lappend stages [dict get $follower $inst]
      }
      foreach stage $stages {
        [$stage findITerm SI] connect $previous
        set previous [[$stage findITerm QN] getNet]
        incr length
      }
    }

    # The output port leaves its tie-off for the last stage's output
    set port [$block findBTerm "scan_out\[$chain_index\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }

    utl::report "Scan: chain $chain_index on $domain, $length flops"
    incr chain_index
  }
}
