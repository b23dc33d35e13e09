# ============================================================================
# handoff_liberty.tcl
# Timing model of the final layout at one corner
# ============================================================================

set corner   $::env(CORNER)
set root     $::env(FLOW_ROOT)
set platform $::env(PLATFORM_DIR)
set results  $::env(RESULTS)
set output   $::env(OUTPUT)

source $root/scripts/corner_libraries.tcl
read_corner_libraries $platform $corner
read_db $results/6_final.odb
read_spef $results/6_final.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The functional constraints are read with scan_en free (FLOW_SCAN_FREE), so
# that scan_in and scan_en keep their arcs, and as before the tree, so that
# the budgets count from the clock ports. The driver and the derates are
# held back: write_timing_model counts set_driving_cell into every arc and
# leaves set_timing_derate out, so both are measured and added below.
set held {}
foreach command {set_driving_cell set_timing_derate} {
  rename $command block_$command
  proc $command {args} "lappend ::held \[list $command {*}\$args\]"
}

# The load is applied and kept, for the output arcs below
set loads {}
rename set_load block_set_load
proc set_load {value objects} {
  foreach object $objects {
    dict set ::loads [get_full_name $object] $value
  }
  block_set_load $value $objects
}

read_sdc $root/constraints/duffel_mcs_func.sdc
foreach command {set_driving_cell set_timing_derate set_load} {
  rename $command {}
  rename block_$command $command
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Nominal model
# ----------------------------------------------------------------------------

set raw $output.raw
write_timing_model -library_name duffel_mcs_$corner -cell_name duffel_mcs $raw

# The model is written over a sweep of output loads, and the timer then
# keeps the wires reduced for the last of them until the SPEF is read again
read_spef $results/6_final.spef

set channel [open $raw]
set body [read $channel]
close $channel
file delete $raw

# Related clocks of each pin's arcs
set related {}
set pin ""
foreach line [split $body \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
  if {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
    dict set related $pin $clock 1
  }
}

# ----------------------------------------------------------------------------
# Port timing, nominal and as signed off
# ----------------------------------------------------------------------------

# Each port's pin and, for an input, the first pin that its net drives. The
# timer puts the driving cell's delay on the wire from the port.
set block [ord::get_db_block]
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set load ""
  if {[get_property $port direction] eq "input"} {
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
      if {[get_property $pin direction] eq "input"} {
        set load $pin
        break
      }
    }
  }
  dict set ports $name [list $port [sta::find_pin $name] $load]
}

# Slack at each input, arrival at each output, and the delay on the wire
# from each input, by side and edge
proc port_timing {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set timing {}
  dict for {name entry} $::ports {
    lassign $entry port pin load
    foreach side {max min} {
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_${side}_$edge]
        if {$load eq ""} {
          dict set timing $name arrival $side $edge $arrival
          continue
        }
        dict set timing $name slack $side $edge [get_property $port slack_${side}_$edge]
        dict set timing $name wire $side $edge [expr {[get_property $load arrival_${side}_$edge] - $arrival}]
      }
    }
  }
  return $timing
}

set nominal [port_timing]
foreach command $held {
  {*}$command
}
set signed [port_timing]

# The integration top puts the driving cell on the model's pin capacitance
# alone, without the block's wire, so the delay of the driver is taken
# there with the wire as a lumped load
set capacitances {}
set pin ""
foreach line [split $body \n] {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {$pin ne "" && [regexp {^\s*capacitance\s*:\s*([0-9.]+)} $line -> value]} {
    dict set capacitances $pin $value
    set pin ""
  }
}
unset_timing_derate
dict for {name entry} $ports {
  if {[lindex $entry 2] ne "" && [dict exists $capacitances $name]} {
    sta::set_pi_model $name [dict get $capacitances $name] 0 0
  }
}
set lumped [port_timing]

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# Nominal delay of the driving cell at a port, as the top takes it
proc driver {name side edge} {
  return [dict get $::lumped $name wire $side $edge]
}

# Shift of each input arc, in ps, as {pin clock type edge} -> value, and
# the clock-to-output delay that each output arc must give at the load of
# the integration top, as {pin clock late|early edge} -> value. An arc
# takes what the derates and the driver take from the port's slack, or add
# to its arrival, less the delay of the drivers at the data and clock
# ports, which the top adds by itself.
set shifts {}
set targets {}
foreach pin [dict keys $related] {
  set clocks [dict keys [dict get $related $pin]]
  if {[llength $clocks] != 1} continue
  set clock [lindex $clocks 0]
  foreach edge {rise fall} {
    if {[dict exists $nominal $pin slack]} {
      set setup [dict get $nominal $pin slack max $edge]
      if {[finite $setup]} {
        dict set shifts [list $pin $clock setup_rising $edge] [expr {$setup - [dict get $signed $pin slack max $edge] \
          + [driver $clock min rise] - [driver $pin max $edge]}]
      }
      set hold [dict get $nominal $pin slack min $edge]
      if {[finite $hold]} {
        dict set shifts [list $pin $clock hold_rising $edge] [expr {$hold - [dict get $signed $pin slack min $edge] \
          + [driver $pin min $edge] - [driver $clock max rise]}]
      }
    } else {
      set late [dict get $signed $pin arrival max $edge]
      if {[finite $late]} {
        dict set targets [list $pin $clock late $edge] [expr {$late - [driver $clock max rise]}]
        dict set targets [list $pin $clock early $edge] \
          [expr {[dict get $signed $pin arrival min $edge] - [driver $clock min rise]}]
      }
    }
  }
}

