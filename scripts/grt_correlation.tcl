# ============================================================================
# grt_correlation.tcl
# Global-route estimate against extracted routed timing
# ============================================================================

# One openroad session per STEP (routed, estimate, table), from the project
# root. RUN_RESULTS and SIGNOFF_OUT name the run's results and sign-off
# folders, WORK a scratch folder, and RC=hook gives the estimate the layer
# RC of flow/grt_layers.tcl.

set root      [pwd]
set step      $::env(STEP)
set work      $::env(WORK)
set endpoints 100
file mkdir $work

# ----------------------------------------------------------------------------
# Timing session
# ----------------------------------------------------------------------------

proc load_timing {odb} {
  set libs [glob $::root/build/platform/asap7/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_*.lib*]
  lappend libs {*}[glob $::root/build/platform/asap7/lib/NLDM/fake{ram_256x64,regfile_64x64}.lib]
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $odb
  set ::clock_tree_built 1
  source $::root/constraints/duffel_mcs_func.sdc
}

# Slack of an endpoint's worst path, split into launch clock, cell and wire
# delay of the data path, and the required time
proc path_split {pin_name} {
  set ends [find_timing_paths -to [get_pins $pin_name] -path_delay max -group_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set launch [get_property [lindex $points 0] arrival]
  set cell 0.0
  set wire 0.0
  set previous [lindex $points 0]
  foreach point [lrange $points 1 end] {
    set delay [expr {[get_property $point arrival] - [get_property $previous arrival]}]
    set from [get_property $previous pin]
    set to [get_property $point pin]
    set from_inst [expr {[$from is_top_level_port] ? "" : [get_full_name [$from instance]]}]
    set to_inst [expr {[$to is_top_level_port] ? "" : [get_full_name [$to instance]]}]
    if {$from_inst ne "" && $from_inst eq $to_inst} {
      set cell [expr {$cell + $delay}]
    } else {
      set wire [expr {$wire + $delay}]
    }
    set previous $point
  }
  set slack [get_property $end slack]
  set arrival [get_property $previous arrival]
  set required [expr {$slack + $arrival}]
  return [list $slack $launch $cell $wire $required [get_full_name [get_property $end startpoint]]]
}

proc compare_slack {a b} {
  return [expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}]
}

# dict getdef of Tcl 8.7
proc value_or {dictionary args} {
  set default [lindex $args end]
  set keys [lrange $args 0 end-1]
  return [expr {[dict exists $dictionary {*}$keys] ? [dict get $dictionary {*}$keys] : $default}]
}

# ----------------------------------------------------------------------------
# Routed lengths and vias per net
# ----------------------------------------------------------------------------

set layers {M1 M2 M3 M4 M5 M6 M7}

proc net_geometry {net} {
  set length [dict create]
  set vias [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  if {![info exists ::decoder]} {
    set ::decoder [odb::dbWireDecoder]
  }
  set decoder $::decoder
  $decoder begin $wire
  set layer ""
  set last {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION
        || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {[llength $last]} {
        set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr length $layer $step
      }
      set last $point
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
      if {$op == $::odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } else {
        set via [$decoder getVia]
      }
      dict incr vias [[$via getBottomLayer] getName]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    }
  }
  return [list $length $vias]
}

# ----------------------------------------------------------------------------
# Least squares
# ----------------------------------------------------------------------------

# Solves A x = b for a square A by Gaussian elimination with pivoting
proc solve {matrix vector} {
  set size [llength $vector]
  for {set i 0} {$i < $size} {incr i} {
    lset matrix $i [concat [lindex $matrix $i] [lindex $vector $i]]
  }
  for {set column 0} {$column < $size} {incr column} {
    set pivot $column
    for {set row $column} {$row < $size} {incr row} {
      if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} {
        set pivot $row
      }
    }
    set swap [lindex $matrix $column]
    lset matrix $column [lindex $matrix $pivot]
    lset matrix $pivot $swap
    for {set row 0} {$row < $size} {incr row} {
      if {$row == $column} continue
      set factor [expr {[lindex $matrix $row $column] / double([lindex $matrix $column $column])}]
      set updated {}
      foreach a [lindex $matrix $row] b [lindex $matrix $column] {
        lappend updated [expr {$a - $factor * $b}]
      }
      lset matrix $row $updated
    }
  }
  set result {}
  for {set i 0} {$i < $size} {incr i} {
    lappend result [expr {[lindex $matrix $i end] / double([lindex $matrix $i $i])}]
  }
  return $result
}

