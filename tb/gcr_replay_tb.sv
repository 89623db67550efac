// ============================================================================
// gcr_replay_tb.sv : partition RTL beside a netlist, on replayed steps
// ============================================================================

`timescale 1ns/1ps

module gcr_replay_tb;
  import gcr_pkg::*;

  logic                                  clk_smp = 1'b0;
  logic                                  rst_smp_n = 1'b0;
  logic                                  smp_valid = 1'b0;
  logic [PART_SAMPLE_BITS-1:0]           smp_data = '0;
  logic                                  seq_start = 1'b0;
  logic                                  seq_shot_b = 1'b0;
  logic [PAIR_BITS-1:0]                  seq_pair = '0;
  logic [STEP_BITS-1:0]                  seq_step = '0;
  logic [8*LINES_PER_PART-1:0]           rr_offset = '0;
  logic [15:0]                           cfg_threshold = '0;
  logic [1:0]                            cfg_phase = '0;
  logic [3:0]                            cfg_ghost_win = '0;
  logic                                  lnk_credit = 1'b0;
  logic                                  scan_en = 1'b0;
  logic                                  test_mode = 1'b0;
  logic [3:0]                            scan_in = '0;

  logic [35:0]                           rtl_out;
  logic [35:0]                           net_out;
  logic [3:0]                            rtl_scan_out;
  logic [3:0]                            net_scan_out;
  integer                                mismatches = 0;

  gcr_part rtl (
    .clk_smp, .rst_smp_n, .smp_valid, .smp_data, .seq_start, .seq_shot_b, .seq_pair, .seq_step,
    .rr_offset, .cfg_threshold, .cfg_phase, .cfg_ghost_win,
    .lnk_valid (rtl_out[35]), .lnk_data (rtl_out[34:3]), .lnk_credit,
    .sts_busy (rtl_out[2]), .sts_drop (rtl_out[1]),
    .scan_en, .test_mode, .scan_in, .scan_out (rtl_scan_out)
  );

  gcr_part_netlist net (
    .clk_smp, .rst_smp_n, .smp_valid, .smp_data, .seq_start, .seq_shot_b, .seq_pair, .seq_step,
    .rr_offset, .cfg_threshold, .cfg_phase, .cfg_ghost_win,
    .lnk_valid (net_out[35]), .lnk_data (net_out[34:3]), .lnk_credit,
    .sts_busy (net_out[2]), .sts_drop (net_out[1]),
    .scan_en, .test_mode, .scan_in, .scan_out (net_scan_out)
  );

  assign rtl_out[0] = 1'b0;
  assign net_out[0] = 1'b0;

  // ---------------------------------------------------------------- compare
  function automatic string output_name(input integer bit_index);
    case (bit_index)
      35:      return "lnk_valid";
      2:       return "sts_busy";
      1:       return "sts_drop";
      default: return $sformatf("lnk_data[%0d]", bit_index - 3);
    endcase
  endfunction

  // An unknown RTL bit matches either value
  task automatic compare(input integer step);
    for (int bit_index = 1; bit_index < 36; bit_index++) begin
      if (rtl_out[bit_index] !== 1'bx && rtl_out[bit_index] !== net_out[bit_index]) begin
        if (mismatches < 10) begin
          $display("MISMATCH step %0d: %s RTL %b netlist %b", step, output_name(bit_index),
                   rtl_out[bit_index], net_out[bit_index]);
        end
        mismatches++;
      end
    end
  endtask

  task automatic finish_case(input integer last_step);
    if (mismatches == 0) begin
      $display("REPLAY AGREE after step %0d: 0 mismatched output bits", last_step);
    end else begin
      $display("REPLAY DIFFER after step %0d: %0d mismatched output bits", last_step, mismatches);
    end
    $finish;
  endtask

  `include "replay_steps.svh"

endmodule
