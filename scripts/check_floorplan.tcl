# ============================================================================
# check_floorplan.tcl
# Floorplan and scan targets of a placed database
# ============================================================================

# Settings and netlist can be replaced by copies, to test the check itself
set root     $::env(FLOW_ROOT)
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "$root/flow/setup.tcl"}]
set config   [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "$root/flow/config.mk"}]
set netlist  [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$::env(RESULTS)/1_2_yosys.v"}]

set misses 0
proc miss {message} {
  global misses
  incr misses
  puts "MISS  $message"
}
proc pass {message} {
  puts "ok    $message"
}

foreach file [list $::env(DATABASE) $settings $config $netlist] {
  if {![file readable $file]} {
    puts "MISS  cannot read $file"
    exit 1
  }
}

source $settings
read_db $::env(DATABASE)
set block [ord::get_db_block]
set db    [ord::get_db]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}
proc box_of {object} {
  set box [$object getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
proc near {a b {tolerance 0.01}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_utilization 0.52
set target_aspect      1.4
set target_lane        49.6
set target_strip       6.0
set target_band        23.5
set target_sides {
  clk     top
  rst_n   top
  mesh_   top
  cmd0_   bottom
  cmd1_   bottom
  reg_    left
  scan_   left
}
set target_columns {R0 3 MY 3 R0 2 MY 2 R0 3 MY 3}
set top_layer M7

# Flow settings as written in config.mk
set flow [dict create]
set handle [open $config]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set flow $name $value
  }
}
close $handle

set core [fp::core_box]
set die  [fp::die_box]
lassign $core cx0 cy0 cx1 cy1
lassign $die dx0 dy0 dx1 dy1

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set aspect [expr {($dx1 - $dx0) / ($dy1 - $dy0)}]
if {abs($aspect - $target_aspect) > 0.01} {
  miss [format "outline %.3f x %.3f um is %.3f:1, not %.1f:1" [expr {$dx1 - $dx0}] [expr {$dy1 - $dy0}] $aspect $target_aspect]
} else {
  pass [format "outline %.3f x %.3f um, %.3f:1" [expr {$dx1 - $dx0}] [expr {$dy1 - $dy0}] $aspect]
}

# Standard-cell area of the synthesised netlist, from its instance masters
set handle [open $netlist]
set text [read $handle]
close $handle
set cell_area 0.0
foreach {match master} [regexp -all -inline -line {^\s*([A-Za-z]\w*_ASAP7_75t_\w+)\s} $text] {
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    miss "synthesised netlist names $master, which the database lacks"
    continue
  }
  set cell_area [expr {$cell_area + [microns [$cell getWidth]] * [microns [$cell getHeight]]}]
}
set macro_area [fp::macro_area]
set free [expr {($cx1 - $cx0) * ($cy1 - $cy0) - $macro_area}]
set utilization [expr {$cell_area / $free}]
if {abs($utilization - $target_utilization) > 0.01} {
  miss [format "utilization %.1f%% of the free core, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
} else {
  pass [format "utilization %.1f%% (%.1f um2 of cells over %.1f um2)" [expr {100 * $utilization}] $cell_area $free]
}
puts [format "info  placed cell area %.1f um2, %.1f%% of the free core" [fp::standard_cell_area] [expr {100 * [fp::standard_cell_area] / $free}]]

# ----------------------------------------------------------------------------
# Macro fields
# ----------------------------------------------------------------------------

set rams [fp::instances_of fakeram_256x64]
set rfs  [fp::instances_of fakeregfile_64x64]
if {[llength $rams] != 16 || [llength $rfs] != 2} {
  miss "found [llength $rams] fakeram_256x64 and [llength $rfs] fakeregfile_64x64, not 16 and 2"
}

foreach inst [concat $rams $rfs] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  lassign [box_of $inst] x0 y0 x1 y1
  if {$x0 < $cx0 - 0.001 || $y0 < $cy0 - 0.001 || $x1 > $cx1 + 0.001 || $y1 > $cy1 + 0.001} {
    miss "[$inst getName] lies outside the core"
  }
}

