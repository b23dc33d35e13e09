# ============================================================================
# check_views.tcl
# Hand-off views read as the integrator reads them
# ============================================================================

set step     $::env(STEP)
set root     $::env(FLOW_ROOT)
set platform $::env(PLATFORM_DIR)
set views    $::env(VIEWS)
set work     $::env(WORK)

set ::failures 0

proc fail {message} {
  puts "check_views: FAIL $message"
  incr ::failures
}

proc finish {what} {
  if {$::failures} {
    puts "check_views: $what: $::failures failures"
    exit 1
  }
  puts "check_views: $what: pass"
  exit 0
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Ports of the RTL top as {name direction msb lsb}, msb empty for a bit
proc rtl_ports {path} {
  set text [read_file $path]
  regexp {module\s+duffel_mcs\s*#\s*\(.*?\)\s*\((.*?)\);} $text -> header
  set ports {}
  foreach line [split $header \n] {
    if {[regexp {^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)} $line -> direction msb lsb name]} {
      lappend ports [list $name $direction $msb $lsb]
    }
  }
  return $ports
}

proc port_bits {ports} {
  set bits {}
  foreach port $ports {
    lassign $port name direction msb lsb
    if {$msb eq ""} {
      dict set bits $name $direction
      continue
    }
    for {set i $lsb} {$i <= $msb} {incr i} {
      dict set bits "$name\[$i\]" $direction
    }
  }
  return $bits
}

set ports [rtl_ports $root/rtl/duffel_mcs.sv]
set bits  [port_bits $ports]

# ============================================================================
# LEF against the RTL and the pin plan
# ============================================================================

if {$step eq "pins"} {
  source $root/flow/setup.tcl
  lassign $::env(PIN_LAYERS) horizontal vertical

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $views/duffel_mcs.lef
  set master ""
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster duffel_mcs]
    if {$found ne "NULL"} {
      set master $found
    }
  }
  if {$master eq ""} {
    fail "no macro duffel_mcs in $views/duffel_mcs.lef"
    finish pins
  }

  # Outline
  set width  [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  lassign $fp::frozen_outline die_width die_height core_width core_height
  if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    fail "size $width x $height um, frozen outline $die_width x $die_height um"
  }
  set die  [list 0 0 $die_width $die_height]
  set core [list $fp::margin $fp::margin [expr {$fp::margin + $core_width}] [expr {$fp::margin + $core_height}]]

  # Pins by name and supply
  set signal_pins {}
  set supply_layers {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] \
          [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      foreach box $boxes {
        dict set supply_layers $name [lindex $box 0] 1
      }
      continue
    }
    dict set signal_pins $name [list [string tolower [$mterm getIoType]] $boxes]
  }

  foreach name [dict keys $bits] {
    if {![dict exists $signal_pins $name]} {
      fail "RTL port $name has no LEF pin"
    }
  }
  foreach name [dict keys $signal_pins] {
    if {![dict exists $bits $name]} {
      fail "LEF pin $name is no RTL port"
    }
  }
  foreach supply {VDD VSS} {
    if {![dict exists $supply_layers $supply]} {
      fail "no $supply pin"
    }
  }

  # Side, span and layer of each pin against the plan
  set sides {top top bottom bottom left left right right}
  set checked 0
  dict for {name pin} $signal_pins {
    if {![dict exists $bits $name]} continue
    lassign $pin direction boxes
    if {$direction ne [dict get $bits $name]} {
      fail "$name is $direction in the LEF, [dict get $bits $name] in the RTL"
    }
    set plan ""
    foreach {patterns edge span} $fp::pin_sides {
      foreach pattern $patterns {
        if {$plan eq "" && [string match $pattern $name]} {
          set plan [list $edge $span]
        }
      }
    }
    if {$plan eq ""} {
      fail "$name has no planned side"
      continue
    }
    lassign $plan edge span
    set layer [expr {$edge in {top bottom} ? $vertical : $horizontal}]
    set interval [fp::pin_span $span $core $die]
    if {[llength $boxes] != 1} {
      fail "$name has [llength $boxes] shapes"
      continue
    }
    lassign [lindex $boxes 0] pin_layer x0 y0 x1 y1
    set touches {}
    if {$y1 >= $height - 0.0005} { lappend touches top }
    if {$y0 <= 0.0005}           { lappend touches bottom }
    if {$x0 <= 0.0005}           { lappend touches left }
    if {$x1 >= $width - 0.0005}  { lappend touches right }
    if {$touches ne [list $edge]} {
      fail "$name touches {$touches}, planned $edge"
    }
    if {$pin_layer ne $layer} {
      fail "$name on $pin_layer, planned $layer"
    }
    if {[llength $interval]} {
      lassign $interval from to
      set middle [expr {$edge in {top bottom} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
      if {$middle < $from || $middle > $to} {
        fail [format "%s at %.3f um, outside its %s span %.3f to %.3f" $name $middle $span $from $to]
      }
    }
    incr checked
  }
  puts "pins checked against the plan: $checked of [dict size $bits] RTL ports"

  # Obstructions on M1 to M7 and nothing on M8 and M9
  set obstructed {}
  foreach box [$master getObstructions] {
    dict set obstructed [[$box getTechLayer] getName] 1
  }
  puts "obstruction layers: [lsort -dictionary [dict keys $obstructed]]"
  puts "supply pin layers:  [dict map {supply layers} $supply_layers {dict keys $layers}]"
  for {set level 1} {$level <= 7} {incr level} {
    if {![dict exists $obstructed M$level]} {
      fail "no obstruction on M$level"
    }
  }
  foreach layer {M8 M9} {
    if {[dict exists $obstructed $layer]} {
      fail "obstruction on $layer, which the chip keeps for its power"
    }
    dict for {supply layers} $supply_layers {
      if {[dict exists $layers $layer]} {
        fail "$supply pin on $layer"
      }
    }
    dict for {name pin} $signal_pins {
      if {[lindex $pin 1 0 0] eq $layer} {
        fail "$name on $layer"
      }
    }
  }

  # Integration top with one instance of the block
  set declarations {}
  set connections {}
  foreach port $ports {
    lassign $port name direction msb lsb
    set range [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]
    lappend declarations "  $direction $range$name;"
    lappend connections "    .${name}(${name})"
  }
  set text "module duffel_mcs_top ([join [lmap port $ports {lindex $port 0}] {, }]);\n"
  append text [join $declarations \n] \n\n
  append text "  duffel_mcs u_block (\n[join $connections ,\n]\n  );\n"
  append text "endmodule\n"
  write_file $work/duffel_mcs_top.v $text

  finish pins
}

# ============================================================================
# Port timing
# ============================================================================

set corner $::env(CORNER)
set mode   $::env(MODE)
set grade  $::env(GRADE)
set period $::env(CLK_PERIOD_PS)

# Groups of ports by interface and direction, for the comparison
proc port_group {name direction} {
  foreach prefix {mesh cmd reg scan} pattern {mesh_* cmd[01]_* reg_* scan_*} {
    if {[string match $pattern $name]} {
      return ${prefix}_[expr {$direction eq "input" ? "in" : "out"}]
    }
  }
  return other
}

# Ports that start or end a timed path
proc timed_ports {delayed} {
  set timed {}
  foreach name $delayed {
    set way [expr {[dict get $::bits $name] eq "input" ? "-from" : "-to"}]
    if {[llength [find_timing_paths $way [get_ports $name] -path_delay min_max -group_path_count 1]]} {
      lappend timed $name
    }
  }
  return $timed
}

# Worst setup and hold slack, ps, of each port group
proc group_slacks {timed} {
  set members {}
  foreach name $timed {
    dict lappend members [port_group $name [dict get $::bits $name]] $name
  }
  set slacks {}
  dict for {group names} $members {
    set way [expr {[string match *_in $group] ? "-from" : "-to"}]
    foreach side {setup hold} delay {max min} {
      set worst INF
      foreach end [find_timing_paths $way [get_ports $names] -path_delay $delay -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "INF" || $slack < $worst} {
          set worst $slack
        }
      }
      dict set slacks $group $side $worst
    }
  }
  return $slacks
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# Clocks, uncertainties, case analysis, drivers and loads as the timer
# writes them, one line each
proc environment {path} {
  write_sdc -no_timestamp $path
  set kept {}
  foreach line [split [read_file $path] \n] {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_case_analysis|set_driving_cell|set_load)\s} $line]} {
      lappend kept $line
    }
  }
  return [lsort $kept]
}