# Pins whose arcs stay nominal, having no budget to measure them by
set measured {}
foreach key [concat [dict keys $shifts] [dict keys $targets]] {
  dict set measured [lindex $key 0] 1
}
set nominal_pins {}
foreach pin [dict keys $related] {
  if {![dict exists $measured $pin]} {
    lappend nominal_pins $pin
  }
}

# ----------------------------------------------------------------------------
# Arcs with the derates
# ----------------------------------------------------------------------------

proc shift_values {lines pin clock kind} {
  set shifted {}
  set table ""
  foreach line $lines {
    regexp {^\s*(\w+)\((?:scalar|\w+)\)\s*\{} $line -> table
    if {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
      set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
      if {![string match *transition* $table] && [dict exists $::shifts [list $pin $clock $kind $edge]]} {
        set shift [dict get $::shifts [list $pin $clock $kind $edge]]
        set values [join [lmap value [split $values ,] {format %.5f [expr {$value + $shift}]}] ,]
        set line $head$values$tail
      }
    }
    lappend shifted $line
  }
  return $shifted
}

# Linear in the table's index, as the timer reads a one-dimensional table
proc interpolate {index values x} {
  set last [expr {[llength $index] - 1}]
  set i 0
  while {$i < $last - 1 && $x > [lindex $index $i+1]} {
    incr i
  }
  lassign [lrange $index $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  return [expr {$y0 + ($x - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

# An output gets a late and an early clock-to-output group, which the timer
# takes for max and min paths. OpenSTA keeps only the first of two equal
# groups, so each carries its own sdf_cond.
proc derated_group {pin lines} {
  set clock ""
  set type ""
  foreach line $lines {
    regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock
    regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
  }
  if {$type in {setup_rising hold_rising}} {
    return [shift_values $lines $pin $clock $type]
  }
  if {$type ne "rising_edge" || ![dict exists $::targets [list $pin $clock late rise]]} {
    return $lines
  }

  # The top times the arc at the model pin's capacitance and its own load
  set load [expr {[dict get $::capacitances $pin] + [dict get $::loads $pin]}]
  set table ""
  foreach line $lines {
    regexp {^\s*(\w+)\((?:scalar|\w+)\)\s*\{} $line -> table
    if {$table ni {cell_rise cell_fall}} continue
    regexp {^\s*index_1\("([^"]*)"\)} $line -> index
    if {[regexp {^\s*values\("([^"]*)"\)} $line -> values]} {
      set edge [string range $table 5 end]
      set delay [interpolate [split [string map {" " ""} $index] ,] [split $values ,] $load]
      foreach kind {late early} {
        dict set ::shifts [list $pin $clock $kind $edge] [expr {[dict get $::targets [list $pin $clock $kind $edge]] - $delay}]
      }
    }
  }
  set groups {}
  foreach kind {late early} {
    set labelled {}
    foreach line $lines {
      lappend labelled $line
      if {[regexp {^(\s*)timing_type\s*:} $line -> indent]} {
        lappend labelled "${indent}sdf_cond : \"$kind\";"
      }
    }
    lappend groups {*}[shift_values $labelled $pin $clock $kind]
  }
  return $groups
}

# The model's area is the outline, as in the LEF
set die [[ord::get_db_block] getDieArea]
set area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]

set lines {}
set group {}
set depth 0
set pin ""
foreach line [split $body \n] {
  if {[llength $group]} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      lappend lines {*}[derated_group $pin $group]
      set group {}
    }
    continue
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  if {[regexp {^(\s*)area\s*:} $line -> indent]} {
    set line [format "%sarea : %.3f;" $indent $area]
  }
  lappend lines $line
}

set shifted [lsort -real [dict values $shifts]]
puts [format "handoff_liberty: %d arc values shifted by %.1f to %.1f ps, nominal arcs at %s" \
  [dict size $shifts] [lindex $shifted 0] [lindex $shifted end] [join $nominal_pins {, }]]

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

set rule [string repeat = 76]
set model [open $output w]
puts $model "/* $rule"
puts $model " * [file tail $output]"
puts $model " * Generated by scripts/handoff_liberty.tcl; do not edit"
puts $model " * $rule"
puts $model " *"
puts $model " * Paths through fakeram_256x64 and fakeregfile_64x64 rest on their"
puts $model " * typical-only Liberty, so their figures at $corner are estimates."
puts $model " *"
puts $model " * The port arcs carry the block's derates at the driver and load of the"
puts $model " * delivered constraints, and each output has a late and an early"
puts $model " * clock-to-output group. The arcs of [join $nominal_pins { and }] are nominal."
puts $model " */"
puts $model ""
puts -nonewline $model [join $lines \n]
close $model
