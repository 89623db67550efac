// ============================================================================
// gcr_part_input.sv : partition port registers and sample aligner
// ============================================================================

module gcr_part_input
  import gcr_pkg::*;
(
  input  logic                                                   clk,
  input  logic                                                   rst_n,

  input  logic                                                   smp_valid,
  input  logic [PART_SAMPLE_BITS-1:0]                            smp_data,
  input  logic                                                   seq_start,
  input  logic                                                   seq_shot_b,
  input  logic [PAIR_BITS-1:0]                                   seq_pair,
  input  logic [STEP_BITS-1:0]                                   seq_step,
  input  logic [OFFSET_BITS*LINES_PER_PART-1:0]                  rr_offset,
  input  logic [15:0]                                            cfg_threshold,
  input  logic [1:0]                                             cfg_phase,

  output logic                                                   start,
  output logic                                                   shot_b,
  output logic [PAIR_BITS-1:0]                                   pair,
  output logic [STEP_BITS-1:0]                                   step,
  output logic [15:0]                                            threshold,
  output logic [LINES_PER_PART-1:0][LANES-1:0][SAMPLE_BITS-1:0]  aligned_word,
  output logic                                                   aligned_start,
  output logic [LINES_PER_PART-1:0][3:0]                         shift_word,
  output logic [LINES_PER_PART-1:0][1:0]                         shift_bin,
  output logic [LINES_PER_PART-1:0][2:0]                         fraction
);

  logic                                                   sample_valid;
  logic [LINES_PER_PART-1:0][LANES-1:0][SAMPLE_BITS-1:0]  sample_word;
  logic [LINES_PER_PART-1:0][OFFSET_BITS-1:0]             offset;
  logic [1:0]                                             phase;
  logic [LINES_PER_PART-1:0][LANES-1:0][SAMPLE_BITS-1:0]  current_word;
  logic [LINES_PER_PART-1:0][LANES-1:0][SAMPLE_BITS-1:0]  previous_word;
  logic                                                   start_delayed;
  logic [LINES_PER_PART-1:0][8:0]                         negated_offset;

  // ---------------------------------------------------------------- port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      start        <= 1'b0;
      shot_b       <= 1'b0;
      pair         <= '0;
      step         <= '0;
      offset       <= '0;
      threshold    <= '0;
      phase        <= '0;
    end else begin
      sample_valid <= smp_valid;
      start        <= seq_start;
      shot_b       <= seq_shot_b;
      pair         <= seq_pair;
      step         <= seq_step;
      offset       <= rr_offset;
      threshold    <= cfg_threshold;
      phase        <= cfg_phase;
    end
  end

  always_ff @(posedge clk) begin
    sample_word <= smp_data;
  end

  // ---------------------------------------------------------------- gap words read as zero
  assign current_word = sample_valid ? sample_word : '0;

  always_ff @(posedge clk) begin
    previous_word <= current_word;
  end

  // ---------------------------------------------------------------- phase alignment
  // The aligned word starts one sample before the window's first sample, so
  // that bins 4j to 4j+3 leave the correlator in lanes 0 to 3. Phases 2 and 3
  // need the next word and so start one cycle later than phases 0 and 1.
  for (genvar line = 0; line < LINES_PER_PART; line++) begin : line_align
    always_ff @(posedge clk) begin
      case (phase)
        2'd0: aligned_word[line] <= {current_word[line][2:0], previous_word[line][3]};
        2'd1: aligned_word[line] <= current_word[line];
        2'd2: aligned_word[line] <= {current_word[line][0], previous_word[line][3:1]};
        default: aligned_word[line] <= {current_word[line][1:0], previous_word[line][3:2]};
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delayed <= 1'b0;
      aligned_start <= 1'b0;
    end else begin
      start_delayed <= start;
      aligned_start <= phase[1] ? start_delayed : start;
    end
  end

  // ---------------------------------------------------------------- offset split
  // u = -offset, q = u >>> 3 in bins, f = u & 7 in eighths. q is kept as a
  // whole-word part (q >>> 2) and a bin part (q & 3).
  for (genvar line = 0; line < LINES_PER_PART; line++) begin : line_offset
    assign negated_offset[line] = 9'd0 - {offset[line][OFFSET_BITS-1], offset[line]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shift_word[line] <= '0;
        shift_bin[line]  <= '0;
        fraction[line]   <= '0;
      end else if (start && shot_b) begin
        shift_word[line] <= negated_offset[line][8:5];
        shift_bin[line]  <= negated_offset[line][4:3];
        fraction[line]   <= negated_offset[line][2:0];
      end
    end
  end

endmodule
