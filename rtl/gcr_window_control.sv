// ============================================================================
// gcr_window_control.sv : listening window timing for both lines
// ============================================================================

module gcr_window_control
  import gcr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   start,
  input  logic                   start_shot_b,
  input  logic [PAIR_BITS-1:0]   start_pair,
  input  logic [STEP_BITS-1:0]   start_step,
  input  logic                   aligned_start,

  output logic                   shot_b,
  output logic [PAIR_BITS-1:0]   pair,
  output logic [STEP_BITS-1:0]   step,
  output logic                   window_busy,

  output logic                   access,
  output logic [8:0]             access_index,
  output logic                   gate_enable,

  output logic                   compare_first,
  output logic                   compare_last,
  output logic [7:0]             compare_index,
  output logic                   list_clear,
  output logic                   merge_valid,
  output logic                   finish
);

  // ---------------------------------------------------------------- schedule
  // Cycles counted from the one in which the aligner holds aligned word 0.
  // The correlator emits bins 4j to 4j+3 from aligned word j+8 three cycles
  // later, so word j is written at WRITE_FIRST + j. A B shot reads the store
  // from word q >>> 2 onwards, one read per cycle, READ_LEAD cycles ahead of
  // the correlator: SRAM cycle, read register, bin select, slope,
  // interpolation and the extra first word of the two-word window.
  localparam int BINS_WORD    = 8;
  localparam int WRITE_FIRST  = BINS_WORD + 3;
  localparam int READ_LEAD    = 6;
  localparam int WRITE_START  = WRITE_FIRST - 1;
  localparam int WRITE_END    = WRITE_START + WORDS - 1;
  localparam int READ_START   = WRITE_FIRST - READ_LEAD - 1;
  localparam int READ_END     = READ_START + WORDS;
  localparam int GATE_START   = READ_START - 1;
  localparam int COMPARE_START = WRITE_FIRST + 2;
  localparam int COMPARE_END  = COMPARE_START + WORDS - 1;
  localparam int MERGE_START  = COMPARE_START + 1;
  localparam int MERGE_END    = COMPARE_END + 1;
  localparam int FINISH       = MERGE_END + 1;
  localparam int END_A        = WRITE_END + 1;
  localparam int END_B        = FINISH;

  logic         running;
  logic [8:0]   count;
  logic         last_count;

  // ---------------------------------------------------------------- window registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_b <= 1'b0;
      pair   <= '0;
      step   <= '0;
    end else if (start) begin
      shot_b <= start_shot_b;
      pair   <= start_pair;
      step   <= start_step;
    end
  end

  // ---------------------------------------------------------------- cycle count
  assign last_count = running && (count == (shot_b ? 9'(END_B) : 9'(END_A)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      count   <= '0;
    end else if (aligned_start) begin
      running <= 1'b1;
      count   <= 9'd1;
    end else if (last_count) begin
      running <= 1'b0;
    end else if (running) begin
      count <= count + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_busy <= 1'b0;
    end else if (start) begin
      window_busy <= 1'b1;
    end else if (last_count) begin
      window_busy <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- store access
  // Each flag below is a register, so a flag wanted in cycle N is set from
  // the count of cycle N - 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access       <= 1'b0;
      access_index <= '0;
    end else begin
      if (!running) begin
        access <= 1'b0;
      end else if (shot_b) begin
        if (count == 9'(READ_START - 1)) begin
          access <= 1'b1;
        end else if (count == 9'(READ_END)) begin
          access <= 1'b0;
        end
      end else begin
        if (count == 9'(WRITE_START - 1)) begin
          access <= 1'b1;
        end else if (count == 9'(WRITE_END)) begin
          access <= 1'b0;
        end
      end

      if (shot_b) begin
        access_index <= count - 9'(READ_START - 1);
      end else begin
        access_index <= count - 9'(WRITE_START - 1);
      end
    end
  end

  // ---------------------------------------------------------------- motion and detector gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b0;
    end else if (!running || !shot_b) begin
      gate_enable <= 1'b0;
    end else if (count == 9'(GATE_START - 1)) begin
      gate_enable <= 1'b1;
    end else if (count == 9'(FINISH)) begin
      gate_enable <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- detector flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_first <= 1'b0;
      compare_last  <= 1'b0;
      compare_index <= '0;
      list_clear    <= 1'b0;
      merge_valid   <= 1'b0;
      finish        <= 1'b0;
    end else begin
      compare_first <= running && shot_b && (count == 9'(COMPARE_START - 1));
      compare_last  <= running && shot_b && (count == 9'(COMPARE_END - 1));
      compare_index <= 8'(count - 9'(COMPARE_START - 1));
      list_clear    <= running && shot_b && (count == 9'(COMPARE_START - 1));
      finish        <= running && shot_b && (count == 9'(FINISH - 1));

      if (!running || !shot_b) begin
        merge_valid <= 1'b0;
      end else if (count == 9'(MERGE_START - 1)) begin
        merge_valid <= 1'b1;
      end else if (count == 9'(MERGE_END)) begin
        merge_valid <= 1'b0;
      end
    end
  end

endmodule