# Per-layer coefficients from samples {lengths value}, for the layers with
# enough wire; the rest come back empty
proc fit {samples layers} {
  set total [dict create]
  foreach sample $samples {
    foreach layer $layers value [lindex $sample 0] {
      dict set total $layer [expr {[value_or $total $layer 0.0] + $value}]
    }
  }
  set used {}
  set sum [tcl::mathop::+ {*}[dict values $total]]
  foreach layer $layers {
    if {[dict get $total $layer] > 0.002 * $sum} {
      lappend used $layer
    }
  }
  set size [llength $used]
  set matrix [lrepeat $size [lrepeat $size 0.0]]
  set vector [lrepeat $size 0.0]
  foreach sample $samples {
    set row {}
    foreach layer $layers value [lindex $sample 0] {
      if {$layer in $used} {
        lappend row $value
      }
    }
    set value [lindex $sample 1]
    for {set i 0} {$i < $size} {incr i} {
      set a [lindex $row $i]
      if {$a == 0} continue
      lset vector $i [expr {[lindex $vector $i] + $a * $value}]
      for {set j 0} {$j < $size} {incr j} {
        lset matrix $i $j [expr {[lindex $matrix $i $j] + $a * [lindex $row $j]}]
      }
    }
  }
  set result [dict create]
  foreach layer $used value [solve $matrix $vector] {
    dict set result $layer $value
  }
  return $result
}

# ----------------------------------------------------------------------------
# Routed step
# ----------------------------------------------------------------------------

if {$step eq "routed"} {
  set spef $::env(SIGNOFF_OUT)/parasitics/SS.spef
  load_timing $::env(RUN_RESULTS)/6_final.odb
  read_spef $spef

  # Worst endpoints and their paths
  set ends [find_timing_paths -path_delay max -group_path_count $endpoints -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange [lsort -command compare_slack $ends] 0 [expr {$endpoints - 1}]]

  # A new path search frees the path ends of the last one, so only the
  # names are kept
  set pins [lmap end $ends {get_full_name [get_property $end endpoint]}]
  set out [open $work/routed.part w]
  foreach pin $pins {
    puts $out [join [concat [list $pin] [path_split $pin]] \t]
  }
  close $out
  file rename -force $work/routed.part $work/routed.tsv

  # Net totals from the SPEF: capacitance in fF, resistance in ohm
  set names [dict create]
  set capacitance [dict create]
  set resistance [dict create]
  set channel [open $spef]
  set section ""
  set net ""
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set words [split $line " "]
      set word [lindex $words 0]
      if {$word eq "*D_NET"} {
        set net [lindex $words 1]
        dict set capacitance $net [expr {[lindex $words 2] * 1000.0}]
        dict set resistance $net 0.0
      } elseif {$word eq "*RES" || $word eq "*CAP" || $word eq "*CONN" || $word eq "*END"} {
        set section $word
      } elseif {$section eq "" && [regexp {^\*(\d+) (\S+)$} $line -> index name]} {
        dict set names *$index $name
      }
      continue
    }
    if {$section eq "*RES"} {
      set words [split [string trim $line] " "]
      if {[llength $words] == 4} {
        dict set resistance $net [expr {[dict get $resistance $net] + [lindex $words 3]}]
      }
    }
  }
  close $channel

  # Via resistance as sign-off takes it, ohm per cut
  set via_ohms {M1 17.2 M2 17.2 M3 17.2 M4 11.8 M5 11.8 M6 8.2 M7 8.2}

  set signal_c {}
  set signal_r {}
  set clock_c {}
  set clock_r {}
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set total [dict create]
  foreach {index name} $names {
    if {![dict exists $capacitance $index]} continue
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} continue
    set geometry [net_geometry $net]
    if {![llength $geometry]} continue
    lassign $geometry length vias
    set lengths [lmap layer $layers {expr {[value_or $length $layer 0] / double($dbu)}}]
    set span [tcl::mathop::+ {*}$lengths]
    if {$span < 5.0} continue
    set via_r 0.0
    dict for {layer count} $vias {
      set via_r [expr {$via_r + $count * [value_or $via_ohms $layer 0]}]
    }
    set wire_r [expr {[dict get $resistance $index] - $via_r}]
    set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
    lappend ${kind}_c [list $lengths [dict get $capacitance $index]]
    lappend ${kind}_r [list $lengths $wire_r]
    foreach layer $layers value $lengths {
      dict set total $kind $layer [expr {[value_or $total $kind $layer 0.0] + $value}]
    }
    dict set total $kind sum_c [expr {[value_or $total $kind sum_c 0.0] + [dict get $capacitance $index]}]
    dict set total $kind sum_r [expr {[value_or $total $kind sum_r 0.0] + $wire_r}]
    dict set total $kind sum_l [expr {[value_or $total $kind sum_l 0.0] + $span}]
    dict set total $kind nets [expr {[value_or $total $kind nets 0] + 1}]
  }

  set out [open $work/layers.tsv w]
  foreach kind {signal clock} {
    set c [fit [set ${kind}_c] $layers]
    set r [fit [set ${kind}_r] $layers]
    foreach layer $layers {
      puts $out [join [list $kind $layer [format %.1f [value_or $total $kind $layer 0]] \
        [expr {[dict exists $r $layer] ? [format %.2f [dict get $r $layer]] : "-"}] \
        [expr {[dict exists $c $layer] ? [format %.4f [dict get $c $layer]] : "-"}]] \t]
    }
    puts $out [join [list $kind all [format %.1f [dict get $total $kind sum_l]] \
      [format %.2f [expr {[dict get $total $kind sum_r] / [dict get $total $kind sum_l]}]] \
      [format %.4f [expr {[dict get $total $kind sum_c] / [dict get $total $kind sum_l]}]] \
      [dict get $total $kind nets]] \t]
  }
  close $out
}

