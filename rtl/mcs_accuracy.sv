// ============================================================================
// mcs_accuracy.sv
// Source counters, interval timer and band evaluation
// ============================================================================

module mcs_accuracy (
  input  logic        clk,
  input  logic        core_reset,

  // Events, cycle 1
  input  logic        sent_valid,
  input  logic [4:0]  sent_source,
  input  logic        used_valid,
  input  logic [4:0]  used_source,
  input  logic        merge_valid,
  input  logic [4:0]  merge_source,

  // Events, cycle 3
  input  logic        pollute_valid,
  input  logic [4:0]  pollute_source,

  // Policy
  input  logic [6:0]  promote,
  input  logic [6:0]  edge0,
  input  logic [6:0]  edge1,
  input  logic [6:0]  edge2,
  input  logic [19:0] interval,

  // Band of the request in cycle 1
  input  logic [4:0]  band_source,
  output logic [1:0]  band_value,
  output logic        band_promoted,

  // Band update
  output logic        bcast_valid,
  output logic [4:0]  bcast_source,
  output logic [1:0]  bcast_band,
  output logic        bcast_promoted,

  output logic        tick,

  // Register read
  input  logic [7:0]  counter_addr,
  output logic [31:0] counter_data
);

  localparam int SOURCES = 32;

  function automatic logic [16:0] count_up(input logic [16:0] base, input logic [1:0] step);
    logic [17:0] sum;
    sum = {1'b0, base} + {16'd0, step};
    return sum[17] ? 17'h1FFFF : sum[16:0];
  endfunction

  // Counter of the one source whose select bit is set. The kit has no
  // multiplexer cell, so wide selects are kept as one-hot AND-OR.
  function automatic logic [16:0] pick(input logic [SOURCES-1:0][16:0] counts, input logic [SOURCES-1:0] select);
    logic [16:0] value;
    value = 17'd0;
    for (int s = 0; s < SOURCES; s++) begin
      value |= select[s] ? counts[s] : 17'd0;
    end
    return value;
  endfunction

  logic [SOURCES-1:0][16:0] sent_count;
  logic [SOURCES-1:0][16:0] used_count;
  logic [SOURCES-1:0][16:0] pollute_count;
  logic [SOURCES-1:0][1:0]  band_table;
  logic [SOURCES-1:0]       promoted_table;

  // --------------------------------------------------------------------------
  // Tick and interval timer
  // --------------------------------------------------------------------------

  logic [4:0]  tick_count;
  logic [19:0] interval_timer;
  logic [20:0] timer_next;
  logic        interval_end;
  logic        eval_active;
  logic [4:0]  eval_source;

  assign tick = &tick_count;

  // Intervals below 64 cycles run as 64
  assign timer_next   = {1'b0, interval_timer} + 21'd1;
  assign interval_end = timer_next >= {1'b0, interval} && timer_next >= 21'd64;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tick_count     <= 5'd0;
      interval_timer <= 20'd0;
      eval_active    <= 1'b0;
      eval_source    <= 5'd0;
    end else begin
      tick_count     <= tick_count + 5'd1;
      interval_timer <= interval_end ? 20'd0 : timer_next[19:0];
      eval_active    <= interval_end || (eval_active && eval_source != 5'd31);
      eval_source    <= eval_source + 5'(eval_active);
    end
  end

  // --------------------------------------------------------------------------
  // Event pipeline, cycles 1 and 2
  // --------------------------------------------------------------------------

  logic       sent_stage_valid;
  logic [4:0] sent_stage_source;
  logic       used_stage_valid;
  logic [4:0] used_stage_source;
  logic       merge_stage_valid;
  logic [4:0] merge_stage_source;

  logic       sent_apply_valid;
  logic [4:0] sent_apply_source;
  logic       used_apply_valid;
  logic [4:0] used_apply_source;
  logic       merge_apply_valid;
  logic [4:0] merge_apply_source;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sent_stage_valid  <= 1'b0;
      used_stage_valid  <= 1'b0;
      merge_stage_valid <= 1'b0;
      sent_apply_valid  <= 1'b0;
      used_apply_valid  <= 1'b0;
      merge_apply_valid <= 1'b0;
    end else begin
      sent_stage_valid  <= sent_valid;
      used_stage_valid  <= used_valid;
      merge_stage_valid <= merge_valid;
      sent_apply_valid  <= sent_stage_valid;
      used_apply_valid  <= used_stage_valid;
      merge_apply_valid <= merge_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    sent_stage_source  <= sent_source;
    used_stage_source  <= used_source;
    merge_stage_source <= merge_source;
    sent_apply_source  <= sent_stage_source;
    used_apply_source  <= used_stage_source;
    merge_apply_source <= merge_stage_source;
  end

  // --------------------------------------------------------------------------
  // Counter update, cycle 3
  // --------------------------------------------------------------------------

  logic [SOURCES-1:0] eval_select;
  logic [SOURCES-1:0] counter_clear;
  logic [SOURCES-1:0] sent_hit;
  logic [SOURCES-1:0] used_hit;
  logic [SOURCES-1:0] merge_hit;
  logic [SOURCES-1:0] pollute_hit;
  logic [SOURCES-1:0] sent_write;
  logic [SOURCES-1:0] used_write;
  logic [SOURCES-1:0] merge_write;
  logic [SOURCES-1:0] pollute_write;

  // Core reset gates only the per-source write enables, so that it stays
  // out of the pick and the adder in front of them.
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      eval_select[s]   = eval_active && eval_source == 5'(s);
      counter_clear[s] = core_reset || eval_select[s];
      sent_hit[s]      = sent_apply_valid && sent_apply_source == 5'(s);
      used_hit[s]      = used_apply_valid && used_apply_source == 5'(s);
      merge_hit[s]     = merge_apply_valid && merge_apply_source == 5'(s);
      pollute_hit[s]   = pollute_valid && pollute_source == 5'(s);
      sent_write[s]    = sent_hit[s] && !core_reset;
      used_write[s]    = used_hit[s] && !core_reset;
      merge_write[s]   = merge_hit[s] && !core_reset;
      pollute_write[s] = pollute_hit[s] && !core_reset;
    end
  end

  // An event on the edge that restarts its source counts into the new
  // interval, so its base is zero.
  logic        used_and_merge;
  logic [16:0] sent_value;
  logic [16:0] used_value;
  logic [16:0] merge_value;
  logic [16:0] pollute_value;

  assign used_and_merge = merge_apply_valid && merge_apply_source == used_apply_source;

  // An event restarts its counter when its source is the one under
  // evaluation: a compare of the two sources, which keeps the evaluation flag
  // off the counter's pick and adder. A restarted counter takes the step
  // itself, as count_up from zero gives it.
  logic sent_restart;
  logic used_restart;
  logic merge_restart;
  logic pollute_restart;

  assign sent_restart    = sent_apply_valid && eval_active && sent_apply_source == eval_source;
  assign used_restart    = used_apply_valid && eval_active && used_apply_source == eval_source;
  assign merge_restart   = merge_apply_valid && eval_active && merge_apply_source == eval_source;
  assign pollute_restart = pollute_valid && eval_active && pollute_source == eval_source;

  assign sent_value    = sent_restart ? 17'd1 : count_up(pick(sent_count, sent_hit), 2'd1);
  assign used_value    = used_restart ? (used_and_merge ? 17'd2 : 17'd1)
                                      : count_up(pick(used_count, used_hit), used_and_merge ? 2'd2 : 2'd1);
  assign merge_value   = merge_restart ? 17'd1 : count_up(pick(used_count, merge_hit), 2'd1);
  assign pollute_value = pollute_restart ? 17'd1 : count_up(pick(pollute_count, pollute_hit), 2'd1);

  always_ff @(posedge clk) begin
    for (int s = 0; s < SOURCES; s++) begin
      if (sent_write[s]) begin
        sent_count[s] <= sent_value;
      end else if (counter_clear[s]) begin
        sent_count[s] <= 17'd0;
      end

      if (used_write[s]) begin
        used_count[s] <= used_value;
      end else if (merge_write[s]) begin
        used_count[s] <= merge_value;
      end else if (counter_clear[s]) begin
        used_count[s] <= 17'd0;
      end

      if (pollute_write[s]) begin
        pollute_count[s] <= pollute_value;
      end else if (counter_clear[s]) begin
        pollute_count[s] <= 17'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Evaluation read, cycle W + s
  // --------------------------------------------------------------------------

  // SENT, USED and POLLUTE of source s are registered as read, with no
  // arithmetic; the counters restart at the same edge (counter update above).
  logic        read_valid;
  logic [4:0]  read_source;
  logic [16:0] read_sent;
  logic [16:0] read_used;
  logic [16:0] read_pollute;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= eval_active;
    end
  end

  always_ff @(posedge clk) begin
    read_source  <= eval_source;
    read_sent    <= pick(sent_count, eval_select);
    read_used    <= pick(used_count, eval_select);
    read_pollute <= pick(pollute_count, eval_select);
  end

  // --------------------------------------------------------------------------
  // Products, cycle W + s + 1
  // --------------------------------------------------------------------------

  // The policy registers stand at the west end of the band. Local copies
  // keep that wire out of the product cycle; a write reaches the products
  // one cycle later.
  logic [6:0]  promote_copy;
  logic [6:0]  edge0_copy;
  logic [6:0]  edge1_copy;
  logic [6:0]  edge2_copy;

  always_ff @(posedge clk) begin
    promote_copy <= promote;
    edge0_copy   <= edge0;
    edge1_copy   <= edge1;
    edge2_copy   <= edge2;
  end

  logic [17:0] read_difference;
  logic [16:0] read_net;

  assign read_difference = {1'b0, read_used} - {1'b0, read_pollute};
  assign read_net        = read_difference[17] ? 17'd0 : read_difference[16:0];

  logic        product_valid;
  logic [4:0]  product_source;
  logic [23:0] hundred_net;
  logic [23:0] edge0_sent;
  logic [23:0] edge1_sent;
  logic [23:0] edge2_sent;
  logic [23:0] promote_sent;

  // A source that sent nothing keeps its band and is not broadcast
  always_ff @(posedge clk) begin
    if (core_reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= read_valid && read_sent != 17'd0;
    end
  end

  always_ff @(posedge clk) begin
    product_source <= read_source;
    hundred_net    <= 24'(read_net) * 24'd100;
    edge0_sent     <= 24'(read_sent) * 24'(edge0_copy);
    edge1_sent     <= 24'(read_sent) * 24'(edge1_copy);
    edge2_sent     <= 24'(read_sent) * 24'(edge2_copy);
    promote_sent   <= 24'(read_sent) * 24'(promote_copy);
  end

  // --------------------------------------------------------------------------
  // Compare, cycle W + s + 2
  // --------------------------------------------------------------------------

  logic [1:0] new_band;

  assign new_band = 2'(hundred_net >= edge0_sent)
                  + 2'(hundred_net >= edge1_sent)
                  + 2'(hundred_net >= edge2_sent);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bcast_valid <= 1'b0;
    end else begin
      bcast_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    bcast_source   <= product_source;
    bcast_band     <= new_band;
    bcast_promoted <= hundred_net >= promote_sent;
  end

  // --------------------------------------------------------------------------
  // Band table, cycle W + s + 3
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      band_table     <= {SOURCES{2'd3}};
      promoted_table <= '0;
    end else if (bcast_valid) begin
      band_table[bcast_source]     <= bcast_band;
      promoted_table[bcast_source] <= bcast_promoted;
    end
  end

  logic [SOURCES-1:0] band_select;
  logic [1:0]         band_stored;
  logic               promoted_stored;
  logic               band_forward;

  always_comb begin
    band_stored     = 2'd0;
    promoted_stored = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      band_select[s]   = band_source == 5'(s);
      band_stored     |= band_select[s] ? band_table[s] : 2'd0;
      promoted_stored |= band_select[s] && promoted_table[s];
    end
  end

  assign band_forward  = bcast_valid && bcast_source == band_source;
  assign band_value    = band_forward ? bcast_band : band_stored;
  assign band_promoted = band_forward ? bcast_promoted : promoted_stored;

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------

  logic [SOURCES-1:0] read_select;
  logic [1:0]         read_band;
  logic               read_promoted;

  always_comb begin
    read_band     = 2'd0;
    read_promoted = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      read_select[s] = counter_addr[4:0] == 5'(s);
      read_band     |= read_select[s] ? band_table[s] : 2'd0;
      read_promoted |= read_select[s] && promoted_table[s];
    end
  end

  always_ff @(posedge clk) begin
    case (counter_addr[7:5])
      3'd1:    counter_data <= {29'd0, read_promoted, read_band};
      3'd2:    counter_data <= {15'd0, pick(sent_count, read_select)};
      3'd3:    counter_data <= {15'd0, pick(used_count, read_select)};
      3'd4:    counter_data <= {15'd0, pick(pollute_count, read_select)};
      default: counter_data <= 32'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  pollute_counted : assert property (
    @(posedge clk) disable iff (core_reset)
    !$past(pollute_valid && !core_reset) || pollute_count[$past(pollute_source)] == $past(pollute_value)
  );

  evaluation_apart : assert property (
    @(posedge clk) disable iff (core_reset)
    !interval_end || (!eval_active && !read_valid && !product_valid && !bcast_valid)
  );
`endif

endmodule
