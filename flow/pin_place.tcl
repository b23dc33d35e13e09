# ============================================================================
# pin_place.tcl
# Signal pins at their released positions
# ============================================================================

# Every signal pin keeps its position of releases 1.0.1 and 1.1, so that a
# chip built on them takes release 2.0 without a change to its routing. The
# flow sources this as its footprint, and place_pins then finds no pin to
# move. The floorplan check holds each position to the pin sides and spans
# of flow/setup.tcl.
set table [open $::env(FLOW_ROOT)/flow/pin_positions.tsv]
set placed 0
foreach line [split [read $table] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line \t] name layer x0 y0 x1 y1
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  incr placed
}
close $table

set signal_pins 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}
if {$placed != $signal_pins} {
  error "pin_place: $placed pins placed from the table, the block has $signal_pins signal pins"
}
puts "pin_place: $placed pins at their released positions"
