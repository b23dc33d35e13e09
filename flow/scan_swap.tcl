# ============================================================================
# scan_swap.tcl
# Flops replaced by their scan twins
# ============================================================================

# Each DFFHQNxN becomes the SDFHxN of its flavour, with SE on scan_en. SI is
# left open here and joined into the chains after the first placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 910 "no net scan_en in the netlist"
}

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if {$twin eq "NULL"} {
    utl::error FLW 911 "no scan twin for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_en
  incr swapped
}

utl::report "Scan: $swapped flops replaced by SDFH"

# write_sdc gives the exceptions on the replaced flops empty point lists, so
# the later stages read the constraint file itself
proc orfs_write_sdc {output_file} {
  file copy -force $::env(FUNC_SDC) $output_file
  file mtime $output_file [clock seconds]
}
