// ============================================================================
// gcr_clock_gate_cell.sv : kit clock gate model for Verilator netlists
// ============================================================================

`timescale 1ns/1ps

// The Liberty models of the kit leave the integrated clock gate out, and its
// Verilog model is a primitive table that Verilator does not read. The enable
// latch is open while the clock is low.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
