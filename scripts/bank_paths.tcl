# ============================================================================
# bank_paths.tcl
# Worst setup and hold paths into the filter banks
# ============================================================================

set database $::env(DATABASE)
set corner   $::env(CORNER)
set spef     $::env(SPEF)
set output   $::env(OUTPUT)

if {![file readable $database] || ![file readable $spef]} {
  puts "bank_paths: $database or $spef not found"
  exit 1
}
source $::env(FLOW_ROOT)/scripts/corner_libraries.tcl
read_corner_libraries $::env(PLATFORM_DIR) $corner
read_db $database
set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/constraints/duffel_mcs_func.sdc
read_spef $spef

# Data pins of the sixteen filter macros
set pins {}
foreach cell [get_cells u_filter.g_bank*.u_bank.u_sram.u_macro] {
  lappend pins {*}[get_pins -of_objects $cell -filter "direction==input && is_clock==0"]
}
if {[llength $pins] == 0} {
  puts "bank_paths: no filter macro pin found"
  exit 1
}
set delay [expr {$corner eq "FF" ? "min" : "max"}]
report_checks -path_delay $delay -to $pins -group_path_count 1 -fields {slew cap fanout} -digits 1 > $output
puts "bank_paths: worst $delay path into [llength $pins] filter macro pins at $corner written to $output"
