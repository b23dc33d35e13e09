# ============================================================================
# hold_buffer_report.tcl
# Hold buffers of a database: count, area, scan hops and regions
# ============================================================================

# DATABASE names the .odb. Hold buffers are the cells that repair_timing
# -hold inserts, named hold*. A buffer counts as a scan hop when it, or a
# buffer chain behind it, drives a scan flop's SI pin.

source $::env(FLOW_ROOT)/flow/setup.tcl
if {![file readable $::env(DATABASE)]} {
  puts "hold_buffer_report: cannot read $::env(DATABASE)"
  exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}]
}

# True if the net reaches an SI pin through hold buffers only
proc feeds_si {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return 1
    }
    set inst [$iterm getInst]
    if {$depth < 20 && [string match hold* [$inst getName]]} {
      if {[feeds_si [[$inst findITerm Y] getNet] [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set regions [fp::regions [fp::core_box]]
set count 0
set area 0.0
set scan 0
set by_region [dict create]
set by_master [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr count
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict incr by_master [$master getName]
  if {[feeds_si [[$inst findITerm Y] getNet] 0]} {
    incr scan
  }
  lassign [$inst getLocation] x y
  set point [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set box [list {*}$point [expr {[lindex $point 0] + 0.01}] [expr {[lindex $point 1] + 0.01}]]
  set where other
  dict for {name parts} $regions {
    foreach part $parts {
      if {[overlap $box $part]} {
        set where $name
      }
    }
  }
  dict incr by_region $where
}

puts [format "Hold buffers      %d" $count]
puts [format "Area um2          %.1f" $area]
puts [format "On scan hops      %d" $scan]
dict for {name n} $by_region {
  puts [format "  in %-12s %d" $name $n]
}
dict for {name n} $by_master {
  puts [format "  %-24s %d" $name $n]
}
