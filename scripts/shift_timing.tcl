# ============================================================================
# shift_timing.tcl
# Shift-mode timing with every register clocked
# ============================================================================

set database $::env(DATABASE)
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set spef     [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set sdc      $::env(FLOW_ROOT)/constraints/duffel_mcs_shift.sdc

set libs [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_${corner}_nldm_*.lib*]
lappend libs {*}[glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/{fakeram_256x64,fakeregfile_64x64}.lib]
if {[llength $libs] != 17 || ![file readable $database] || ($spef ne "" && ![file readable $spef])} {
  puts "shift_timing: views, $database or $spef not found"
  exit 1
}
foreach lib $libs {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
  puts "shift_timing: parasitics from $spef"
} elseif {[[ord::get_db_block] designIsRouted 0]} {
  set extracted [file rootname $database]_shift_$corner.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $extracted
  read_spef $extracted
  file delete $extracted
  puts "shift_timing: extracted parasitics"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "shift_timing: placement parasitics"
}
report_worst_slack -max -digits 1

# Registers whose clock pin sees no edge
proc unclocked_registers {} {
  set untimed {}
  foreach cell [all_registers -edge_triggered] {
    set arrived 0
    foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
        set arrived 1
      }
    }
    if {!$arrived} {
      lappend untimed [get_full_name $cell]
    }
  }
  return $untimed
}

set registers [llength [all_registers -edge_triggered]]
set lost [llength [unclocked_registers]]
puts "shift_timing: with scan_en held at the port, $lost of $registers registers have no clock"

# ----------------------------------------------------------------------------
# Scan enable on the scan flops only
# ----------------------------------------------------------------------------

# OpenSTA disables the clock arc of an ICG whose SE pin is held at 1, which
# leaves every register behind a clock gate untimed. The constraint's case
# on scan_en is moved to the SE pins of the scan flops, so that the flops
# shift from SI and the gates stay open with their clock arcs timed.
set flop_enables {}
set gate_enables {}
set nets [get_nets scan_en]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend next {*}[get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]
      } elseif {[string match ICG* $master]} {
        lappend gate_enables $pin
      } elseif {[string match SDF* $master]} {
        lappend flop_enables $pin
      } else {
        puts "shift_timing: scan_en reaches [get_full_name $pin] of a $master"
        exit 1
      }
    }
  }
  set nets $next
}
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 $flop_enables
puts "shift_timing: scan_en case moved to [llength $flop_enables] scan flop SE pins, [llength $gate_enables] clock gates free"

# ----------------------------------------------------------------------------
# Timed registers and ports
# ----------------------------------------------------------------------------

set untimed [unclocked_registers]
set clocked [expr {$registers - [llength $untimed]}]

set ports [concat [all_inputs] [all_outputs]]
set delayed 0
set timed 0
set free {}
foreach port $ports {
  set name [get_full_name $port]
  if {$name in {clk reg_clk}} {
    continue
  }
  incr delayed
  set slack [get_property $port slack_max]
  if {$slack ne "" && $slack ne "INF" && abs($slack) < 1e9} {
    incr timed
  } else {
    lappend free $name
  }
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]

puts ""
puts "Shift mode at $corner"
puts [format "%-34s %8d of %d" "Registers with a clock arrival" $clocked $registers]
puts [format "%-34s %8d of %d" "Ports timed" $timed $delayed]
puts [format "%-34s %8.1f ps" "Setup WNS" $setup]
puts [format "%-34s %8.1f ps" "Hold WNS" $hold]
puts "Ports with no timed path: [join $free { }]"
foreach name [lrange $untimed 0 9] {
  puts "  no clock at $name"
}

# Unread inputs and constant outputs have no path, so only registers fail
if {[llength $untimed]} {
  puts "shift_timing: FAIL, [llength $untimed] registers have no clock"
  exit 1
}
puts "shift_timing: every register clocked"
