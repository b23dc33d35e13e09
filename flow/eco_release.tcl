# ============================================================================
# eco_release.tcl
# Release 1.1 on spare gates, metal only
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_ROOT)/flow/stage_report.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Nets of the 1.0.1 netlist
# ----------------------------------------------------------------------------

# Registers keep their RTL names through synthesis and layout, so the patch
# names them and finds its nets from their pins. Gate and net names of the
# netlist are left alone, since they are the synthesis tool's own.
proc register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$_" [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  return $net
}

# The scan flops have only QN, and synthesis inverts it where the true
# value is wanted
proc true_net {name} {
  set inverted [pin_net [register $name] QN]
  foreach iterm [$inverted getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match INV* [$master getName]]} {
      return [pin_net [$iterm getInst] Y]
    }
  }
  error "eco: $name has no inverter on QN"
}

proc source_net {source} {
  lassign [split $source :] kind name
  switch $kind {
    qn      { return [pin_net [register $name] QN] }
    true    { return [true_net $name] }
    d       { return [pin_net [register $name] D] }
    new     {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
      }
      return $net
    }
    default { error "eco: unknown source $source" }
  }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The global router keeps the routes of the base and takes up every net
# that the patch changes when the incremental mode ends
source $::env(FASTROUTE_TCL)
source $::env(FLOW_ROOT)/flow/grt_layers.tcl
global_route -start_incremental

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# STATUS[7:4] is the cancel count (output register plus FIFO) when the read
# of address 0x09 completes. Each bit of the read hold register takes
#   D = D_1.0.1 | (access_done & read_addr == 0x09 & held[k])
# because STATUS[7:4] read 0 in release 1.0.1 and access_done enables the
# register. The spare gates are named by cluster and kind (flow/spares.tcl).
# FIFO count bit 1 reaches cluster 18 through a spare buffer, because its
# inverter missed the 0.32 ns slew limit (0.345 ns) driving it there.
set count_fifo0 u_cancel.fifo_count\[0\]
set count_fifo1 u_cancel.fifo_count\[1\]
set count_fifo2 u_cancel.fifo_count\[2\]
set count_out   u_cancel.mesh_cxl_valid
set done        u_regs.access_done
for {set bit 0} {$bit < 8} {incr bit} {
  set address$bit u_regs.counter_addr\[$bit\]
}
for {set bit 4} {$bit < 8} {incr bit} {
  set hold$bit u_reg_cdc.read_hold\[$bit\]
}

# gate                  output                       inputs by pin
set patch [list \
  spare_gate_20_206  new:eco_held_0    [list A qn:$count_fifo0 B qn:$count_out] \
  spare_gate_20_201  new:eco_carry_0   [list A qn:$count_fifo0 B qn:$count_out] \
  spare_gate_20_205  new:eco_fifo_count_1  [list A true:$count_fifo1] \
  spare_gate_18_186  new:eco_held_1    [list A new:eco_fifo_count_1 B new:eco_carry_0] \
  spare_gate_20_207  new:eco_carry_1   [list A new:eco_fifo_count_1 B new:eco_carry_0] \
  spare_gate_19_196  new:eco_held_2    [list A true:$count_fifo2 B new:eco_carry_1] \
  spare_gate_19_197  new:eco_held_3    [list A true:$count_fifo2 B new:eco_carry_1] \
  spare_gate_19_198  new:eco_addr_high    [list A qn:$address1 B qn:$address5 C qn:$address6] \
  spare_gate_18_188  new:eco_addr_low     [list A qn:$address2 B qn:$address4 C qn:$address7] \
  spare_gate_19_191  new:eco_addr_set     [list A qn:$address0 B qn:$address3] \
  spare_gate_18_181  new:eco_addr_clear   [list A new:eco_addr_high B new:eco_addr_low] \
  spare_gate_19_190  new:eco_status_n     [list A new:eco_addr_set B new:eco_addr_clear] \
  spare_gate_17_171  new:eco_status_read  [list A new:eco_status_n B qn:$done] \
  spare_gate_17_179  new:eco_hold_d_4  [list A1 new:eco_status_read A2 new:eco_held_0 B d:$hold4] \
  spare_gate_16_169  new:eco_hold_d_5  [list A1 new:eco_status_read A2 new:eco_held_1 B d:$hold5] \
  spare_gate_17_173  new:eco_hold_n_6  [list A1 new:eco_status_read A2 new:eco_held_2 B1 d:$hold6 B2 d:$hold6] \
  spare_gate_17_172  new:eco_hold_d_6  [list A new:eco_hold_n_6] \
  spare_gate_16_163  new:eco_hold_n_7  [list A1 new:eco_status_read A2 new:eco_held_3 B1 d:$hold7 B2 d:$hold7] \
  spare_gate_16_162  new:eco_hold_d_7  [list A new:eco_hold_n_7] \
]
set registers [list $hold4 new:eco_hold_d_4 $hold5 new:eco_hold_d_5 \
  $hold6 new:eco_hold_d_6 $hold7 new:eco_hold_d_7]

