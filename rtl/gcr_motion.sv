// ============================================================================
// gcr_motion.sv : stored profile shift, interpolation and pair sum
// ============================================================================

module gcr_motion
  import gcr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [LANES*WORD_BIN-1:0]           read_data,
  input  logic                                read_enable,
  input  logic [1:0]                          shift_bin,
  input  logic [2:0]                          fraction,
  input  logic [LANES-1:0][BIN_BITS-1:0]      correlation,

  output logic [LANES-1:0][BIN_BITS:0]        pair_sum
);

  typedef logic signed [BIN_BITS-1:0] bin_t;
  typedef logic signed [BIN_BITS:0]   slope_t;
  typedef logic signed [15:0]         scaled_t;

  logic                                request_delayed;
  logic                                word_valid;
  logic                                previous_valid;
  logic [LANES-1:0][BIN_BITS-1:0]      read_word;
  logic [LANES-1:0][BIN_BITS-1:0]      previous_word;
  logic [2*LANES-1:0][BIN_BITS-1:0]    window;
  bin_t                                chosen   [LANES+1];
  bin_t                                selected [LANES+1];
  bin_t                                base     [LANES];
  slope_t                              slope    [LANES];
  logic [3:0]                          major_select;
  logic [1:0]                          minor_select;
  logic                                minor_negate;
  scaled_t                             major_term [LANES];
  scaled_t                             minor_term [LANES];
  scaled_t                             scaled     [LANES];
  bin_t                                moved      [LANES];
  logic [LANES-1:0][BIN_BITS-1:0]      interpolated;

  // ---------------------------------------------------------------- read register
  // A_DOUT goes straight into read_word, because the SRAM's clock to output
  // leaves too little of the cycle for logic in front of the register. Only
  // the 13 value bits of each bin are kept, the top three being sign copies.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_delayed <= 1'b0;
      word_valid      <= 1'b0;
      previous_valid  <= 1'b0;
    end else begin
      request_delayed <= read_enable;
      word_valid      <= request_delayed;
      previous_valid  <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      read_word[lane] <= read_data[WORD_BIN*lane +: BIN_BITS];
    end
    previous_word <= read_word;
  end

  // ---------------------------------------------------------------- bin select
  // Two words hold bins 4(j + q >>> 2) onwards, and the five bins from
  // (q & 3) are those that output word j interpolates between.
  always_comb begin
    window[LANES-1:0]       = previous_valid ? previous_word : '0;
    window[2*LANES-1:LANES] = word_valid ? read_word : '0;
    for (int index = 0; index <= LANES; index++) begin
      case (shift_bin)
        2'd0: chosen[index] = bin_t'(window[index]);
        2'd1: chosen[index] = bin_t'(window[index+1]);
        2'd2: chosen[index] = bin_t'(window[index+2]);
        default: chosen[index] = bin_t'(window[index+3]);
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index <= LANES; index++) begin
      selected[index] <= chosen[index];
    end
  end

  // ---------------------------------------------------------------- slope
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      base[lane]  <= selected[lane];
      slope[lane] <= slope_t'(selected[lane+1]) - slope_t'(selected[lane]);
    end
  end

  // ---------------------------------------------------------------- fraction decode
  // f times the slope as one or two shifted terms: 3 = 4 - 1, 5 = 4 + 1,
  // 6 = 8 - 2 and 7 = 8 - 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      major_select <= '0;
      minor_select <= '0;
      minor_negate <= 1'b0;
    end else begin
      case (fraction)
        3'd1: major_select <= 4'b0001;
        3'd2: major_select <= 4'b0010;
        3'd3: major_select <= 4'b0100;
        3'd4: major_select <= 4'b0100;
        3'd5: major_select <= 4'b0100;
        3'd6: major_select <= 4'b1000;
        3'd7: major_select <= 4'b1000;
        default: major_select <= 4'b0000;
      endcase
      case (fraction)
        3'd3: minor_select <= 2'b01;
        3'd5: minor_select <= 2'b01;
        3'd6: minor_select <= 2'b10;
        3'd7: minor_select <= 2'b01;
        default: minor_select <= 2'b00;
      endcase
      minor_negate <= (fraction == 3'd3) || (fraction == 3'd6) || (fraction == 3'd7);
    end
  end

  // ---------------------------------------------------------------- interpolation
  // S = 8 a0 + f (a1 - a0) is exact in 16 bits, and a' = S >>> 3. The +1 of
  // the negated minor term fills the empty low bit of 8 a0.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      major_term[lane] = '0;
      for (int shift = 0; shift < 4; shift++) begin
        major_term[lane] = major_term[lane] | ({16{major_select[shift]}} & (scaled_t'(slope[lane]) <<< shift));
      end

      minor_term[lane] = '0;
      for (int shift = 0; shift < 2; shift++) begin
        minor_term[lane] = minor_term[lane] | ({16{minor_select[shift]}} & (scaled_t'(slope[lane]) <<< shift));
      end
      if (minor_negate) begin
        minor_term[lane] = ~minor_term[lane];
      end

      scaled[lane] = {base[lane], 2'b00, minor_negate} + major_term[lane] + minor_term[lane];
      moved[lane]  = scaled[lane][15:3];
    end
  end

  // ---------------------------------------------------------------- moved profile and pair sum
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      interpolated[lane] <= moved[lane];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      pair_sum[lane] <= slope_t'(bin_t'(correlation[lane])) + slope_t'(bin_t'(interpolated[lane]));
    end
  end

endmodule