# ----------------------------------------------------------------------------
# Estimate step
# ----------------------------------------------------------------------------

if {$step eq "estimate"} {
  set rc [expr {[info exists ::env(RC)] ? $::env(RC) : "platform"}]
  load_timing $::env(RUN_RESULTS)/5_1_grt.odb
  source $root/build/platform/asap7/setRC.tcl
  if {$rc eq "hook"} {
    source $root/flow/grt_layers.tcl
  }
  estimate_parasitics -global_routing

  set channel [open $work/routed.tsv]
  set out [open $work/estimate_$rc.tsv w]
  while {[gets $channel line] >= 0} {
    set pin [lindex [split $line \t] 0]
    puts $out [join [concat [list $pin] [path_split $pin]] \t]
  }
  close $channel
  close $out
}

# ----------------------------------------------------------------------------
# Table step
# ----------------------------------------------------------------------------

proc statistics {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  set square 0.0
  foreach value $values {
    set square [expr {$square + ($value - $mean) ** 2}]
  }
  set sigma [expr {sqrt($square / max(1, $count - 1))}]
  set sorted [lsort -real $values]
  return [list $mean $sigma [lindex $sorted 0] [lindex $sorted end]]
}

if {$step eq "table"} {
  set routed [dict create]
  set order {}
  set channel [open $work/routed.tsv]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    dict set routed [lindex $fields 0] [lrange $fields 1 end]
    lappend order [lindex $fields 0]
  }
  close $channel

  foreach rc {platform hook} {
    set channel [open $work/estimate_$rc.tsv]
    while {[gets $channel line] >= 0} {
      set fields [split $line \t]
      dict set estimate $rc [lindex $fields 0] [lrange $fields 1 end]
    }
    close $channel
  }

  # Resistance of the extraction rules, first entry of each layer
  set rules_r [dict create]
  set channel [open $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules]
  set layer ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^Metal (\d+) RESOVER 0} $line -> number]} {
      set layer M$number
    } elseif {$layer ne "" && [regexp {^[0-9.]+ [0-9.]+ [0-9.]+ ([0-9.eE+-]+)} $line -> value]} {
      dict set rules_r $layer [format %.1f [expr {$value * 1000}]]
      set layer ""
    }
  }
  close $channel

  set out [open $::env(OUT) w]
  puts $out "Global-route estimate against sign-off extraction, run 10"
  puts $out "Generated by scripts/grt_correlation.tcl (steps routed, estimate, table)"
  puts $out ""

  # Layer RC
  puts $out "1 Wire RC per layer"
  puts $out ""
  puts $out "Routed nets over 5 um on 6_final.odb, fitted to sign-off's SS.spef"
  puts $out "with cut resistance taken out. Platform is setRC.tcl, Rules the"
  puts $out "resistance in rcx_patterns.rules."
  puts $out ""
  puts $out [format "%-7s %-5s %10s %9s %9s %9s %9s %9s" Nets Layer "Length um" "R ohm/um" "C fF/um" "Platform" "Platform" "Rules"]
  puts $out [format "%-7s %-5s %10s %9s %9s %9s %9s %9s" "" "" "" "" "" "ohm/um" "fF/um" "ohm/um"]
  set platform {M1 {70.4 0.000} M2 {46.2 0.185} M3 {36.3 0.154} M4 {20.3 0.189}
                M5 {19.3 0.172} M6 {11.9 0.176} M7 {12.5 0.147}}
  set channel [open $work/layers.tsv]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] kind layer length r c
    if {$layer eq "M1"} continue
    lassign [value_or $platform $layer {- -}] platform_r platform_c
    set rule [value_or $rules_r $layer -]
    if {$layer eq "all"} {
      lassign [expr {$kind eq "clock" ? {51.4 0.145} : {32.3 0.173}}] platform_r platform_c
      set rule -
    }
    puts $out [format "%-7s %-5s %10.0f %9s %9s %9s %9s %9s" $kind $layer $length $r $c $platform_r $platform_c $rule]
  }
  close $channel
  puts $out ""

  # Endpoints
  puts $out "2 Setup slack at SS in func, $endpoints worst routed endpoints (ps)"
  puts $out ""
  puts $out "Routed is 6_final.odb with SS.spef. Platform and Fitted are 5_1_grt.odb"
  puts $out "with estimate_parasitics -global_routing on the platform's layer RC and"
  puts $out "on that of flow/grt_layers.tcl. Cell, Wire and Clock split the Fitted"
  puts $out "difference, each as the change of slack: data cell delay, data wire"
  puts $out "delay, and capture less launch clock arrival with the setup time."
  puts $out ""
  puts $out [format "%-52s %7s %8s %6s %7s %6s %6s %6s %6s" Endpoint Routed Platform Diff Fitted Diff Cell Wire Clock]
  set columns {}
  foreach pin $order {
    lassign [dict get $routed $pin] slack launch cell wire required
    set row [list [expr {[string length $pin] > 52 ? "...[string range $pin end-48 end]" : $pin}] $slack]
    set values {}
    foreach rc {platform hook} {
      lassign [dict get $estimate $rc $pin] slack_e launch_e cell_e wire_e required_e
      lappend row $slack_e [expr {$slack - $slack_e}]
      lappend values [expr {$slack - $slack_e}]
    }
    lappend values [expr {$cell_e - $cell}] [expr {$wire_e - $wire}] \
      [expr {($required - $launch) - ($required_e - $launch_e)}] [expr {$launch - $launch_e}]
    lappend row {*}[lrange $values 2 4]
    lappend columns $values
    puts $out [format "%-52s %7.1f %8.1f %6.1f %7.1f %6.1f %6.1f %6.1f %6.1f" {*}$row]
  }
  puts $out ""

  puts $out "3 Routed less estimate over the $endpoints endpoints (ps)"
  puts $out ""
  puts $out [format "%-40s %7s %7s %7s %7s" Quantity Mean Sigma Min Max]
  foreach index {0 1 2 3 4 5} label {
    "Slack, platform RC" "Slack, fitted RC" "Data cell delay, fitted RC"
    "Data wire delay, fitted RC" "Clock and setup, fitted RC" "Launch clock arrival, fitted RC"
  } {
    set values [lmap row $columns {lindex $row $index}]
    puts $out [format "%-40s %7.1f %7.1f %7.1f %7.1f" $label {*}[statistics $values]]
  }
  close $out
}
