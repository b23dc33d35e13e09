# ============================================================================
# region_density.tcl
# Cell density of each floorplan region
# ============================================================================

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set database $::env(RESULTS)/$stage.odb
if {![file readable $database]} {
  puts "region_density: cannot read $database"
  exit 1
}

source $::env(FLOW_ROOT)/flow/setup.tcl
read_db $database
set block [ord::get_db_block]

# The plan holds each region to 70% at placement. Later stages add the tree
# and repair cells, and their figure is reported beside it without a limit.
set placement [string match 3_* $stage]
set limit 0.70
set regions [fp::regions [fp::core_box]]
set names {lane0 lane1 band strip_west strip_east}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$w > 0 && $h > 0 ? $w * $h : 0.0}]
}

proc microns_box {rect} {
  return [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {ord::dbu_to_microns $value}]
}

# ----------------------------------------------------------------------------
# Row and cell area per region
# ----------------------------------------------------------------------------

# Density is the cell area over the row area inside a region, so keep-outs
# and macros count for neither.
set rows  [dict create]
set cells [dict create]
foreach name $names {
  dict set rows $name 0.0
  dict set cells $name 0.0
}

foreach row [$block getRows] {
  set box [microns_box [$row getBBox]]
  foreach name $names {
    foreach part [dict get $regions $name] {
      dict set rows $name [expr {[dict get $rows $name] + [overlap $box $part]}]
    }
  }
}

# Filler and decap cells fill the rows of a finished layout and are left
# out; on run 09's final database they made every region 100%.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP_UNUSED} || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set box [microns_box [$inst getBBox]]
  foreach name $names {
    foreach part [dict get $regions $name] {
      dict set cells $name [expr {[dict get $cells $name] + [overlap $box $part]}]
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts [format "%-12s %12s %12s %9s" Region "Rows um2" "Cells um2" Density]
set over 0
foreach name $names {
  set row_area [dict get $rows $name]
  set density [expr {$row_area > 0 ? [dict get $cells $name] / $row_area : 0.0}]
  set mark [expr {$placement && $density > $limit ? "above [expr {round(100 * $limit)}]%" : ""}]
  if {$placement && $density > $limit} {
    incr over
  }
  puts [format "%-12s %12.1f %12.1f %8.1f%% %s" $name $row_area [dict get $cells $name] [expr {100 * $density}] $mark]
}
if {!$placement} {
  puts "REGION DENSITY: $stage reported, the [expr {round(100 * $limit)}]% limit applies at placement"
} elseif {$over} {
  puts "REGION DENSITY: $over regions above [expr {round(100 * $limit)}]% at $stage"
} else {
  puts "REGION DENSITY: every region at or below [expr {round(100 * $limit)}]% at $stage"
}

# A region above the limit fails the check; the stage reports go on past it
if {$over} {
  exit 1
}
