# ============================================================================
# duffel_mcs_shift_TT_6800.sdc
# Block ports in shift mode at TT, ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 250  [get_clocks clk]
set_clock_uncertainty -hold  8    [get_clocks clk]
set_clock_uncertainty -setup 250  [get_clocks reg_clk]
set_clock_uncertainty -hold  8    [get_clocks reg_clk]

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The budgets hold with this driver at every input and this load at every
# output. The timing models are written without the driver, because
# write_timing_model would count it into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Mesh links
# ----------------------------------------------------------------------------

# Every delay counts from the clock edge at the block's clock port. It is
# the block's budget, which counts from the flop nearest the mean clock
# arrival, moved by that flop's arrival at TT, late for -max and early
# for -min.
# clk reaches it at 192.1 ps early and 217.0 ps late.
# reg_clk reaches it at 47.2 ps early and 55.0 ps late.

set_input_delay  -clock clk -max 5217.1 [get_ports {mesh_cxl_ready mesh_hint_data[*] mesh_hint_valid mesh_req_data[*] mesh_req_valid}]
set_input_delay  -clock clk -min  192.0 [get_ports {mesh_cxl_ready mesh_hint_data[*] mesh_hint_valid mesh_req_data[*] mesh_req_valid}]
set_output_delay -clock clk -max 4783.0 [get_ports {mesh_cxl_data[*] mesh_cxl_valid mesh_req_ready}]
set_output_delay -clock clk -min -192.1 [get_ports {mesh_cxl_data[*] mesh_cxl_valid mesh_req_ready}]

# ----------------------------------------------------------------------------
# Command links
# ----------------------------------------------------------------------------

set_input_delay  -clock clk -max 5217.1 [get_ports {cmd0_ready cmd1_ready}]
set_input_delay  -clock clk -min  192.0 [get_ports {cmd0_ready cmd1_ready}]
set_output_delay -clock clk -max 4783.0 [get_ports {cmd0_data[*] cmd0_valid cmd1_data[*] cmd1_valid}]
set_output_delay -clock clk -min -192.1 [get_ports {cmd0_data[*] cmd0_valid cmd1_data[*] cmd1_valid}]

# ----------------------------------------------------------------------------
# Register port
# ----------------------------------------------------------------------------

set_input_delay  -clock reg_clk -max 5055.1 [get_ports {reg_addr[*] reg_req reg_wdata[*] reg_we}]
set_input_delay  -clock reg_clk -min   47.2 [get_ports {reg_addr[*] reg_req reg_wdata[*] reg_we}]
set_output_delay -clock reg_clk -max 4945.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay -clock reg_clk -min  -47.3 [get_ports {reg_ack reg_rdata[*]}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set_input_delay  -clock clk     -max 5217.1 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay  -clock clk     -min  192.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay  -clock reg_clk -max 5055.1 [get_ports {scan_in[15]}]
set_input_delay  -clock reg_clk -min   47.2 [get_ports {scan_in[15]}]
set_output_delay -clock clk     -max 4783.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay -clock clk     -min -192.1 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay -clock reg_clk -max 4945.0 [get_ports {scan_out[15]}]
set_output_delay -clock reg_clk -min  -47.3 [get_ports {scan_out[15]}]
