// ============================================================================
// mcs_filter_bank.sv
// Filter bank with notice queue and held word
// ============================================================================

module mcs_filter_bank (
  input  logic       clk,
  input  logic       core_reset,
  input  logic       scan_en,

  // Clear after reset
  input  logic       clear_busy,
  input  logic [7:0] clear_word,

  // Lookup, cycle 1
  input  logic       lookup_enable,
  input  logic [7:0] lookup_word,
  input  logic [5:0] lookup_bit,
  input  logic [7:0] lookup_bit_low,
  input  logic [7:0] lookup_bit_high,
  output logic       lookup_match,

  // Lookup, cycle 2
  input  logic [7:0] result_bit_low,
  input  logic [7:0] result_bit_high,
  output logic       result_value,

  // Notice
  input  logic       notice_enable,
  input  logic [7:0] notice_word,
  input  logic [5:0] notice_bit,
  input  logic [7:0] notice_bit_low,
  input  logic [7:0] notice_bit_high,
  output logic       notice_lost,

  // Sweep
  input  logic       sweep_advance,
  input  logic [7:0] sweep_word
);

  localparam int QUEUE_SIZE = 4;

  // Bit of a word, with its index given as one-hot low and high halves
  function automatic logic select_bit(input logic [63:0] word, input logic [7:0] low, input logic [7:0] high);
    logic value;
    value = 1'b0;
    for (int g = 0; g < 8; g++) begin
      value |= high[g] && |(word[8*g +: 8] & low);
    end
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic [QUEUE_SIZE-1:0][7:0] queue_word;
  logic [QUEUE_SIZE-1:0][5:0] queue_bit;
  logic [QUEUE_SIZE-1:0]      queue_valid;
  logic [QUEUE_SIZE-1:0]      queue_head;
  logic [QUEUE_SIZE-1:0]      queue_tail;

  logic                       held_valid;
  logic                       held_loading;
  logic [7:0]                 held_word;
  logic [63:0]                held_data;

  logic                       sweep_pending;

  logic [63:0]                macro_read_data;

  // --------------------------------------------------------------------------
  // Queue compare and head entry
  // --------------------------------------------------------------------------

  logic       queue_full;
  logic       queue_empty;
  logic       queue_lookup_hit;
  logic       queue_notice_hit;
  logic [7:0] head_word;
  logic [5:0] head_bit;

  always_comb begin
    queue_lookup_hit = 1'b0;
    queue_notice_hit = 1'b0;
    head_word        = 8'd0;
    head_bit         = 6'd0;
    for (int i = 0; i < QUEUE_SIZE; i++) begin
      queue_lookup_hit |= queue_valid[i] && queue_word[i] == lookup_word && queue_bit[i] == lookup_bit;
      queue_notice_hit |= queue_valid[i] && queue_word[i] == notice_word && queue_bit[i] == notice_bit;
      head_word        |= queue_head[i] ? queue_word[i] : 8'd0;
      head_bit         |= queue_head[i] ? queue_bit[i] : 6'd0;
    end
  end

  assign queue_full  = &queue_valid;
  assign queue_empty = !(|queue_valid);

  // --------------------------------------------------------------------------
  // Operation of this cycle
  // --------------------------------------------------------------------------

  logic free_cycle;
  logic lookup_op;
  logic write_back_op;
  logic sweep_op;
  logic read_op;

  assign free_cycle    = !clear_busy && !lookup_enable;
  assign lookup_op     = !clear_busy && lookup_enable;
  assign write_back_op = free_cycle && held_valid && !held_loading;
  assign sweep_op      = free_cycle && !held_valid && sweep_pending;
  assign read_op       = free_cycle && !held_valid && !sweep_pending && !queue_empty;

  // --------------------------------------------------------------------------
  // Lookup match against held word and queue
  // --------------------------------------------------------------------------

  logic held_lookup_hit;

  assign held_lookup_hit = held_valid && held_word == lookup_word
                           && select_bit(held_data, lookup_bit_low, lookup_bit_high);
  assign lookup_match    = lookup_enable && (held_lookup_hit || queue_lookup_hit);

  // --------------------------------------------------------------------------
  // Notice merge, queue or loss
  // --------------------------------------------------------------------------

  logic held_merge;
  logic queue_merge;
  logic queue_push;

  assign held_merge  = notice_enable && held_valid && notice_word == held_word;
  assign queue_merge = notice_enable && !held_merge && queue_notice_hit;
  assign queue_push  = notice_enable && !held_merge && !queue_merge && (!queue_full || read_op);
  assign notice_lost = notice_enable && !held_merge && !queue_merge && queue_full && !read_op;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_valid <= '0;
      queue_head  <= 4'b0001;
      queue_tail  <= 4'b0001;
    end else begin
      queue_valid <= (queue_valid & ~(read_op ? queue_head : 4'b0000)) | (queue_push ? queue_tail : 4'b0000);
      if (read_op) begin
        queue_head <= {queue_head[2:0], queue_head[3]};
      end
      if (queue_push) begin
        queue_tail <= {queue_tail[2:0], queue_tail[3]};
      end
    end
  end

  for (genvar i = 0; i < QUEUE_SIZE; i++) begin : g_entry
    logic       entry_clk;
    logic [7:0] entry_word;
    logic [5:0] entry_bit;

    mcs_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queue_push && queue_tail[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= notice_word;
      entry_bit  <= notice_bit;
    end

    assign queue_word[i] = entry_word;
    assign queue_bit[i]  = entry_bit;
  end

  // --------------------------------------------------------------------------
  // Held word
  // --------------------------------------------------------------------------

  logic [7:0]  head_bit_low;
  logic [7:0]  head_bit_high;
  logic [7:0]  set_low;
  logic [7:0]  set_high;
  logic [63:0] set_mask;
  logic [63:0] held_data_next;
  logic        held_load;
  logic        held_clk;

  assign head_bit_low  = 8'd1 << head_bit[2:0];
  assign head_bit_high = 8'd1 << head_bit[5:3];

  // Bit to set, from the notice being read or a merging notice
  assign set_low  = read_op ? head_bit_low : held_merge ? notice_bit_low : 8'd0;
  assign set_high = read_op ? head_bit_high : notice_bit_high;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      set_mask[i] = set_high[i / 8] && set_low[i % 8];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      held_valid   <= 1'b0;
      held_loading <= 1'b0;
    end else begin
      held_valid   <= read_op || (held_valid && !write_back_op);
      held_loading <= read_op;
    end
  end

  always_ff @(posedge clk) begin
    if (read_op) begin
      held_word <= head_word;
    end
  end

  // The read word arrives in the cycle after the read, so until then the
  // held data carries only the notice bits.
  assign held_data_next = (read_op ? 64'd0 : held_data) | (held_loading ? macro_read_data : 64'd0) | set_mask;
  assign held_load      = read_op || held_loading || held_merge;

  mcs_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= held_data_next;
  end

  // --------------------------------------------------------------------------
  // Sweep
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sweep_pending <= 1'b0;
    end else begin
      sweep_pending <= sweep_advance || (sweep_pending && !sweep_op);
    end
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_addr;
  logic [63:0] macro_write_data;

  assign macro_enable = clear_busy || lookup_op || write_back_op || sweep_op || read_op;
  assign macro_write  = clear_busy || write_back_op || sweep_op;

  // Macro clock gate
  logic macro_clock_enable;
  logic macro_clk;

  // The same terms as the macro enable, with the lookup select kept off the
  // free-cycle logic, because the gate samples its enable ahead of the macro.
  assign macro_clock_enable = clear_busy || lookup_enable || (held_valid && !held_loading)
                              || (!held_valid && (sweep_pending || !queue_empty));

  mcs_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (macro_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  always_comb begin
    if (clear_busy) begin
      macro_addr = clear_word;
    end else if (lookup_enable) begin
      macro_addr = lookup_word;
    end else if (held_valid) begin
      macro_addr = held_word;
    end else if (sweep_pending) begin
      macro_addr = sweep_word;
    end else begin
      macro_addr = head_word;
    end
  end

  // Clear and sweep run only with no word held, which gives them their zero.
  // A notice merging in the write-back cycle goes straight into the word.
  assign macro_write_data = held_valid ? held_data | set_mask : 64'd0;

  mcs_sram_256x64 u_sram (
    .clk        (macro_clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .addr       (macro_addr),
    .write_data (macro_write_data),
    .read_data  (macro_read_data)
  );

  assign result_value = select_bit(macro_read_data, result_bit_low, result_bit_high);

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  one_operation : assert property (
    @(posedge clk) disable iff (core_reset)
    $onehot0({clear_busy, lookup_op, write_back_op, sweep_op, read_op})
  );

  held_kept : assert property (
    @(posedge clk) disable iff (core_reset)
    !read_op || !held_valid
  );

  macro_clock_covers_enable : assert property (
    @(posedge clk) disable iff (core_reset)
    !macro_enable || macro_clock_enable
  );

  held_until_write_back : assert property (
    @(posedge clk) disable iff (core_reset)
    !$past(held_valid && !write_back_op && !core_reset) || (held_valid && $stable(held_word))
  );
`endif

endmodule
