# ============================================================================
# trial_timing.tcl
# Setup and hold of one database at a trial period
# ============================================================================

set database $::env(DATABASE)
set sdc      $::env(SDC)
set corner   $::env(CORNER)
set period   $::env(PERIOD)
set output   $::env(OUTPUT)
set spef     [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

# ----------------------------------------------------------------------------
# Views and database
# ----------------------------------------------------------------------------

# The dates are those of the platform's corner lists. FF also holds a later
# SIMPLE_RVT file, which neither the flow nor the sign-off reads.
set libs {}
foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach flavour {LVT RVT SLVT} {
    lappend libs {*}[glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_${date}.lib*]
  }
}
lappend libs {*}[glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/{fakeram_256x64,fakeregfile_64x64}.lib]
if {[llength $libs] != 17 || ![file readable $database] || ($spef ne "" && ![file readable $spef])} {
  puts "trial_timing: views, $database or '$spef' not found"
  exit 1
}
# The kit declares timing groups on some output pins, which STA ignores
suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $database

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# A routed layout is read with its parasitics both before and after the
# constraints. The port budgets take their reference register from the
# clock arrivals while the SDC is read, and set_load is only applied to the
# output nets once the SPEF is read again.
if {$spef ne ""} {
  set ::clock_tree_built 1
  read_spef $spef
  read_sdc $sdc
  read_spef $spef
} else {
  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set_operating_conditions -analysis_type on_chip_variation

# Swaps found at another corner, applied in memory
if {[info exists ::env(SWAP_LIST)] && $::env(SWAP_LIST) ne ""} {
  set list [open $::env(SWAP_LIST)]
  set applied 0
  foreach line [split [read $list] \n] {
    if {[llength $line] == 2} {
      replace_cell [lindex $line 0] [lindex $line 1]
      incr applied
    }
  }
  close $list
  puts "trial_timing: $applied swaps applied from $::env(SWAP_LIST)"
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set summary [open $output/summary.tsv w]
foreach {key value} [list \
    database       $database \
    parasitics     [expr {$spef eq "" ? "placement estimate" : $spef}] \
    sdc            $sdc \
    corner         $corner \
    period_ps      $period \
    setup_wns_ps   [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    setup_tns_ps   [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    setup_failing  [sta::endpoint_violation_count max] \
    hold_wns_ps    [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    hold_tns_ps    [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] \
    hold_failing   [sta::endpoint_violation_count min]] {
  puts $summary "$key\t$value"
  puts [format "%-16s %s" $key $value]
}

# ----------------------------------------------------------------------------
# Cell flavours
# ----------------------------------------------------------------------------

# Cells as the netlist writer sees them: no macros, and no cell without a
# signal pin (fill, taps)
set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts $summary "cells\t$cells"
puts $summary "slvt_cells\t$slvt"
puts [format "%-16s %d of %d (%.1f%%)" "SLVT cells" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $summary

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# Kind of a path's start or end pin: port, macro, clock gate or register
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell [get_property [$pin instance] ref_name]
  if {[string match fake* $cell]} {
    return macro
  }
  if {[string match ICG* $cell]} {
    return gate
  }
  return register
}

# Setup endpoints below a slack, with the worst path's stages after its
# launching register and how many of them are SLVT
proc write_endpoints {file slack_max} {
  set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max $slack_max -sort_by_slack]
  set endpoints [open $file w]
  puts $endpoints [join {slack_ps group start start_kind end end_kind stages slvt_stages data_ps} \t]
  foreach path $paths {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    if {[$path is_path_delay]} {
      set group "path delay"
    } else {
      set group [get_full_name [get_property $path endpoint_clock]]
    }

    set points [get_property $path points]
    set stages 0
    set slvt_stages 0
    foreach point [lrange $points 1 end] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"} {
        incr stages
        if {[string match *_ASAP7_75t_SL [get_property [$pin instance] ref_name]]} {
          incr slvt_stages
        }
      }
    }
    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]

    puts $endpoints [join [list [format %.2f [get_property $path slack]] $group \
      [get_full_name $start] [pin_kind $start] [get_full_name $end] [pin_kind $end] \
      $stages $slvt_stages [format %.1f $data]] \t]
  }
  close $endpoints
}

write_endpoints $output/endpoints.tsv 100

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $output/setup_paths.rpt
report_checks -path_delay max -group_path_count 200000 -endpoint_path_count 1 -sort_by_slack \
  -slack_max 20 -fields {slew cap fanout} -digits 1 > $output/critical_paths.rpt
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
  -digits 1 > $output/hold_paths.rpt

# ----------------------------------------------------------------------------
# Threshold-voltage swaps in memory
# ----------------------------------------------------------------------------

# Each round gives every LVT or RVT cell on the worst path to each failing
# endpoint its SLVT twin at once, launching register included and endpoint
# register excluded. Nothing is written back and hold is seen at this
# corner only, so the result bounds what swaps alone can reach.
set rounds [expr {[info exists ::env(SWAP_ROUNDS)] ? $::env(SWAP_ROUNDS) : 0}]
if {$rounds > 0} {
  set swaps [open $output/swaps.tsv w]
  set swap_list [open $output/swap_list.txt w]
  puts $swaps [join {round swapped slvt_cells setup_wns_ps setup_tns_ps setup_failing hold_wns_ps} \t]
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set targets [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 0] {
      set end_inst [get_full_name [[get_property $path endpoint] instance]]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
          continue
        }
        set inst [get_full_name [$pin instance]]
        set cell [get_property [$pin instance] ref_name]
        if {$inst eq $end_inst || ![regsub {_ASAP7_75t_(L|R)$} $cell _ASAP7_75t_SL twin]} {
          continue
        }
        if {[llength [get_lib_cells -quiet */$twin]]} {
          dict set targets $inst $twin
        }
      }
    }
    if {![dict size $targets]} {
      break
    }
    dict for {inst twin} $targets {
      replace_cell $inst $twin
      puts $swap_list [list $inst $twin]
    }
    incr total [dict size $targets]

    set row [list $round $total [expr {$slvt + $total}] \
      [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
      [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
      [sta::endpoint_violation_count max] \
      [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
    puts $swaps [join $row \t]
    puts "swap round $row"
  }
  close $swaps
  close $swap_list
  write_endpoints $output/endpoints_swapped.tsv 0
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $output/swapped_paths.rpt
}
