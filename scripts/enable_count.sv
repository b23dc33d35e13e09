// ============================================================================
// enable_count.sv
// Enabled cycles of clock gates and macros
// ============================================================================

// Bound into the RTL for scripts/enable_fractions.sh. Each instance counts
// the rising clock edges outside core reset and those with its enable high,
// and prints both at the end of the run.
module enable_count (
  input logic clk,
  input logic core_reset,
  input logic enable
);

  longint unsigned cycles;
  longint unsigned enabled;

  initial begin
    cycles  = 0;
    enabled = 0;
  end

  always @(posedge clk) begin
    if (core_reset === 1'b0) begin
      cycles  <= cycles + 1;
      enabled <= enabled + (enable === 1'b1 ? 1 : 0);
    end
  end

  final begin
    $display("ENABLE %m %0d %0d", enabled, cycles);
  end

endmodule

// Functional model of the kit's clock gate for this simulation
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_latch;

  always_latch begin
    if (!CLK) begin
      open_latch = ENA || SE;
    end
  end

  assign GCLK = CLK && open_latch;

endmodule

// Flop clock gates, the bank macros' chip enables and the payload ports
bind mcs_clock_gate enable_count u_gate_count (
  .clk        (clk),
  .core_reset (duffel_mcs_tb.dut.core_reset),
  .enable     (enable)
);

bind mcs_filter_bank enable_count u_macro_count (
  .clk        (clk),
  .core_reset (duffel_mcs_tb.dut.core_reset),
  .enable     (macro_enable)
);

bind mcs_rf_64x64 enable_count u_write_count (
  .clk        (clk),
  .core_reset (duffel_mcs_tb.dut.core_reset),
  .enable     (write_enable)
);

bind mcs_rf_64x64 enable_count u_read_count (
  .clk        (clk),
  .core_reset (duffel_mcs_tb.dut.core_reset),
  .enable     (read_enable)
);
