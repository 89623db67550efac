// ============================================================================
// gcr_four_state_tb.sv : unknown values at the outputs after reset
// ============================================================================

`timescale 1ns/1ps

module gcr_four_state_tb;
  import gcr_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  POWER_CYCLES   = 3;
  localparam int  RESET_CYCLES   = 8;

  localparam int  SHOT_PERIOD    = 320;
  localparam int  WIN_DELAY      = 16;
  localparam int  THRESHOLD      = 1024;
  localparam int  PHASE          = 2;
  localparam int  AZ_LAST        = 3;
  localparam int  RR_SCALE       = 65536 / (2 * (AZ_LAST + 1));
  localparam int  FRAMES         = 2;
  localparam int  PAIRS          = FRAMES * (AZ_LAST + 1);
  localparam int  DRAIN_CYCLES   = 500;
  localparam int  POLL_CYCLES    = 40;
  localparam int  MOST_PRINTED   = 20;
  localparam real WATCHDOG_NS    = 200_000.0;

  // A point target of this amplitude gives a pair sum of 64 times it
  localparam int  AMPLITUDE      = 40;
  localparam int  PEAK           = 64 * AMPLITUDE;

  // Golay pair, bit i is chip i (0 first in time), 1 for +1
  localparam logic [31:0] CODE_A = 32'hB8B7_47B7;
  localparam logic [31:0] CODE_B = 32'h4748_47B7;

  `include "gcr_top_harness.svh"

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int     unknowns;
  int     smp_edges;
  int     bus_edges;
  int     reads_checked;
  int     records;
  int     records_wrong;
  int     offsets_nonzero;
  bit     smp_checking;
  bit     bus_checking;
  bit     read_phase;

  int     triggers;
  int     pair;
  int     shot_cycle;
  bit     shot_b;
  bit     started;

  int     record_count [LINES][PAIRS];
  logic [15:0] ready_random;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void unknown(string what);
    unknowns++;
    if (unknowns <= MOST_PRINTED)
      $display("UNKNOWN %0.1f ns: %s", $realtime, what);
  endfunction

  function automatic void wrong(string text);
    records_wrong++;
    if (records_wrong <= MOST_PRINTED)
      $display("WRONG %0.1f ns: %s", $realtime, text);
  endfunction

  initial begin
    #(WATCHDOG_NS);
    $display("FAIL four_state_sim: watchdog at %0.1f ns, %0d triggers seen", $realtime, triggers);
    $finish;
  end

  // ==========================================================================
  // Target
  // ==========================================================================

  // Each line has its own target, moving by a few bins from pair to pair,
  // so that the estimator's offsets in the second frame are not zero.
  function automatic int target_bin(int line, int pair_index);
    return 200 + 90 * line + (line - 4) * pair_index;
  endfunction

  function automatic int chip(bit code_b, int index);
    logic positive;
    positive = code_b ? CODE_B[index] : CODE_A[index];
    return positive ? 1 : -1;
  endfunction

  // Sample n of a shot counts from the first sample of the trigger cycle's
  // word, so the window's first sample is 4 WIN_DELAY + PHASE.
  function automatic int sample_value(int line, int number);
    int first;
    first = 4 * WIN_DELAY + PHASE + target_bin(line, pair);
    if (number >= first && number < first + 32)
      return AMPLITUDE * chip(shot_b, number - first);
    return 0;
  endfunction

  // ==========================================================================
  // Sample input
  // ==========================================================================

  // las_trigger seen at an edge marks the cycle before as cycle 0 of a shot.
  always @(posedge clk_smp) begin
    if (smp_checking && las_trigger === 1'b1) begin
      triggers++;
      shot_b     = las_code_sel;
      shot_cycle = 1;
      if (!shot_b && started)
        pair++;
      started = 1'b1;
    end else begin
      shot_cycle++;
    end

    #(INPUT_DELAY_NS);
    for (int line = 0; line < LINES; line++)
      for (int lane = 0; lane < LANES; lane++)
        smp_data[32*line + 8*lane +: 8] = started ? 8'(sample_value(line, 4 * shot_cycle + lane)) : 8'd0;

    ready_random = {ready_random[14:0], ready_random[15] ^ ready_random[13] ^ ready_random[12] ^ ready_random[10]};
    det_ready    = ready_random[1:0] != 2'b00;
  end

  // ==========================================================================
  // Checks on clk_smp
  // ==========================================================================

  always @(posedge clk_smp) begin
    if (smp_checking) begin
      smp_edges++;
      if ($isunknown(det_valid))
        unknown("det_valid");
      if ($isunknown(las_trigger))
        unknown("las_trigger");
      if ($isunknown(las_code_sel))
        unknown("las_code_sel");
      if (det_valid === 1'b1 && $isunknown(det_data))
        unknown($sformatf("det_data %h", det_data));
    end
  end

  for (genvar part = 0; part < PARTS; part++) begin : g_probe
    always @(posedge clk_smp) begin
      if (smp_checking) begin
        if ($isunknown(dut.g_part[part].u_part.rr_offset))
          unknown($sformatf("partition %0d rr_offset %h", part, dut.g_part[part].u_part.rr_offset));
        if (dut.g_part[part].u_part.rr_offset != '0)
          offsets_nonzero++;
        if ($isunknown(dut.g_part[part].u_part.sts_busy))
          unknown($sformatf("partition %0d sts_busy", part));
        if ($isunknown(dut.g_part[part].u_part.sts_drop))
          unknown($sformatf("partition %0d sts_drop", part));
        if ($isunknown(dut.g_part[part].u_part.lnk_valid))
          unknown($sformatf("partition %0d lnk_valid", part));
        if ($isunknown(dut.g_part[part].u_part.lnk_data))
          unknown($sformatf("partition %0d lnk_data %h", part, dut.g_part[part].u_part.lnk_data));
      end
    end
  end

  // ---------------------------------------------------------------- records
  // In the first frame every offset is 0, so each line's list holds the
  // target alone, at its bin with the full pair sum.
  always @(posedge clk_smp) begin
    if (smp_checking && det_valid === 1'b1 && det_ready === 1'b1 && !$isunknown(det_data)) begin
      int line;
      int record_pair;
      records++;
      line        = det_data[30:28];
      record_pair = det_data[56:41];
      if (record_pair >= PAIRS) begin
        wrong($sformatf("record of pair %0d beyond the run", record_pair));
      end else begin
        record_count[line][record_pair]++;
        if (record_pair <= AZ_LAST
            && (det_data[27:26] != 2'd0 || !det_data[31]
                || det_data[25:16] != 10'(target_bin(line, record_pair))
                || det_data[15:0] != 16'(PEAK)
                || det_data[40:32] != 9'(record_pair)))
          wrong($sformatf("line %0d pair %0d record %h, wanted bin %0d with %0d", line, record_pair,
                          det_data, target_bin(line, record_pair), PEAK));
      end
    end
  end

  // ==========================================================================
  // Checks on hclk
  // ==========================================================================

  always @(posedge hclk) begin
    if (bus_checking) begin
      bus_edges++;
      if ($isunknown(hreadyout))
        unknown("hreadyout");
      if ($isunknown(hresp))
        unknown("hresp");
      if (read_phase) begin
        reads_checked++;
        if ($isunknown(hrdata))
          unknown($sformatf("hrdata %h", hrdata));
      end
    end
    read_phase = hsel === 1'b1 && hready === 1'b1 && htrans[1] === 1'b1 && hwrite === 1'b0;
  end

  // ==========================================================================
  // Bus reads
  // ==========================================================================

  task automatic read_every_register();
    for (int address = 0; address <= 'h40; address += 4)
      bus_read(12'(address));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    // ---------------------------------------------------------------- power-up
    // Every register of the design starts unknown. The inputs are driven
    // from the start, with both resets inactive for a few cycles.
    inputs_idle();
    ready_random = 16'hACE1;
    shot_cycle   = 0;
    pair         = 0;

    repeat (POWER_CYCLES) @(posedge clk_smp);

    // ---------------------------------------------------------------- resets
    #(INPUT_DELAY_NS);
    rst_smp_n = 1'b0;
    hresetn   = 1'b0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk_smp);
        #(INPUT_DELAY_NS);
        rst_smp_n = 1'b1;
        @(posedge clk_smp);
        smp_checking = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge hclk);
        #(INPUT_DELAY_NS);
        hresetn = 1'b1;
        @(posedge hclk);
        bus_checking = 1'b1;
      end
    join

    // ---------------------------------------------------------------- configuration
    bus_write(ADDR_SHOT_PERIOD, SHOT_PERIOD);
    bus_write(ADDR_WIN_DELAY,   WIN_DELAY);
    bus_write(ADDR_THRESHOLD,   THRESHOLD);
    bus_write(ADDR_PHASE,       PHASE);
    bus_write(ADDR_AZ_LAST,     AZ_LAST);
    bus_write(ADDR_RR_SCALE,    RR_SCALE);
    read_every_register();
    bus_write(ADDR_CTRL,        1);

    // ---------------------------------------------------------------- frames
    // Status is read throughout, so that every copy taken from clk_smp
    // passes the hrdata check.
    while (triggers < 2 * PAIRS) begin
      bus_read(ADDR_STATUS);
      bus_read(ADDR_PAIR);
      bus_read(ADDR_DROPS);
      bus_read(ADDR_GAPS);
      repeat (POLL_CYCLES) @(posedge hclk);
    end
    repeat (DRAIN_CYCLES) @(posedge clk_smp);
    read_every_register();

    // ---------------------------------------------------------------- verdict
    for (int line = 0; line < LINES; line++)
      for (int pair_index = 0; pair_index < PAIRS; pair_index++)
        if (record_count[line][pair_index] == 0)
          wrong($sformatf("no record for line %0d pair %0d", line, pair_index));
    if (offsets_nonzero == 0)
      wrong("no partition saw a nonzero rr_offset, so the estimator's valid path was not reached");

    $display("Edges checked: %0d clk_smp, %0d hclk; reads checked %0d; records %0d; nonzero offset samples %0d",
             smp_edges, bus_edges, reads_checked, records, offsets_nonzero);
    if (unknowns == 0 && records_wrong == 0)
      $display("PASS four_state_sim: 0 unknown values in %0d clk_smp and %0d hclk edges after reset, %0d pairs, %0d records",
               smp_edges, bus_edges, PAIRS, records);
    else
      $display("FAIL four_state_sim: %0d unknown values, %0d record faults in %0d clk_smp and %0d hclk edges after reset",
               unknowns, records_wrong, smp_edges, bus_edges);
    $finish;
  end

endmodule
