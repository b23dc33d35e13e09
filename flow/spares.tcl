# ============================================================================
# spares.tcl
# Spare gates and flops for metal-only changes
# ============================================================================

source $::env(FLOW_ROOT)/flow/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Cluster contents and places
# ----------------------------------------------------------------------------

# Each cluster holds ten gates, one flop and two tie-low cells. Eight
# clusters stand in each lane (two columns of four) and eight along the
# band, 24 in all.
set gate_kinds {
  NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx2_ASAP7_75t_L AOI22x1_ASAP7_75t_L
  OAI21x1_ASAP7_75t_L BUFx2_ASAP7_75t_L XOR2x1_ASAP7_75t_L AND2x2_ASAP7_75t_L
  NAND3x1_ASAP7_75t_L AO21x1_ASAP7_75t_L
}
set flop_kind DFFHQNx1_ASAP7_75t_L
set tie_kind  TIELOx1_ASAP7_75t_L

set regions [fp::regions [fp::core_box]]
set places {}
foreach lane {lane0 lane1} {
  lassign [lindex [dict get $regions $lane] 0] x0 y0 x1 y1
  foreach column {0.3 0.7} {
    foreach row {0.15 0.38 0.62 0.85} {
      lappend places [list $lane [expr {$x0 + $column * ($x1 - $x0)}] [expr {$y0 + $row * ($y1 - $y0)}]]
    }
  }
}
lassign [lindex [dict get $regions band] 0] x0 y0 x1 y1
for {set column 0} {$column < 8} {incr column} {
  lappend places [list band [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / 8}] [expr {($y0 + $y1) / 2}]]
}

# ----------------------------------------------------------------------------
# Clock net of the spare flops
# ----------------------------------------------------------------------------

# The flops hang on the core clock's port net so that the tree reaches
# them. They are left free to be sized and clocked like any other flop,
# because a dont_touch flop stops the tree builder.
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
  utl::error FLW 940 "spares: the clk port has no net"
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

proc spare_inst {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 941 "spares: no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

set gates 0
set flops 0
set index 0
set held {}
foreach place $places {
  lassign $place region x y

  set tie_nets {}
  foreach side {0 1} {
    set tie [spare_inst $tie_kind spare_tie_${index}_$side [expr {$x + $side * 2.0}] $y]
    set net [odb::dbNet_create $block spare_low_${index}_$side]
    [$tie findITerm L] connect $net
    lappend held $tie
    lappend tie_nets $net
  }

  set offset 0.0
  foreach kind $gate_kinds {
    set gate [spare_inst $kind spare_gate_${index}_$gates [expr {$x + $offset}] [expr {$y + 1.0}]]
    set net [lindex $tie_nets [expr {$gates % 2}]]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    lappend held $gate
    set offset [expr {$offset + 0.8}]
    incr gates
  }

  set flop [spare_inst $flop_kind spare_flop_$index [expr {$x + 4.0}] $y]
  [$flop findITerm D] connect [lindex $tie_nets 1]
  [$flop findITerm CLK] connect $clock_net
  lappend held {*}$tie_nets
  incr flops
  incr index
}
# Supplies first, since global_connect skips dont_touch cells
global_connect
foreach object $held {
  $object setDoNotTouch 1
}

puts "spares: $gates gates and $flops flops in $index clusters"