# Every source is found before anything changes, so that the old D nets
# are still on their registers
set changed {}
foreach {gate output inputs} $patch {
  foreach {pin source} $inputs {
    set input_net($gate/$pin) [source_net $source]
  }
  set output_net($gate) [source_net $output]
}
foreach {name output} $registers {
  set register_net($name) [source_net $output]
}

proc reconnect {iterm net} {
  upvar changed changed
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    lappend changed $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend changed $net
}

set used {}
foreach {gate output inputs} $patch {
  set inst [$block findInst $gate]
  if {$inst eq "NULL" || ![$inst isDoNotTouch]} {
    error "eco: $gate is not a free spare gate"
  }
  if {[[$inst findITerm Y] getNet] ne "NULL"} {
    error "eco: $gate is in use"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![info exists input_net($gate/$pin)]} {
      error "eco: $gate/$pin is left on its tie"
    }
    reconnect $iterm $input_net($gate/$pin)
  }
  reconnect [$inst findITerm Y] $output_net($gate)
  $inst setDoNotTouch 1
  lappend used $inst
}
foreach {name output} $registers {
  reconnect [[register $name] findITerm D] $register_net($name)
}

set changed [lsort -unique $changed]
foreach net $changed {
  if {[string match spare_low_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "eco: [llength $used] spare gates used, [llength $changed] nets changed"
foreach inst $used {
  lassign [$inst getLocation] x y
  puts [format "eco: %-20s %-24s (%7.2f, %7.2f)" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
foreach net $changed {
  puts "eco: changed net [$net getName] ([llength [$net getITerms]] pins)"
}

foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -verbose
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb

# ----------------------------------------------------------------------------
# Timing at global route
# ----------------------------------------------------------------------------

# The changed nets are timed on their global routes and every other net on
# the extracted parasitics of release 1.0.1, from which the changed nets
# are left out
set base_spef $::env(RESULTS_DIR)/6_0_eco_in.spef
set kept_spef $::env(RESULTS_DIR)/6_0_eco_unchanged.spef
set changed_names {}
foreach net $changed {
  lappend changed_names [$net getName]
}
exec python3 $::env(FLOW_ROOT)/scripts/spef_without.py $base_spef $kept_spef {*}$changed_names
estimate_parasitics -global_routing
foreach corner {slow fast} {
  read_spef -corner $corner $kept_spef
}
stage_report "global route of the changed nets"

report_checks -to [get_pins u_reg_cdc.read_hold*/D] -group_path_count 8 -digits 1
report_checks -path_delay min -to [get_pins u_reg_cdc.read_hold*/D] -group_path_count 8 -digits 1
report_check_types -max_slew -max_capacitance -violators

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router takes the changed nets from their new guides and every other
# net from its own wires and guides. It checks every window of the die in
# its first iteration but rips up only where it finds a violation, so the
# wires of the other nets stay as they are unless a changed net needs their
# tracks (runs/15-eco-release-1.1.rst).
set route_report $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt
detailed_route -output_drc $route_report -droute_end_iter 14 -verbose 1
set file [open $route_report]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
if {$markers} {
  error "eco: $markers markers after the detailed route"
}

# Extraction drops the wires' patches, so the database is written first
orfs_write_db $::env(RESULTS_DIR)/6_0_eco.odb

# ----------------------------------------------------------------------------
# Timing of the routed change
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco.spef
}
stage_report "detailed route of the changed nets"
report_checks -to [get_pins u_reg_cdc.read_hold*/D] -group_path_count 8 -digits 1
report_checks -path_delay min -to [get_pins u_reg_cdc.read_hold*/D] -group_path_count 8 -digits 1
