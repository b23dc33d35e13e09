// ============================================================================
// duffel_mcs.sv
// Duffel-MCS top level
// ============================================================================

module duffel_mcs #(
  parameter int QUEUE_DEPTH = 40
) (
  input  logic        clk,
  input  logic        rst_n,

  // Mesh request link
  input  logic        mesh_req_valid,
  output logic        mesh_req_ready,
  input  logic [95:0] mesh_req_data,

  // LLC hints and notices
  input  logic        mesh_hint_valid,
  input  logic [63:0] mesh_hint_data,

  // Cancel link
  output logic        mesh_cxl_valid,
  input  logic        mesh_cxl_ready,
  output logic [30:0] mesh_cxl_data,

  // Command links
  output logic        cmd0_valid,
  input  logic        cmd0_ready,
  output logic [79:0] cmd0_data,
  output logic        cmd1_valid,
  input  logic        cmd1_ready,
  output logic [79:0] cmd1_data,

  // Register port
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Scan
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
