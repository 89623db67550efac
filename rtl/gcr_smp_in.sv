// ============================================================================
// gcr_smp_in.sv : sample input bank at the west edge
// ============================================================================

module gcr_smp_in
  import gcr_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,

  input  logic                               smp_valid,
  input  logic [LINES*LANES*SAMPLE_BITS-1:0] smp_data,

  output logic                               bank_valid,
  output logic [LINES*LANES*SAMPLE_BITS-1:0] bank_data
);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_valid <= 1'b0;
      bank_data  <= '0;
    end else begin
      bank_valid <= smp_valid;
      bank_data  <= smp_data;
    end
  end

endmodule
