// ============================================================================
// gcr_part.sv : hardened partition, two correlator lines
// ============================================================================

module gcr_part
  import gcr_pkg::*;
(
  input  logic                          clk_smp,
  input  logic                          rst_smp_n,

  input  logic                          smp_valid,
  input  logic [PART_SAMPLE_BITS-1:0]   smp_data,

  input  logic                          seq_start,
  input  logic                          seq_shot_b,
  input  logic [PAIR_BITS-1:0]          seq_pair,
  input  logic [STEP_BITS-1:0]          seq_step,

  input  logic [8*LINES_PER_PART-1:0]   rr_offset,

  input  logic [15:0]                   cfg_threshold,
  input  logic [1:0]                    cfg_phase,
  input  logic [3:0]                    cfg_ghost_win,

  output logic                          lnk_valid,
  output logic [31:0]                   lnk_data,
  input  logic                          lnk_credit,

  output logic                          sts_busy,
  output logic                          sts_drop,

  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [3:0]                    scan_in,
  output logic [3:0]                    scan_out
);

endmodule
