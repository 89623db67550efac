// ============================================================================
// gcr_detect.sv : local maxima and sorted list of the strongest three
// ============================================================================

module gcr_detect
  import gcr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [LANES-1:0][BIN_BITS:0]        pair_sum,
  input  logic [15:0]                         threshold,
  input  logic                                compare_first,
  input  logic                                compare_last,
  input  logic [7:0]                          compare_index,
  input  logic                                list_clear,
  input  logic                                merge_valid,

  output logic [LIST_LEN-1:0]                 list_valid,
  output logic [LIST_LEN-1:0][BIN_BITS-1:0]   list_value,
  output logic [LIST_LEN-1:0][9:0]            list_bin
);

  // Two neighbouring bins are never both maxima, so a word of four bins holds
  // at most two, and the list takes two candidates a cycle.
  localparam int CANDIDATES = 2;
  localparam int SLOTS      = LIST_LEN + CANDIDATES;

  typedef logic signed [BIN_BITS:0] sum_t;

  sum_t                                held [LANES];
  sum_t                                left_value;
  sum_t                                value;
  sum_t                                left;
  sum_t                                right;
  logic                                above_left;
  logic                                above_right;
  logic                                above_threshold;
  logic                                equal_left;
  logic                                run_rose;
  logic [9:0]                          run_start;
  logic                                carry_rose;
  logic [9:0]                          carry_start;
  logic [LANES-1:0]                    lane_rose;
  logic [LANES-1:0][9:0]               lane_start;
  logic [LANES-1:0]                    maximum;
  logic [1:0]                          first_lane;
  logic [1:0]                          last_lane;

  logic [CANDIDATES-1:0]               candidate_valid;
  logic [CANDIDATES-1:0][BIN_BITS-1:0] candidate_value;
  logic [CANDIDATES-1:0][9:0]          candidate_bin;

  logic [CANDIDATES-1:0][LIST_LEN-1:0] beats;
  logic                                second_beats_first;
  logic [SLOTS-1:0]                    source_valid;
  logic [SLOTS-1:0][BIN_BITS-1:0]      source_value;
  logic [SLOTS-1:0][9:0]               source_bin;
  logic [SLOTS-1:0][2:0]               position;
  logic [LIST_LEN-1:0]                 next_valid;
  logic [LIST_LEN-1:0][BIN_BITS-1:0]   next_value;
  logic [LIST_LEN-1:0][9:0]            next_bin;

  // ---------------------------------------------------------------- neighbour registers
  // held is word j, pair_sum already word j+1, left_value the last bin of
  // word j-1.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      held[lane] <= sum_t'(pair_sum[lane]);
    end
    left_value <= held[LANES-1];
  end

  // ---------------------------------------------------------------- maxima compare
  // Bins -1 and 1024 count as minus infinity. A run of equal bins is a
  // maximum, reported at its lowest bin, when it is entered by a rise, left
  // by a fall and above the unsigned threshold. Each lane carries its run's
  // first bin and whether the run rose, from the lane before or from the
  // last lane of the previous word, so that a shoulder on a rising edge is
  // never taken for a peak.
  always_comb begin
    run_rose  = carry_rose;
    run_start = carry_start;
    for (int lane = 0; lane < LANES; lane++) begin
      value = held[lane];
      if (lane == 0) begin
        left = left_value;
      end else begin
        left = held[lane-1];
      end
      if (lane == LANES-1) begin
        right = sum_t'(pair_sum[0]);
      end else begin
        right = held[lane+1];
      end
      above_left      = (value > left) || (lane == 0 && compare_first);
      equal_left      = (value == left) && !(lane == 0 && compare_first);
      above_right     = (value > right) || (lane == LANES-1 && compare_last);
      // The magnitude is widened with zeros written out: Yosys's slang front
      // end sign-extends a part-select of a sum_t variable in a size cast.
      above_threshold = !value[BIN_BITS] && ({{(16-BIN_BITS){1'b0}}, value[BIN_BITS-1:0]} > threshold);
      if (!equal_left) begin
        run_rose  = above_left;
        run_start = {compare_index, 2'(lane)};
      end
      lane_rose[lane]  = run_rose;
      lane_start[lane] = run_start;
      maximum[lane]    = run_rose && above_right && above_threshold;
    end

    first_lane = '0;
    for (int lane = LANES-1; lane >= 0; lane--) begin
      if (maximum[lane]) begin
        first_lane = 2'(lane);
      end
    end
    last_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (maximum[lane]) begin
        last_lane = 2'(lane);
      end
    end
  end

  // ---------------------------------------------------------------- run carry
  always_ff @(posedge clk) begin
    carry_rose  <= lane_rose[LANES-1];
    carry_start <= lane_start[LANES-1];
  end

  // ---------------------------------------------------------------- candidate registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= '0;
    end else begin
      candidate_valid[0] <= |maximum;
      candidate_valid[1] <= (|maximum) && (last_lane != first_lane);
    end
  end

  always_ff @(posedge clk) begin
    candidate_value[0] <= held[first_lane][BIN_BITS-1:0];
    candidate_value[1] <= held[last_lane][BIN_BITS-1:0];
    candidate_bin[0]   <= lane_start[first_lane];
    candidate_bin[1]   <= lane_start[last_lane];
  end

  // ---------------------------------------------------------------- list merge
  // Order: valid before empty, larger value first, lower bin first. Every
  // entry of the list has a lower bin than both candidates, and candidate 0
  // a lower bin than candidate 1, so each source's rank is a count of the
  // sources that go before it. Ranks 0 to 2 are kept.
  for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : candidate_compare
    for (genvar entry = 0; entry < LIST_LEN; entry++) begin : entry_compare
      assign beats[candidate][entry] = candidate_valid[candidate]
                                       && (!list_valid[entry] || candidate_value[candidate] > list_value[entry]);
    end
  end

  always_comb begin
    second_beats_first = candidate_valid[1] && (!candidate_valid[0] || candidate_value[1] > candidate_value[0]);

    for (int entry = 0; entry < LIST_LEN; entry++) begin
      source_valid[entry] = list_valid[entry];
      source_value[entry] = list_value[entry];
      source_bin[entry]   = list_bin[entry];
      position[entry]     = 3'(entry) + 3'(beats[0][entry]) + 3'(beats[1][entry]);
    end
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      source_valid[LIST_LEN+candidate] = candidate_valid[candidate];
      source_value[LIST_LEN+candidate] = candidate_value[candidate];
      source_bin[LIST_LEN+candidate]   = candidate_bin[candidate];
    end
    position[LIST_LEN]   = 3'(second_beats_first);
    position[LIST_LEN+1] = 3'(!second_beats_first);
    for (int entry = 0; entry < LIST_LEN; entry++) begin
      position[LIST_LEN]   = position[LIST_LEN]   + 3'(!beats[0][entry]);
      position[LIST_LEN+1] = position[LIST_LEN+1] + 3'(!beats[1][entry]);
    end

    for (int slot = 0; slot < LIST_LEN; slot++) begin
      next_valid[slot] = 1'b0;
      next_value[slot] = '0;
      next_bin[slot]   = '0;
      for (int source = 0; source < SLOTS; source++) begin
        if (position[source] == 3'(slot)) begin
          next_valid[slot] = next_valid[slot] | source_valid[source];
          next_value[slot] = next_value[slot] | source_value[source];
          next_bin[slot]   = next_bin[slot]   | source_bin[source];
        end
      end
    end
  end

  // ---------------------------------------------------------------- list registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid <= '0;
    end else if (list_clear) begin
      list_valid <= '0;
    end else if (merge_valid) begin
      list_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_valid) begin
      list_value <= next_value;
      list_bin   <= next_bin;
    end
  end

endmodule
