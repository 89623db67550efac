// ============================================================================
// gcr_golay.sv : four-lane fast Golay pair correlator
// ============================================================================

module gcr_golay
  import gcr_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    shot_b,
  input  logic [LANES-1:0][SAMPLE_BITS-1:0]       sample,
  output logic [LANES-1:0][BIN_BITS-1:0]          correlation
);

  // Butterfly n forms a(m) = a'(m - D) + b'(m) and b(m) = a'(m - D) - b'(m)
  // with D = 1, 2, 4, 8, 16 samples. A cycle carries four samples, so D = 1
  // and 2 reach back into the lanes of the previous cycle, and D = 4, 8 and
  // 16 are delays of 1, 2 and 4 whole cycles.

  typedef logic signed [SAMPLE_BITS-1:0] value0_t;
  typedef logic signed [SAMPLE_BITS:0]   value1_t;
  typedef logic signed [SAMPLE_BITS+1:0] value2_t;
  typedef logic signed [SAMPLE_BITS+2:0] value3_t;
  typedef logic signed [SAMPLE_BITS+3:0] value4_t;
  typedef logic signed [SAMPLE_BITS+4:0] value5_t;

  value0_t  sample_last;
  value1_t  earlier1;
  value1_t  sum1        [LANES];
  value1_t  difference1 [LANES];
  value1_t  sum1_last   [2];
  value2_t  earlier2;
  value2_t  sum2        [LANES];
  value2_t  difference2 [LANES];
  value2_t  stage2_sum        [LANES];
  value2_t  stage2_difference [LANES];
  value2_t  stage2_sum_last   [LANES];
  value3_t  sum3        [LANES];
  value3_t  difference3 [LANES];
  value3_t  sum3_delay  [2][LANES];
  value4_t  sum4        [LANES];
  value4_t  difference4 [LANES];
  value4_t  stage4_sum        [LANES];
  value4_t  stage4_difference [LANES];
  value4_t  stage4_sum_delay  [4][LANES];
  value5_t  sum5        [LANES];

  // ---------------------------------------------------------------- butterflies 1 and 2
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane == 0) begin
        earlier1 = value1_t'(sample_last);
      end else begin
        earlier1 = value1_t'(value0_t'(sample[lane-1]));
      end
      sum1[lane]        = earlier1 + value1_t'(value0_t'(sample[lane]));
      difference1[lane] = earlier1 - value1_t'(value0_t'(sample[lane]));
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (lane < 2) begin
        earlier2 = value2_t'(sum1_last[lane]);
      end else begin
        earlier2 = value2_t'(sum1[lane-2]);
      end
      sum2[lane]        = earlier2 + value2_t'(difference1[lane]);
      difference2[lane] = earlier2 - value2_t'(difference1[lane]);
    end
  end

  always_ff @(posedge clk) begin
    sample_last  <= value0_t'(sample[LANES-1]);
    sum1_last[0] <= sum1[2];
    sum1_last[1] <= sum1[3];
    for (int lane = 0; lane < LANES; lane++) begin
      stage2_sum[lane]        <= sum2[lane];
      stage2_difference[lane] <= difference2[lane];
    end
  end

  // ---------------------------------------------------------------- butterflies 3 and 4
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      sum3[lane]        = value3_t'(stage2_sum_last[lane]) + value3_t'(stage2_difference[lane]);
      difference3[lane] = value3_t'(stage2_sum_last[lane]) - value3_t'(stage2_difference[lane]);
      sum4[lane]        = value4_t'(sum3_delay[1][lane]) + value4_t'(difference3[lane]);
      difference4[lane] = value4_t'(sum3_delay[1][lane]) - value4_t'(difference3[lane]);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      stage2_sum_last[lane]   <= stage2_sum[lane];
      sum3_delay[0][lane]     <= sum3[lane];
      sum3_delay[1][lane]     <= sum3_delay[0][lane];
      stage4_sum[lane]        <= sum4[lane];
      stage4_difference[lane] <= difference4[lane];
    end
  end

  // ---------------------------------------------------------------- butterfly 5 and code select
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      stage4_sum_delay[0][lane] <= stage4_sum[lane];
      for (int depth = 1; depth < 4; depth++) begin
        stage4_sum_delay[depth][lane] <= stage4_sum_delay[depth-1][lane];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (shot_b) begin
        sum5[lane] = value5_t'(stage4_sum_delay[3][lane]) - value5_t'(stage4_difference[lane]);
      end else begin
        sum5[lane] = value5_t'(stage4_sum_delay[3][lane]) + value5_t'(stage4_difference[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      correlation[lane] <= sum5[lane];
    end
  end

endmodule
