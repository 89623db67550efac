// ============================================================================
// gcr_status_count.sv : dropped list and sample gap counters
// ============================================================================

module gcr_status_count
  import gcr_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,

  input  logic [PARTS-1:0] sts_drop,
  input  logic             window_word,
  input  logic             bank_valid,

  output logic [15:0]      drops,
  output logic [15:0]      gaps
);

  localparam logic [15:0] COUNT_MAX = 16'hFFFF;

  logic [PARTS-1:0] drop;
  logic [2:0]       drop_count;
  logic [16:0]      drops_sum;

  // ---------------------------------------------------------------- dropped lists
  always_comb begin
    drop_count = '0;
    for (int part = 0; part < PARTS; part++) begin
      drop_count = drop_count + 3'(drop[part]);
    end
  end

  assign drops_sum = {1'b0, drops} + {14'd0, drop_count};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      drop  <= '0;
      drops <= '0;
    end else begin
      drop <= sts_drop;
      if (drops_sum[16]) begin
        drops <= COUNT_MAX;
      end else begin
        drops <= drops_sum[15:0];
      end
    end
  end

  // ---------------------------------------------------------------- window words without valid
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      gaps <= '0;
    end else if (window_word && !bank_valid && gaps != COUNT_MAX) begin
      gaps <= gaps + 16'd1;
    end
  end

endmodule
