// ============================================================================
// gcr_seq.sv : shot sequencer, window timing and partition gate control
// ============================================================================

module gcr_seq
  import gcr_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,

  // Committed configuration
  input  logic [15:0]          shot_period,
  input  logic [15:0]          win_delay,
  input  logic [8:0]           az_last,

  // Commit decisions for this cycle
  input  logic                 next_run,
  input  logic                 az_change,
  output logic                 pair_end,
  output logic                 frame_end,
  output logic                 stopped,

  // Laser outputs
  output logic                 las_trigger,
  output logic                 las_code_sel,

  // Window control beside the input bank's word
  output logic                 bank_start,
  output logic                 bank_shot_b,
  output logic [PAIR_BITS-1:0] bank_pair,
  output logic [STEP_BITS-1:0] bank_step,
  output logic                 window_word,

  // Partition busy, as the partitions drive it
  input  logic [PARTS-1:0]     sts_busy,
  output logic [PARTS-1:0]     busy,

  // Gate requests
  output logic                 hold,
  output logic [PARTS-1:0]     part_request,
  output logic                 input_request,

  // Estimator control
  output logic                 frame_valid,
  output logic                 sweep_request,
  input  logic                 sweep_start,
  output logic                 retire_request,
  output logic [STEP_BITS-1:0] retire_step,
  output logic [PAIR_BITS-1:0] retire_pair,
  input  logic                 retire_start,

  output logic                 running
);

  // ---------------------------------------------------------------- window events
  // Counted in cycles from the lead, the cycle in which the partition gates
  // are asked to open. The window's first word is at the top's input
  // LEAD cycles after the lead and at the partition pins three cycles later,
  // so the gate opens GATE_LEAD cycles before the partition's seq_start.
  localparam int DIST_DELAY  = 3;
  localparam int LEAD        = GATE_LEAD - DIST_DELAY + 1;
  localparam int WORD_FIRST  = LEAD;
  localparam int WORD_LAST   = LEAD + WINDOW_WORDS - 1;
  localparam int INPUT_FIRST = LEAD - 5;
  localparam int INPUT_LAST  = WORD_LAST + 1;
  localparam int ARM         = WORD_FIRST + 10;
  localparam int RESET_HOLD  = 8;

  logic                 shot_b;
  logic [15:0]          count;
  logic                 shot_end;
  logic                 start_next;
  logic                 restart;
  logic                 lead;

  logic [PAIR_BITS-1:0] pair;
  logic [STEP_BITS-1:0] step;

  logic                 window_active;
  logic [8:0]           window_phase;
  logic                 armed;

  logic [PARTS-1:0]     owned;
  logic [PARTS-1:0]     owned_next;
  logic [PARTS-1:0]     seen;

  logic [3:0]           hold_count;

  // ---------------------------------------------------------------- shot boundaries
  assign shot_end   = running && (count == shot_period - 16'd1);
  assign pair_end   = shot_end && shot_b;
  assign frame_end  = pair_end && (step == az_last);
  assign stopped    = !running;
  assign start_next = (shot_end && !shot_b) || ((pair_end || stopped) && next_run);
  assign restart    = stopped && next_run;

  // ---------------------------------------------------------------- shot counter and laser outputs
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running     <= 1'b0;
      shot_b      <= 1'b0;
      count       <= '0;
      las_trigger <= 1'b0;
    end else begin
      las_trigger <= start_next;
      if (start_next) begin
        running <= 1'b1;
        shot_b  <= shot_end && !shot_b;
        count   <= '0;
      end else if (shot_end) begin
        running <= 1'b0;
      end else if (running) begin
        count <= count + 16'd1;
      end
    end
  end

  assign las_code_sel = shot_b;

  // ---------------------------------------------------------------- pair, step and frame
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pair        <= '0;
      step        <= '0;
      frame_valid <= 1'b0;
    end else begin
      if (pair_end) begin
        pair <= pair + 1'b1;
      end

      if (az_change || frame_end) begin
        step <= '0;
      end else if (pair_end) begin
        step <= step + 1'b1;
      end

      if (az_change || restart) begin
        frame_valid <= 1'b0;
      end else if (frame_end) begin
        frame_valid <= 1'b1;
      end
    end
  end

  // The estimator clears its SRAMs and its offsets after reset, after each
  // change of the azimuth count and whenever the sequencer starts from
  // stopped, so that no entry or offset of an earlier run, or of the frame
  // before a stop, is read as last frame's.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sweep_request <= 1'b1;
    end else if (az_change || restart) begin
      sweep_request <= 1'b1;
    end else if (sweep_start) begin
      sweep_request <= 1'b0;
    end
  end

  // Each pair retires its step in the estimator from the cycle after the
  // B shot's trigger. The previous pair's lists have all been sent by then,
  // even with a one-pair frame, and the pair's own lists come later. The
  // request is held here, on the ungated clock, until the estimator takes
  // it.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      retire_request <= 1'b0;
      retire_step    <= '0;
      retire_pair    <= '0;
    end else if (las_trigger && shot_b) begin
      retire_request <= 1'b1;
      retire_step    <= step;
      retire_pair    <= pair;
    end else if (retire_start) begin
      retire_request <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- window phase
  assign lead = running && (count == win_delay - 16'(LEAD));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      window_active <= 1'b0;
      window_phase  <= '0;
      armed         <= 1'b0;
    end else begin
      if (lead) begin
        window_active <= 1'b1;
        window_phase  <= 9'd1;
      end else if (window_active) begin
        window_phase <= window_phase + 9'd1;
        if (window_phase == 9'(INPUT_LAST)) begin
          window_active <= 1'b0;
        end
      end

      if (lead) begin
        armed <= 1'b0;
      end else if (window_active && window_phase == 9'(ARM)) begin
        armed <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- window flags beside the input bank
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_start  <= 1'b0;
      window_word <= 1'b0;
    end else begin
      bank_start  <= window_active && window_phase == 9'(WORD_FIRST);
      window_word <= window_active
                     && window_phase >= 9'(WORD_FIRST)
                     && window_phase <= 9'(WORD_LAST);
    end
  end

  assign bank_shot_b = shot_b;
  assign bank_pair   = pair;
  assign bank_step   = step;

  // ---------------------------------------------------------------- reset hold
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      hold_count <= '0;
    end else if (hold) begin
      hold_count <= hold_count + 4'd1;
    end
  end

  assign hold = hold_count != 4'(RESET_HOLD);

  // ---------------------------------------------------------------- partition gates
  // A partition owns its gate from the lead until its sts_busy has been
  // seen high and then low after the window started.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy  <= '0;
      owned <= '0;
      seen  <= '0;
    end else begin
      busy  <= sts_busy;
      owned <= owned_next;
      for (int part = 0; part < PARTS; part++) begin
        if (lead) begin
          seen[part] <= 1'b0;
        end else if (armed && busy[part]) begin
          seen[part] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      owned_next[part] = lead || (owned[part] && !(armed && seen[part] && !busy[part]));
    end
  end

  assign part_request  = owned_next | {PARTS{hold}};
  assign input_request = hold
                         || (window_active
                             && window_phase >= 9'(INPUT_FIRST)
                             && window_phase <= 9'(INPUT_LAST));

endmodule
