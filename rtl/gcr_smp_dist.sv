// ============================================================================
// gcr_smp_dist.sv : two-stage sample distribution to one partition
// ============================================================================

module gcr_smp_dist
  import gcr_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,

  // From the input bank and the sequencer, in step
  input  logic                        bank_valid,
  input  logic [PART_SAMPLE_BITS-1:0] bank_data,
  input  logic                        bank_start,
  input  logic                        bank_shot_b,
  input  logic [PAIR_BITS-1:0]        bank_pair,
  input  logic [STEP_BITS-1:0]        bank_step,

  // Partition ports
  output logic                        smp_valid,
  output logic [PART_SAMPLE_BITS-1:0] smp_data,
  output logic                        seq_start,
  output logic                        seq_shot_b,
  output logic [PAIR_BITS-1:0]        seq_pair,
  output logic [STEP_BITS-1:0]        seq_step
);

  logic                        middle_valid;
  logic [PART_SAMPLE_BITS-1:0] middle_data;
  logic                        middle_start;
  logic                        middle_shot_b;
  logic [PAIR_BITS-1:0]        middle_pair;
  logic [STEP_BITS-1:0]        middle_step;

  // ---------------------------------------------------------------- first stage
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      middle_valid  <= 1'b0;
      middle_data   <= '0;
      middle_start  <= 1'b0;
      middle_shot_b <= 1'b0;
      middle_pair   <= '0;
      middle_step   <= '0;
    end else begin
      middle_valid  <= bank_valid;
      middle_data   <= bank_data;
      middle_start  <= bank_start;
      middle_shot_b <= bank_shot_b;
      middle_pair   <= bank_pair;
      middle_step   <= bank_step;
    end
  end

  // ---------------------------------------------------------------- second stage, at the partition pins
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      smp_valid  <= 1'b0;
      smp_data   <= '0;
      seq_start  <= 1'b0;
      seq_shot_b <= 1'b0;
      seq_pair   <= '0;
      seq_step   <= '0;
    end else begin
      smp_valid  <= middle_valid;
      smp_data   <= middle_data;
      seq_start  <= middle_start;
      seq_shot_b <= middle_shot_b;
      seq_pair   <= middle_pair;
      seq_step   <= middle_step;
    end
  end

endmodule
