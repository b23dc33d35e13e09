# ============================================================================
# clock_report.tcl
# Insertion delay and skew at SS, flops and macros
# ============================================================================

set database $::env(DATABASE)
set mode     [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set sdc      $::env(FLOW_ROOT)/constraints/duffel_mcs_$mode.sdc
set limit    350.0

set libs [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_*.lib*]
lappend libs {*}[glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/{fakeram_256x64,fakeregfile_64x64}.lib]
if {[llength $libs] != 17 || ![file readable $database] || ![file readable $sdc]} {
  puts "clock_report: views, $database or $sdc not found"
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

# A routed database is extracted. The timer sees extracted parasitics only
# through a SPEF, so the extraction is written and read back; without that
# step this report timed run 10's layout with pin loads alone and gave
# 287 ps where the wires make it 420 ps. Before routing the clock wires are
# taken at M5, as the tree builder estimated them.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[[ord::get_db_block] designIsRouted 0]} {
  set spef [file rootname $database]_clock_$mode.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  file delete $spef
  puts "clock_report: extracted parasitics, written and read back"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "clock_report: placement parasitics, clock wires at M5"
}

# A pin arrival queried before the first timing update crashes the session,
# so the worst slack is reported first
report_worst_slack -max -digits 1

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

# Late or early arrival of the rising edge, empty where no edge arrives
proc clock_arrival {pin {edge arrival_max_rise}} {
  set arrival [get_property $pin $edge]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    return ""
  }
  return $arrival
}

# Macro clock pins are found by their Liberty clock flag, because
# all_registers lists one clock pin of each regfile and leaves out the other.
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"]
  }
}

# In shift mode scan_en holds every clock gate open, and OpenSTA then passes
# no edge through it. The gate's clock arc does not depend on its test
# enable, so the case is lifted for this report.
set lifted 0
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[clock_arrival $pin] eq ""} {
      set lifted 1
    }
  }
}
if {$lifted} {
  unset_case_analysis [get_ports scan_en]
  puts "clock_report: scan_en case lifted, gated clock pins had no arrival"
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

puts ""
puts "Insertion delay at SS, mode $mode, late arrival of the rising edge"
puts [format "%-8s %-7s %7s %9s %9s %9s %9s %9s" Clock Sinks Count "Min ps" "Mean ps" "Max ps" "Skew ps" Untimed]

set failed 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set flop_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[lsearch -exact $macro_pins $pin] < 0} {
      lappend flop_pins $pin
    }
  }
  set own_macros {}
  foreach pin $macro_pins {
    if {[lsearch -exact [get_name [get_property $pin clocks]] $name] >= 0} {
      lappend own_macros $pin
    }
  }

  set all_values {}
  foreach {group pins} [list flops $flop_pins macros $own_macros] {
    set values {}
    set untimed 0
    foreach pin $pins {
      set arrival [clock_arrival $pin]
      if {$arrival eq ""} {
        incr untimed
        continue
      }
      lappend values $arrival
      if {![info exists latest($name,$group)] || $arrival > [lindex $latest($name,$group) 0]} {
        set latest($name,$group) [list $arrival [get_full_name $pin]]
      }
      if {$arrival > $limit} {
        incr over($name,$group)
      }
    }
    if {$untimed} {
      set failed 1
    }
    if {![llength $values]} {
      continue
    }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-8s %-7s %7d %9.1f %9.1f %9.1f %9.1f %9d" $name $group [llength $values] \
      [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] $untimed]
    lappend all_values {*}$values
  }
  if {[llength $all_values]} {
    set all_values [lsort -real $all_values]
    puts [format "%-8s %-7s %7d %9.1f %9s %9.1f %9.1f" $name all [llength $all_values] \
      [lindex $all_values 0] "" [lindex $all_values end] [expr {[lindex $all_values end] - [lindex $all_values 0]}]]
    if {[lindex $all_values end] > $limit} {
      set failed 1
    }
  }
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

puts ""
puts "Macro clock pins"
puts [format "%-56s %-8s %9s %9s" Pin Clock "Late ps" "Early ps"]
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macro_pins] {
  set late  [clock_arrival $pin]
  set early [clock_arrival $pin arrival_min_rise]
  set clocks [get_name [get_property $pin clocks]]
  if {$late eq ""} {
    puts [format "%-56s %-8s %9s %9s" [get_full_name $pin] $clocks untimed untimed]
    set failed 1
    continue
  }
  puts [format "%-56s %-8s %9.1f %9.1f" [get_full_name $pin] $clocks $late $early]
}

