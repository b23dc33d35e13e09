# ============================================================================
# flop_clock_power.tcl
# Flops' clock-pin power on the sign-off's workload activity
# ============================================================================

# Reads the libraries, database, parasitics, port constraints and activity
# that the sign-off's power check used (its power/power.tcl), sums the
# flops' power, then sets every other pin of the flops to no activity and
# sums again. What is left is the flops' clock pins' internal power.
set signoff $::env(SIGNOFF_DIR)
set script [open $signoff/power/power.tcl]
set settings {}
while {[gets $script line] >= 0} {
  if {[regexp {^set ::so::(libs|odb|spef|annotate) } $line]} {
    append settings $line "\n"
  }
}
close $script
namespace eval ::so {}
eval $settings
if {![info exists ::so::odb] || ![info exists ::so::annotate]} {
  puts "flop_clock_power: no database or activity named in $signoff/power/power.tcl"
  exit 1
}

foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc
source $::so::annotate

set flops [get_cells -filter "ref_name =~ *DFF* || ref_name =~ SDF*"]
proc flop_power {flops} {
  set total 0.0
  foreach flop $flops {
    set total [expr {$total + [lindex [sta::instance_power $flop [sta::cmd_scene]] 3]}]
  }
  return [expr {$total * 1000.0}]
}
set before [flop_power $flops]

set pins {}
foreach flop $flops {
  foreach pin [get_pins -of_objects $flop] {
    if {![get_property $pin is_clock]} {
      lappend pins $pin
    }
  }
}
set_power_activity -pins $pins -density 0 -duty 0
set clock_pins [flop_power $flops]
puts [format "flop_clock_power: %d flops, %.3f mW in all, %.3f mW at the clock pins alone" [llength $flops] $before $clock_pins]
