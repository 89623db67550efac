// ============================================================================
// gcr_scan_gate_model.sv : sg13g2_slgcp_1 clock gate for gate-level shift
// ============================================================================

// Cell models made from the kit's Liberty leave the integrated clock gates
// out, so this one follows the cell's function: GATE or SCE is latched
// while CLK is low, and the latched enable gates CLK.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic SCE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
