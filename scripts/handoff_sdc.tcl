# ============================================================================
# handoff_sdc.tcl
# Port constraints of one mode and corner
# ============================================================================

set mode     $::env(MODE)
set corner   $::env(CORNER)
set root     $::env(FLOW_ROOT)
set platform $::env(PLATFORM_DIR)
set results  $::env(RESULTS)
set output   $::env(OUTPUT)

if {[info exists ::env(FLOW_SCAN_FREE)]} {
  error "handoff_sdc: FLOW_SCAN_FREE is set, so scan_en would be left free"
}

source $root/scripts/corner_libraries.tcl
read_corner_libraries $platform $corner
read_db $results/6_final.odb
read_spef $results/6_final.spef

# ----------------------------------------------------------------------------
# Block constraints as signed off
# ----------------------------------------------------------------------------

# With the tree built, the block's SDC counts every budget from the flop
# nearest the mean clock arrival, named as -reference_pin
set ::clock_tree_built 1
read_sdc $root/constraints/duffel_mcs_$mode.sdc

set written $output.block
write_sdc -no_timestamp $written
set channel [open $written]
set lines [split [string map [list "\\\n" " "] [read $channel]] \n]
close $channel
file delete $written

proc number {value} {
  return [string trimright [string trimright [format %.4f $value] 0] .]
}

# Max delays round up and min delays down, so that a rounded figure never
# leaves more slack than the block has
proc budget {value side} {
  set tenths [expr {$side eq "max" ? ceil($value * 10 - 1e-6) : floor($value * 10 + 1e-6)}]
  return [format %.1f [expr {$tenths / 10.0}]]
}

# Ports as bus[*] where the whole bus is listed
proc port_list {names} {
  set bits {}
  foreach name $names {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      dict lappend bits $base $index
    } else {
      dict set bits $name {}
    }
  }
  set listed {}
  dict for {base indices} $bits {
    if {![llength $indices]} {
      lappend listed $base
    } elseif {[llength $indices] == [llength [get_ports "$base\[*\]"]]} {
      lappend listed "$base\[*\]"
    } else {
      foreach index [lsort -integer $indices] {
        lappend listed "$base\[$index\]"
      }
    }
  }
  if {[llength $listed] == 1 && ![string match {*\[*} [lindex $listed 0]]} {
    return "\[get_ports [lindex $listed 0]\]"
  }
  return "\[get_ports {[join $listed]}\]"
}

# ----------------------------------------------------------------------------
# Constraints as written by the timer
# ----------------------------------------------------------------------------

set clocks {}
set uncertainties {}
set propagated {}
set cases {}
set drivers {}
set loads {}
set delays {}
set dropped {}
foreach line $lines {
  if {$line eq "" || [string match #* $line] || [string match current_design* $line]} continue
  set command [lindex [split $line] 0]
  switch -- $command {
    create_clock {
      if {![regexp {^create_clock -name (\S+) -period (\S+)( -waveform \{[^\}]*\})? \[get_ports \{(\w+)\}\]$} $line -> name period waveform port]} {
        error "handoff_sdc: unexpected clock: $line"
      }
      dict set clocks $name [list [number $period] $port [string trim $waveform]]
    }
    set_clock_uncertainty {
      if {![regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\w+)$} $line -> side value name]} {
        error "handoff_sdc: unexpected uncertainty: $line"
      }
      dict set uncertainties $name $side [number $value]
    }
    set_propagated_clock {
      regexp {get_clocks \{(\w+)\}} $line -> name
      lappend propagated $name
    }
    set_case_analysis {
      if {![regexp {^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]$} $line -> value port]} {
        error "handoff_sdc: case analysis on an inner pin: $line"
      }
      dict set cases $port $value
    }
    set_driving_cell {
      if {![regexp {^set_driving_cell -lib_cell (\S+) -pin \{(\w+)\} -input_transition_rise (\S+) -input_transition_fall (\S+) \[get_ports \{(\S+)\}\]$} $line -> cell pin rise fall port]} {
        error "handoff_sdc: unexpected driver: $line"
      }
      dict lappend drivers [list $cell $pin [number $rise] [number $fall]] $port
    }
    set_load {
      if {![regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$} $line -> value port]} {
        error "handoff_sdc: unexpected load: $line"
      }
      dict lappend loads [number $value] $port
    }
    set_input_delay -
    set_output_delay {
      if {[regexp {\s-(rise|fall|clock_fall|network_latency_included|source_latency_included)\s} $line]} {
        error "handoff_sdc: edge or latency option not handled: $line"
      }
      if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\](.*) \[get_ports \{(\S+)\}\]$} $line -> direction value clock options port]} {
        error "handoff_sdc: unexpected port delay: $line"
      }
      set reference ""
      regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $options -> reference
      set sides {min max}
      if {[regexp {\s-(min|max)\M} $options -> side]} {
        set sides [list $side]
      }
      foreach side $sides {
        lappend delays [list $direction $clock $side $value $reference $port]
      }
    }
    default {
      dict incr dropped $command
    }
  }
}
puts "handoff_sdc: $mode $corner left out [join [lmap {command count} $dropped {expr {"$count $command"}}] {, }]"

# Interfaces as the block's SDC arranges them
set interfaces {
  "Mesh links"    {mesh_*}
  "Command links" {cmd0_* cmd1_*}
  "Register port" {reg_*}
  "Scan ports"    {scan_*}
}
proc interface_of {port} {
  foreach {title patterns} $::interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $title
      }
    }
  }
  return "Other ports"
}

# ----------------------------------------------------------------------------
# Budgets from the clock port
# ----------------------------------------------------------------------------

