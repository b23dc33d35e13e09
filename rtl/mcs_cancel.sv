// ============================================================================
// mcs_cancel.sv
// Cancel FIFO, drop turns and drop allowance
// ============================================================================

module mcs_cancel (
  input  logic        clk,
  input  logic        core_reset,

  // Merges
  input  logic [4:0]  request_source,
  input  logic [11:0] request_tag,
  input  logic        merge0_valid,
  input  logic [4:0]  merge0_source,
  input  logic [11:0] merge0_joined,
  input  logic        merge1_valid,
  input  logic [4:0]  merge1_source,
  input  logic [11:0] merge1_joined,
  output logic        merge_valid,
  output logic [4:0]  merge_source,

  // Drops
  input  logic        drop0_valid,
  input  logic [4:0]  drop0_source,
  input  logic [11:0] drop0_tag,
  input  logic        drop1_valid,
  input  logic [4:0]  drop1_source,
  input  logic [11:0] drop1_tag,
  output logic        drop0_enable,
  output logic        drop1_enable,

  // Cancel link
  output logic        mesh_cxl_valid,
  input  logic        mesh_cxl_ready,
  output logic [35:0] mesh_cxl_data,

  // Merge cancel counts
  output logic [3:0]  merge_written,
  output logic [3:0]  merge_transferred,

  // Room and counter events
  output logic [3:0]  held,
  output logic [3:0]  free_next,
  output logic        drop_event,
  output logic        merge_event
);

  // --------------------------------------------------------------------------
  // Cancel words
  // --------------------------------------------------------------------------

  logic        drop_valid;
  logic [35:0] merge_word;
  logic [35:0] drop_word;

  assign merge_valid  = merge0_valid || merge1_valid;
  assign merge_source = merge1_valid ? merge1_source : merge0_source;
  assign drop_valid   = drop0_valid || drop1_valid;

  logic [11:0] merge_joined;
  logic [4:0]  drop_source;
  logic [11:0] drop_tag;

  assign merge_joined = merge1_valid ? merge1_joined : merge0_joined;
  assign drop_source  = drop1_valid ? drop1_source : drop0_source;
  assign drop_tag     = drop1_valid ? drop1_tag : drop0_tag;

  // The merge source is that of the joined entry.
  assign merge_word = {merge_source, merge1_valid, merge_joined, 1'b1, request_source, request_tag};
  assign drop_word  = {5'd0, drop1_valid, 12'd0, 1'b0, drop_source, drop_tag};

  // --------------------------------------------------------------------------
  // Output register and FIFO
  // --------------------------------------------------------------------------

  // A merge is written ahead of a drop of the same cycle. The output register
  // takes the FIFO head, else the first new word, and the FIFO takes the rest.
  logic        out_valid;
  logic [35:0] out_data;
  logic        out_open;
  logic        out_load;
  logic        direct;
  logic [35:0] fifo_word [7];
  logic [2:0]  fifo_head;
  logic [2:0]  fifo_tail;
  logic [2:0]  fifo_tail_next;
  logic [2:0]  fifo_count;
  logic        fifo_pop;
  logic [1:0]  push_count;
  logic [35:0] push_word;
  logic [3:0]  used;
  logic [3:0]  used_next;

  assign out_open   = !out_valid || mesh_cxl_ready;
  assign fifo_pop   = out_open && fifo_count != 3'd0;
  assign direct     = out_open && fifo_count == 3'd0 && (merge_valid || drop_valid);
  assign out_load   = fifo_pop || direct;
  assign push_count = 2'(merge_valid) + 2'(drop_valid) - 2'(direct);
  assign push_word  = (merge_valid && !direct) ? merge_word : drop_word;

  assign fifo_tail_next = (fifo_tail == 3'd6) ? 3'd0 : fifo_tail + 3'd1;

  // The output register and the words load through flop enables, not clock
  // gates: the enables come late in the cycle from the pickers, and a gate
  // takes its enable at its own clock pin, which the tree reaches well ahead
  // of the flops behind it.
  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      out_data <= fifo_word[fifo_head];
    end else if (direct) begin
      out_data <= merge_valid ? merge_word : drop_word;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
    end else if (out_open) begin
      out_valid <= out_load;
    end
  end

  // The second word of a cycle is always a drop.
  for (genvar k = 0; k < 7; k++) begin : g_fifo
    logic        first;
    logic        second;
    logic [35:0] word_q;

    assign first  = push_count != 2'd0 && fifo_tail == 3'(k);
    assign second = push_count == 2'd2 && fifo_tail_next == 3'(k);

    always_ff @(posedge clk) begin
      if (first) begin
        word_q <= push_word;
      end else if (second) begin
        word_q <= drop_word;
      end
    end

    assign fifo_word[k] = word_q;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fifo_head  <= '0;
      fifo_tail  <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_pop) begin
        fifo_head <= (fifo_head == 3'd6) ? 3'd0 : fifo_head + 3'd1;
      end
      if (push_count == 2'd1) begin
        fifo_tail <= fifo_tail_next;
      end else if (push_count == 2'd2) begin
        fifo_tail <= (fifo_tail_next == 3'd6) ? 3'd0 : fifo_tail_next + 3'd1;
      end
      fifo_count <= fifo_count + 3'(push_count) - 3'(fifo_pop);
    end
  end

  // Masked after the flop, as mesh_req_ready is, so that nothing transfers
  // in the first cycle of a core reset
  assign mesh_cxl_valid = out_valid && !core_reset;
  assign mesh_cxl_data  = out_data;

  // --------------------------------------------------------------------------
  // Merge cancel counts
  // --------------------------------------------------------------------------

  // Both counts wrap at 16. At most eight words are held, so a command
  // pipeline can compare them without ambiguity.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      merge_written     <= '0;
      merge_transferred <= '0;
    end else begin
      if (merge_valid) begin
        merge_written <= merge_written + 4'd1;
      end
      if (mesh_cxl_valid && mesh_cxl_ready && out_data[17]) begin
        merge_transferred <= merge_transferred + 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Free places, drop turn and allowance
  // --------------------------------------------------------------------------

  logic turn;

  assign used      = 4'(out_valid) + 4'(fifo_count);
  assign held      = used;
  assign used_next = used + 4'(merge_valid) + 4'(drop_valid) - 4'(out_valid && mesh_cxl_ready);
  assign free_next = 4'd8 - used_next;

  // Subchannel 0 drops in even cycles counted from the end of reset.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      turn <= 1'b0;
    end else begin
      turn <= !turn;
    end
  end

  assign drop0_enable = !turn && used <= 4'd5;
  assign drop1_enable = turn && used <= 4'd5;

  // --------------------------------------------------------------------------
  // Counter events
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      drop_event  <= 1'b0;
      merge_event <= 1'b0;
    end else begin
      drop_event  <= drop_valid;
      merge_event <= merge_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!core_reset) begin
      assert (!(drop0_valid && drop1_valid))
        else $error("mcs_cancel: both subchannels drop in one cycle");
      assert (!(merge0_valid && merge1_valid))
        else $error("mcs_cancel: both subchannels merge in one cycle");
      assert (used_next <= 4'd8)
        else $error("mcs_cancel: cancel FIFO overflow");
      assert (4'(merge_written - merge_transferred) <= used)
        else $error("mcs_cancel: more merge cancels outstanding than words held");
    end
  end
`endif

endmodule