# ----------------------------------------------------------------------------
# Flat block as signed off
# ----------------------------------------------------------------------------

if {$step eq "flat"} {
  if {[info exists ::env(FLOW_SCAN_FREE)]} {
    fail "FLOW_SCAN_FREE is set, so scan_en would be left free"
    finish "flat $mode $corner $grade"
  }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef [glob $platform/lef/asap7sc7p5t_28_${flavour}_1x_*.lef]
  }
  foreach macro {fakeram_256x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
  }
  source $root/scripts/corner_libraries.tcl
  read_corner_libraries $platform $corner
  read_verilog $::env(RESULTS)/6_final.v
  link_design duffel_mcs
  read_spef $::env(RESULTS)/6_final.spef

  # The block's own constraints with its tree built, 5% OCV, 10% on the
  # macros and budgets from the flop nearest the mean clock arrival
  set ::clock_tree_built 1
  read_sdc $root/constraints/duffel_mcs_$mode.sdc

  set written $work/flat_${mode}_${corner}_$grade.sdc
  set expected [environment $written]
  set delayed {}
  foreach line [split [read_file $written] \n] {
    if {[regexp {^set_(input|output)_delay\s.*get_ports \{([^\}]+)\}} $line -> direction name]} {
      lappend delayed $name
    }
  }
  set delayed [lsort -unique $delayed]

  # OpenSTA disables the clock arc of an ICG whose SE is held at 1, so in
  # shift every gated register would go untimed. The case is moved from the
  # scan_en port to the scan flops' SE pins, after the environment above
  # was recorded, and the gates stay open with both pins free.
  set flop_enables {}
  set gate_enables {}
  set nets [get_nets scan_en]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[regexp {^(BUF|HB)} $master]} {
          lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        } elseif {[string match ICG* $master]} {
          lappend gate_enables $pin
        } elseif {[string match SDF* $master]} {
          lappend flop_enables $pin
        } else {
          fail "scan_en reaches [get_full_name $pin] of a $master"
        }
      }
    }
    set nets $next
  }
  set held [lsearch -all -exact [lmap pin $gate_enables {sta::pin_sim_logic_value $pin}] 1]
  if {[llength $held]} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $flop_enables
  }
  puts "scan_en reaches [llength $flop_enables] scan flops and [llength $gate_enables] clock gates,\
    [llength $held] gates held open"

  set timed [timed_ports $delayed]
  set slacks [group_slacks $timed]
  set report [open $work/flat_${mode}_${corner}_$grade.tsv w]
  puts $report "timed\t$timed"
  foreach line $expected {
    puts $report "environment\t$line"
  }
  dict for {group sides} $slacks {
    dict for {side slack} $sides {
      puts $report [join [list $group $side $slack] \t]
    }
  }
  close $report
  puts "flat block in $mode at $corner, grade $grade: [llength $delayed] ports with budgets, [llength $timed] timed"
  finish "flat $mode $corner $grade"
}

