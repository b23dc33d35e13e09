# ============================================================================
# m8_feeds.tcl
# Supply feed points under the chip's M8 straps
# ============================================================================

# ----------------------------------------------------------------------------
# Grids, um from the block's origin
# ----------------------------------------------------------------------------

# The chip's M8 pairs lie over every second pair of the block's M6 straps,
# so that every feed lands on an M7 to M6 via stack.
set settings {
  feed_layer   M7
  m8_pitch     10.8
  m8_width     0.288
  m8_rows      14
  m8_vss_y     2.673
  m8_vdd_y     3.057
  strap_pitch  10.8
  strap_count  20
  strap_vss_x  4.160
  strap_vdd_x  4.832
}

# A trial grid can be given through the environment (FEED_LAYER, M8_PITCH)
dict for {name value} $settings {
  set variable [string toupper $name]
  set $name [expr {[info exists ::env($variable)] ? $::env($variable) : $value}]
}

set output $::env(OUTPUT)
file delete $output

# ----------------------------------------------------------------------------
# Straps of the database
# ----------------------------------------------------------------------------

read_db $::env(DATABASE)
set block [ord::get_db_block]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL  $message"
}

foreach net {VDD VSS} {
  set object [$block findNet $net]
  set shapes($net) {}
  set top_level 0
  foreach term [$object getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        lappend shapes($net) [list [$layer getName] [microns [$box xMin]] [microns [$box yMin]] \
          [microns [$box xMax]] [microns [$box yMax]]]
        if {[$layer getRoutingLevel] > $top_level} {
          set top_level [$layer getRoutingLevel]
          set pin_layer($net) [$layer getName]
        }
      }
    }
  }
  foreach wire [$object getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      lappend shapes($net) [list [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  if {$top_level == 0} {
    fail "$net has no block pin in $::env(DATABASE)"
    set pin_layer($net) none
  }
}

# ----------------------------------------------------------------------------
# Feed points and their checks
# ----------------------------------------------------------------------------

# The chip's V7 stack needs the whole M8 width over the strap, so each point
# is checked with half that width above and below it.
set half [expr {$m8_width / 2.0}]
foreach net {VDD VSS} {
  if {$feed_layer ne $pin_layer($net)} {
    fail "feed layer $feed_layer is not the layer of the $net straps, $pin_layer($net)"
  }
  set first_x [set strap_[string tolower $net]_x]
  set first_y [set m8_[string tolower $net]_y]
  set points($net) {}
  for {set row 0} {$row < $m8_rows} {incr row} {
    set y [expr {$first_y + $row * $m8_pitch}]
    for {set strap 0} {$strap < $strap_count} {incr strap} {
      set x [expr {$first_x + $strap * $strap_pitch}]
      set covered 0
      foreach shape $shapes($net) {
        lassign $shape layer left bottom right top
        if {$layer eq $feed_layer && $x >= $left && $x <= $right
            && $y - $half >= $bottom && $y + $half <= $top} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        fail [format "%s point (%.3f, %.3f) lies on no %s shape of %s" $net $x $y $feed_layer $net]
      }
      lappend points($net) [format {["%s", %.3f, %.3f]} $feed_layer $x $y]
    }
  }
}

if {$failures > 0} {
  puts "m8_feeds: $failures points or layers failed, $output not written"
  exit 1
}

# ----------------------------------------------------------------------------
# Sign-off table
# ----------------------------------------------------------------------------

set stream [open $output w]
puts $stream "# [string repeat - 76]"
puts $stream "# duffel_mcs.feeds.toml"
puts $stream "# Supply feed points under the chip's M8"
puts $stream "# [string repeat - 76]"
puts $stream ""
puts $stream "# Written by scripts/m8_feeds.tcl (make feeds). M8 pitch $m8_pitch um, width"
puts $stream "# $m8_width um, first VSS strap at y = $m8_vss_y um and first VDD strap at"
puts $stream "# y = $m8_vdd_y um, $m8_rows pairs, each crossing the $strap_count $feed_layer straps of its net."
puts $stream ""
puts $stream "\[power\]"
foreach net {VDD VSS} {
  puts $stream "sources.$net = \["
  puts $stream "  [join $points($net) ",\n  "],"
  puts $stream "\]"
}
close $stream
puts "m8_feeds: [llength $points(VDD)] VDD and [llength $points(VSS)] VSS points on their $feed_layer straps, written to $output"
