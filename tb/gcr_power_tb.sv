// ============================================================================
// gcr_power_tb.sv : activity window of the testbench for power
// ============================================================================

`timescale 1ns/1ps

module gcr_power_tb;

  gcr_tb bench ();

  // ---------------------------------------------------------------- settings
  // The workload's fourth shot is the B shot of its second pair. Its lists
  // and records have left, and every gate has closed, by cycle 350 of the
  // shot, so the idle window starts at cycle 400.
  string dump_file;
  string window;
  int    idle_shot;
  int    idle_from;

  initial begin
    if (!$value$plusargs("dump=%s", dump_file))
      dump_file = "activity.vcd";
    if (!$value$plusargs("window=%s", window))
      window = "workload";
    if (!$value$plusargs("idle_shot=%d", idle_shot))
      idle_shot = 4;
    if (!$value$plusargs("idle_from=%d", idle_from))
      idle_from = 400;
  end

  // ---------------------------------------------------------------- window
  // The dump ends the simulation, so the file covers the window alone, which
  // is the span that the power analysis averages over.
  realtime started;
  int      triggers;
  bit      records_in_window;
  int      triggers_in_window;
  int      since_trigger;
  int      shot_period;

  task automatic start_dump();
    started = $realtime;
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
  endtask

  task automatic stop_dump();
    $dumpflush;
    $display("POWER WINDOW %s from %0.1f ns to %0.1f ns, triggers %0d, shot period %0d, lists matched %0d, records in window %0d",
             window, started, $realtime, triggers_in_window, shot_period, bench.lists_matched, records_in_window);
    $finish;
  endtask

  // Triggers, the cycles between them and records while the dump runs
  always @(posedge bench.clk_smp) begin
    since_trigger <= bench.las_trigger ? 1 : since_trigger + 1;
    if (bench.las_trigger && since_trigger > 0)
      shot_period <= since_trigger;
    if (started > 0.0 && bench.las_trigger)
      triggers_in_window <= triggers_in_window + 1;
    if (started > 0.0 && bench.det_valid)
      records_in_window <= 1'b1;
  end

  // Sustained workload, from the first trigger to the stop of the sequencer
  task automatic workload_window();
    wait (bench.workload_from_ns > 0.0);
    start_dump();
    wait (bench.workload_to_ns > 0.0);
    stop_dump();
  endtask

  // Between two shots of the workload, after the earlier shot's lists and
  // records, up to the next trigger: the sequencer runs and every gate is
  // closed
  task automatic idle_window();
    triggers = 0;
    while (triggers < idle_shot) begin
      @(posedge bench.clk_smp);
      if (bench.las_trigger)
        triggers++;
    end
    repeat (idle_from)
      @(posedge bench.clk_smp);
    start_dump();
    do
      @(posedge bench.clk_smp);
    while (!bench.las_trigger);
    stop_dump();
  endtask

  initial begin
    started            = 0.0;
    records_in_window  = 1'b0;
    triggers_in_window = 0;
    since_trigger      = 0;
    shot_period        = 0;
    #0.002;
    case (window)
      "workload": workload_window();
      "idle":     idle_window();
      default:    $fatal(1, "unknown power window %s", window);
    endcase
  end

endmodule
