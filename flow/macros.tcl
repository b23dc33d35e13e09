# ============================================================================
# macros.tcl
# Filter fields and lane register files
# ============================================================================

source $::env(FLOW_ROOT)/flow/setup.tcl

set core [fp::core_box]

# ----------------------------------------------------------------------------
# Filter banks
# ----------------------------------------------------------------------------

# Banks go in order to the west field, the middle field and the east field,
# each column filled south to north. Every pin edge then faces a lane or an
# edge strip, and the two columns of a field stand back to back.
set banks [fp::instances_of fakeram_256x64]
set slots [fp::ram_slots $core]
if {[llength $banks] != [llength $slots]} {
  utl::error FLW 901 "found [llength $banks] fakeram_256x64, the fields hold [llength $slots]"
}

foreach inst $banks slot $slots {
  lassign $slot x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# ----------------------------------------------------------------------------
# Payload register files
# ----------------------------------------------------------------------------

set files [fp::instances_of fakeregfile_64x64]
set slots [fp::rf_slots $core]
if {[llength $files] != [llength $slots]} {
  utl::error FLW 902 "found [llength $files] fakeregfile_64x64, the lanes hold [llength $slots]"
}

foreach inst $files slot $slots {
  lassign $slot x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# ----------------------------------------------------------------------------
# Fix in place
# ----------------------------------------------------------------------------

# The keep-outs are the row cuts of the tap step (MACRO_ROWS_HALO_X at the
# pin edges, MACRO_ROWS_HALO_Y above), so the macro placer finds nothing left
# to move.
foreach inst [concat $banks $files] {
  $inst setPlacementStatus FIRM
}
