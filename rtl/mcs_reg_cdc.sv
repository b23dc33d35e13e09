// ============================================================================
// mcs_reg_cdc.sv
// Register port and four-phase handshake crossing
// ============================================================================

module mcs_reg_cdc (
  // Register port, reg_clk
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core side, clk
  input  logic        clk,
  input  logic        core_reset,
  input  logic        handshake_reset,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // --------------------------------------------------------------------------
  // Port register, reg_clk
  // --------------------------------------------------------------------------

  logic        port_req;
  logic        port_write;
  logic [7:0]  port_addr;
  logic [31:0] port_wdata;

  always_ff @(posedge reg_clk) begin
    port_req   <= reg_req;
    port_write <= reg_we;
    port_addr  <= reg_addr;
    port_wdata <= reg_wdata;
  end

  // --------------------------------------------------------------------------
  // Request and acknowledge, reg_clk
  // --------------------------------------------------------------------------

  logic        request;
  logic        core_ack;
  logic        ack_seen;
  logic [31:0] read_hold;

  mcs_sync u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (ack_seen)
  );

  // A new request waits until the acknowledge of the last one is seen low,
  // which also covers a core side still finishing after a port reset.
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      request   <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      if (!request && !reg_ack && port_req && !ack_seen) begin
        request <= 1'b1;
      end else if (request && ack_seen) begin
        request <= 1'b0;
      end

      if (request && ack_seen) begin
        reg_ack   <= 1'b1;
        reg_rdata <= read_hold;
      end else if (reg_ack && !port_req && !ack_seen) begin
        reg_ack   <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core side, clk
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_WAIT
  } core_state_t;

  core_state_t core_state;
  logic        request_seen;

  mcs_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // Address, direction and write data come straight from the port register,
  // which the host holds stable while the request is up.
  assign access_valid = core_state == CORE_IDLE && request_seen && !core_reset;
  assign access_write = port_write;
  assign access_addr  = port_addr;
  assign access_wdata = port_wdata;

  // A core reset before the access completes drops it, and it is issued
  // again once the core leaves reset. After a port reset the core side
  // waits for the request to be seen low, so a stale request is never
  // performed twice.
  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      core_state <= CORE_WAIT;
      core_ack   <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (access_valid) begin
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (access_done) begin
            core_state <= CORE_WAIT;
            core_ack   <= 1'b1;
          end else if (core_reset) begin
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          if (!request_seen) begin
            core_state <= CORE_IDLE;
            core_ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_done) begin
      read_hold <= access_rdata;
    end
  end

endmodule