# Columns of filter macros, west to east, with their orientation and count
set columns [dict create]
foreach inst $rams {
  lassign [box_of $inst] x0 y0
  dict lappend columns [format %.3f $x0] [list $y0 [$inst getOrient] $inst]
}
set column_x [lsort -real [dict keys $columns]]
set found {}
foreach x $column_x {
  set stack [lsort -real -index 0 [dict get $columns $x]]
  set orients [lsort -unique [lmap item $stack {lindex $item 1}]]
  lappend found [join $orients /] [llength $stack]
  set expected_y $cy0
  foreach item $stack {
    if {![near [lindex $item 0] $expected_y]} {
      miss [format "column at x %.3f: a macro stands at y %.3f, not %.3f (stacked from the south edge, %.3f um apart)" $x [lindex $item 0] $expected_y $fp::ram_gap]
    }
    set expected_y [expr {[lindex $item 0] + $fp::ram_pitch}]
  }
}
if {$found ne $target_columns} {
  miss "filter columns west to east are {$found}, not {$target_columns}"
} else {
  pass "filter fields: columns {$found}, stacked from the south edge"
}

# Field pairs abut, and lanes and strips lie between them
if {[llength $column_x] == 6} {
  lassign $column_x w0 w1 m0 m1 e0 e1
  foreach {left right} [list $w0 $w1 $m0 $m1 $e0 $e1] {
    if {![near [expr {$left + $fp::ram_width}] $right]} {
      miss "columns at x $left and $right do not stand back to back"
    }
  }
  set lane0 [expr {$m0 - ($w1 + $fp::ram_width)}]
  set lane1 [expr {$e0 - ($m1 + $fp::ram_width)}]
  set strip_west [expr {$w0 - $cx0}]
  set strip_east [expr {$cx1 - ($e1 + $fp::ram_width)}]
  set band [expr {$cy1 - ($cy0 + $fp::field_height)}]
  # The lanes and the band take what the measured cell area adds to the
  # outline, so they are held to the planned widths as minimums.
  foreach {name value target} [list lane0 $lane0 $target_lane lane1 $lane1 $target_lane "north band" $band $target_band] {
    if {$value < $target - 1.0} {
      miss [format "%s is %.2f um wide, below the planned %.1f um" $name $value $target]
    } else {
      pass [format "%s %.2f um (planned %.1f um)" $name $value $target]
    }
  }
  if {abs($lane0 - $lane1) > 0.2} {
    miss [format "lanes differ: %.2f and %.2f um" $lane0 $lane1]
  }
  foreach {name value} [list "west strip" $strip_west "east strip" $strip_east] {
    if {abs($value - $target_strip) > 0.5} {
      miss [format "%s is %.2f um wide, target %.0f um" $name $value $target_strip]
    } else {
      pass [format "%s %.2f um" $name $value]
    }
  }

  # One register file at the south edge of each lane
  set lane_ranges [list [list [expr {$w1 + $fp::ram_width}] $m0] [list [expr {$m1 + $fp::ram_width}] $e0]]
  foreach inst $rfs range $lane_ranges lane {0 1} {
    if {$inst eq ""} continue
    lassign [box_of $inst] x0 y0 x1 y1
    lassign $range lx0 lx1
    if {$x0 < $lx0 || $x1 > $lx1 || ![near $y0 $cy0]} {
      miss "[$inst getName] is not at the south edge of lane $lane"
    } else {
      pass "[$inst getName] at the south edge of lane $lane, [$inst getOrient]"
    }
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halo_x [dict get $flow MACRO_ROWS_HALO_X]
set halo_y [dict get $flow MACRO_ROWS_HALO_Y]
if {$halo_x < $fp::halo_pin - 0.001 || $halo_y < $fp::halo_top - 0.001} {
  miss "row halos $halo_x x $halo_y um are below the keep-outs $fp::halo_pin x $fp::halo_top um"
}

# Rows never enter a keep-out. Cells are checked once they are legal, since
# global placement spreads them over the keep-outs as well.
proc keepout {inst} {
  lassign [box_of $inst] x0 y0 x1 y1
  return [list [expr {$x0 - $fp::halo_pin + 0.001}] $y0 \
    [expr {$x1 + $fp::halo_pin - 0.001}] [expr {$y1 + $fp::halo_top - 0.001}]]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax1 > $bx0 && $ax0 < $bx1 && $ay1 > $by0 && $ay0 < $by1}]
}

