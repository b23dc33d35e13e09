# ============================================================================
# duffel_mcs_shift.sdc
# Scan shift mode constraints, ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# The grade sets the functional clk period in ps: 1111 for DDR5-7200 at 1:4
# and 1176 for DDR5-6800. It is given as CLK_PERIOD_PS by the flow's
# configuration, by each sign-off configuration's mode and by the view
# scripts, and nothing else in these constraints changes with it.
if {![info exists ::env(CLK_PERIOD_PS)]} {
  error "duffel_mcs_shift.sdc: CLK_PERIOD_PS is not set (1111 or 1176)"
}
set clk_period $::env(CLK_PERIOD_PS)
if {$clk_period ni {1111 1176}} {
  error "duffel_mcs_shift.sdc: CLK_PERIOD_PS is $clk_period, not a grade's 1111 or 1176"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 250 [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 250 [get_clocks reg_clk]
set_clock_uncertainty -hold  8   [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every flop shifts from SI in this mode, and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late  1.05
set_timing_derate -net_delay  -early 0.95
set_timing_derate -net_delay  -late  1.05

# The macros have a typical view only, so they take twice the derate
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late  1.10 $macro_cells

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# In shift every port has 5 ns outside, on the clock of its interface
source /opt/signoff/sdc.tcl
set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

set core_inputs  [get_ports {mesh_req_valid mesh_req_data[*] mesh_hint_valid mesh_hint_data[*] mesh_cxl_ready cmd0_ready cmd1_ready}]
set core_outputs [get_ports {mesh_req_ready mesh_cxl_valid mesh_cxl_data[*] cmd0_valid cmd0_data[*] cmd1_valid cmd1_data[*]}]
set reg_inputs   [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs  [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$core_clock -max 5000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 5000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

set_input_delay  {*}$register_clock -max 5000 $reg_inputs
set_input_delay  {*}$register_clock -min 0    $reg_inputs
set_output_delay {*}$register_clock -max 5000 $reg_outputs
set_output_delay {*}$register_clock -min 0    $reg_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 14 run on clk and chain 15 on reg_clk
set scan_core_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  {*}$core_clock -max 5000 $scan_core_inputs
set_input_delay  {*}$core_clock -min 0    $scan_core_inputs
set_output_delay {*}$core_clock -max 5000 $scan_core_outputs
set_output_delay {*}$core_clock -min 0    $scan_core_outputs

set_input_delay  {*}$register_clock -max 5000 [get_ports {scan_in[15]}]
set_input_delay  {*}$register_clock -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$register_clock -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$register_clock -min 0    [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set reset_ports  [get_ports {rst_n reg_rst_n}]
set reset_stages [get_pins {u_core_reset_sync.meta*/D u_handshake_reset_sync.meta*/D u_reg_reset_sync.meta*/D}]

# Both resets are asynchronous at the pins and feed only the first stages of
# their synchronisers, so their delay is bounded to one core period
set_max_delay $clk_period -ignore_clock_latency -from $reset_ports -to $reset_stages
# The synchronisers resolve any arrival, so no hold check applies
set_false_path -hold -from $reset_ports -to $reset_stages

# ----------------------------------------------------------------------------
# Register port crossing
# ----------------------------------------------------------------------------

set request       [get_pins {u_reg_cdc.request$*/CLK}]
set request_stage [get_pins {u_reg_cdc.u_request_sync.meta*/D}]
set ack           [get_pins {u_reg_cdc.core_ack*/CLK}]
set ack_stage     [get_pins {u_reg_cdc.u_ack_sync.meta*/D}]
set port_fields   [get_pins {u_reg_cdc.access_write*/CLK u_reg_cdc.access_addr*/CLK u_reg_cdc.access_wdata*/CLK}]
set read_hold     [get_pins {u_reg_cdc.read_hold*/CLK}]
set read_capture  [get_pins {u_reg_cdc.reg_rdata*/D}]

# The handshake request enters its clk synchroniser, bounded to one core
# period so that the first stage keeps most of a cycle to resolve
set_max_delay $clk_period -ignore_clock_latency -from $request -to $request_stage
# No hold check between the asynchronous clocks
set_false_path -hold -from $request -to $request_stage

# The acknowledge enters its reg_clk synchroniser, bounded alike
set_max_delay $clk_period -ignore_clock_latency -from $ack -to $ack_stage
# No hold check between the asynchronous clocks
set_false_path -hold -from $ack -to $ack_stage

# Address, direction and write data are held while the request is up and
# are used only after the request has passed its synchroniser, so one core
# period bounds their skew against it
set_max_delay $clk_period -ignore_clock_latency -from $port_fields -to [get_clocks clk]
# No hold check between the asynchronous clocks
set_false_path -hold -from $port_fields -to [get_clocks clk]

# Read data is held from the acknowledge until the port samples it after
# the acknowledge synchroniser, so one core period bounds it as well
set_max_delay $clk_period -ignore_clock_latency -from $read_hold -to $read_capture
# No hold check between the asynchronous clocks
set_false_path -hold -from $read_hold -to $read_capture
