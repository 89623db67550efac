// ============================================================================
// gcr_gate_tb.sv : clock gates closed through the idle trace and A shots
// ============================================================================
//
// Runs the design's bench (gcr_tb) with test=workload and judges the clock
// gates of plan section 7 through the probes of gcr_gate_probe.sv, which
// reads each gate's enable at the kit cell's GATE pin:
// - the top's clk_smp gates (partitions, input bank, merger, estimator,
//   configuration) are closed through the idle part of each judged shot;
// - the register file gate is closed there too, once no bus transfer has
//   come since the idle part began;
// - each line's motion and detector gate is closed through every judged
//   A shot and the idle part of every judged B shot.
// The bench reaches the design only through the probes, which the kit
// cell's bind places, so it runs on the RTL's hierarchy and on a flattened
// netlist of the same RTL alike.

`timescale 1ns/1ps

module gcr_gate_tb;

  import gcr_gate_probe_pkg::*;

  gcr_tb bench ();

  // ---------------------------------------------------------------- settings
  // The idle part of a workload shot starts once its lists, records and
  // estimator events are done, as in the power bench, and ends at the next
  // trigger. The first shot is left out, because the estimator clear that
  // the workload's AZ_LAST write starts may run into it. The workload
  // writes RUN 0 in its seventh shot, so the shots before it carry no
  // configuration traffic.
  localparam int IDLE_FROM  = 400;
  localparam int FIRST_SHOT = 2;
  localparam int LAST_SHOT  = 6;

  // Gates that the design holds (plan, section 7): four partition
  // gates, the input bank, merger, estimator and configuration gates, the
  // register file gate, and two line gates in each of four partitions
  localparam int SMP_GATES  = 8;
  localparam int REGS_GATES = 1;
  localparam int LINE_GATES = 8;

  int  shots;
  int  since_trigger;
  bit  judged_shot;
  bit  judged;

  initial begin
    shots         = 0;
    since_trigger = 0;
    judged_shot   = 1'b0;
    judged        = 1'b0;
    smp_idle      = 1'b0;
    bus_idle      = 1'b0;
    shot_a        = 1'b0;
    failures      = 0;
    line_open     = 0;
  end

  // ---------------------------------------------------------------- clk_smp trace
  // The flags change at the falling edge; the probes read them at rising
  // edges.
  always @(negedge bench.clk_smp) begin
    if (bench.rst_smp_n && bench.las_trigger) begin
      shots++;
      since_trigger = 0;
      judged_shot   = shots >= FIRST_SHOT && shots <= LAST_SHOT;
      shot_a        = judged_shot && !bench.las_code_sel;
    end else begin
      since_trigger++;
    end
    if (shots > LAST_SHOT)
      shot_a = 1'b0;

    if (!smp_idle && judged_shot && shots <= LAST_SHOT && since_trigger >= IDLE_FROM)
      bus_idle = 1'b1;
    smp_idle = judged_shot && shots <= LAST_SHOT && since_trigger >= IDLE_FROM;
    if (!smp_idle)
      bus_idle = 1'b0;

    // Failures that the probes met
    while (failure_text.size() > 0)
      bench.fail(failure_text.pop_front());

    // Every judged shot has been seen once the stop shot starts
    if (shots == LAST_SHOT + 1 && !judged) begin
      judged = 1'b1;
      judge();
    end
  end

  // ---------------------------------------------------------------- hclk trace
  // A transfer opens the register file gate, so the rest of an idle part
  // after one is not judged on hclk.
  always @(negedge bench.hclk) begin
    if (bench.hsel && bench.htrans[1])
      bus_idle = 1'b0;
  end

  // ---------------------------------------------------------------- judgement
  task automatic judge();
    if (probes[GATE_SMP] != SMP_GATES || probes[GATE_REGS] != REGS_GATES
        || probes[GATE_LINE] != LINE_GATES)
      bench.fail($sformatf("gate bench: found %0d clk_smp, %0d hclk and %0d line gates, not %0d, %0d and %0d",
                           probes[GATE_SMP], probes[GATE_REGS], probes[GATE_LINE],
                           SMP_GATES, REGS_GATES, LINE_GATES));
    if (checked[GATE_SMP] == 0 || checked[GATE_REGS] == 0 || checked[GATE_LINE] == 0)
      bench.fail($sformatf("gate bench: only %0d clk_smp, %0d hclk and %0d line gate edges were judged",
                           checked[GATE_SMP], checked[GATE_REGS], checked[GATE_LINE]));
    // The line gates must also be seen open, in the B windows, or the
    // probes would not be reading the enables
    if (line_open == 0)
      bench.fail("gate bench: no line gate was seen open in a B window");
    $display("NOTE gates: %0d clk_smp, %0d hclk and %0d line gate edges judged, line gates open at %0d edges",
             checked[GATE_SMP], checked[GATE_REGS], checked[GATE_LINE], line_open);
  endtask

  final begin
    if (!judged)
      $display("BENCH ERROR gate bench: the run ended after %0d shots, before the gates were judged", shots);
  end

endmodule
