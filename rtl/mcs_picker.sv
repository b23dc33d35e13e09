// ============================================================================
// mcs_picker.sv
// Grant and drop victim choice of one subchannel
// ============================================================================

module mcs_picker #(
  parameter int QUEUE_DEPTH = 40
) (
  input  logic                                     clk,
  input  logic                                     core_reset,

  // Entry state
  input  logic [QUEUE_DEPTH-1:0]                   entry_valid,
  input  logic [QUEUE_DEPTH-1:0]                   entry_prefetch,
  input  logic [QUEUE_DEPTH-1:0]                   entry_critical,
  input  logic [QUEUE_DEPTH-1:0]                   entry_row_hit,
  input  logic [QUEUE_DEPTH-1:0]                   entry_urgent,
  input  logic [QUEUE_DEPTH-1:0]                   entry_waiting,
  input  logic [QUEUE_DEPTH-1:0]                   entry_expired,
  input  logic [QUEUE_DEPTH*(QUEUE_DEPTH-1)/2-1:0] entry_older,

  // Credit return and drop turn
  input  logic                                     command_sent,
  input  logic                                     drop_enable,

  // Held grant
  output logic [QUEUE_DEPTH-1:0]                   grant_held,
  output logic                                     held_valid,
  output logic [5:0]                               held_slot,

  // Drop
  output logic [QUEUE_DEPTH-1:0]                   victim,
  output logic [5:0]                               victim_slot,
  output logic                                     drop_valid
);

  function automatic int pair_index(input int older, input int younger);
    pair_index = older * (2 * QUEUE_DEPTH - older - 1) / 2 + younger - older - 1;
  endfunction

  function automatic logic [5:0] slot_of(input logic [QUEUE_DEPTH-1:0] onehot);
    slot_of = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      slot_of = slot_of | (6'(i) & {6{onehot[i]}});
    end
  endfunction

  logic [QUEUE_DEPTH-1:0] grant;
  logic [QUEUE_DEPTH-1:0] victim_q;
  logic [2:0]             credits;

  // --------------------------------------------------------------------------
  // Drop decision
  // --------------------------------------------------------------------------

  logic [QUEUE_DEPTH-1:0] dropped;

  assign drop_valid = drop_enable && |(victim_q & entry_prefetch & ~grant);
  assign dropped    = victim_q & {QUEUE_DEPTH{drop_valid}};

  // --------------------------------------------------------------------------
  // Class keys
  // --------------------------------------------------------------------------

  logic [QUEUE_DEPTH-1:0] eligible;
  logic [2:0]             key [QUEUE_DEPTH];
  logic [7:1]             class_present;
  logic [7:0]             class_above;
  logic [QUEUE_DEPTH-1:0] contender;

  // The credit check is applied last, so the class comparison starts from
  // the entry flops alone.
  assign eligible = entry_valid & ~grant & ~entry_waiting & ~victim_q;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_key
    assign key[i] = {entry_critical[i], entry_row_hit[i], entry_urgent[i]};
  end

  for (genvar v = 1; v < 8; v++) begin : g_class
    logic [QUEUE_DEPTH-1:0] member;

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_member
      assign member[i] = eligible[i] && key[i] == 3'(v);
    end

    assign class_present[v] = |member;
  end

  for (genvar v = 0; v < 8; v++) begin : g_class_above
    if (v == 7) begin : g_top
      assign class_above[v] = 1'b0;
    end else begin : g_lower
      assign class_above[v] = |class_present[7:v+1];
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_contender
    assign contender[i] = eligible[i] && !class_above[key[i]];
  end

  // --------------------------------------------------------------------------
  // Pairwise age pick
  // --------------------------------------------------------------------------

  logic                   credit;
  logic [QUEUE_DEPTH-1:0] candidate;
  logic [QUEUE_DEPTH-1:0] pick;
  logic                   pick_any;
  logic [QUEUE_DEPTH-1:0] choice;

  assign credit = credits != 3'd0;

  assign candidate = entry_valid & entry_prefetch & entry_expired
                   & ~entry_waiting & ~grant & ~dropped;

  // Each contender must be older than every other contender, and each
  // candidate older than every other candidate.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_row
    logic [QUEUE_DEPTH-1:0] pick_beats;
    logic [QUEUE_DEPTH-1:0] choice_beats;

    for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_column
      if (j == i) begin : g_self
        assign pick_beats[j]   = 1'b1;
        assign choice_beats[j] = 1'b1;
      end else if (i < j) begin : g_younger
        assign pick_beats[j]   = !contender[j] || entry_older[pair_index(i, j)];
        assign choice_beats[j] = !candidate[j] || entry_older[pair_index(i, j)];
      end else begin : g_older
        assign pick_beats[j]   = !contender[j] || !entry_older[pair_index(j, i)];
        assign choice_beats[j] = !candidate[j] || !entry_older[pair_index(j, i)];
      end
    end

    assign pick[i]   = credit && contender[i] && (&pick_beats);
    assign choice[i] = candidate[i] && (&choice_beats);
  end

  // Some entry is granted whenever one is eligible, so the credit count does
  // not wait for the pick.
  assign pick_any = credit && |eligible;

  // --------------------------------------------------------------------------
  // Registered grant, victim and credits
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      grant    <= '0;
      victim_q <= '0;
      credits  <= 3'd4;
    end else begin
      grant    <= pick;
      victim_q <= choice;
      credits  <= credits - 3'(pick_any) + 3'(command_sent);
    end
  end

  assign grant_held  = grant;
  assign held_valid  = |grant;
  assign held_slot   = slot_of(grant);
  assign victim      = victim_q;
  assign victim_slot = slot_of(victim_q);

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!core_reset) begin
      assert (pick_any == |pick)
        else $error("mcs_picker: eligible entry and credit but no grant");
      assert ($onehot0(pick))
        else $error("mcs_picker: grant is not one-hot");
      assert ($onehot0(choice))
        else $error("mcs_picker: victim is not one-hot");
      assert (credits <= 3'd4 && !(credits == 3'd4 && command_sent))
        else $error("mcs_picker: command credits out of range");
    end
  end
`endif

endmodule
