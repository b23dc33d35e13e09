# ============================================================================
# setup.tcl
# Floorplan geometry shared by flow and checks
# ============================================================================

namespace eval fp {

  # ----------------------------------------------------------------------------
  # Fixed sizes, um
  # ----------------------------------------------------------------------------

  variable ram_width      16.72
  variable ram_height     42.0
  variable rf_width       8.36

  # Banks stacked in a column stand four M4 tracks apart. The lowest
  # read-data pin of a bank lies 48 nm above its bottom edge, and abutting
  # the M4 obstruction of the bank below, it broke the M4 spacing rule in
  # every stacked pair (run 09). The gap keeps the pins on track.
  variable ram_gap        0.192
  variable ram_pitch      [expr {$ram_height + $ram_gap}]
  variable field_width    [expr {2 * $ram_width}]
  variable field_height   [expr {3 * $ram_height + 2 * $ram_gap}]
  variable strip_width    6.0
  variable row_height     0.27
  variable site_width     0.054

  # The core sits 2.16 um inside the die, a multiple of both the row height
  # and the M4 track pitch, so that the macros flush with its south edge have
  # their pins on track.
  variable margin         2.16

  # The pin edges of the fields and register files keep 2.16 um clear for
  # the M4 pin stubs to turn, and the other edges one row gap.
  variable halo_pin       2.16
  variable halo_top       1.08

  # Field slots, south to north, of each column
  variable slots {
    west   {R0 3 MY 3}
    middle {R0 2 MY 2}
    east   {R0 3 MY 3}
  }

  # Pin side and span of each interface. Spans: centre of the edge, band
  # less the strips, one lane, or the whole edge.
  variable pin_sides {
    {clk rst_n}     top    centre
    {mesh_*}        top    band
    {cmd0_*}        bottom lane0
    {cmd1_*}        bottom lane1
    {reg_* scan_*}  left   all
  }
  variable centre_span    3.0

  variable utilization    0.52
  variable aspect         1.4

  # Outline fixed at RTL freeze, die then core width and height, um. It is
  # what proc outline gave for the 10,380.2 um2 of the frozen netlist (run 08).
  variable frozen_outline {215.892 154.170 211.572 149.850}

  proc snap {value step} {
    return [expr {round($value / $step) * $step}]
  }

  # ----------------------------------------------------------------------------
  # Outline from the standard-cell area
  # ----------------------------------------------------------------------------

  # Returns {die_w die_h core_w core_h}. The core holds the macros and the
  # cells at the planned utilization, and the die is 1.4 wide to 1 high.
  proc outline {cell_area macro_area} {
    variable utilization
    variable aspect
    variable margin
    variable row_height
    variable site_width
    set core_area [expr {$macro_area + $cell_area / $utilization}]
    set die_h [expr {sqrt($core_area / $aspect)}]
    for {set i 0} {$i < 50} {incr i} {
      set core_w [expr {$aspect * $die_h - 2 * $margin}]
      set core_h [expr {$die_h - 2 * $margin}]
      set die_h [expr {$die_h * sqrt($core_area / ($core_w * $core_h))}]
    }
    set core_h [expr {ceil(($die_h - 2 * $margin) / $row_height) * $row_height}]
    set die_h  [expr {$core_h + 2 * $margin}]
    set die_w  [expr {ceil($aspect * $die_h / $site_width) * $site_width}]
    set core_w [expr {$die_w - 2 * $margin}]
    return [list $die_w $die_h $core_w $core_h]
  }

  # ----------------------------------------------------------------------------
  # Regions of a core box
  # ----------------------------------------------------------------------------

