// ============================================================================
// mcs_filter.sv
// Pollution filter with hash, result mux, clear and sweep
// ============================================================================

module mcs_filter (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] interval,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        lookup_valid,
  input  logic [4:0]  lookup_source,
  input  logic [29:0] lookup_line,

  input  logic        notice_valid,
  input  logic [4:0]  notice_source,
  input  logic [29:0] notice_line,

  output logic        pollute_valid,
  output logic [4:0]  pollute_source,
  output logic        notice_lost,
  output logic        clear_busy
);

  localparam int BANKS = 16;

  function automatic logic [12:0] line_hash(input logic [29:0] line);
    return line[12:0] ^ line[25:13] ^ {9'd0, line[29:26]};
  endfunction

  // --------------------------------------------------------------------------
  // Clear after reset
  // --------------------------------------------------------------------------

  logic [8:0] clear_count;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      clear_count <= 9'd0;
    end else if (clear_busy) begin
      clear_count <= clear_count + 9'd1;
    end
  end

  assign clear_busy = !clear_count[8];

  // --------------------------------------------------------------------------
  // Sweep timer
  // --------------------------------------------------------------------------

  logic [11:0] sweep_count;
  logic [7:0]  sweep_word;
  logic        sweep_advance;

  // One word every INTERVAL / 256 cycles, and every cycle below 256. The
  // banks address the word after its increment, so the word starts at 255
  // and word 0 is handed out first.
  assign sweep_advance = {1'b0, sweep_count} + 13'd1 >= {1'b0, interval[19:8]};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sweep_count <= 12'd0;
      sweep_word  <= 8'd255;
    end else if (sweep_advance) begin
      sweep_count <= 12'd0;
      sweep_word  <= sweep_word + 8'd1;
    end else begin
      sweep_count <= sweep_count + 12'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Hash and bank select, cycle 1
  // --------------------------------------------------------------------------

  logic [12:0]      lookup_hash;
  logic [7:0]       lookup_word;
  logic [5:0]       lookup_bit;
  logic [7:0]       lookup_bit_low;
  logic [7:0]       lookup_bit_high;
  logic [BANKS-1:0] lookup_enable;

  logic [12:0]      notice_hash;
  logic [7:0]       notice_word;
  logic [5:0]       notice_bit;
  logic [7:0]       notice_bit_low;
  logic [7:0]       notice_bit_high;
  logic [BANKS-1:0] notice_enable;

  assign lookup_hash     = line_hash(lookup_line);
  assign lookup_word     = {lookup_source, lookup_hash[6:4]};
  assign lookup_bit      = lookup_hash[12:7];
  assign lookup_bit_low  = 8'd1 << lookup_bit[2:0];
  assign lookup_bit_high = 8'd1 << lookup_bit[5:3];
  assign lookup_enable   = lookup_valid ? 16'd1 << lookup_hash[3:0] : 16'd0;

  assign notice_hash     = line_hash(notice_line);
  assign notice_word     = {notice_source, notice_hash[6:4]};
  assign notice_bit      = notice_hash[12:7];
  assign notice_bit_low  = 8'd1 << notice_bit[2:0];
  assign notice_bit_high = 8'd1 << notice_bit[5:3];
  assign notice_enable   = notice_valid && !clear_busy ? 16'd1 << notice_hash[3:0] : 16'd0;

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [BANKS-1:0] bank_match;
  logic [BANKS-1:0] bank_value;
  logic [BANKS-1:0] bank_lost;

  logic [BANKS-1:0] result_bank;
  logic             result_match;
  logic [7:0]       result_bit_low;
  logic [7:0]       result_bit_high;
  logic [4:0]       result_source;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    mcs_filter_bank u_bank (
      .clk             (clk),
      .core_reset      (core_reset),
      .scan_en         (scan_en),
      .clear_busy      (clear_busy),
      .clear_word      (clear_count[7:0]),
      .lookup_enable   (lookup_enable[b]),
      .lookup_word     (lookup_word),
      .lookup_bit      (lookup_bit),
      .lookup_bit_low  (lookup_bit_low),
      .lookup_bit_high (lookup_bit_high),
      .lookup_match    (bank_match[b]),
      .result_bit_low  (result_bit_low),
      .result_bit_high (result_bit_high),
      .result_value    (bank_value[b]),
      .notice_enable   (notice_enable[b]),
      .notice_word     (notice_word),
      .notice_bit      (notice_bit),
      .notice_bit_low  (notice_bit_low),
      .notice_bit_high (notice_bit_high),
      .notice_lost     (bank_lost[b]),
      .sweep_advance   (sweep_advance),
      .sweep_word      (sweep_word)
    );
  end

  // --------------------------------------------------------------------------
  // Lookup stage, end of cycle 1
  // --------------------------------------------------------------------------

  // The bank and bit selects of the result mux are registered one-hot, so
  // cycle 2 holds only the macro read and two AND-OR levels.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      result_bank  <= '0;
      result_match <= 1'b0;
    end else begin
      result_bank  <= clear_busy ? 16'd0 : lookup_enable;
      result_match <= !clear_busy && |bank_match;
    end
  end

  always_ff @(posedge clk) begin
    result_bit_low  <= lookup_bit_low;
    result_bit_high <= lookup_bit_high;
    result_source   <= lookup_source;
  end

  // --------------------------------------------------------------------------
  // Result mux, end of cycle 2
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pollute_valid <= 1'b0;
      notice_lost   <= 1'b0;
    end else begin
      pollute_valid <= |(result_bank & bank_value) || result_match;
      notice_lost   <= |bank_lost;
    end
  end

  always_ff @(posedge clk) begin
    pollute_source <= result_source;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  pollute_in_cycle_3 : assert property (
    @(posedge clk) disable iff (core_reset)
    !pollute_valid || ($past(lookup_valid, 2) && !$past(clear_busy, 2)
                       && pollute_source == $past(lookup_source, 2))
  );

  queued_match_counts : assert property (
    @(posedge clk) disable iff (core_reset)
    !$past(lookup_valid && !clear_busy && !core_reset && |bank_match, 2) || $past(core_reset)
    || pollute_valid
  );
`endif

endmodule
