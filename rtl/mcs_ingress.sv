// ============================================================================
// mcs_ingress.sv
// Request input register, decode and steering
// ============================================================================

module mcs_ingress (
  input  logic        clk,
  input  logic        core_reset,

  // Mesh request link
  input  logic        mesh_req_valid,
  output logic        mesh_req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0] mesh_req_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Room for the next requests
  input  logic [5:0]  free0_next,
  input  logic [5:0]  free1_next,
  input  logic [3:0]  cancel_free_next,

  // Insertion into the queues
  output logic        insert0_valid,
  output logic        insert1_valid,
  output logic        insert_prefetch,
  output logic        insert_read,
  output logic        insert_write,
  output logic [4:0]  insert_source,
  output logic [11:0] insert_tag,
  output logic [17:0] insert_row,
  output logic [4:0]  insert_bank,
  output logic [5:0]  insert_column,
  output logic [31:0] insert_attributes,
  output logic [1:0]  insert_band,
  output logic        insert_promoted,

  // Band of the request source
  output logic [4:0]  band_source,
  input  logic [1:0]  band_value,
  input  logic        band_promoted,

  // Filter lookup
  output logic        lookup_valid,
  output logic [4:0]  lookup_source,
  output logic [29:0] lookup_line,

  // Prefetch sent
  output logic        sent_valid,
  output logic [4:0]  sent_source
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic        ready;
  logic        request_valid;
  logic [29:0] line;
  logic        write;
  logic        prefetch;
  logic [4:0]  source;
  logic [11:0] tag;
  logic [31:0] attributes;

  // The reserved bits [51:37] are not registered.
  always_ff @(posedge clk) begin
    line       <= mesh_req_data[29:0];
    write      <= mesh_req_data[30];
    prefetch   <= mesh_req_data[31];
    source     <= mesh_req_data[36:32];
    tag        <= mesh_req_data[63:52];
    attributes <= mesh_req_data[95:64];
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= mesh_req_valid && ready;
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready <= 1'b0;
    end else begin
      ready <= free0_next >= 6'd2 && free1_next >= 6'd2 && cancel_free_next >= 4'd2;
    end
  end

  // The flop still holds its last value in the first cycle of a core reset,
  // so ready is masked then to keep a request from being taken into reset.
  assign mesh_req_ready = ready && !core_reset;

  // --------------------------------------------------------------------------
  // Decode and steering
  // --------------------------------------------------------------------------

  assign insert0_valid     = request_valid && !line[0];
  assign insert1_valid     = request_valid && line[0];
  assign insert_prefetch   = prefetch;
  assign insert_read       = !prefetch && !write;
  assign insert_write      = !prefetch && write;
  assign insert_source     = source;
  assign insert_tag        = tag;
  assign insert_row        = line[29:12];
  assign insert_bank       = line[11:7];
  assign insert_column     = line[6:1];
  assign insert_attributes = attributes;

  // --------------------------------------------------------------------------
  // Band, lookup and sent count
  // --------------------------------------------------------------------------

  assign band_source     = source;
  assign insert_band     = band_value;
  assign insert_promoted = band_promoted;

  assign lookup_valid  = request_valid && !prefetch && !write;
  assign lookup_source = source;
  assign lookup_line   = line;

  assign sent_valid  = request_valid && prefetch;
  assign sent_source = source;

endmodule