  # Boxes {x0 y0 x1 y1} in um for the fields, lanes, band and strips, each
  # region a list of boxes. The empty upper slots of the middle field belong
  # to the lanes beside them.
  proc regions {core} {
    variable field_width
    variable field_height
    variable strip_width
    variable site_width
    variable ram_width
    variable ram_pitch
    variable ram_gap
    variable slots
    lassign $core cx0 cy0 cx1 cy1
    set lane [expr {($cx1 - $cx0 - 2 * $strip_width - 3 * $field_width) / 2}]
    set west_x   [snap [expr {$cx0 + $strip_width}] $site_width]
    set middle_x [snap [expr {$west_x + $field_width + $lane}] $site_width]
    set east_x   [snap [expr {$cx1 - $strip_width - $field_width}] $site_width]
    set top      [expr {$cy0 + $field_height}]
    set middle_top [expr {$cy0 + [lindex [dict get $slots middle] 1] * $ram_pitch - $ram_gap}]
    set middle_split [expr {$middle_x + $ram_width}]
    return [dict create \
      field_west   [list [list $west_x $cy0 [expr {$west_x + $field_width}] $top]] \
      field_middle [list [list $middle_x $cy0 [expr {$middle_x + $field_width}] $middle_top]] \
      field_east   [list [list $east_x $cy0 [expr {$east_x + $field_width}] $top]] \
      lane0        [list [list [expr {$west_x + $field_width}] $cy0 $middle_x $top] \
                         [list $middle_x $middle_top $middle_split $top]] \
      lane1        [list [list [expr {$middle_x + $field_width}] $cy0 $east_x $top] \
                         [list $middle_split $middle_top [expr {$middle_x + $field_width}] $top]] \
      band         [list [list $cx0 $top $cx1 $cy1]] \
      strip_west   [list [list $cx0 $cy0 $west_x $top]] \
      strip_east   [list [list [expr {$east_x + $field_width}] $cy0 $cx1 $top]]]
  }

  # Lower-left corner and orientation of each filter macro slot, in bank
  # order: west field, then middle, then east, each column south to north.
  proc ram_slots {core} {
    variable slots
    variable ram_width
    variable ram_pitch
    set boxes [regions $core]
    set placed {}
    foreach field {west middle east} {
      lassign [lindex [dict get $boxes field_$field] 0] x0 y0
      set column 0
      foreach {orient count} [dict get $slots $field] {
        for {set row 0} {$row < $count} {incr row} {
          lappend placed [list [expr {$x0 + $column * $ram_width}] \
            [expr {$y0 + $row * $ram_pitch}] $orient]
        }
        incr column
      }
    }
    return $placed
  }

  # Register file of each lane, centred at the south edge. Lane 0 faces its
  # pins west and lane 1 east, towards the outer fields' pin edges.
  proc rf_slots {core} {
    variable rf_width
    variable site_width
    set boxes [regions $core]
    set placed {}
    foreach lane {lane0 lane1} orient {R0 MY} {
      lassign [lindex [dict get $boxes $lane] 0] x0 y0 x1
      lappend placed [list [snap [expr {($x0 + $x1 - $rf_width) / 2}] $site_width] $y0 $orient]
    }
    return $placed
  }

  # Edge interval in um of a pin span, {x0 x1} or {y0 y1}
  proc pin_span {span core die} {
    variable strip_width
    variable centre_span
    lassign $die dx0 dy0 dx1 dy1
    if {$span eq "all"} {
      return {}
    }
    if {$span eq "centre"} {
      set middle [expr {($dx0 + $dx1) / 2}]
      return [list [expr {$middle - $centre_span / 2}] [expr {$middle + $centre_span / 2}]]
    }
    lassign [lindex [dict get [regions $core] $span] 0] x0 y0 x1 y1
    if {$span eq "band"} {
      return [list [expr {$x0 + $strip_width}] [expr {$x1 - $strip_width}]]
    }
    return [list $x0 $x1]
  }

  # ----------------------------------------------------------------------------
  # Database helpers
  # ----------------------------------------------------------------------------

  proc core_box {} {
    set block [ord::get_db_block]
    set rect [$block getCoreArea]
    return [list [ord::dbu_to_microns [$rect xMin]] [ord::dbu_to_microns [$rect yMin]] \
      [ord::dbu_to_microns [$rect xMax]] [ord::dbu_to_microns [$rect yMax]]]
  }

  proc die_box {} {
    set block [ord::get_db_block]
    set rect [$block getDieArea]
    return [list [ord::dbu_to_microns [$rect xMin]] [ord::dbu_to_microns [$rect yMin]] \
      [ord::dbu_to_microns [$rect xMax]] [ord::dbu_to_microns [$rect yMax]]]
  }

  # Instances of a master, sorted by the numbers in their names
  proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $master_name} {
        lappend found [list [index_key [$inst getName]] $inst]
      }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
  }

  proc index_key {name} {
    return [join [lmap number [regexp -all -inline {\d+} $name] {format %04d $number}] .]
  }

  proc standard_cell_area {} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isPad]} continue
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
  }

  proc macro_area {} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock]} continue
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
  }

  # Clock port of a clock pin's net, through clock gates, buffers and
  # inverters; empty if none is found.
  proc clock_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        return ""
      }
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set net [[$driver findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
        set net [[$driver findITerm A] getNet]
      } else {
        return ""
      }
    }
    return ""
  }
}
