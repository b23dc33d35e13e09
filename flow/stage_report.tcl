# ============================================================================
# stage_report.tcl
# Slack per corner, cell count and area
# ============================================================================

proc stage_report {label} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }

  puts "---- $label ----"
  foreach corner {slow fast} {
    puts [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  puts [format "setup violations %d  hold violations %d" [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  puts [format "cells %d  area %.1f um2 (macros excluded)" $cells $area]
  return $cells
}
