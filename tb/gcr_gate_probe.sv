// ============================================================================
// gcr_gate_probe.sv : enable probe bound to every kit clock gate
// ============================================================================
//
// The gate bench judges each clock gate by the enable at its GATE pin. A
// probe is bound into every instance of the kit's clock gate cell, so that
// it finds the gates by their instance names both in the RTL's hierarchy
// (u_gates.u_gate_merge.u_icg) and in a flattened netlist of the same RTL
// (\u_gates.u_gate_merge.u_icg ), where the enable registers lose their
// names. The bench sets the trace flags of gcr_gate_probe_pkg; each probe
// reads them at the rising edge of its own clock pin, where GATE still holds
// the enable that the cell's latch took in the low phase before it.

`timescale 1ns/1ps

package gcr_gate_probe_pkg;

  // Gate kinds, named by the instance path
  typedef enum int {
    GATE_OTHER,   // not judged
    GATE_SMP,     // a top gate on clk_smp: partitions, input bank, merger, estimator, configuration
    GATE_REGS,    // the top's register file gate on hclk
    GATE_LINE     // a line's motion and detector gate inside a partition
  } gate_kind_t;

  // Trace flags, set by the bench
  bit smp_idle;    // idle part of a workload shot on clk_smp
  bit bus_idle;    // the same, with no bus transfer since it began
  bit shot_a;      // inside an A shot of the judged shots

  // Counts and the first failures, read by the bench
  int probes  [4];              // probes bound, by kind
  int checked [4];              // rising edges judged, by kind
  int line_open;                // rising edges with a line gate open
  int failures;
  string failure_text [$];

  function automatic gate_kind_t classify(string path);
    if (has(path, "u_gates") && has(path, "u_gate_regs"))
      return GATE_REGS;
    if (has(path, "u_gates"))
      return GATE_SMP;
    if (has(path, "u_part") && has(path, "u_line"))
      return GATE_LINE;
    return GATE_OTHER;
  endfunction

  function automatic bit has(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void report(string text);
    failures++;
    if (failure_text.size() < 8)
      failure_text.push_back(text);
  endfunction

endpackage

module gcr_gate_probe
  import gcr_gate_probe_pkg::*;
(
  input logic CLK,
  input logic GATE
);

  string      path;
  gate_kind_t kind;

  initial begin
    path = $sformatf("%m");
    kind = classify(path);
    probes[kind]++;
  end

  always @(posedge CLK) begin
    case (kind)
      GATE_SMP: begin
        if (smp_idle) begin
          checked[kind]++;
          if (GATE === 1'b1)
            report($sformatf("%s open in the idle trace", path));
        end
      end
      GATE_REGS: begin
        if (bus_idle) begin
          checked[kind]++;
          if (GATE === 1'b1)
            report($sformatf("%s open in the idle trace", path));
        end
      end
      GATE_LINE: begin
        // The partition's own gate feeds CLK, so these edges come only
        // while the partition runs a window or clears.
        if (GATE === 1'b1)
          line_open++;
        if (shot_a || smp_idle) begin
          checked[kind]++;
          if (GATE === 1'b1 && shot_a)
            report($sformatf("%s open in an A shot", path));
          else if (GATE === 1'b1)
            report($sformatf("%s open in the idle trace", path));
        end
      end
      default: ;
    endcase
  end

endmodule

bind sg13g2_slgcp_1 gcr_gate_probe u_gate_probe (
  .CLK  (CLK),
  .GATE (GATE)
);
