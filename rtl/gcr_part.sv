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

  logic                                                   rst_n;

  logic                                                   start;
  logic                                                   start_shot_b;
  logic [PAIR_BITS-1:0]                                   start_pair;
  logic [STEP_BITS-1:0]                                   start_step;
  logic [15:0]                                            threshold;
  logic [LINES_PER_PART-1:0][LANES-1:0][SAMPLE_BITS-1:0]  aligned_word;
  logic                                                   aligned_start;
  logic [LINES_PER_PART-1:0][3:0]                         shift_word;
  logic [LINES_PER_PART-1:0][1:0]                         shift_bin;
  logic [LINES_PER_PART-1:0][2:0]                         fraction;

  logic                                                   shot_b;
  logic [PAIR_BITS-1:0]                                   pair;
  logic [STEP_BITS-1:0]                                   step;
  logic                                                   window_busy;
  logic                                                   access;
  logic [8:0]                                             access_index;
  logic                                                   gate_enable;
  logic                                                   compare_first;
  logic                                                   compare_last;
  logic [7:0]                                             compare_index;
  logic                                                   list_clear;
  logic                                                   merge_valid;
  logic                                                   finish;

  logic [LINES_PER_PART-1:0][LIST_LEN-1:0]                list_valid;
  logic [LINES_PER_PART-1:0][LIST_LEN-1:0][BIN_BITS-1:0]  list_value;
  logic [LINES_PER_PART-1:0][LIST_LEN-1:0][9:0]           list_bin;

  // ---------------------------------------------------------------- reset and test
  // test_mode holds the reset inactive during scan shift and capture. The
  // chains are stitched by the flow. cfg_ghost_win is a reserved field and is
  // not read.
  assign rst_n    = rst_smp_n | test_mode;
  assign scan_out = '0;

  // ---------------------------------------------------------------- input aligner
  gcr_part_input u_input (
    .clk           (clk_smp),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .seq_start     (seq_start),
    .seq_shot_b    (seq_shot_b),
    .seq_pair      (seq_pair),
    .seq_step      (seq_step),
    .rr_offset     (rr_offset),
    .cfg_threshold (cfg_threshold),
    .cfg_phase     (cfg_phase),
    .start         (start),
    .shot_b        (start_shot_b),
    .pair          (start_pair),
    .step          (start_step),
    .threshold     (threshold),
    .aligned_word  (aligned_word),
    .aligned_start (aligned_start),
    .shift_word    (shift_word),
    .shift_bin     (shift_bin),
    .fraction      (fraction)
  );

  // ---------------------------------------------------------------- window control
  gcr_window_control u_control (
    .clk           (clk_smp),
    .rst_n         (rst_n),
    .start         (start),
    .start_shot_b  (start_shot_b),
    .start_pair    (start_pair),
    .start_step    (start_step),
    .aligned_start (aligned_start),
    .shot_b        (shot_b),
    .pair          (pair),
    .step          (step),
    .window_busy   (window_busy),
    .access        (access),
    .access_index  (access_index),
    .gate_enable   (gate_enable),
    .compare_first (compare_first),
    .compare_last  (compare_last),
    .compare_index (compare_index),
    .list_clear    (list_clear),
    .merge_valid   (merge_valid),
    .finish        (finish)
  );

  // ---------------------------------------------------------------- lines
  for (genvar line = 0; line < LINES_PER_PART; line++) begin : u_line
    logic [LANES-1:0][BIN_BITS-1:0]    correlation;
    logic                              store_enable;
    logic                              store_write;
    logic [7:0]                        store_address;
    logic [LANES*WORD_BIN-1:0]         store_write_data;
    logic [LANES*WORD_BIN-1:0]         store_read_data;
    logic                              line_clk;
    logic [LANES-1:0][BIN_BITS:0]      pair_sum;

    gcr_golay u_golay (
      .clk         (clk_smp),
      .shot_b      (shot_b),
      .sample      (aligned_word[line]),
      .correlation (correlation)
    );

    // bins sign-extended to 16 bits
    for (genvar lane = 0; lane < LANES; lane++) begin : write_lane
      assign store_write_data[WORD_BIN*lane +: WORD_BIN] =
        {{(WORD_BIN-BIN_BITS){correlation[lane][BIN_BITS-1]}}, correlation[lane]};
    end

    gcr_store_port u_store_port (
      .clk          (clk_smp),
      .rst_n        (rst_n),
      .shot_b       (shot_b),
      .access       (access),
      .access_index (access_index),
      .shift_word   (shift_word[line]),
      .enable       (store_enable),
      .write        (store_write),
      .address      (store_address)
    );

    gcr_sram u_store (
      .clk        (clk_smp),
      .enable     (store_enable),
      .write      (store_write),
      .address    (store_address),
      .write_data (store_write_data),
      .write_mask ({(LANES*WORD_BIN){1'b1}}),
      .read_data  (store_read_data)
    );

    // motion aligner and detector idle in A windows
    gcr_clock_gate u_gate (
      .clk         (clk_smp),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    gcr_motion u_motion (
      .clk         (line_clk),
      .rst_n       (rst_n),
      .read_data   (store_read_data),
      .read_enable (store_enable),
      .shift_bin   (shift_bin[line]),
      .fraction    (fraction[line]),
      .correlation (correlation),
      .pair_sum    (pair_sum)
    );

    gcr_detect u_detect (
      .clk           (line_clk),
      .rst_n         (rst_n),
      .pair_sum      (pair_sum),
      .threshold     (threshold),
      .compare_first (compare_first),
      .compare_last  (compare_last),
      .compare_index (compare_index),
      .list_clear    (list_clear),
      .merge_valid   (merge_valid),
      .list_valid    (list_valid[line]),
      .list_value    (list_value[line]),
      .list_bin      (list_bin[line])
    );
  end

  // ---------------------------------------------------------------- link sender
  gcr_link_tx u_link (
    .clk         (clk_smp),
    .rst_n       (rst_n),
    .start       (start),
    .window_busy (window_busy),
    .finish      (finish),
    .pair        (pair),
    .step        (step),
    .list_valid  (list_valid),
    .list_value  (list_value),
    .list_bin    (list_bin),
    .lnk_credit  (lnk_credit),
    .lnk_valid   (lnk_valid),
    .lnk_data    (lnk_data),
    .sts_busy    (sts_busy),
    .sts_drop    (sts_drop)
  );

endmodule
