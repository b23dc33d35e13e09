# ============================================================================
# bank_paths.tcl
# Worst setup and hold paths into the macros
# ============================================================================

set database $::env(DATABASE)
set corner   $::env(CORNER)
set spef     $::env(SPEF)
set output   $::env(OUTPUT)

# A stage before the sign-off's extraction gives no SPEF and is timed with
# placement estimates
if {![file readable $database] || ($spef ne "" && ![file readable $spef])} {
  puts "bank_paths: $database or $spef not found"
  exit 1
}
source $::env(FLOW_ROOT)/scripts/corner_libraries.tcl
read_corner_libraries $::env(PLATFORM_DIR) $corner
read_db $database
set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/constraints/duffel_mcs_func.sdc
if {$spef ne ""} {
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Data pins of the sixteen filter macros and the two payload stores
set delay [expr {$corner eq "FF" ? "min" : "max"}]
close [open $output w]
foreach {name pattern} {"filter macro" u_filter.g_bank*.u_bank.u_sram.u_macro "payload store" g_lane*.u_cmd_out.u_payload.u_macro} {
  set pins {}
  foreach cell [get_cells $pattern] {
    lappend pins {*}[get_pins -of_objects $cell -filter "direction==input && is_clock==0"]
  }
  if {[llength $pins] == 0} {
    puts "bank_paths: no $name pin found"
    exit 1
  }
  report_checks -path_delay $delay -to $pins -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $output
  set path [lindex [find_timing_paths -path_delay $delay -to $pins -group_path_count 1] 0]
  puts [format "bank_paths: worst %s path into %d %s pins at %s: %.1f ps to %s" $delay [llength $pins] $name $corner \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
puts "bank_paths: written to $output"