puts ""
foreach key [lsort [array names latest]] {
  set count [expr {[info exists over($key)] ? $over($key) : 0}]
  puts [format "Latest %-16s %9.1f ps at %s, %d above %.0f ps" $key {*}$latest($key) $count $limit]
}

# ----------------------------------------------------------------------------
# Groups of the plan's speed-grade section and clock-gate enables
# ----------------------------------------------------------------------------

# The worst setup path of each group that binds at 1,111 ps, with the late
# arrival at its launching clock pin, the early arrival at its capturing
# clock pin and the difference, launch after capture (target: at most 20 ps
# at SS). Clock-gate enables are reported by their worst gating slack.
# These figures are reported at every stage from the tree on and judged by
# nobody here: the plan's targets are read off them.
if {$mode eq "func"} {
  set groups {
    "grant to row-hit state"   {g_lane*.u_picker.grant_held*}       {g_lane*.u_queue.entry_row_hit*}
    "insertion"                {u_ingress.lookup_line*}             {g_lane*.u_queue.entry_row_hit*}
    "pick"                     {g_lane*.u_picker.victim* g_lane*.u_queue.*}   {g_lane*.u_picker.grant_held*}
    "DROP_AGE to age compare"  {u_regs.drop_age*}                   {g_lane*.u_picker.victim*}
    "evaluation flag to counters" {u_accuracy.eval_active* u_accuracy.eval_source*} {u_accuracy.sent_count* u_accuracy.used_count*}
    "cancel FIFO words"        {*}                                  {u_cancel.g_fifo* u_cancel.out_data*}
    "u_hint to filter banks"   {u_hint.*}                           {u_filter.*g_bank*}
  }
  proc group_pins {patterns direction} {
    set pins {}
    foreach pattern $patterns {
      if {$pattern eq "*"} {
        return {}
      }
      foreach cell [get_cells -quiet $pattern] {
        if {$direction eq "from"} {
          lappend pins {*}[get_pins -quiet -of_objects $cell -filter "is_clock==1"]
        } else {
          lappend pins {*}[get_pins -quiet -of_objects $cell -filter "direction==input && is_clock==0"]
        }
      }
    }
    return $pins
  }
  set group_pairs {}
  puts ""
  puts "Groups at SS: worst setup path, launch late arrival, capture early arrival"
  puts [format "%-30s %9s %9s %9s %9s  %s" Group "Slack ps" "Launch" "Capture" "L - C" "Endpoint"]
  foreach {name from to} $groups {
    set from_pins [group_pins $from from]
    set to_pins   [group_pins $to to]
    if {![llength $to_pins] || ($from ne "*" && ![llength $from_pins])} {
      puts [format "%-30s  no pins match" $name]
      set failed 1
      continue
    }
    if {[llength $from_pins]} {
      set paths [find_timing_paths -path_delay max -from $from_pins -to $to_pins -group_path_count 1 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -path_delay max -to $to_pins -group_path_count 1 -endpoint_path_count 1]
    }
    if {![llength $paths]} {
      puts [format "%-30s  no timed path" $name]
      set failed 1
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set end_name [get_full_name $end_pin]
    set launch NaN
    foreach launch_pin [get_pins -of_objects [get_cells -of_objects $start_pin] -filter "is_clock==1"] {
      set arrival [clock_arrival $launch_pin]
      if {$arrival ne ""} {
        set launch $arrival
        set found_launch $launch_pin
        break
      }
    }
    set end_cell [get_cells -of_objects $end_pin]
    set capture NaN
    foreach capture_pin [get_pins -of_objects $end_cell -filter "is_clock==1"] {
      set arrival [clock_arrival $capture_pin arrival_min_rise]
      if {$arrival ne ""} {
        set capture $arrival
        set found_capture $capture_pin
        break
      }
    }
    puts [format "%-30s %9.1f %9.1f %9.1f %9.1f  %s" $name $slack $launch $capture \
      [expr {$launch - $capture}] $end_name]
    if {[info exists found_launch] && [info exists found_capture]} {
      lappend group_pairs $name $found_launch $found_capture
    }
    unset -nocomplain found_launch found_capture
  }

  set gate_enables {}
  foreach cell [get_cells -quiet *] {
    if {[string match ICG* [get_property $cell ref_name]]} {
      lappend gate_enables {*}[get_pins -of_objects $cell -filter "lib_pin_name==ENA"]
    }
  }
  # Each gate's clock pin against the mean arrival at the flops it clocks
  set worst_gap 0.0
  set gaps {}
  set worst_gate ""
  foreach pin $gate_enables {
    set gate [get_cells -of_objects $pin]
    set gate_clock [clock_arrival [get_pins -of_objects $gate -filter "lib_pin_name==CLK"]]
    set sinks {}
    set nets [get_nets -quiet -of_objects [get_pins -of_objects $gate -filter "lib_pin_name==GCLK"]]
    while {[llength $nets]} {
      set next {}
      foreach load [get_pins -quiet -of_objects $nets -filter "direction==input"] {
        set cell [get_cells -of_objects $load]
        if {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
          lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
        } elseif {[set arrival [clock_arrival $load]] ne ""} {
          lappend sinks $arrival
        }
      }
      set nets $next
    }
    if {$gate_clock eq "" || ![llength $sinks]} {
      continue
    }
    set gap [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks] - $gate_clock}]
    lappend gaps $gap
    if {$gap > $worst_gap} {
      set worst_gap $gap
      set worst_gate [get_full_name $gate]
    }
  }
  puts [format "Largest gap from a clock gate's clock pin to the mean of its flops: %.1f ps at %s" $worst_gap $worst_gate]
  # How the gaps spread against the plan's 40 ps
  set over 0
  foreach gap $gaps {
    if {$gap > 40.0} {
      incr over
    }
  }
  set sorted [lsort -real $gaps]
  if {[llength $sorted]} {
    puts [format "Clock gates with a gap over 40 ps: %d of %d; median gap %.1f ps" $over [llength $sorted] \
      [lindex $sorted [expr {[llength $sorted] / 2}]]]
  }

  if {[llength $gate_enables]} {
    set paths [find_timing_paths -path_delay max -to $gate_enables -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set end_name [get_full_name [get_property $path endpoint]]
      puts [format "Worst clock-gate enable slack of %d gates: %.1f ps at %s" [llength $gate_enables] $slack $end_name]
    } else {
      puts "Worst clock-gate enable slack: no timed path"
      set failed 1
    }
  }

  # Macro clock gates: enable slack, and the gate's clock pin against the
  # macro clock pin that it drives
  puts ""
  puts [format "%-48s %9s %9s %9s" "Macro clock gate" "Slack" "Gate" "Macro"]
  foreach pin $gate_enables {
    set gate [get_cells -of_objects $pin]
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -of_objects $gate -filter "lib_pin_name==GCLK"]] -filter "direction==input"]
    if {[llength $loads] != 1 || [lsearch -exact $macro_pins [lindex $loads 0]] < 0} {
      continue
    }
    set slack [get_property $pin slack_max]
    set gate_clock [clock_arrival [get_pins -of_objects $gate -filter "lib_pin_name==CLK"]]
    set macro_clock [clock_arrival [lindex $loads 0]]
    if {![string is double -strict $slack] || $gate_clock eq "" || $macro_clock eq ""} {
      puts [format "%-48s  untimed" [get_full_name $gate]]
      set failed 1
      continue
    }
    puts [format "%-48s %9.1f %9.1f %9.1f" [get_full_name $gate] $slack $gate_clock $macro_clock]
  }

  # The same launch and capture pins with the SDC's cell and net derates
  # set to 1: the arrivals themselves at SS, without the 5% early and late
  # derates, which apply to the whole insertion delay above and take about
  # a tenth of it, shared part included. The path's slack gets the shared
  # part back as reconvergence credit; these arrivals are given beside the
  # derated ones and are not the figure that the plan's target is read off.
  foreach kind {-cell_delay -net_delay} {
    foreach side {-early -late} {
      set_timing_derate $kind $side 1.0
    }
  }
  puts ""
  puts "Groups at SS without the derates: the same pins, arrivals of the rising edge"
  puts [format "%-30s %9s %9s %9s" Group "Launch" "Capture" "L - C"]
  foreach {name launch_pin capture_pin} $group_pairs {
    set launch [clock_arrival $launch_pin]
    set capture [clock_arrival $capture_pin arrival_min_rise]
    if {$launch eq "" || $capture eq ""} {
      puts [format "%-30s  no arrival" $name]
      set failed 1
      continue
    }
    puts [format "%-30s %9.1f %9.1f %9.1f" $name $launch $capture [expr {$launch - $capture}]]
  }
}

puts ""
if {$failed} {
  puts "clock_report: FAIL, a clock pin is untimed or above $limit ps"
  exit 1
}
puts "clock_report: every clock pin within $limit ps"
