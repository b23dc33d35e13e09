// ============================================================================
// mcs_queue.sv
// Request queue and entry state of one subchannel
// ============================================================================

module mcs_queue #(
  parameter int QUEUE_DEPTH = 40
) (
  input  logic                                     clk,
  input  logic                                     core_reset,
  input  logic                                     scan_en,

  // Insertion
  input  logic                                     insert_valid,
  input  logic                                     insert_prefetch,
  input  logic                                     insert_read,
  input  logic [4:0]                               insert_source,
  input  logic [11:0]                              insert_tag,
  input  logic [17:0]                              insert_row,
  input  logic [4:0]                               insert_bank,
  input  logic [5:0]                               insert_column,
  input  logic [1:0]                               insert_band,
  input  logic                                     insert_promoted,
  output logic [5:0]                               slot_index,

  // Merge
  output logic                                     merge_valid,
  output logic [4:0]                               merge_source,
  output logic [11:0]                              merge_joined,

  // Band broadcast
  input  logic                                     bcast_valid,
  input  logic [4:0]                               bcast_source,
  input  logic [1:0]                               bcast_band,
  input  logic                                     bcast_promoted,

  // Ages
  input  logic                                     tick,
  input  logic [11:0]                              drop_age0,
  input  logic [11:0]                              drop_age1,
  input  logic [11:0]                              drop_age2,
  input  logic [11:0]                              drop_age3,

  // Entry state to the picker
  output logic [QUEUE_DEPTH-1:0]                   entry_valid,
  output logic [QUEUE_DEPTH-1:0]                   entry_prefetch,
  output logic [QUEUE_DEPTH-1:0]                   entry_critical,
  output logic [QUEUE_DEPTH-1:0]                   entry_row_hit,
  output logic [QUEUE_DEPTH-1:0]                   entry_urgent,
  output logic [QUEUE_DEPTH-1:0]                   entry_waiting,
  output logic [QUEUE_DEPTH-1:0]                   entry_expired,
  output logic [QUEUE_DEPTH*(QUEUE_DEPTH-1)/2-1:0] entry_older,

  // Grant and drop from the picker
  input  logic [QUEUE_DEPTH-1:0]                   grant_held,
  input  logic                                     held_valid,
  input  logic [5:0]                               held_slot,
  input  logic [QUEUE_DEPTH-1:0]                   victim,
  input  logic [5:0]                               victim_slot,
  input  logic                                     drop_valid,

  // Held entry
  output logic [17:0]                              held_row,
  output logic [4:0]                               held_bank,
  output logic [5:0]                               held_column,
  output logic                                     held_prefetch,
  output logic                                     held_merged,
  output logic [4:0]                               held_source,
  output logic [11:0]                              held_tag,

  // Victim entry
  output logic [4:0]                               drop_source,
  output logic [11:0]                              drop_tag,

  // Occupancy
  output logic [5:0]                               free_next,
  output logic [5:0]                               occupancy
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

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------

  logic [QUEUE_DEPTH-1:0] valid;
  logic [QUEUE_DEPTH-1:0] prefetch;
  logic [QUEUE_DEPTH-1:0] merged;
  logic [QUEUE_DEPTH-1:0] critical;
  logic [QUEUE_DEPTH-1:0] boosted;
  logic [QUEUE_DEPTH-1:0] urgent;
  logic [QUEUE_DEPTH-1:0] row_hit;
  logic [QUEUE_DEPTH-1:0] tail;
  logic [QUEUE_DEPTH-1:0] waiting;
  logic [QUEUE_DEPTH-1:0] expired;
  logic [4:0]             source [QUEUE_DEPTH];
  logic [11:0]            tag    [QUEUE_DEPTH];
  logic [17:0]            row    [QUEUE_DEPTH];
  logic [4:0]             bank   [QUEUE_DEPTH];
  logic [5:0]             column [QUEUE_DEPTH];

  logic [QUEUE_DEPTH*(QUEUE_DEPTH-1)/2-1:0] older;

  logic [11:0] drop_age [4];

  assign drop_age[0] = drop_age0;
  assign drop_age[1] = drop_age1;
  assign drop_age[2] = drop_age2;
  assign drop_age[3] = drop_age3;

  // --------------------------------------------------------------------------
  // Slot allocation
  // --------------------------------------------------------------------------

  logic [QUEUE_DEPTH-1:0] first_free;
  logic [QUEUE_DEPTH-1:0] slot_load;
  logic [QUEUE_DEPTH-1:0] alloc;
  logic                   alloc_valid;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_first_free
    if (i == 0) begin : g_lowest
      assign first_free[i] = !valid[i];
    end else begin : g_upper
      assign first_free[i] = !valid[i] && (&valid[i-1:0]);
    end
  end

  assign slot_index = slot_of(first_free);

  // Fields written only at insertion are loaded into the first free slot for
  // every request, merges included, which keeps the match off the gate
  // enables. The slot stays free after a merge, so the load is harmless.
  assign slot_load   = {QUEUE_DEPTH{insert_valid}} & first_free;
  assign alloc_valid = insert_valid && !merge_valid;
  assign alloc       = {QUEUE_DEPTH{!merge_valid}} & slot_load;

  // --------------------------------------------------------------------------
  // Same-line match
  // --------------------------------------------------------------------------

  logic [QUEUE_DEPTH-1:0] dropped;
  logic [QUEUE_DEPTH-1:0] met;
  logic [QUEUE_DEPTH-1:0] match;
  logic                   match_any;
  logic [5:0]             match_slot;

  assign dropped = victim & {QUEUE_DEPTH{drop_valid}};

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_match
    logic line_equal;

    assign line_equal = {row[i], bank[i], column[i]} == {insert_row, insert_bank, insert_column};
    assign met[i]     = valid[i] && !grant_held[i] && !dropped[i] && line_equal;
    assign match[i]   = met[i] && tail[i];
  end

  assign match_any   = |match;
  assign match_slot  = slot_of(match);
  assign merge_valid = insert_valid && insert_read && |(match & prefetch);

  always_comb begin
    merge_source = '0;
    merge_joined = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      merge_source = merge_source | (source[i] & {5{match[i]}});
      merge_joined = merge_joined | (tag[i] & {12{match[i]}});
    end
  end

  // --------------------------------------------------------------------------
  // Open-row table
  // --------------------------------------------------------------------------

  logic [31:0] open_valid;
  logic [17:0] open_row [32];
  logic        insert_row_hit;

  for (genvar b = 0; b < 32; b++) begin : g_bank
    logic        bank_clk;
    logic        bank_grant;
    logic [17:0] row_q;

    assign bank_grant = held_valid && held_bank == 5'(b);

    mcs_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_grant),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      row_q <= held_row;
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        open_valid[b] <= 1'b0;
      end else if (bank_grant) begin
        open_valid[b] <= 1'b1;
      end
    end

    assign open_row[b] = row_q;
  end

  // An insertion in the cycle of a grant to its bank compares with the
  // granted row, because the table changes only at the end of the cycle.
  always_comb begin
    if (held_valid && held_bank == insert_bank) begin
      insert_row_hit = held_row == insert_row;
    end else begin
      insert_row_hit = open_valid[insert_bank] && open_row[insert_bank] == insert_row;
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [4:0]  source_q;
    logic [11:0] tag_q;
    logic [17:0] row_q;
    logic [4:0]  bank_q;
    logic [5:0]  column_q;
    logic [5:0]  target_q;
    logic [1:0]  band_q;
    logic [11:0] age_q;
    logic        band_hit;
    logic        merge_hit;
    logic        boost_hit;
    logic        promoted;
    logic        demand;
    logic        release_hit;

    // Insertion-only fields
    mcs_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      source_q <= insert_source;
      tag_q    <= insert_tag;
      row_q    <= insert_row;
      bank_q   <= insert_bank;
      column_q <= insert_column;
      target_q <= match_slot;
    end

    assign source[i] = source_q;
    assign tag[i]    = tag_q;
    assign row[i]    = row_q;
    assign bank[i]   = bank_q;
    assign column[i] = column_q;

    // Valid
    always_ff @(posedge clk) begin
      if (core_reset) begin
        valid[i] <= 1'b0;
      end else if (alloc[i]) begin
        valid[i] <= 1'b1;
      end else if (grant_held[i] || dropped[i]) begin
        valid[i] <= 1'b0;
      end
    end

    // Class and band. The source's promotion is not stored: a prefetch holds
    // it in C and a demand in the inverse of U. A demand that meets an entry,
    // merging into it or queued behind it, boosts it to C and U, which then
    // stay set through band updates. A boosted prefetch has a younger entry
    // of its line behind it from then on, so it is never merged and its C is
    // not read as the source's promotion.
    assign band_hit  = bcast_valid && source_q == bcast_source;
    assign merge_hit = match[i] && merge_valid;
    assign boost_hit = met[i] && insert_valid && !insert_prefetch;
    assign promoted  = band_hit ? bcast_promoted : (prefetch[i] ? critical[i] : !urgent[i]);
    assign demand    = !prefetch[i] || merge_hit;

    always_ff @(posedge clk) begin
      if (alloc[i]) begin
        prefetch[i] <= insert_prefetch;
        merged[i]   <= 1'b0;
        boosted[i]  <= 1'b0;
        critical[i] <= !insert_prefetch || insert_promoted;
        urgent[i]   <= !insert_prefetch && !insert_promoted;
        band_q      <= insert_band;
      end else begin
        if (merge_hit) begin
          prefetch[i] <= 1'b0;
          merged[i]   <= 1'b1;
        end
        if (boost_hit) begin
          boosted[i] <= 1'b1;
        end
        if (band_hit || merge_hit || boost_hit) begin
          critical[i] <= demand || promoted || boost_hit || boosted[i];
          urgent[i]   <= (demand && !promoted) || boost_hit || boosted[i];
        end
        if (band_hit) begin
          band_q <= bcast_band;
        end
      end
    end

    // Row hit
    always_ff @(posedge clk) begin
      if (alloc[i]) begin
        row_hit[i] <= insert_row_hit;
      end else if (held_valid && bank_q == held_bank) begin
        row_hit[i] <= row_q == held_row;
      end
    end

    // Age
    always_ff @(posedge clk) begin
      if (alloc[i]) begin
        age_q <= '0;
      end else if (tick && !(&age_q)) begin
        age_q <= age_q + 12'd1;
      end
    end

    assign expired[i] = age_q >= drop_age[band_q];

    // Line chain
    assign release_hit = (held_valid && target_q == held_slot)
                      || (drop_valid && target_q == victim_slot);

    always_ff @(posedge clk) begin
      if (alloc[i]) begin
        tail[i]    <= 1'b1;
        waiting[i] <= match_any;
      end else begin
        if (match[i] && alloc_valid) begin
          tail[i] <= 1'b0;
        end
        if (release_hit) begin
          waiting[i] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Age matrix
  // --------------------------------------------------------------------------

  // Bit (i, j) for i < j is set when i is older than j. An insertion makes
  // its slot younger than every other, so the row and column of a free slot
  // may hold any value.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_older_row
    for (genvar j = i + 1; j < QUEUE_DEPTH; j++) begin : g_older_column
      always_ff @(posedge clk) begin
        if (slot_load[j]) begin
          older[pair_index(i, j)] <= 1'b1;
        end else if (slot_load[i]) begin
          older[pair_index(i, j)] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Held and victim fields
  // --------------------------------------------------------------------------

  always_comb begin
    held_row      = '0;
    held_bank     = '0;
    held_column   = '0;
    held_prefetch = 1'b0;
    held_merged   = 1'b0;
    held_source   = '0;
    held_tag      = '0;
    drop_source   = '0;
    drop_tag      = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      held_row      = held_row | (row[i] & {18{grant_held[i]}});
      held_bank     = held_bank | (bank[i] & {5{grant_held[i]}});
      held_column   = held_column | (column[i] & {6{grant_held[i]}});
      held_prefetch = held_prefetch | (prefetch[i] && grant_held[i]);
      held_merged   = held_merged | (merged[i] && grant_held[i]);
      held_source   = held_source | (source[i] & {5{grant_held[i]}});
      held_tag      = held_tag | (tag[i] & {12{grant_held[i]}});
      drop_source   = drop_source | (source[i] & {5{victim[i]}});
      drop_tag      = drop_tag | (tag[i] & {12{victim[i]}});
    end
  end

  // --------------------------------------------------------------------------
  // Free count
  // --------------------------------------------------------------------------

  logic [5:0] free;

  assign free_next = free - 6'(alloc_valid) + 6'(held_valid) + 6'(drop_valid);
  assign occupancy = 6'(QUEUE_DEPTH) - free;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      free <= 6'(QUEUE_DEPTH);
    end else begin
      free <= free_next;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs to the picker
  // --------------------------------------------------------------------------

  assign entry_valid    = valid;
  assign entry_prefetch = prefetch;
  assign entry_critical = critical;
  assign entry_row_hit  = row_hit;
  assign entry_urgent   = urgent;
  assign entry_waiting  = waiting;
  assign entry_expired  = expired;
  assign entry_older    = older;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!core_reset) begin
      assert (!insert_valid || |first_free)
        else $error("mcs_queue: insertion without a free slot");
      assert ($onehot0(match))
        else $error("mcs_queue: more than one same-line match");
      assert (32'(free) == QUEUE_DEPTH - $countones(valid))
        else $error("mcs_queue: free count %0d disagrees with the valid entries", free);
      assert ((grant_held & dropped) == '0)
        else $error("mcs_queue: entry granted and dropped in one cycle");
      assert ((valid & merged & prefetch) == '0)
        else $error("mcs_queue: merged entry is still a prefetch");
      assert ((valid & boosted & prefetch & tail) == '0)
        else $error("mcs_queue: boosted prefetch is the youngest of its line");
      assert ((valid & boosted & ~(critical & urgent)) == '0)
        else $error("mcs_queue: boosted entry is not critical and urgent");
    end
  end
`endif

endmodule