set keepouts [lmap inst [concat $rams $rfs] {keepout $inst}]
set cut 0
foreach row [$block getRows] {
  set box [box_of $row]
  foreach area $keepouts {
    if {[overlaps $box $area]} {
      incr cut
    }
  }
}
if {$cut} {
  miss "$cut rows reach into macro keep-outs"
}

set row_origin [dict create]
foreach row [$block getRows] {
  dict set row_origin [lindex [$row getOrigin] 1] 1
}
set legal 1
foreach cell [$block getInsts] {
  if {[[$cell getMaster] isBlock]} continue
  if {![dict exists $row_origin [lindex [$cell getLocation] 1]]} {
    set legal 0
    break
  }
}

set blocked 0
if {$legal} {
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
    set box [box_of $cell]
    foreach area $keepouts inst [concat $rams $rfs] {
      if {[overlaps $box $area]} {
        incr blocked
        if {$blocked <= 5} {
          miss "[$cell getName] stands in the keep-out of [$inst getName]"
        }
      }
    }
  }
}
if {$blocked > 5} {
  miss "[expr {$blocked - 5}] more cells in macro keep-outs"
}
if {!$cut && !$blocked} {
  pass "keep-outs of $fp::halo_pin um at the sides and $fp::halo_top um above hold no row[expr {$legal ? " and no cell" : ""}]"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc target_side {name} {
  global target_sides
  foreach {prefix side} $target_sides {
    if {$name eq $prefix || [string match ${prefix}* $name]} {
      return $side
    }
  }
  return ""
}

proc settings_side {name} {
  foreach {patterns edge span} $fp::pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return [list $edge $span]
      }
    }
  }
  return {}
}

set wrong 0
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set target [target_side $name]
  lassign [settings_side $name] edge span
  if {$target eq ""} {
    miss "port $name has no target side"
    incr wrong
    continue
  }
  if {$edge ne $target} {
    miss "settings put $name on the $edge edge, target $target"
    incr wrong
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    miss "port $name is not placed"
    incr wrong
    continue
  }
  incr placed
  lassign [box_of $bterm] px0 py0 px1 py1
  set side [expr {[near $py1 $dy1] ? "top" : [near $py0 $dy0] ? "bottom" : [near $px0 $dx0] ? "left" : [near $px1 $dx1] ? "right" : "inside"}]
  if {$side ne $target} {
    miss "port $name is placed on the $side edge, target $target"
    incr wrong
    continue
  }
  set interval [fp::pin_span $span $core $die]
  if {[llength $interval]} {
    lassign $interval lo hi
    set position [expr {$side in {top bottom} ? ($px0 + $px1) / 2 : ($py0 + $py1) / 2}]
    if {$position < $lo - 0.001 || $position > $hi + 0.001} {
      miss [format "port %s at %.3f um lies outside its span %s (%.3f to %.3f)" $name $position $span $lo $hi]
      incr wrong
    }
  }
}
if {$wrong == 0} {
  pass "$placed ports on their target sides and spans"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set tech [$db getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {[dict get $flow MAX_ROUTING_LAYER] ne $top_layer} {
  miss "MAX_ROUTING_LAYER is [dict get $flow MAX_ROUTING_LAYER], target $top_layer"
}

set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        dict incr high "[$net getName] [$layer getName]"
      }
    }
  }
}

