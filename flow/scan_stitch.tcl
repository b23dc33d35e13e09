# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placed location
# ============================================================================

source $::env(FLOW_ROOT)/flow/setup.tcl
source $::env(FLOW_ROOT)/flow/scan_chains.tcl

set block     [ord::get_db_block]
set flops     [scan::flops_by_domain $block]
set follower  [scan::followers $flops]
set followers [dict values $follower]

# ----------------------------------------------------------------------------
# Order and stitch
# ----------------------------------------------------------------------------

set chain_index 0
foreach {domain count} $scan::chains {
  set members [lmap inst [dict get $flops $domain] {
    if {$inst in $followers} continue
    list {*}[scan::location $inst] $inst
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
