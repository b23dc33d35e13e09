# ============================================================================
# corner_libraries.tcl
# Cell and macro Liberty of one corner
# ============================================================================

# The kit also ships a later RVT SIMPLE file at FF, which the platform does
# not list, so the dates are those of its lists. A session loads one corner
# alone, because with two a model at the fast corner takes the slow
# clock-to-output delays.
proc read_corner_libraries {platform corner} {
  set groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  foreach vt {RVT LVT SLVT} {
    foreach {group date} $groups {
      foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib*] {
        read_liberty $file
      }
    }
  }
  foreach macro {fakeram_256x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}