# The timer takes the late arrival at the reference flop for max delays and
# the early one for min delays, at inputs and outputs alike, so the port
# figure is the block's budget moved by that arrival
set arrivals {}
set references {}
set budgets {}
foreach delay $delays {
  lassign $delay direction clock side value reference port
  if {$reference eq ""} {
    set shift 0.0
  } else {
    if {![dict exists $arrivals $reference]} {
      set pin [get_pins $reference]
      dict set arrivals $reference [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
      dict set references $clock $reference 1
    }
    lassign [dict get $arrivals $reference] early late
    set shift [expr {$side eq "max" ? $late : $early}]
  }
  set figure [expr {$direction eq "input" ? $value + $shift : $value - $shift}]
  dict lappend budgets [list $direction $clock $side [budget $figure $side] [interface_of $port]] $port
}
dict for {clock pins} $references {
  if {[dict size $pins] > 1} {
    error "handoff_sdc: $clock has budgets against [dict size $pins] reference pins"
  }
}

# ----------------------------------------------------------------------------
# File
# ----------------------------------------------------------------------------

set rule [string repeat - 76]
proc section {title} {
  return [list "" "# $::rule" "# $title" "# $::rule" ""]
}

set text {}
lappend text "# [string repeat = 76]"
lappend text "# [file tail $output]"
lappend text "# Block ports in $mode mode at $corner, ps and fF"
lappend text "# [string repeat = 76]"

lappend text {*}[section Clocks]
set width [tcl::mathfunc::max {*}[lmap name [dict keys $clocks] {string length $name}]]
set period_width [tcl::mathfunc::max {*}[lmap entry [dict values $clocks] {string length [lindex $entry 0]}]]
dict for {name clock} $clocks {
  lassign $clock period port waveform
  lappend text [string trimright [format "create_clock -name %-*s -period %-*s %s%s" $width $name $period_width $period \
    [expr {$waveform eq "" ? "" : "$waveform "}] "\[get_ports $port\]"]]
}
lappend text ""
dict for {name sides} $uncertainties {
  foreach side {setup hold} {
    if {[dict exists $sides $side]} {
      lappend text [format "set_clock_uncertainty -%-5s %-4s \[get_clocks %s\]" $side [dict get $sides $side] $name]
    }
  }
}
if {[llength $propagated]} {
  lappend text ""
  if {[lsort $propagated] eq [lsort [dict keys $clocks]]} {
    lappend text "set_propagated_clock \[all_clocks\]"
  } else {
    foreach name $propagated {
      lappend text "set_propagated_clock \[get_clocks $name\]"
    }
  }
}

if {[dict size $cases]} {
  lappend text {*}[section Mode]
  dict for {port value} $cases {
    lappend text "set_case_analysis $value \[get_ports $port\]"
  }
}

lappend text {*}[section "Drivers and loads"]
lappend text "# The budgets hold with this driver at every input and this load at every"
lappend text "# output. The timing models are written without the driver, because"
lappend text "# write_timing_model would count it into every arc."
set inputs  [lsort [lmap port [all_inputs] {get_full_name $port}]]
set outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]
dict for {driver ports} $drivers {
  lassign $driver cell pin rise fall
  set transition [expr {$rise == 0 && $fall == 0 ? "" : " -input_transition_rise $rise -input_transition_fall $fall"}]
  set target [expr {[lsort $ports] eq $inputs ? "\[all_inputs\]" : [port_list $ports]}]
  lappend text "set_driving_cell -lib_cell $cell -pin $pin$transition $target"
}
dict for {value ports} $loads {
  set target [expr {[lsort $ports] eq $outputs ? "\[all_outputs\]" : [port_list $ports]}]
  lappend text "set_load $value $target"
}

set sections {}
foreach key [dict keys $budgets] {
  dict lappend sections [lindex $key end] $key
}

set first 1
foreach title [concat [dict keys $interfaces] {"Other ports"}] {
  if {![dict exists $sections $title]} continue
  lappend text {*}[section $title]
  if {$first} {
    lappend text "# Every delay counts from the clock edge at the block's clock port. It is"
    lappend text "# the block's budget, which counts from the flop nearest the mean clock"
    lappend text "# arrival, moved by that flop's arrival at $corner, late for -max and early"
    lappend text "# for -min."
    dict for {clock pins} $references {
      lassign [dict get $arrivals [lindex [dict keys $pins] 0]] early late
      lappend text [format "# %s reaches it at %.1f ps early and %.1f ps late." $clock $early $late]
    }
    lappend text ""
    set first 0
  }
  set keys [dict get $sections $title]
  set ordered {}
  foreach direction {input output} {
    foreach clock [dict keys $clocks] {
      foreach side {max min} {
        foreach key $keys {
          lassign $key key_direction key_clock key_side
          if {$key_direction eq $direction && $key_clock eq $clock && $key_side eq $side} {
            lappend ordered $key
          }
        }
      }
    }
  }
  set clock_width  [tcl::mathfunc::max {*}[lmap key $ordered {string length [lindex $key 1]}]]
  set figure_width [tcl::mathfunc::max {*}[lmap key $ordered {string length [lindex $key 3]}]]
  foreach key $ordered {
    lassign $key direction clock side figure
    lappend text [format "%-16s -clock %-*s -%s %*s %s" set_${direction}_delay $clock_width $clock $side \
      $figure_width $figure [port_list [lsort -dictionary [dict get $budgets $key]]]]
  }
}

set channel [open $output w]
puts $channel [join $text \n]
close $channel
puts "handoff_sdc: wrote $output"
