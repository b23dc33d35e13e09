# ============================================================================
# route.tcl
# Timing on global-route parasitics
# ============================================================================

source $::env(FLOW_ROOT)/flow/stage_report.tcl

stage_report "global route"

# Worst paths
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1

# ----------------------------------------------------------------------------
# Scan-enable leaves
# ----------------------------------------------------------------------------

# Slew at every pin that the scan_en buffer tree feeds, against the
# Liberty's 320 ps. The tree's nets are followed down from the port through
# buffers.
set scan_nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
set scan_leaves 0
set scan_over 0
set scan_worst 0.0
set scan_worst_pin ""
for {set index 0} {$index < [llength $scan_nets]} {incr index} {
  foreach iterm [[lindex $scan_nets $index] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend scan_nets [[$inst findITerm Y] getNet]
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    incr scan_leaves
    if {$slew > 320} {
      incr scan_over
    }
    if {$slew > $scan_worst} {
      set scan_worst $slew
      set scan_worst_pin [get_full_name $pin]
    }
  }
}
puts [format "scan_en: %d nets, %d leaf pins, %d over 320 ps, worst %.1f ps at %s" \
  [llength $scan_nets] $scan_leaves $scan_over $scan_worst $scan_worst_pin]