# Signal wires: the database's wire encoding has no shape iterator in Tcl,
# so the routed nets are written as DEF and every routed segment's layer
# is read from it. On the routed database of run 09 the method that stood
# here did not exist and stopped the check.
set above {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > $top_level} {
    lappend above [$layer getName]
  }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed > 0} {
  set def_channel [file tempfile def_file check_floorplan.def]
  close $def_channel
  write_def $def_file
  set channel [open $def_file]
  set section ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^(NETS|SPECIALNETS)\M} $line -> name]} {
      set section $name
    } elseif {[regexp {^END (NETS|SPECIALNETS)} $line]} {
      set section ""
    } elseif {$section eq "NETS"} {
      foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $line] {
        if {$layer in $above} {
          dict incr high "signal wire $layer"
        }
      }
    }
  }
  close $channel
  file delete $def_file
  puts "info  $routed routed signal nets read from DEF for their layers"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        dict incr high "pin [$bterm getName] [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach blockage [$block getObstructions] {
  set layer [[$blockage getBBox] getTechLayer]
  if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
    dict incr high "obstruction [$layer getName]"
  }
}
if {[dict size $high]} {
  dict for {what count} $high {
    miss "$count shapes above $top_layer: $what"
  }
} else {
  pass "nothing above $top_layer, M8 and M9 empty"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Loads of a net, through buffers and inverters, as {iterm|bterm object}
proc loads_through_buffers {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current in $seen} continue
    lappend seen $current
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } else {
        lappend found [list iterm $iterm]
      }
    }
    foreach bterm [$current getBTerms] {
      lappend found [list bterm $bterm]
    }
  }
  return $found
}

set scan_flops {}
set plain_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_flop_* [$inst getName]]} {
    incr spare_flops
  } elseif {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|SDFL)} $master]} {
    lappend plain_flops $inst
  }
}
if {[llength $plain_flops]} {
  miss "[llength $plain_flops] flops without scan, such as [[lindex $plain_flops 0] getName]"
} else {
  pass "[llength $scan_flops] flops, every one a scan flop, and $spare_flops spare flops outside the chains"
}

set scan_en_loads [loads_through_buffers [$block findNet scan_en]]
set enabled 0
foreach load $scan_en_loads {
  lassign $load kind iterm
  if {$kind eq "iterm" && [[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    incr enabled
  }
}
if {$enabled != [llength $scan_flops]} {
  miss "scan_en reaches SE of $enabled of [llength $scan_flops] scan flops"
} else {
  pass "scan_en reaches every scan flop's SE"
}

set in_chain [dict create]
set lengths {}
set domains [dict create clk 0 reg_clk 0]
for {set chain 0} {$chain < 16} {incr chain} {
  set net [$block findNet "scan_in\[$chain\]"]
  set length 0
  set domain ""
  set last ""
  set ended 0
  while {$net ne "NULL" && $length <= [llength $scan_flops]} {
    set next ""
    foreach item [loads_through_buffers $net] {
      lassign $item kind load
      if {$kind eq "bterm"} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      }
    }
    if {$next eq "" || $ended} break
    if {[dict exists $in_chain $next]} {
      miss "chain $chain reaches [$next getName] again"
      break
    }
    dict set in_chain $next $chain
    set flop_domain [fp::clock_port [[$next findITerm CLK] getNet]]
    if {$domain eq ""} {
      set domain $flop_domain
    } elseif {$flop_domain ne $domain} {
      miss "chain $chain mixes $domain and $flop_domain at [$next getName]"
    }
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {!$ended || $length == 0} {
    miss "chain $chain does not run from scan_in\[$chain\] through flops to scan_out\[$chain\]"
    continue
  }
  if {[string match *_sync.meta* [$last getName]]} {
    miss "chain $chain ends on the synchroniser stage [$last getName]"
  }
  lappend lengths $length
  if {[dict exists $domains $domain]} {
    dict incr domains $domain
  }
}
if {[dict size $in_chain] != [llength $scan_flops]} {
  miss "chains hold [dict size $in_chain] of [llength $scan_flops] scan flops"
}
if {[dict get $domains clk] != 15 || [dict get $domains reg_clk] != 1} {
  miss "chains by clock: [dict get $domains clk] on clk and [dict get $domains reg_clk] on reg_clk, target 15 and 1"
}
if {[llength $lengths]} {
  pass "[llength $lengths] chains, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$misses} {
  puts "FLOORPLAN CHECK FAIL: $misses misses"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
