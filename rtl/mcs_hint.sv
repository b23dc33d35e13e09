// ============================================================================
// mcs_hint.sv
// Hint input register and decode
// ============================================================================

module mcs_hint (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        mesh_hint_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] mesh_hint_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        notice_valid,
  output logic [4:0]  notice_source,
  output logic [29:0] notice_line,

  output logic        used_valid,
  output logic [4:0]  used_source
);

  localparam logic [1:0] KIND_USED   = 2'd1;
  localparam logic [1:0] KIND_NOTICE = 2'd2;

  // --------------------------------------------------------------------------
  // Input register, cycle 0
  // --------------------------------------------------------------------------

  // The pins go straight into flops, so the reset gate sits behind them
  // on its own flop.
  logic        hint_valid;
  logic        hint_open;
  logic [1:0]  hint_kind;
  logic [4:0]  hint_source;
  logic [29:0] hint_line;

  always_ff @(posedge clk) begin
    hint_valid  <= mesh_hint_valid;
    hint_open   <= !core_reset;
    hint_kind   <= mesh_hint_data[1:0];
    hint_source <= mesh_hint_data[6:2];
    hint_line   <= mesh_hint_data[36:7];
  end

  // --------------------------------------------------------------------------
  // Decode, cycle 1
  // --------------------------------------------------------------------------

  assign notice_valid  = hint_valid && hint_open && hint_kind == KIND_NOTICE;
  assign notice_source = hint_source;
  assign notice_line   = hint_line;

  assign used_valid    = hint_valid && hint_open && hint_kind == KIND_USED;
  assign used_source   = hint_source;

endmodule
