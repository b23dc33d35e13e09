# ============================================================================
# floorplan.tcl
# Frozen outline, checked against the synthesised area
# ============================================================================

source $::env(FLOW_ROOT)/flow/setup.tcl

set cell_area  [fp::standard_cell_area]
set macro_area [fp::macro_area]
lassign $fp::frozen_outline die_w die_h core_w core_h

lassign [fp::outline $cell_area $macro_area] derived_w derived_h
utl::report [format "Floorplan: this netlist would give a die of %.3f x %.3f um" $derived_w $derived_h]

set margin $fp::margin
set ::env(DIE_AREA)  [list 0 0 $die_w $die_h]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_w}] [expr {$margin + $core_h}]]

set core_free [expr {$core_w * $core_h - $macro_area}]
utl::report [format "Floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
utl::report [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_w $die_h $core_w $core_h]
utl::report [format "Floorplan: utilization %.1f%% of the free core" [expr {100.0 * $cell_area / $core_free}]]
