// ============================================================================
// gcr_gates.sv : root clock gates and their enable registers
// ============================================================================

module gcr_gates
  import gcr_pkg::*;
(
  input  logic             clk_smp,
  input  logic             smp_reset_n,
  input  logic             hclk,
  input  logic             bus_reset_n,
  input  logic             scan_en,

  // Enables wanted for the next cycle
  input  logic [PARTS-1:0] part_request,
  input  logic             input_request,
  input  logic             merge_request,
  input  logic             rate_request,
  input  logic             config_request,
  input  logic             regs_request,

  // Registered enables, high in every cycle whose closing edge is passed
  output logic             rate_enable,
  output logic             config_enable,
  output logic             regs_enable,

  output logic [PARTS-1:0] clk_part,
  output logic             clk_input,
  output logic             clk_merge,
  output logic             clk_rate,
  output logic             clk_config,
  output logic             hclk_regs
);

  logic [PARTS-1:0] part_enable;
  logic             input_enable;
  logic             merge_enable;

  // ---------------------------------------------------------------- enable registers
  // Every gate is open during reset, so that the logic behind it clears.
  always_ff @(posedge clk_smp or negedge smp_reset_n) begin
    if (!smp_reset_n) begin
      part_enable   <= '1;
      input_enable  <= 1'b1;
      merge_enable  <= 1'b1;
      rate_enable   <= 1'b1;
      config_enable <= 1'b1;
    end else begin
      part_enable   <= part_request;
      input_enable  <= input_request;
      merge_enable  <= merge_request;
      rate_enable   <= rate_request;
      config_enable <= config_request;
    end
  end

  always_ff @(posedge hclk or negedge bus_reset_n) begin
    if (!bus_reset_n) begin
      regs_enable <= 1'b1;
    end else begin
      regs_enable <= regs_request;
    end
  end

  // ---------------------------------------------------------------- partition gates
  for (genvar part = 0; part < PARTS; part++) begin : g_part_gate
    gcr_clock_gate u_gate (
      .clk         (clk_smp),
      .enable      (part_enable[part]),
      .test_enable (scan_en),
      .gated_clk   (clk_part[part])
    );
  end

  // ---------------------------------------------------------------- unit gates
  gcr_clock_gate u_gate_input (
    .clk         (clk_smp),
    .enable      (input_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_input)
  );

  gcr_clock_gate u_gate_merge (
    .clk         (clk_smp),
    .enable      (merge_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_merge)
  );

  gcr_clock_gate u_gate_rate (
    .clk         (clk_smp),
    .enable      (rate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_rate)
  );

  gcr_clock_gate u_gate_config (
    .clk         (clk_smp),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_config)
  );

  gcr_clock_gate u_gate_regs (
    .clk         (hclk),
    .enable      (regs_enable),
    .test_enable (scan_en),
    .gated_clk   (hclk_regs)
  );

endmodule
