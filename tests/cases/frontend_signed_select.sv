// ============================================================================
// frontend_signed_select.sv : widened part-selects of a signed type
// ============================================================================

module frontend_signed_select (
  input  logic        clk,
  input  logic [13:0] sum,
  input  logic [15:0] threshold,
  output logic        above,
  output logic [15:0] magnitude,
  output logic [15:0] magnitude_held
);

  typedef logic signed [13:0] sum_t;

  sum_t value;

  // IEEE 1800 makes a part-select unsigned, so all three are zero-extended
  always_comb begin
    value     = sum_t'(sum);
    above     = 16'(value[12:0]) > threshold;
    magnitude = value[12:0];
  end

  // ---------------------------------------------------------------- register
  always_ff @(posedge clk) begin
    magnitude_held <= 16'(value[12:0]);
  end

endmodule
