# ============================================================================
# eco_swap.tcl
# Timing repair by threshold-voltage swaps on the routed database
# ============================================================================

# The kit's three flavours of a cell (names ending _SL, _L and _R, fastest
# to slowest) share one footprint and one pin geometry, so a swap moves no
# cell and changes no wire: the routed layout stays as it is, and only the
# GDS takes the new cell. A setup miss is repaired by a faster flavour on
# its data path, a hold miss by a slower one on its launching register or
# data path. A swap stays only if its endpoint gains and no other check
# falls below its margin; otherwise it is undone.
#
# Clock cells, cells with dont_touch and the macros are never swapped.

namespace eval eco_swap {
  variable flavours {SL L R}
  variable log {}
}

# Flavour suffix of a master name, or "" for a cell outside the kit's three
proc eco_swap::flavour {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> suffix]} {
    return $suffix
  }
  return ""
}

# The master one step slower (direction 1) or faster (-1), if the database
# and the loaded Liberty both have it
proc eco_swap::neighbour {master_name direction} {
  variable flavours
  set suffix [flavour $master_name]
  if {$suffix eq ""} {
    return ""
  }
  set index [expr {[lsearch -exact $flavours $suffix] + $direction}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return ""
  }
  regsub {_(SL|L|R)$} $master_name "_[lindex $flavours $index]" other
  if {[[ord::get_db] findMaster $other] eq "NULL" || [llength [get_lib_cells -quiet */$other]] == 0} {
    return ""
  }
  return $other
}

# Instances of a path from its launching register to its endpoint: the
# points after the startpoint, clock network excluded
proc eco_swap::path_insts {path_end} {
  set start [get_property $path_end startpoint]
  set start_inst [get_property $start full_name]
  set insts {}
  set seen_start 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    if {!$seen_start} {
      if {[get_property $pin full_name] eq $start_inst} {
        set seen_start 1
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell]} {
          lappend insts [get_property $cell full_name]
        }
      }
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell]} {
      lappend insts [get_property $cell full_name]
    }
  }
  # The endpoint's own cell takes the data; it is not swapped
  set end_cell [get_cells -quiet -of_objects [get_property $path_end endpoint]]
  if {[llength $end_cell]} {
    set end_name [get_property $end_cell full_name]
    set insts [lsearch -all -inline -not -exact $insts $end_name]
  }
  set ordered {}
  foreach name $insts {
    if {$name ni $ordered} {
      lappend ordered $name
    }
  }
  return $ordered
}

# Names of the endpoints whose worst slack lies below the margin
proc eco_swap::endpoints_below {delay margin} {
  set names {}
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $margin \
                      -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    lappend names [get_property [get_property $path_end endpoint] full_name]
  }
  return $names
}

# Instances of the worst path to one endpoint
proc eco_swap::worst_path_insts {endpoint delay} {
  set path_ends [find_timing_paths -to [get_pins $endpoint] -path_delay $delay \
                   -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path_ends]} {
    return {}
  }
  return [path_insts [lindex $path_ends 0]]
}

# Worst slack of an instance's output pins for max or min
proc eco_swap::output_slack {inst_name min_max} {
  set worst 1e30
  foreach pin [get_pins -quiet $inst_name/*] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set slack [get_property $pin slack_$min_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc eco_swap::endpoint_slack {pin_name min_max} {
  set slack [get_property [get_pins $pin_name] slack_$min_max]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e30
  }
  return $slack
}

# Database instance of a timer's instance name (the database escapes the
# brackets of bus indices, the timer does not)
proc eco_swap::db_inst {inst_name} {
  set cell [get_cells -quiet $inst_name]
  if {![llength $cell]} {
    return "NULL"
  }
  return [sta::sta_to_db_inst $cell]
}

proc eco_swap::is_clock_inst {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# One swap, kept only if the endpoint gains and the other side of the check
# stays above its floor; returns 1 if kept
proc eco_swap::try {inst_name new_master endpoint kind margins} {
  variable log
  set block [ord::get_db_block]
  set inst [db_inst $inst_name]
  set old_master [[$inst getMaster] getName]
  if {$kind eq "hold"} {
    set own min
    set other max
  } else {
    set own max
    set other min
  }
  set other_margin [dict get $margins $other]
  set before_end [endpoint_slack $endpoint $own]
  set before_other [sta::worst_slack -$other]
  replace_cell $inst_name $new_master
  set after_end [endpoint_slack $endpoint $own]
  set after_other [sta::worst_slack -$other]
  set inst_other [output_slack $inst_name $other]
  set floor [expr {min($before_other, $other_margin)}]
  if {$after_end > $before_end + 0.01 && $after_other >= $floor
      && $inst_other >= $other_margin} {
    lappend log [format "%-5s %-60s %-28s -> %-28s endpoint %s %.2f -> %.2f ps" \
      $kind $inst_name $old_master $new_master $endpoint $before_end $after_end]
    return 1
  }
  replace_cell $inst_name $old_master
  return 0
}

# Repairs every endpoint below the margin of one kind (setup or hold) by
# swaps along its worst path, up to max_swaps swaps in all
proc eco_swap::repair {kind margins max_swaps} {
  set block [ord::get_db_block]
  if {$kind eq "hold"} {
    set delay min
    set direction 1
  } else {
    set delay max
    set direction -1
  }
  set margin [dict get $margins $delay]
  set swaps 0
  set tried [dict create]
  for {set round 0} {$round < 20 && $swaps < $max_swaps} {incr round} {
    # Path objects do not outlive a change of the netlist, so each round
    # takes the endpoints' names, and each endpoint its path afresh
    set endpoints [endpoints_below $delay $margin]
    if {![llength $endpoints]} {
      break
    }
    puts "eco: swap round $round, [llength $endpoints] $kind endpoints below [format %.1f $margin] ps"
    set progress 0
    foreach endpoint $endpoints {
      if {$swaps >= $max_swaps} {
        break
      }
      foreach inst_name [worst_path_insts $endpoint $delay] {
        if {[endpoint_slack $endpoint $delay] >= $margin || $swaps >= $max_swaps} {
          break
        }
        set inst [db_inst $inst_name]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]
            || [is_clock_inst $inst]} {
          continue
        }
        # Each instance may step once per direction and endpoint
        set key "$kind/$inst_name/$endpoint"
        if {[dict exists $tried $key]} {
          continue
        }
        dict set tried $key 1
        set new_master [neighbour [[$inst getMaster] getName] $direction]
        if {$new_master eq ""} {
          continue
        }
        if {[try $inst_name $new_master $endpoint $kind $margins]} {
          incr swaps
          incr progress
        }
      }
    }
    if {!$progress} {
      break
    }
  }
  return $swaps
}

# Both kinds, hold first since its misses are the smaller; writes the list
# of swaps to report and returns their count
proc eco_swap::run {margins max_swaps report} {
  variable log
  set log {}
  set count [repair hold $margins $max_swaps]
  incr count [repair setup $margins [expr {$max_swaps - $count}]]
  set file [open $report w]
  puts $file "# Threshold-voltage swaps of the ECO stage (flow/eco_swap.tcl)"
  puts $file [format "# margins: setup %.1f ps, hold %.1f ps" [dict get $margins max] [dict get $margins min]]
  foreach line $log {
    puts $file $line
  }
  close $file
  foreach line $log {
    puts "eco: swap $line"
  }
  return $count
}
