// ============================================================================
// gcr_gate_tb.sv : unit clock gates closed through the idle trace
// ============================================================================

`timescale 1ns/1ps

module gcr_gate_tb;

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

  int shots;
  int since_trigger;
  bit idle;
  bit bus_quiet;
  int smp_checked;
  int bus_checked;
  bit judged;

  initial begin
    shots         = 0;
    since_trigger = 0;
    idle          = 1'b0;
    bus_quiet     = 1'b0;
    smp_checked   = 0;
    bus_checked   = 0;
    judged        = 1'b0;
  end

  // ---------------------------------------------------------------- clk_smp gates
  // Enables are registered on clk_smp and read at its falling edge.
  always @(negedge bench.clk_smp) begin
    if (bench.rst_smp_n && bench.las_trigger) begin
      shots++;
      since_trigger = 0;
    end else begin
      since_trigger++;
    end

    if (!idle && shots >= FIRST_SHOT && shots <= LAST_SHOT && since_trigger >= IDLE_FROM)
      bus_quiet = 1'b1;
    idle = shots >= FIRST_SHOT && shots <= LAST_SHOT && since_trigger >= IDLE_FROM;

    if (idle) begin
      smp_checked++;
      if (bench.dut.u_gates.part_enable != '0)
        bench.fail($sformatf("partition gates %b open in the idle trace", bench.dut.u_gates.part_enable));
      if (bench.dut.u_gates.input_enable)
        bench.fail("input bank gate open in the idle trace");
      if (bench.dut.u_gates.merge_enable)
        bench.fail("merger gate open in the idle trace");
      if (bench.dut.u_gates.rate_enable)
        bench.fail("estimator gate open in the idle trace");
      if (bench.dut.u_gates.config_enable)
        bench.fail("configuration gate open in the idle trace");
    end

    // Every idle part has been seen once the stop shot starts
    if (shots == LAST_SHOT + 1 && !judged) begin
      judged = 1'b1;
      if (smp_checked == 0 || bus_checked == 0)
        bench.fail($sformatf("gate bench: only %0d clk_smp and %0d hclk idle cycles were checked",
                             smp_checked, bus_checked));
      $display("NOTE gates: %0d clk_smp and %0d hclk idle cycles checked", smp_checked, bus_checked);
    end
  end

  // ---------------------------------------------------------------- register file gate
  // A transfer opens the register file gate, so the rest of an idle part
  // after one is not judged on hclk.
  always @(negedge bench.hclk) begin
    if (bench.hsel && bench.htrans[1])
      bus_quiet = 1'b0;
    if (idle && bus_quiet) begin
      bus_checked++;
      if (bench.dut.u_gates.regs_enable)
        bench.fail("register file gate open in the idle trace");
    end
  end

  final begin
    if (!judged)
      $display("BENCH ERROR gate bench: the run ended after %0d shots, before the idle parts were judged", shots);
  end

endmodule
