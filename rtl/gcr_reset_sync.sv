// ============================================================================
// gcr_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module gcr_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic rst_gated_n;
  logic stage1;
  logic stage2;

  // test_mode holds the reset inactive so that scan shift and capture
  // never clear a register
  assign rst_gated_n = rst_in_n | test_mode;

  always_ff @(posedge clk or negedge rst_gated_n) begin
    if (!rst_gated_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_out_n = stage2 | test_mode;

endmodule
