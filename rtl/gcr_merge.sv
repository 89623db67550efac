// ============================================================================
// gcr_merge.sv : detection merger, list arbiter and det_ output
// ============================================================================

module gcr_merge
  import gcr_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  // Partition links
  input  logic [PARTS-1:0]       lnk_valid,
  input  logic [PARTS*32-1:0]    lnk_data,
  output logic [PARTS-1:0]       lnk_credit,

  // Detection output
  output logic                   det_valid,
  output logic [63:0]            det_data,
  input  logic                   det_ready,

  // Estimator events, one for each list as its last record transfers
  output logic                   event_offer,
  output logic                   event_push,
  output logic [2:0]             event_line,
  output logic [STEP_BITS-1:0]   event_step,
  output logic [PAIR_BITS-1:0]   event_pair,
  output logic                   event_found,
  output logic [9:0]             event_bin,
  input  logic [2:0]             event_free,

  output logic                   busy
);

  localparam int PART_BITS = $clog2(PARTS);

  logic [31:0]          head [PARTS];
  logic [PARTS-1:0]     list_ready;
  logic [PARTS-1:0]     pop;
  logic [PARTS-1:0]     list_take;
  logic [PARTS-1:0]     link_busy;

  logic                 pick_valid;
  logic [PART_BITS-1:0] pick;

  logic                 taking;
  logic                 active;
  logic [PART_BITS-1:0] grant;
  logic                 list_line;
  logic [1:0]           list_count;
  logic [1:0]           list_sent;
  logic [STEP_BITS-1:0] list_step;
  logic [PAIR_BITS-1:0] list_pair;
  logic [9:0]           first_bin;

  logic                 header_select;
  logic                 empty;
  // The header flag and the zero fields of the beats are not read
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0]          beat;
  // verilator lint_on UNUSEDSIGNAL
  logic                 last;
  logic [1:0]           lasts_held;
  logic                 slot_free;
  logic                 in_ready;
  logic                 emit;
  logic [63:0]          record;
  logic [9:0]           record_bin;

  logic                 load_out;
  logic [9:0]           det_bin;
  logic                 skid_valid;
  logic [63:0]          skid_data;
  logic [9:0]           skid_bin;

  // ---------------------------------------------------------------- link receivers
  for (genvar part = 0; part < PARTS; part++) begin : g_link
    gcr_link_rx u_link_rx (
      .clk        (clk),
      .reset_n    (reset_n),
      .lnk_valid  (lnk_valid[part]),
      .lnk_data   (lnk_data[32*part +: 32]),
      .lnk_credit (lnk_credit[part]),
      .head       (head[part]),
      .list_ready (list_ready[part]),
      .list_take  (list_take[part]),
      .pop        (pop[part]),
      .busy       (link_busy[part])
    );
  end

  // ---------------------------------------------------------------- round-robin pick
  // The search starts after the partition served last.
  always_comb begin
    pick_valid = 1'b0;
    pick       = grant;
    for (int offset = 1; offset <= PARTS; offset++) begin
      if (!pick_valid && list_ready[PART_BITS'(grant + PART_BITS'(offset))]) begin
        pick_valid = 1'b1;
        pick       = PART_BITS'(grant + PART_BITS'(offset));
      end
    end
  end

  // A partition is chosen in one cycle and its header taken in the next,
  // so that the FIFO pops follow from registered state alone.
  assign header_select = !taking && !active && pick_valid;

  // ---------------------------------------------------------------- record assembly
  // The list's last record waits until the estimator has a queue entry
  // for it beyond those already claimed by records in the output stage.
  assign beat       = head[grant];
  assign empty      = list_count == 2'd0;
  assign last       = empty || (list_sent == list_count - 2'd1);
  assign lasts_held = 2'(det_valid && det_data[31]) + 2'(skid_valid && skid_data[31]);
  assign slot_free  = event_free > {1'b0, lasts_held};
  assign in_ready   = !skid_valid;
  assign emit       = active && in_ready && (!last || slot_free);

  always_comb begin
    record        = '0;
    record[15:0]  = empty ? 16'd0 : beat[15:0];
    record[25:16] = empty ? 10'd0 : beat[25:16];
    record[27:26] = empty ? 2'd3 : beat[30:29];
    record[30:28] = 3'(grant * LINES_PER_PART) + 3'(list_line);
    record[31]    = last;
    record[40:32] = list_step;
    record[56:41] = list_pair;
    record[63]    = !empty && beat[28];
  end

  assign record_bin = empty                ? 10'd0        :
                      (list_sent == 2'd0)  ? beat[25:16] :
                                             first_bin;

  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      list_take[part] = taking && grant == PART_BITS'(part);
      pop[part]       = list_take[part] || (emit && !empty && grant == PART_BITS'(part));
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      taking     <= 1'b0;
      active     <= 1'b0;
      grant      <= '0;
      list_line  <= 1'b0;
      list_count <= '0;
      list_sent  <= '0;
      list_step  <= '0;
      list_pair  <= '0;
      first_bin  <= '0;
    end else begin
      if (header_select) begin
        taking <= 1'b1;
        grant  <= pick;
      end else if (taking) begin
        taking     <= 1'b0;
        active     <= 1'b1;
        list_line  <= beat[30];
        list_count <= beat[29:28];
        list_sent  <= '0;
        list_step  <= beat[27:19];
        list_pair  <= beat[15:0];
      end else if (emit) begin
        list_sent <= list_sent + 2'd1;
        if (list_sent == 2'd0) begin
          first_bin <= beat[25:16];
        end
        if (last) begin
          active <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------- output stage
  // det_ready reaches only the output register, the skid register behind
  // it and the estimator's queue pointer, so the assembly sees registered
  // state alone.
  assign load_out = !det_valid || det_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      det_valid  <= 1'b0;
      det_data   <= '0;
      det_bin    <= '0;
      skid_valid <= 1'b0;
      skid_data  <= '0;
      skid_bin   <= '0;
    end else if (load_out) begin
      if (skid_valid) begin
        det_valid  <= 1'b1;
        det_data   <= skid_data;
        det_bin    <= skid_bin;
        skid_valid <= 1'b0;
      end else if (emit) begin
        det_valid <= 1'b1;
        det_data  <= record;
        det_bin   <= record_bin;
      end else begin
        det_valid <= 1'b0;
      end
    end else if (emit) begin
      skid_valid <= 1'b1;
      skid_data  <= record;
      skid_bin   <= record_bin;
    end
  end

  // ---------------------------------------------------------------- estimator event
  assign event_offer = det_valid && det_data[31];
  assign event_push  = event_offer && det_ready;
  assign event_line  = det_data[30:28];
  assign event_step  = det_data[40:32];
  assign event_pair  = det_data[56:41];
  assign event_found = det_data[27:26] != 2'd3;
  assign event_bin   = det_bin;

  assign busy = (|link_busy) || taking || active || det_valid || skid_valid;

endmodule
