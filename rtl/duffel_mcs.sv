// ============================================================================
// duffel_mcs.sv
// Duffel-MCS top level
// ============================================================================

module duffel_mcs #(
  parameter int QUEUE_DEPTH = 32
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
  output logic [35:0] mesh_cxl_data,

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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_reset_n;
  logic core_reset;
  logic reg_reset_n;
  logic reg_reset;
  logic handshake_reset_n;
  logic handshake_reset;

  mcs_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_n)
  );

  mcs_sync u_reg_reset_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (reg_reset_n)
  );

  mcs_sync u_handshake_reset_sync (
    .clk (clk),
    .d   (reg_rst_n),
    .q   (handshake_reset_n)
  );

  assign core_reset      = !core_reset_n;
  assign reg_reset       = !reg_reset_n;
  assign handshake_reset = !handshake_reset_n;

  // --------------------------------------------------------------------------
  // Signals between units
  // --------------------------------------------------------------------------

  localparam int PAIRS = QUEUE_DEPTH * (QUEUE_DEPTH - 1) / 2;

  // Ingress
  logic        insert0_valid;
  logic        insert1_valid;
  logic        insert_prefetch;
  logic        insert_read;
  logic        insert_write;
  logic [4:0]  insert_source;
  logic [11:0] insert_tag;
  logic [17:0] insert_row;
  logic [4:0]  insert_bank;
  logic [5:0]  insert_column;
  logic [31:0] insert_attributes;
  logic [1:0]  insert_band;
  logic        insert_promoted;
  logic        lookup_valid;
  logic [4:0]  lookup_source;
  logic [29:0] lookup_line;
  logic        sent_valid;
  logic [4:0]  sent_source;
  logic [4:0]  band_source;
  logic [1:0]  band_value;
  logic        band_promoted;

  // Hints and filter
  logic        notice_valid;
  logic [4:0]  notice_source;
  logic [29:0] notice_line;
  logic        used_valid;
  logic [4:0]  used_source;
  logic        pollute_valid;
  logic [4:0]  pollute_source;
  logic        notice_lost;
  logic        clear_busy;

  // Accuracy
  logic        bcast_valid;
  logic [4:0]  bcast_source;
  logic [1:0]  bcast_band;
  logic        bcast_promoted;
  logic        tick;
  logic [7:0]  counter_addr;
  logic [31:0] counter_data;

  // Registers
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic [6:0]  promote;
  logic [6:0]  edge0;
  logic [6:0]  edge1;
  logic [6:0]  edge2;
  logic [19:0] interval;
  logic [11:0] drop_age0;
  logic [11:0] drop_age1;
  logic [11:0] drop_age2;
  logic [11:0] drop_age3;

  // Cancel
  logic        merge_valid;
  logic [4:0]  merge_source;
  logic [3:0]  cancel_free_next;
  logic [3:0]  cancel_held;
  logic [3:0]  merge_written;
  logic [3:0]  merge_transferred;
  logic        drop_event;
  logic        merge_event;

  // Subchannel lanes
  logic [5:0]             slot_index        [2];
  logic                   lane_merge_valid  [2];
  logic [4:0]             lane_merge_source [2];
  logic [11:0]            lane_merge_joined [2];
  logic [QUEUE_DEPTH-1:0] entry_valid       [2];
  logic [QUEUE_DEPTH-1:0] entry_prefetch    [2];
  logic [QUEUE_DEPTH-1:0] entry_critical    [2];
  logic [QUEUE_DEPTH-1:0] entry_row_hit     [2];
  logic [QUEUE_DEPTH-1:0] entry_urgent      [2];
  logic [QUEUE_DEPTH-1:0] entry_waiting     [2];
  logic [QUEUE_DEPTH-1:0] entry_expired     [2];
  logic [PAIRS-1:0]       entry_older       [2];
  logic [QUEUE_DEPTH-1:0] grant_held        [2];
  logic                   held_valid        [2];
  logic [5:0]             held_slot         [2];
  logic [QUEUE_DEPTH-1:0] victim            [2];
  logic [5:0]             victim_slot       [2];
  logic                   drop_valid        [2];
  logic                   drop_enable       [2];
  logic [17:0]            held_row          [2];
  logic [4:0]             held_bank         [2];
  logic [5:0]             held_column       [2];
  logic                   held_prefetch     [2];
  logic                   held_merged       [2];
  logic [4:0]             held_source       [2];
  logic [11:0]            held_tag          [2];
  logic [4:0]             drop_source       [2];
  logic [11:0]            drop_tag          [2];
  logic [5:0]             free_next         [2];
  logic [5:0]             occupancy         [2];
  logic                   command_sent      [2];
  logic                   insert_valid      [2];
  logic                   cmd_ready         [2];
  logic                   cmd_valid         [2];
  logic [79:0]            cmd_data          [2];

  assign insert_valid[0] = insert0_valid;
  assign insert_valid[1] = insert1_valid;
  assign cmd_ready[0]    = cmd0_ready;
  assign cmd_ready[1]    = cmd1_ready;
  assign cmd0_valid      = cmd_valid[0];
  assign cmd0_data       = cmd_data[0];
  assign cmd1_valid      = cmd_valid[1];
  assign cmd1_data       = cmd_data[1];

  // --------------------------------------------------------------------------
  // Request ingress
  // --------------------------------------------------------------------------

  mcs_ingress u_ingress (
    .clk               (clk),
    .core_reset        (core_reset),
    .mesh_req_valid    (mesh_req_valid),
    .mesh_req_ready    (mesh_req_ready),
    .mesh_req_data     (mesh_req_data),
    .free0_next        (free_next[0]),
    .free1_next        (free_next[1]),
    .cancel_free_next  (cancel_free_next),
    .insert0_valid     (insert0_valid),
    .insert1_valid     (insert1_valid),
    .insert_prefetch   (insert_prefetch),
    .insert_read       (insert_read),
    .insert_write      (insert_write),
    .insert_source     (insert_source),
    .insert_tag        (insert_tag),
    .insert_row        (insert_row),
    .insert_bank       (insert_bank),
    .insert_column     (insert_column),
    .insert_attributes (insert_attributes),
    .insert_band       (insert_band),
    .insert_promoted   (insert_promoted),
    .band_source       (band_source),
    .band_value        (band_value),
    .band_promoted     (band_promoted),
    .lookup_valid      (lookup_valid),
    .lookup_source     (lookup_source),
    .lookup_line       (lookup_line),
    .sent_valid        (sent_valid),
    .sent_source       (sent_source)
  );

  // --------------------------------------------------------------------------
  // Subchannel lanes
  // --------------------------------------------------------------------------

  for (genvar s = 0; s < 2; s++) begin : g_lane
    mcs_queue #(
      .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk             (clk),
      .core_reset      (core_reset),
      .scan_en         (scan_en),
      .insert_valid    (insert_valid[s]),
      .insert_prefetch (insert_prefetch),
      .insert_read     (insert_read),
      .insert_source   (insert_source),
      .insert_tag      (insert_tag),
      .insert_row      (insert_row),
      .insert_bank     (insert_bank),
      .insert_column   (insert_column),
      .insert_band     (insert_band),
      .insert_promoted (insert_promoted),
      .slot_index      (slot_index[s]),
      .merge_valid     (lane_merge_valid[s]),
      .merge_source    (lane_merge_source[s]),
      .merge_joined    (lane_merge_joined[s]),
      .bcast_valid     (bcast_valid),
      .bcast_source    (bcast_source),
      .bcast_band      (bcast_band),
      .bcast_promoted  (bcast_promoted),
      .tick            (tick),
      .drop_age0       (drop_age0),
      .drop_age1       (drop_age1),
      .drop_age2       (drop_age2),
      .drop_age3       (drop_age3),
      .entry_valid     (entry_valid[s]),
      .entry_prefetch  (entry_prefetch[s]),
      .entry_critical  (entry_critical[s]),
      .entry_row_hit   (entry_row_hit[s]),
      .entry_urgent    (entry_urgent[s]),
      .entry_waiting   (entry_waiting[s]),
      .entry_expired   (entry_expired[s]),
      .entry_older     (entry_older[s]),
      .grant_held      (grant_held[s]),
      .held_valid      (held_valid[s]),
      .held_slot       (held_slot[s]),
      .victim          (victim[s]),
      .victim_slot     (victim_slot[s]),
      .drop_valid      (drop_valid[s]),
      .held_row        (held_row[s]),
      .held_bank       (held_bank[s]),
      .held_column     (held_column[s]),
      .held_prefetch   (held_prefetch[s]),
      .held_merged     (held_merged[s]),
      .held_source     (held_source[s]),
      .held_tag        (held_tag[s]),
      .drop_source     (drop_source[s]),
      .drop_tag        (drop_tag[s]),
      .free_next       (free_next[s]),
      .occupancy       (occupancy[s])
    );

    mcs_picker #(
      .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_picker (
      .clk            (clk),
      .core_reset     (core_reset),
      .entry_valid    (entry_valid[s]),
      .entry_prefetch (entry_prefetch[s]),
      .entry_critical (entry_critical[s]),
      .entry_row_hit  (entry_row_hit[s]),
      .entry_urgent   (entry_urgent[s]),
      .entry_waiting  (entry_waiting[s]),
      .entry_expired  (entry_expired[s]),
      .entry_older    (entry_older[s]),
      .command_sent   (command_sent[s]),
      .drop_enable    (drop_enable[s]),
      .grant_held     (grant_held[s]),
      .held_valid     (held_valid[s]),
      .held_slot      (held_slot[s]),
      .victim         (victim[s]),
      .victim_slot    (victim_slot[s]),
      .drop_valid     (drop_valid[s])
    );

    mcs_cmd_out u_cmd_out (
      .clk                (clk),
      .core_reset         (core_reset),
      .scan_en            (scan_en),
      .payload_valid      (insert_valid[s]),
      .payload_slot       (slot_index[s]),
      .payload_write      (insert_write),
      .payload_attributes (insert_attributes),
      .held_valid         (held_valid[s]),
      .held_slot          (held_slot[s]),
      .held_row           (held_row[s]),
      .held_bank          (held_bank[s]),
      .held_column        (held_column[s]),
      .held_prefetch      (held_prefetch[s]),
      .held_merged        (held_merged[s]),
      .held_source        (held_source[s]),
      .held_tag           (held_tag[s]),
      .merge_written      (merge_written),
      .merge_transferred  (merge_transferred),
      .cmd_valid          (cmd_valid[s]),
      .cmd_ready          (cmd_ready[s]),
      .cmd_data           (cmd_data[s]),
      .command_sent       (command_sent[s])
    );
  end

  // --------------------------------------------------------------------------
  // Cancel FIFO
  // --------------------------------------------------------------------------

  mcs_cancel u_cancel (
    .clk               (clk),
    .core_reset        (core_reset),
    .request_source    (insert_source),
    .request_tag       (insert_tag),
    .merge0_valid      (lane_merge_valid[0]),
    .merge0_source     (lane_merge_source[0]),
    .merge0_joined     (lane_merge_joined[0]),
    .merge1_valid      (lane_merge_valid[1]),
    .merge1_source     (lane_merge_source[1]),
    .merge1_joined     (lane_merge_joined[1]),
    .merge_valid       (merge_valid),
    .merge_source      (merge_source),
    .drop0_valid       (drop_valid[0]),
    .drop0_source      (drop_source[0]),
    .drop0_tag         (drop_tag[0]),
    .drop1_valid       (drop_valid[1]),
    .drop1_source      (drop_source[1]),
    .drop1_tag         (drop_tag[1]),
    .drop0_enable      (drop_enable[0]),
    .drop1_enable      (drop_enable[1]),
    .mesh_cxl_valid    (mesh_cxl_valid),
    .mesh_cxl_ready    (mesh_cxl_ready),
    .mesh_cxl_data     (mesh_cxl_data),
    .merge_written     (merge_written),
    .merge_transferred (merge_transferred),
    .held              (cancel_held),
    .free_next         (cancel_free_next),
    .drop_event        (drop_event),
    .merge_event       (merge_event)
  );

  // --------------------------------------------------------------------------
  // Hints and pollution filter
  // --------------------------------------------------------------------------

  mcs_hint u_hint (
    .clk             (clk),
    .core_reset      (core_reset),
    .mesh_hint_valid (mesh_hint_valid),
    .mesh_hint_data  (mesh_hint_data),
    .notice_valid    (notice_valid),
    .notice_source   (notice_source),
    .notice_line     (notice_line),
    .used_valid      (used_valid),
    .used_source     (used_source)
  );

  mcs_filter u_filter (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .interval       (interval),
    .lookup_valid   (lookup_valid),
    .lookup_source  (lookup_source),
    .lookup_line    (lookup_line),
    .notice_valid   (notice_valid),
    .notice_source  (notice_source),
    .notice_line    (notice_line),
    .pollute_valid  (pollute_valid),
    .pollute_source (pollute_source),
    .notice_lost    (notice_lost),
    .clear_busy     (clear_busy)
  );

  // --------------------------------------------------------------------------
  // Accuracy and bands
  // --------------------------------------------------------------------------

  mcs_accuracy u_accuracy (
    .clk            (clk),
    .core_reset     (core_reset),
    .sent_valid     (sent_valid),
    .sent_source    (sent_source),
    .used_valid     (used_valid),
    .used_source    (used_source),
    .merge_valid    (merge_valid),
    .merge_source   (merge_source),
    .pollute_valid  (pollute_valid),
    .pollute_source (pollute_source),
    .promote        (promote),
    .edge0          (edge0),
    .edge1          (edge1),
    .edge2          (edge2),
    .interval       (interval),
    .band_source    (band_source),
    .band_value     (band_value),
    .band_promoted  (band_promoted),
    .bcast_valid    (bcast_valid),
    .bcast_source   (bcast_source),
    .bcast_band     (bcast_band),
    .bcast_promoted (bcast_promoted),
    .tick           (tick),
    .counter_addr   (counter_addr),
    .counter_data   (counter_data)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  mcs_reg_cdc u_reg_cdc (
    .reg_clk         (reg_clk),
    .reg_reset       (reg_reset),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk             (clk),
    .core_reset      (core_reset),
    .handshake_reset (handshake_reset),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata)
  );

  mcs_regs #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_regs (
    .clk          (clk),
    .core_reset   (core_reset),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .promote      (promote),
    .edge0        (edge0),
    .edge1        (edge1),
    .edge2        (edge2),
    .interval     (interval),
    .drop_age0    (drop_age0),
    .drop_age1    (drop_age1),
    .drop_age2    (drop_age2),
    .drop_age3    (drop_age3),
    .counter_addr (counter_addr),
    .counter_data (counter_data),
    .notice_lost  (notice_lost),
    .clear_busy   (clear_busy),
    .drop_event   (drop_event),
    .merge_event  (merge_event),
    .occupancy0   (occupancy[0]),
    .occupancy1   (occupancy[1]),
    .cancel_held  (cancel_held)
  );

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Merge cancels written and not yet transferred, oldest first, each as
  // {subchannel, joined source, joined tag}. Tags are unique per source
  // among live requests, so a command with a pending key is the joined one.
  logic [17:0] pending_merge [$];

  always @(posedge clk) begin
    if (core_reset) begin
      pending_merge.delete();
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (cmd_valid[s]) begin
          foreach (pending_merge[k]) begin
            assert (pending_merge[k] != {1'(s), cmd_data[s][35:31], cmd_data[s][47:36]})
              else $error("duffel_mcs: cmd%0d command of source %0d tag %03h before its merge cancel",
                          s, cmd_data[s][35:31], cmd_data[s][47:36]);
          end
        end
      end

      if (mesh_cxl_valid && mesh_cxl_ready && mesh_cxl_data[17]) begin
        assert (pending_merge.size() != 0
                && pending_merge[0] == {mesh_cxl_data[30], mesh_cxl_data[35:31], mesh_cxl_data[29:18]})
          else $error("duffel_mcs: merge cancel %09h out of order", mesh_cxl_data);
        if (pending_merge.size() != 0) begin
          void'(pending_merge.pop_front());
        end
      end

      for (int s = 0; s < 2; s++) begin
        if (lane_merge_valid[s]) begin
          pending_merge.push_back({1'(s), lane_merge_source[s], lane_merge_joined[s]});
        end
      end
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched after placement, so the scan outputs are tied low
  // and the scan inputs have no load in the RTL.
  assign scan_out = '0;

endmodule
