// ============================================================================
// mcs_cmd_out.sv
// Payload store and command output of one subchannel
// ============================================================================

module mcs_cmd_out (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  // Payload write
  input  logic        payload_valid,
  input  logic [5:0]  payload_slot,
  input  logic        payload_write,
  input  logic [31:0] payload_attributes,

  // Held entry
  input  logic        held_valid,
  input  logic [5:0]  held_slot,
  input  logic [17:0] held_row,
  input  logic [4:0]  held_bank,
  input  logic [5:0]  held_column,
  input  logic        held_prefetch,
  input  logic        held_merged,
  input  logic [4:0]  held_source,
  input  logic [11:0] held_tag,

  // Merge cancel counts
  input  logic [3:0]  merge_written,
  input  logic [3:0]  merge_transferred,

  // Command link
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [79:0] cmd_data,
  output logic        command_sent
);

  // --------------------------------------------------------------------------
  // Payload store
  // --------------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] payload;
  /* verilator lint_on UNUSEDSIGNAL */

  mcs_rf_64x64 u_payload (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (payload_valid),
    .write_addr   (payload_slot),
    .write_data   ({31'd0, payload_write, payload_attributes}),
    .read_enable  (held_valid),
    .read_addr    (held_slot),
    .read_data    (payload)
  );

  // --------------------------------------------------------------------------
  // Field capture
  // --------------------------------------------------------------------------

  logic        capture_clk;
  logic        command_valid;
  logic [17:0] row;
  logic [4:0]  bank;
  logic [5:0]  column;
  logic        prefetch;
  logic        merged;
  logic [3:0]  recorded;
  logic [4:0]  source;
  logic [11:0] tag;
  logic [79:0] command;

  mcs_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (held_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    row      <= held_row;
    bank     <= held_bank;
    column   <= held_column;
    prefetch <= held_prefetch;
    merged   <= held_merged;
    recorded <= merge_written;
    source   <= held_source;
    tag      <= held_tag;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= held_valid;
    end
  end

  assign command = {payload[31:0], tag, source, prefetch, payload[32], column, bank, row};

  // --------------------------------------------------------------------------
  // Merge cancel wait
  // --------------------------------------------------------------------------

  // A merged command is held until the merge cancel count recorded in its
  // grant cycle has been transferred. Each stored word drops its flag as soon
  // as the counts meet, because a word kept longer by cmd_ready would
  // otherwise see the transferred count wrap past it.
  logic command_waiting;

  assign command_waiting = merged && merge_transferred != recorded;

  // --------------------------------------------------------------------------
  // Output register and FIFO
  // --------------------------------------------------------------------------

  // A waiting word still takes the output register, with valid low, so the
  // four places keep matching the four credits. The wait reaches only the
  // valid flop, which keeps the count comparison off the load enable.
  logic        out_valid;
  logic        out_waiting;
  logic        out_still_waiting;
  logic [3:0]  out_recorded;
  logic [79:0] out_data;
  logic        out_clk;
  logic        out_open;
  logic        out_load;
  logic        front_waiting;
  logic [79:0] fifo_word          [3];
  logic [3:0]  fifo_recorded      [3];
  logic        fifo_still_waiting [3];
  logic [1:0]  fifo_head;
  logic [1:0]  fifo_tail;
  logic [1:0]  fifo_count;
  logic        fifo_pop;
  logic        fifo_push;

  assign command_sent = cmd_valid && cmd_ready;
  assign out_open     = out_valid ? cmd_ready : !out_waiting;
  assign fifo_pop     = out_open && fifo_count != 2'd0;
  assign fifo_push    = command_valid && !(out_open && fifo_count == 2'd0);
  assign out_load     = out_open && (fifo_count != 2'd0 || command_valid);

  assign front_waiting     = (fifo_count != 2'd0) ? fifo_still_waiting[fifo_head] : command_waiting;
  assign out_still_waiting = out_waiting && merge_transferred != out_recorded;

  mcs_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (fifo_count != 2'd0) begin
      out_data     <= fifo_word[fifo_head];
      out_recorded <= fifo_recorded[fifo_head];
    end else begin
      out_data     <= command;
      out_recorded <= recorded;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid   <= 1'b0;
      out_waiting <= 1'b0;
    end else if (out_load) begin
      out_valid   <= !front_waiting;
      out_waiting <= front_waiting;
    end else if (out_open) begin
      out_valid   <= 1'b0;
      out_waiting <= 1'b0;
    end else begin
      out_valid   <= !out_still_waiting;
      out_waiting <= out_still_waiting;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_fifo
    logic        word_clk;
    logic        word_load;
    logic [79:0] word_q;
    logic [3:0]  recorded_q;
    logic        waiting_q;

    assign word_load = fifo_push && fifo_tail == 2'(k);

    mcs_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_load),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q     <= command;
      recorded_q <= recorded;
    end

    always_ff @(posedge clk) begin
      if (word_load) begin
        waiting_q <= command_waiting;
      end else begin
        waiting_q <= fifo_still_waiting[k];
      end
    end

    assign fifo_word[k]          = word_q;
    assign fifo_recorded[k]      = recorded_q;
    assign fifo_still_waiting[k] = waiting_q && merge_transferred != recorded_q;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fifo_head  <= '0;
      fifo_tail  <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_pop) begin
        fifo_head <= (fifo_head == 2'd2) ? 2'd0 : fifo_head + 2'd1;
      end
      if (fifo_push) begin
        fifo_tail <= (fifo_tail == 2'd2) ? 2'd0 : fifo_tail + 2'd1;
      end
      fifo_count <= fifo_count + 2'(fifo_push) - 2'(fifo_pop);
    end
  end

  // The valid flop clears only at the edge after the reset takes hold, so
  // the reset masks it after the flop, as it masks mesh_req_ready.
  assign cmd_valid = out_valid && !core_reset;
  assign cmd_data  = out_data;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  logic [2:0]  stage_count;
  logic        written;
  logic        count_check;
  logic [2:0]  count_expected;
  int unsigned cycle;
  int unsigned last_stall;
  int unsigned grant_cycle [$];

  assign stage_count = 3'(out_valid || out_waiting) + 3'(fifo_count);

  always @(posedge clk) begin
    if (core_reset) begin
      written     <= 1'b0;
      count_check <= 1'b0;
      cycle       <= 1;
      last_stall  <= 0;
      grant_cycle.delete();
    end else begin
      cycle          <= cycle + 1;
      written        <= held_valid;
      count_check    <= written;
      count_expected <= stage_count + 3'd1 - 3'(command_sent);

      // Written two cycles after the grant
      if (count_check) begin
        assert (stage_count == count_expected)
          else $error("mcs_cmd_out: command of a grant not written into the output stage");
      end

      // Never more than four commands
      assert (!(fifo_push && !fifo_pop && fifo_count == 2'd3))
        else $error("mcs_cmd_out: output stage overflow");
      assert (32'(stage_count) + 32'(command_valid) <= 4)
        else $error("mcs_cmd_out: more than four commands in the output stage");

      // Shown only once its merge cancel count has been transferred
      assert (!(out_valid && out_waiting))
        else $error("mcs_cmd_out: waiting command shown on the link");

      // Leaves within five cycles of its grant while the links are ready
      if (!cmd_ready || out_waiting) begin
        last_stall <= cycle;
      end
      if (held_valid) begin
        grant_cycle.push_back(cycle - 1);
      end
      if (command_sent) begin
        assert (grant_cycle.size() != 0)
          else $error("mcs_cmd_out: command without a grant");
        if (grant_cycle.size() != 0) begin
          if (last_stall < grant_cycle[0] && cmd_ready) begin
            assert (cycle - grant_cycle[0] <= 5)
              else $error("mcs_cmd_out: command left %0d cycles after its grant",
                          cycle - grant_cycle[0]);
          end
          void'(grant_cycle.pop_front());
        end
      end
    end
  end
`endif

endmodule
