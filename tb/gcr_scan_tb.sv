// ============================================================================
// gcr_scan_tb.sv : scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module gcr_scan_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int  MATCH_BITS      = 200;

`ifdef LEVEL_TOP
  localparam int  CHAINS          = 20;
`else
  localparam int  CHAINS          = 4;
`endif

  // ==========================================================================
  // Design in shift
  // ==========================================================================

  // scan_en opens every clock gate and test_mode holds the resets inactive,
  // so the resets are driven active here and must not reach a flop.
  logic              clock;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

`ifdef LEVEL_TOP
  gcr_top dut (
    .clk_smp      (clock),
    .rst_smp_n    (1'b0),
    .smp_valid    (1'b0),
    .smp_data     (256'd0),
    .det_valid    (),
    .det_data     (),
    .det_ready    (1'b0),
    .las_code_sel (),
    .las_trigger  (),
    .hclk         (clock),
    .hresetn      (1'b0),
    .hsel         (1'b0),
    .haddr        (12'd0),
    .htrans       (2'd0),
    .hwrite       (1'b0),
    .hsize        (3'd0),
    .hwdata       (32'd0),
    .hready       (1'b1),
    .hreadyout    (),
    .hrdata       (),
    .hresp        (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  gcr_part dut (
    .clk_smp       (clock),
    .rst_smp_n     (1'b0),
    .smp_valid     (1'b0),
    .smp_data      (64'd0),
    .seq_start     (1'b0),
    .seq_shot_b    (1'b0),
    .seq_pair      (16'd0),
    .seq_step      (9'd0),
    .rr_offset     (16'd0),
    .cfg_threshold (16'd0),
    .cfg_phase     (2'd0),
    .cfg_ghost_win (4'd0),
    .lnk_valid     (),
    .lnk_data      (),
    .lnk_credit    (1'b0),
    .sts_busy      (),
    .sts_drop      (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // ==========================================================================
  // Pattern and record
  // ==========================================================================

  // One 32-bit Galois LFSR for each chain, x^32 + x^22 + x^2 + x + 1
  localparam logic [31:0] LFSR_TAPS = 32'h8020_0003;

  logic [31:0]       lfsr [CHAINS];
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];

  function automatic int shift_length(int chain);
    for (int delay = 1; delay + MATCH_BITS <= seen.size(); delay++) begin
      bit match;
      match = 1'b1;
      for (int cycle = delay; cycle < seen.size() && match; cycle++)
        match = seen[cycle][chain] == sent[cycle - delay][chain];
      if (match)
        return delay;
    end
    return -1;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  // scan_out is read and scan_in driven in the low half of each cycle, so
  // after n rising edges scan_out shows the bit sent n cycles earlier on a
  // chain of n flops.
  initial begin
    int cycles;

    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("FAIL scan shift: no +cycles= given");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 32'h1234_5678 ^ (32'(chain) * 32'h9E37_79B9);

    clock   = 1'b0;
    scan_in = '0;
    #(SHIFT_PERIOD_NS / 4.0);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [CHAINS-1:0] bits;
      seen.push_back(scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = lfsr[chain][0];
        lfsr[chain] = (lfsr[chain] >> 1) ^ (lfsr[chain][0] ? LFSR_TAPS : 32'd0);
      end
      scan_in = bits;
      sent.push_back(bits);
      #(SHIFT_PERIOD_NS / 4.0);
      clock = 1'b1;
      #(SHIFT_PERIOD_NS / 2.0);
      clock = 1'b0;
      #(SHIFT_PERIOD_NS / 4.0);
    end

    // ---------------------------------------------------------------- lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = shift_length(chain);
      if (length > 0)
        $display("chain %0d length %0d", chain, length);
      else
        $display("chain %0d length none", chain);
    end
    $display("shift done, %0d cycles", cycles);
    $finish;
  end

endmodule
