# ============================================================================
# route.tcl
# Timing on global-route parasitics
# ============================================================================

source $::env(FLOW_ROOT)/flow/stage_report.tcl

stage_report "global route"

# Worst paths
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