# ----------------------------------------------------------------------------
# Delivered constraints as text
# ----------------------------------------------------------------------------

if {$step ne "model"} {
  fail "unknown step $step"
  finish $step
}

# The file must stand alone at a top that has only the block's ports
set cases {func 0 shift 1}
set path $views/duffel_mcs_${mode}_${corner}_$grade.sdc
if {![dict exists $cases $mode]} {
  fail "unknown mode $mode"
} elseif {![file readable $path]} {
  fail "no $path"
} else {
  set number 0
  foreach line [split [read_file $path] \n] {
    incr number
    set code [string trim [lindex [split $line #] 0]]
    if {$code eq ""} continue
    foreach {pattern what} {
      {(^|[;\[\{]\s*)source\M}                         "sources a file"
      {env\(|getenv}                                    "reads the environment"
      {\$}                                              "reads a variable"
      {\minfo\M|\mif\M|\mexpr\M}                        "depends on the session"
      {\m(get_pins|get_cells|get_nets)\M|-reference_pin} "names an object inside the block"
      {at_mean_arrival|mean_clock_arrival}              "calls the sign-off helper"
    } {
      if {[regexp $pattern $code]} {
        fail "[file tail $path] line $number $what: $code"
      }
    }
  }
  set text [read_file $path]
  foreach clock {clk reg_clk} {
    if {![regexp "create_clock -name $clock\\s+-period \[0-9.\]+\\s+\\\[get_ports $clock\\\]" $text]} {
      fail "[file tail $path] has no clock $clock at its port"
    }
  }
  if {$mode eq "func" && ![regexp "create_clock -name clk\\s+-period $period\\M" $text]} {
    fail "[file tail $path] does not give clk the grade's period of $period ps"
  }
  set value [dict get $cases $mode]
  if {![regexp "set_case_analysis $value \\\[get_ports scan_en\\\]" $text]} {
    fail "[file tail $path] does not hold scan_en at $value"
  }
}
if {$::failures} {
  finish "model $mode $corner $grade"
}

# ----------------------------------------------------------------------------
# Liberty model as text
# ----------------------------------------------------------------------------

set library $views/duffel_mcs_$corner.lib
set text [read_file $library]

# Header and conditions
if {![regexp {Generated by scripts/handoff_liberty.tcl} $text]} {
  fail "$library names no generator"
}
if {![regexp {typical-only} $text]} {
  fail "$library does not mark the macros' typical-only model"
}
set reference [read_file [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_${corner}_nldm_*.lib]]
foreach condition {nom_voltage nom_temperature} {
  regexp "$condition\\s*:\\s*(\[-0-9.\]+)" $reference -> expected
  if {![regexp "$condition\\s*:\\s*(\[-0-9.\]+)" $text -> value] || $value != $expected} {
    fail "$condition of $library is [expr {[info exists value] ? $value : {missing}}], $corner is $expected"
  }
  unset -nocomplain value
}

# Pins, and arcs by pin as {type related} pairs
set liberty_pins {}
set arcs {}
set pin ""
set related ""
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    dict set liberty_pins $pin 1
    set related ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    dict lappend arcs $pin [list $type $related]
    set related ""
  }
}

foreach name [dict keys $bits] {
  if {![dict exists $liberty_pins $name]} {
    fail "RTL port $name has no pin in $library"
  }
}
foreach name [dict keys $liberty_pins] {
  if {![dict exists $bits $name] && $name ni {VDD VSS}} {
    fail "pin $name of $library is no RTL port"
  }
}

foreach clock {clk reg_clk} {
  set pattern [format {pin\("%s"\)\s*\{\s*direction\s*:\s*input;\s*clock\s*:\s*true;} $clock]
  if {![regexp $pattern $text]} {
    fail "$clock is no clock pin in $library"
  }
  set tree {}
  foreach arc [expr {[dict exists $arcs $clock] ? [dict get $arcs $clock] : {}}] {
    lappend tree [lindex $arc 0]
  }
  if {"min_clock_tree_path" ni $tree || "max_clock_tree_path" ni $tree} {
    fail "$clock has no clock tree path in $library"
  }
}

# ----------------------------------------------------------------------------
# Model at the integration top
# ----------------------------------------------------------------------------

# Only the views, the cell library of the stated driver and the delivered
# constraints are read here
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/duffel_mcs.lef
read_liberty $library
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_*.lib*]
read_verilog $work/duffel_mcs_top.v
link_design duffel_mcs_top
set delivered $views/duffel_mcs_${mode}_${corner}_$grade.sdc
if {[catch {read_sdc $delivered} message]} {
  fail "[file tail $delivered] does not read at the top: $message"
  finish "model $mode $corner $grade"
}
if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
  fail "the sign-off's SDC helper was loaded at the top"
}

# The outline as the model's area
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findMaster duffel_mcs]] ne "NULL"} {
    set master $found
  }
}
set outline [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
if {![regexp {\marea\s*:\s*([0-9.]+)} $text -> area] || abs($area - $outline) > 0.001} {
  fail [format "area of %s is %s um2, the outline %.3f um2" $library [expr {[info exists area] ? $area : "missing"}] $outline]
}

# Port clocks from the delivered constraints, and the flat block's slacks
set clocks {}
foreach line [split [read_file $delivered] \n] {
  if {[regexp {^set_(input|output)_delay\s+-clock\s+(\w+)\s.*\[get_ports \{?([^\}]+?)\}?\]$} $line -> direction clock names]} {
    foreach name $names {
      foreach port [get_ports $name] {
        dict set clocks [get_full_name $port] $clock
      }
    }
  }
}
set flat {}
set expected {}
foreach line [split [string trim [read_file $work/flat_${mode}_${corner}_$grade.tsv]] \n] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    timed       { set timed [lindex $fields 1] }
    environment { lappend expected [lindex $fields 1] }
    default {
      lassign $fields group side slack
      dict set flat $group $side $slack
    }
  }
}

