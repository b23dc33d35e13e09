# ============================================================================
# place_timing.tcl
# Slow-corner slack and worst paths of a placed database
# ============================================================================

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set database $::env(RESULTS)/$stage.odb
set sdc $::env(FLOW_ROOT)/constraints/duffel_mcs_func.sdc

set libs [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_*.lib*]
lappend libs {*}[glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/{fakeram_256x64,fakeregfile_64x64}.lib]
if {[llength $libs] != 17 || ![file readable $database]} {
  puts "place_timing: views or $database not found"
  exit 1
}
foreach lib $libs {
  read_liberty $lib
}
read_db $database
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set period [expr {double($::env(CLK_PERIOD_PS))}]
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]

puts [format "%-24s %10.1f ps (%.1f%% of the period)" "Setup WNS, SS" $setup_wns [expr {100 * $setup_wns / $period}]]
puts [format "%-24s %10.1f ps" "Setup TNS, SS" $setup_tns]
puts [format "%-24s %10.1f ps" "Hold WNS, SS, ideal" $hold_wns]
puts [format "%-24s %10d" "Violating endpoints" [sta::endpoint_violation_count max]]

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# Module of a pin: the instance path without its last part
proc module_of {pin} {
  if {[$pin is_top_level_port]} {
    return "port"
  }
  set inst [get_full_name [$pin instance]]
  set parts [split $inst .]
  return [expr {[llength $parts] > 1 ? [join [lrange $parts 0 end-1] .] : "top"}]
}

proc row {index path} {
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port]} {
      set cell [get_full_name [$pin instance]]
      if {$cell ni $cells} {
        lappend cells $cell
      }
    }
  }
  set depth [expr {max(0, [llength $cells] - 2)}]
  set start_name [expr {[$start is_top_level_port] ? [get_full_name $start] : [get_full_name [$start instance]]}]
  set end_name   [expr {[$end is_top_level_port] ? [get_full_name $end] : [get_full_name [$end instance]]}]
  puts [format "%-4s %9.1f %6d  %-50s %-50s" $index [get_property $path slack] $depth $start_name $end_name]
  puts [format "%-4s %9s %6s  %-50s %-50s" "" "" "" "([module_of $start])" "([module_of $end])"]
}

set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
set paths [lsort -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} $paths]

puts ""
puts "Ten worst endpoints"
puts [format "%-4s %9s %6s  %-50s %-50s" "" "Slack ps" Depth Startpoint Endpoint]
set index 0
foreach path [lrange $paths 0 9] {
  row [incr index] $path
}

# The worst path into each module shows what lies behind the first group
puts ""
puts "Worst path into each module"
puts [format "%-4s %9s %6s  %-50s %-50s" "" "Slack ps" Depth Startpoint Endpoint]
set seen {}
set index 0
foreach path $paths {
  set module [module_of [get_property $path endpoint]]
  regsub -all {\[\d+\]} $module {[*]} module
  if {$module in $seen} continue
  lappend seen $module
  row [incr index] $path
}

puts ""
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
