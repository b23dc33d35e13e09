# ============================================================================
# padding.tcl
# Legalisation padding of clock gates and clock buffers
# ============================================================================

# Each lane's 32 entry clock gates sit at the centroid of their entries'
# registers, which is the same spot for all of them, and the tree builder
# puts each gate's root buffer beside it. With two free sites on each side
# the cluster spreads over about twice the rows, which the detailed router
# otherwise meets as the densest pin field of the lane.
set clock_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match {ICGx*} [$master getName]] || [$master getName] eq "BUFx12_ASAP7_75t_SL"} {
      lappend clock_cells [$master getName]
    }
  }
}
set_placement_padding -masters $clock_cells -left 2 -right 2
puts "padding: 2 sites each side of [llength $clock_cells] clock cell masters"
