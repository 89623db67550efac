// ============================================================================
// gcr_latency_tb.sv : cycles from the top's smp_data to the pair sum
// ============================================================================

`timescale 1ns/1ps

module gcr_latency_tb;
  import gcr_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  POWER_CYCLES  = 3;
  localparam int  RESET_CYCLES  = 8;
  localparam int  SHOT_PERIOD   = 320;
  localparam int  WIN_DELAY     = 16;
  localparam real WATCHDOG_NS   = 40_000.0;

  // One sample is set in each of four words of the B window, in input lane
  // 0, 1, 2 and 3 in turn. A sample reaches 32 bins, so the words are far
  // enough apart that the pair sums return to zero between them.
  localparam int  INJECTIONS    = 4;
  localparam int  FIRST_WORD    = 40;
  localparam int  SPACING_WORDS = 30;

  // Chip 31 of code b is -1, so the bin whose code window ends at the set
  // sample x has B = -x, and its pair sum is -x when the stored A profile
  // is zero.
  localparam int  LAST_CHIP_B   = -1;

  `include "gcr_top_harness.svh"

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int     phase;
  int     errors;
  longint cycle;
  int     shot_cycle;
  bit     shot_b;
  bit     b_seen;
  int     triggers;
  bit     first_b;
  bit     measuring;

  longint port_cycle  [INJECTIONS];
  bit     entered     [INJECTIONS];
  longint sum_cycle   [LINES][INJECTIONS];
  int     next_found  [LINES];

  // Icarus takes no variable index into a packed array of two dimensions,
  // so each line's four sums are kept as one flat vector.
  localparam int SUM_BITS = BIN_BITS + 1;

  logic [LANES*SUM_BITS-1:0] pair_sum     [LINES];
  logic [LANES*SUM_BITS-1:0] previous_sum [LINES];

  // ---------------------------------------------------------------- probes
  for (genvar part = 0; part < PARTS; part++) begin : g_part_probe
    for (genvar line = 0; line < LINES_PER_PART; line++) begin : g_line_probe
      assign pair_sum[LINES_PER_PART*part + line] = dut.g_part[part].u_part.u_line[line].u_motion.pair_sum;
    end
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void error(string text);
    errors++;
    $display("ERROR %0.1f ns, cycle %0d: %s", $realtime, cycle, text);
  endfunction

  initial begin
    #(WATCHDOG_NS);
    $display("FAIL latency phase %0d: watchdog at %0.1f ns, %0d triggers seen", phase, $realtime, triggers);
    $finish;
  end

  // ==========================================================================
  // Injected samples
  // ==========================================================================

  // Sample n of a shot counts from the first sample of the trigger cycle's
  // word, so the window's first sample is 4 WIN_DELAY + PHASE.
  function automatic int injected_sample(int index);
    return 4 * (WIN_DELAY + FIRST_WORD + SPACING_WORDS * index) + index;
  endfunction

  function automatic int injected_bin(int index);
    return injected_sample(index) - (4 * WIN_DELAY + phase) - 31;
  endfunction

  function automatic int amplitude(int line, int index);
    return 16 + 8 * line + index;
  endfunction

  function automatic logic [SUM_BITS-1:0] lane_sum(logic [LANES*SUM_BITS-1:0] sums, int lane);
    return sums[SUM_BITS*lane +: SUM_BITS];
  endfunction

  // ==========================================================================
  // Sample input and observation
  // ==========================================================================

  always @(posedge clk_smp) begin
    // ---------------------------------------------------------------- pair sums held in the cycle that ends here
    if (measuring) begin
      for (int line = 0; line < LINES; line++) begin
        int index;
        int lane;
        logic [SUM_BITS-1:0] sum;
        // A bin is looked for only once its sample has entered, because the
        // bins of the previous sample also change in every lane.
        index = next_found[line];
        if (index < INJECTIONS && entered[index]) begin
          lane = injected_bin(index) % LANES;
          sum  = lane_sum(pair_sum[line], lane);
          if (lane_sum(previous_sum[line], lane) === '0 && !$isunknown(sum) && sum != '0) begin
            sum_cycle[line][index] = cycle;
            if ($signed(sum) != LAST_CHIP_B * amplitude(line, index))
              error($sformatf("line %0d bin %0d: pair sum %0d, wanted %0d", line, injected_bin(index),
                              $signed(sum), LAST_CHIP_B * amplitude(line, index)));
            for (int lower = 0; lower < lane; lower++)
              if (lane_sum(pair_sum[line], lower) !== '0)
                error($sformatf("line %0d: bin %0d changed with bin %0d", line,
                                injected_bin(index) - lane + lower, injected_bin(index)));
            next_found[line]++;
          end
        end
      end
    end
    for (int line = 0; line < LINES; line++)
      previous_sum[line] = pair_sum[line];

    // ---------------------------------------------------------------- next cycle
    // las_trigger seen at an edge marks the cycle before as cycle 0 of a shot.
    cycle++;
    if (las_trigger === 1'b1) begin
      triggers++;
      shot_b     = las_code_sel;
      shot_cycle = 1;
      first_b    = shot_b && !b_seen;
      b_seen     = b_seen || shot_b;
      measuring  = measuring || first_b;
    end else begin
      shot_cycle++;
    end

    #(INPUT_DELAY_NS);
    smp_data = '0;
    if (first_b) begin
      for (int index = 0; index < INJECTIONS; index++) begin
        if (injected_sample(index) / LANES == shot_cycle) begin
          port_cycle[index] = cycle;
          entered[index]    = 1'b1;
          for (int line = 0; line < LINES; line++)
            smp_data[32*line + 8*(injected_sample(index) % LANES) +: 8] = 8'(amplitude(line, index));
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int worst;

    if (!$value$plusargs("phase=%d", phase)) begin
      $display("FAIL latency: no +phase= given");
      $finish;
    end

    // ---------------------------------------------------------------- reset and configuration
    inputs_idle();
    repeat (POWER_CYCLES) @(posedge clk_smp);
    #(INPUT_DELAY_NS);
    rst_smp_n = 1'b0;
    hresetn   = 1'b0;
    repeat (RESET_CYCLES) @(posedge hclk);
    #(INPUT_DELAY_NS);
    rst_smp_n = 1'b1;
    hresetn   = 1'b1;

    bus_write(ADDR_SHOT_PERIOD, SHOT_PERIOD);
    bus_write(ADDR_WIN_DELAY,   WIN_DELAY);
    bus_write(ADDR_PHASE,       phase);
    bus_write(ADDR_CTRL,        1);

    // ---------------------------------------------------------------- A shot of zeros, then the B shot
    wait (measuring);
    repeat (SHOT_PERIOD) @(posedge clk_smp);

    // ---------------------------------------------------------------- verdict
    worst = 0;
    for (int index = 0; index < INJECTIONS; index++) begin
      for (int line = 0; line < LINES; line++) begin
        if (next_found[line] <= index) begin
          error($sformatf("line %0d: the pair sum of bin %0d never changed", line, injected_bin(index)));
        end else begin
          int latency;
          latency = int'(sum_cycle[line][index] - port_cycle[index]);
          $display("phase %0d input lane %0d line %0d bin %4d latency %0d", phase,
                   injected_sample(index) % LANES, line, injected_bin(index), latency);
          if (latency > worst)
            worst = latency;
        end
      end
    end

    if (errors == 0)
      $display("RESULT latency phase %0d worst %0d", phase, worst);
    else
      $display("FAIL latency phase %0d: %0d errors", phase, errors);
    $finish;
  end

endmodule
