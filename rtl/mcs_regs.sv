// ============================================================================
// mcs_regs.sv
// Register file in the core domain
// ============================================================================

module mcs_regs #(
  parameter int QUEUE_DEPTH = 40
) (
  input  logic        clk,
  input  logic        core_reset,

  // Access from the crossing
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] access_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        access_done,
  output logic [31:0] access_rdata,

  // Policy
  output logic [6:0]  promote,
  output logic [6:0]  edge0,
  output logic [6:0]  edge1,
  output logic [6:0]  edge2,
  output logic [19:0] interval,
  output logic [11:0] drop_age0,
  output logic [11:0] drop_age1,
  output logic [11:0] drop_age2,
  output logic [11:0] drop_age3,

  // Accuracy counters
  output logic [7:0]  counter_addr,
  input  logic [31:0] counter_data,

  // Status and events
  input  logic        notice_lost,
  input  logic        clear_busy,
  input  logic        drop_event,
  input  logic        merge_event,
  input  logic [5:0]  occupancy0,
  input  logic [5:0]  occupancy1,
  input  logic [3:0]  cancel_held
);

  // --------------------------------------------------------------------------
  // Addresses
  // --------------------------------------------------------------------------

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_PROMOTE     = 8'h01;
  localparam logic [7:0] ADDR_BAND_EDGE   = 8'h02;
  localparam logic [7:0] ADDR_INTERVAL    = 8'h03;
  localparam logic [7:0] ADDR_DROP_AGE0   = 8'h04;
  localparam logic [7:0] ADDR_DROP_AGE1   = 8'h05;
  localparam logic [7:0] ADDR_DROP_AGE2   = 8'h06;
  localparam logic [7:0] ADDR_DROP_AGE3   = 8'h07;
  localparam logic [7:0] ADDR_NOTICE_LOST = 8'h08;
  localparam logic [7:0] ADDR_STATUS      = 8'h09;
  localparam logic [7:0] ADDR_DROPPED     = 8'h0A;
  localparam logic [7:0] ADDR_MERGED      = 8'h0B;

  localparam logic [31:0] ID_VALUE = {24'h4D4353, 8'(QUEUE_DEPTH)};

  function automatic logic [15:0] count_event(input logic [15:0] count, input logic clear,
                                              input logic event_pulse);
    logic [15:0] base;
    base = clear ? 16'd0 : count;
    return &base ? base : base + 16'(event_pulse);
  endfunction

  // --------------------------------------------------------------------------
  // Writes
  // --------------------------------------------------------------------------

  logic write_enable;

  assign write_enable = access_valid && access_write;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      promote   <= 7'd85;
      edge0     <= 7'd10;
      edge1     <= 7'd30;
      edge2     <= 7'd70;
      interval  <= 20'd100000;
      drop_age0 <= 12'd4;
      drop_age1 <= 12'd47;
      drop_age2 <= 12'd1563;
      drop_age3 <= 12'd3125;
    end else if (write_enable) begin
      case (access_addr)
        ADDR_PROMOTE: begin
          promote <= access_wdata[6:0];
        end
        ADDR_BAND_EDGE: begin
          edge0 <= access_wdata[6:0];
          edge1 <= access_wdata[14:8];
          edge2 <= access_wdata[22:16];
        end
        ADDR_INTERVAL:  interval  <= access_wdata[19:0];
        ADDR_DROP_AGE0: drop_age0 <= access_wdata[11:0];
        ADDR_DROP_AGE1: drop_age1 <= access_wdata[11:0];
        ADDR_DROP_AGE2: drop_age2 <= access_wdata[11:0];
        ADDR_DROP_AGE3: drop_age3 <= access_wdata[11:0];
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  logic [15:0] lost_count;
  logic [15:0] dropped_count;
  logic [15:0] merged_count;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lost_count    <= 16'd0;
      dropped_count <= 16'd0;
      merged_count  <= 16'd0;
    end else begin
      lost_count    <= count_event(lost_count, write_enable && access_addr == ADDR_NOTICE_LOST, notice_lost);
      dropped_count <= count_event(dropped_count, write_enable && access_addr == ADDR_DROPPED, drop_event);
      merged_count  <= count_event(merged_count, write_enable && access_addr == ADDR_MERGED, merge_event);
    end
  end

  // --------------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------------

  // The address is held from the access to its completion, and the
  // accuracy unit answers its counter addresses one cycle after it.
  logic        read_stage;
  logic [7:0]  read_addr;
  logic [31:0] local_data;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_stage  <= 1'b0;
      access_done <= 1'b0;
    end else begin
      read_stage  <= access_valid;
      access_done <= read_stage;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      read_addr <= access_addr;
    end
  end

  assign counter_addr = read_addr;

  always_comb begin
    case (read_addr)
      ADDR_ID:          local_data = ID_VALUE;
      ADDR_PROMOTE:     local_data = {25'd0, promote};
      ADDR_BAND_EDGE:   local_data = {9'd0, edge2, 1'b0, edge1, 1'b0, edge0};
      ADDR_INTERVAL:    local_data = {12'd0, interval};
      ADDR_DROP_AGE0:   local_data = {20'd0, drop_age0};
      ADDR_DROP_AGE1:   local_data = {20'd0, drop_age1};
      ADDR_DROP_AGE2:   local_data = {20'd0, drop_age2};
      ADDR_DROP_AGE3:   local_data = {20'd0, drop_age3};
      ADDR_NOTICE_LOST: local_data = {16'd0, lost_count};
      ADDR_STATUS:      local_data = {10'd0, occupancy1, 2'd0, occupancy0, cancel_held, 3'd0, clear_busy};
      ADDR_DROPPED:     local_data = {16'd0, dropped_count};
      ADDR_MERGED:      local_data = {16'd0, merged_count};
      default:          local_data = 32'd0;
    endcase
  end

  assign access_rdata = local_data | counter_data;

endmodule