# Clocks, case, drivers and loads equal to the block's
set found [environment $work/top_${mode}_${corner}_$grade.sdc]
foreach line $expected {
  if {$line ni $found} {
    fail "the block has '$line', [file tail $delivered] has not"
  }
}
foreach line $found {
  if {$line ni $expected} {
    fail "[file tail $delivered] has '$line', the block has not"
  }
}

# Budgets on exactly the block's ports
foreach name $timed {
  if {![dict exists $clocks $name]} {
    fail "$name is timed in the block but has no budget in [file tail $delivered]"
  }
}

# Every timed port has its arcs, and every port with arcs is timed
dict for {name clock} $clocks {
  set is_timed [expr {$name in $timed}]
  set kinds [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
  if {[dict get $bits $name] eq "input"} {
    set needed [list [list setup_rising $clock] [list hold_rising $clock]]
  } else {
    set needed [list [list rising_edge $clock]]
  }
  foreach arc $needed {
    if {$is_timed && $arc ni $kinds} {
      fail "$name has no [lindex $arc 0] arc from $clock in $mode at $corner"
    }
    if {!$is_timed && $arc in $kinds} {
      fail "$name has a [lindex $arc 0] arc but no timed path in the block in $mode at $corner"
    }
  }
  set groups [llength [lsearch -all -exact $kinds [list rising_edge $clock]]]
  if {$is_timed && [dict get $bits $name] eq "output" && $groups != 2} {
    fail "$name has $groups clock-to-output groups from $clock in $mode at $corner, not a late and an early one"
  }
}

# Worst slack of each group, model against the flat block. The model may
# be short of the block by the guard band, never ahead of it by more than
# the optimism allowed.
set optimism $::env(OPTIMISM)
set guard    $::env(GUARD)
set model [group_slacks $timed]
puts "port groups in $mode at $corner, ps"
puts [format "%-10s %-6s %10s %10s %8s" group check flat model diff]
foreach group {mesh_in mesh_out cmd_in cmd_out reg_in reg_out scan_in scan_out} {
  foreach side {setup hold} {
    if {![dict exists $flat $group $side]} continue
    set flat_slack  [dict get $flat $group $side]
    set model_slack [expr {[dict exists $model $group $side] ? [dict get $model $group $side] : "missing"}]
    if {![finite $flat_slack] || ![finite $model_slack]} {
      fail "$group $side slack is $model_slack in the model and $flat_slack in the block in $mode at $corner"
      continue
    }
    set difference [expr {$model_slack - $flat_slack}]
    puts [format "%-10s %-6s %10.1f %10.1f %8.1f" $group $side $flat_slack $model_slack $difference]
    if {$difference > $optimism} {
      fail [format "%s %s slack %.1f ps in the model, %.1f ps above the block's %.1f ps in %s at %s" \
        $group $side $model_slack $difference $flat_slack $mode $corner]
    } elseif {$difference < -$guard} {
      fail [format "%s %s slack %.1f ps in the model, %.1f ps below the block's %.1f ps in %s at %s" \
        $group $side $model_slack [expr {-$difference}] $flat_slack $mode $corner]
    }
  }
}

finish "model $mode $corner $grade"
