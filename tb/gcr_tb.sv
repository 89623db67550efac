// ============================================================================
// gcr_tb.sv : self-checking top-level testbench of gcr_top
// ============================================================================

`timescale 1ns/1ps

module gcr_tb;
  import gcr_model_pkg::*;

  // ==========================================================================
  // Bench settings
  // ==========================================================================

  // A write must reach the sequencer this many cycles before a pair boundary
  // to commit there, so the bench keeps its writes clear of the margin.
  localparam int COMMIT_MARGIN    = 50;
  localparam int STOPPED_COMMIT   = 40;
  localparam int RATE_LATENCY     = 40;
  localparam int CAPTURE_DELAY    = 3;
  localparam int START_DEADLINE   = 300;
  localparam int WAIT_LIMIT       = 4000;
  localparam int MOST_PRINTED     = 40;
  localparam int HISTORY_KEPT     = 8;
  localparam int RETIRES_KEPT     = 32;
  localparam int MOTION_PAIRS     = 260;
  localparam real HCLK_PERIOD_NS  = 10.0;
  localparam real WATCHDOG_NS     = 4_000_000.0;

  // The output register and its skid register hold at most two records that
  // have not transferred.
  localparam int OUTPUT_STAGE     = 2;
  localparam int RATE_QUEUE       = 4;

  // Range change of the tracked target from one pair to the next, in bins.
  // With RR_SCALE at 8,192 it becomes the next offset in eighths, so the
  // steps give every fraction with q of 0 and of -1.
  localparam int TRACK_STEPS [16] = '{2, -6, 5, -1, 8, -3, 0, -7, 4, -2, 7, -5, 1, -4, 6, 3};
  localparam int TRACK_LOW        = 560;
  localparam int TRACK_HIGH       = 900;

  // First pair of the moving scene, the third frame of 16 steps, whose pair
  // sum is held to the physical value
  localparam int MOVING_FIRST_CHECKED = 32;

  // Threshold pair of the snapshot test. Their bits 6 to 11 differ, and the
  // targets of 1,984, 2,048 and 2,112 tell every mix of them from both.
  localparam int LEVEL_LOW        = 1984;
  localparam int LEVEL_HIGH       = 2048;

  // A sweep of reset starts, in cycles of the reset's own clock side
  localparam int SWEEP_OFFSETS    = 14;

  typedef enum int {SCENE_FIXED, SCENE_DRIFT, SCENE_RANDOM, SCENE_DISTINCT, SCENE_EDGES, SCENE_SLOPE,
                    SCENE_MOVING, SCENE_LEVELS, SCENE_PLATEAU, SCENE_FIRST_BIN, SCENE_RESTART} scene_t;
  typedef enum int {READY_ALWAYS, READY_PROFILE_STALL, READY_HOLD, READY_RANDOM} ready_t;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         clk_smp;
  logic         rst_smp_n;
  logic         smp_valid;
  logic [255:0] smp_data;
  logic         det_valid;
  logic [63:0]  det_data;
  logic         det_ready;
  logic         las_code_sel;
  logic         las_trigger;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         scan_en;
  logic         test_mode;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  gcr_top dut (
    .clk_smp      (clk_smp),
    .rst_smp_n    (rst_smp_n),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .det_valid    (det_valid),
    .det_data     (det_data),
    .det_ready    (det_ready),
    .las_code_sel (las_code_sel),
    .las_trigger  (las_trigger),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // ---------------------------------------------------------------- run
  string  test_name;
  int     errors;
  real    smp_period_ns;
  longint cycle;
  bit     smp_judged;
  bit     bus_judged;
  bit     smp_reset_level;
  int     smp_reset_cycles;
  code_t  code_a;
  code_t  code_b;

  // ---------------------------------------------------------------- configuration model
  settings_t registers;
  settings_t committed;
  settings_t pending_values;
  settings_t inflight_values;
  bit        pending;
  longint    pending_cycle;
  bit        inflight_valid;
  longint    inflight_expiry;
  bit        az_waiting;
  logic [8:0] az_waiting_value;
  logic [15:0] scale_waiting_value;
  bit        loose_boundary;
  bit        stop_allowed;
  int        threshold_other;
  longint    start_deadline;
  bit        start_overdue;

  // ---------------------------------------------------------------- sequencer model
  bit        seq_running;
  bit        resync;
  longint    expected_trigger;
  bit        next_b;
  bit        trigger_previous;
  bit        code_known;
  bit        code_last;
  int        model_pair;
  int        model_step;
  int        last_pair;
  int        last_step;
  bit        frame_valid;
  int        triggers;
  int        boundaries;
  int        pair_serial;

  // ---------------------------------------------------------------- current shot
  bit        shot_active;
  bit        shot_b;
  longint    shot_start;
  settings_t shot_settings;
  settings_t pair_settings;
  int        pair_threshold_other;
  int        shot_pair;
  int        shot_step;
  int        drive_samples  [LINES][WINDOW_SAMPLES];
  int        window_samples [LINES][WINDOW_SAMPLES];
  bit        gap_word       [WINDOW_WORDS];

  // ---------------------------------------------------------------- profiles
  profile_t  stored_profile [LINES];
  bit        stored_valid;
  int        stored_pair;

  // ---------------------------------------------------------------- scenes
  scene_t    scene;
  int        noise_level;
  int        gap_percent;
  bit        edge_gaps;
  bit        outside_random_valid;
  int        base_bin   [LINES][3];
  int        base_amp   [LINES][3];
  int        drift      [LINES];
  int        track_bin  [LINES];
  int        bins_a     [LINES][$];
  int        amps_a     [LINES][$];
  int        bins_b     [LINES][$];
  int        amps_b     [LINES][$];
  int        pulse_sample_a [LINES][$];
  int        pulse_value_a  [LINES][$];
  int        pulse_sample_b [LINES][$];
  int        pulse_value_b  [LINES][$];
  int        moving_first;
  int        restart_bin;
  int        empty_serial;
  int        plateau_count  [LINES];
  int        plateau_bin    [LINES][3];
  int        plateau_value  [LINES][3];

  // ---------------------------------------------------------------- estimator model
  entry_t     rate_entry   [LINES][AZIMUTH_STEPS];
  bit         last_valid   [LINES][AZIMUTH_STEPS];
  int         last_range   [LINES][AZIMUTH_STEPS];
  bit         last_cleared [LINES][AZIMUTH_STEPS];
  bit         dropped_step [LINES][AZIMUTH_STEPS];
  bit         stale_step   [LINES][AZIMUTH_STEPS];
  rate_retire retires      [$];
  longint     clear_start;
  longint     clear_end;
  longint     clear_last;
  int         clear_lists;
  longint     record_cycles [$];
  rate_event offset_history    [LINES][$];
  rate_event unevaluated       [$];
  rate_event capture_base      [LINES];
  rate_event capture_ambiguous [LINES][$];
  bit        capture_in_flight [LINES];
  longint    flag_cycle  [$];
  int        flag_value  [$];
  longint    scale_cycle [$];
  int        scale_value [$];

  // ---------------------------------------------------------------- detections
  ready_t       ready_mode;
  bit           ready_hold;
  int           stall_lead;
  int           stall_length;
  bit           ready_now;
  bit           previous_valid;
  bit           previous_ready;
  logic [63:0]  previous_data;
  expected_list expected [LINES][$];
  logic [63:0]  partial  [LINES][$];
  int           open_line;
  bit           line_seen      [LINES];
  int           line_seen_pair [LINES];
  bit           drops_allowed;
  int           drops_model;
  int           gaps_model;
  int           lists_seen;
  int           records_seen;
  int           lists_matched;
  int           matched_in_pair [int];
  int           offsets_at_top;
  int           offsets_at_bottom;
  int           offsets_nonzero;
  bit           bin_reported [BINS];
  bit           fraction_seen [LINES][8];
  int           same_word_lists;
  int           late_lists;
  int           physical_checks;
  int           plateau_checks;
  detection_list level_old  [LINES];
  detection_list level_new  [LINES];
  int           level_pair  [LINES];
  int           level_outcomes [3];
  int           copy_reads  [2];
  int           drop_followups;
  int           stale_offsets;
  int           cleared_offsets;
  int           first_bin_lists;
  int           stale_events;
  int           open_events;
  int           stale_captures;
  int           stale_entry_checks;
  int           early_scale_events;
  int           window_changes;

  // ---------------------------------------------------------------- figures
  bit     measure_profile;
  int     profile_cycles;
  int     record_latency;
  real    workload_from_ns;
  real    workload_to_ns;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    real given;
    clk_smp = 1'b0;
    smp_period_ns = 7.5;
    if ($value$plusargs("period_ns=%f", given))
      smp_period_ns = given;
    forever begin
      #(smp_period_ns / 2.0);
      clk_smp = ~clk_smp;
    end
  end

  // hclk starts out of phase with clk_smp, so the two never share an edge
  initial begin
    hclk = 1'b0;
    #1.3;
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string text);
    errors++;
    if (errors <= MOST_PRINTED)
      $display("BENCH ERROR %0.1f ns, cycle %0d, test %s: %s", $realtime, cycle, test_name, text);
    if (errors == MOST_PRINTED)
      $display("BENCH ERROR further errors are counted, not printed");
  endfunction

  task automatic finish_bench();
    $display("SUMMARY test %s: %0d lists seen, %0d matched, %0d records, model drops %0d, gaps %0d",
             test_name, lists_seen, lists_matched, records_seen, drops_model, gaps_model);
    $display("SUMMARY estimator events: %0d stale, %0d of open order", stale_events, open_events);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the test did not finish");
    finish_bench();
  end

  // ==========================================================================
  // Model history
  // ==========================================================================

  function automatic void set_flag(bit value);
    if (value != frame_valid) begin
      flag_cycle.push_back(cycle);
      flag_value.push_back(value);
    end
    frame_valid = value;
  endfunction

  function automatic void note_scale(int value);
    if (scale_value.size() == 0 || scale_value[$] != value) begin
      scale_cycle.push_back(cycle);
      scale_value.push_back(value);
    end
  endfunction

  // Values that a history holds at any time from first to last
  function automatic void values_between(input longint times [$], input int values [$], input longint first,
                                         input longint last, output int found [$]);
    int at_first;
    found.delete();
    at_first = values.size() > 0 ? values[0] : 0;
    foreach (times[index])
      if (times[index] <= first)
        at_first = values[index];
    found.push_back(at_first);
    foreach (times[index])
      if (times[index] > first && times[index] <= last)
        found.push_back(values[index]);
  endfunction

  // ==========================================================================
  // Configuration model
  // ==========================================================================

  function automatic void model_bus_write(logic [11:0] address, logic [31:0] data, logic [2:0] size);
    if (!hresetn || size != 3'd2)
      return;
    if (register_write(registers, address, data)) begin
      pending        = 1'b1;
      pending_values = registers;
      pending_cycle  = cycle;
    end
  endfunction

  // After rst_smp_n, a committed change of AZ_LAST and each start of the
  // sequencer from stopped the estimator writes every entry to zero, clears
  // the holding registers' tags and sets every offset to 0. An event that
  // may still wait then may be served after the clear, so it may be stale.
  // A clear asked for while another runs follows it, and one asked for
  // while a following clear still waits to start joins that one.
  function automatic void rate_clear();
    rate_event  cleared;
    rate_retire change;
    bit         follows;
    follows = (cycle < clear_end);
    for (int line = 0; line < LINES; line++) begin
      for (int step = 0; step < AZIMUTH_STEPS; step++) begin
        rate_entry[line][step] = ENTRY_INVALID;
        stale_step[line][step] = 1'b0;
      end
      foreach (offset_history[line][index]) begin
        rate_event seen;
        seen = offset_history[line][index];
        seen.written_retired = 1'b1;
        if (seen.may_current && seen.latest >= cycle) begin
          seen.may_stale = 1'b1;
          seen.evaluated = 1'b0;
        end
      end
      cleared = new();
      cleared.cycle     = cycle;
      cleared.earliest  = cycle;
      cleared.latest    = cycle;
      cleared.line      = line;
      cleared.evaluated = 1'b1;
      cleared.offsets.push_back(0);
      offset_history[line].push_back(cleared);
    end
    change = new();
    change.clear    = 1'b1;
    change.earliest = cycle;
    if (!follows) begin
      clear_start = cycle;
      clear_last  = cycle;
      clear_end   = cycle + 256 + 12;
      clear_lists = 0;
    end else if (cycle >= clear_last) begin
      clear_last = clear_end - 12;
      clear_end  = clear_end + 256 + 12;
    end
    change.latest = follows ? clear_end : cycle + 3;
    note_tag_change(change);
  endfunction

  function automatic void commit_all(settings_t values);
    if (values.az_last != committed.az_last) begin
      model_step = 0;
      set_flag(1'b0);
      rate_clear();
    end
    committed       = values;
    az_waiting      = 1'b0;
    threshold_other = -1;
    note_scale(committed.rr_scale);
    if (committed.run && !seq_running) begin
      start_deadline = cycle + START_DEADLINE;
      start_overdue  = 1'b0;
    end
  endfunction

  // While stopped, a snapshot commits in any cycle
  function automatic void commit_stopped();
    if (pending) begin
      commit_all(pending_values);
      pending = 1'b0;
    end else if (az_waiting) begin
      settings_t values;
      values          = committed;
      values.az_last  = az_waiting_value;
      values.rr_scale = scale_waiting_value;
      commit_all(values);
    end
  endfunction

  function automatic void pair_boundary();
    bit frame_end;
    frame_end       = (model_step == int'(committed.az_last));
    threshold_other = -1;
    if (loose_boundary) begin
      // A snapshot that hresetn met may or may not commit here. The next
      // pair runs with either threshold, or the reset values stop it.
      loose_boundary  = 1'b0;
      stop_allowed    = 1'b1;
      if (inflight_valid)
        threshold_other = int'(inflight_values.threshold);
      else if (pending)
        threshold_other = int'(pending_values.threshold);
    end else if (pending) begin
      if (pending_cycle <= cycle - COMMIT_MARGIN) begin
        logic [8:0]  kept_az_last;
        logic [15:0] kept_scale;
        kept_az_last       = committed.az_last;
        kept_scale         = committed.rr_scale;
        committed          = pending_values;
        committed.az_last  = kept_az_last;
        committed.rr_scale = kept_scale;
        // AZ_LAST and RR_SCALE of every snapshot wait for a frame boundary,
        // even when unchanged, and STATUS bit 2 stays set until then
        az_waiting          = 1'b1;
        az_waiting_value    = pending_values.az_last;
        scale_waiting_value = pending_values.rr_scale;
        pending = 1'b0;
      end else begin
        fail($sformatf("bench schedule: a write %0d cycles before a pair boundary has no defined commit",
                       cycle - pending_cycle));
      end
    end
    last_pair  = model_pair;
    last_step  = model_step;
    model_pair = (model_pair + 1) & 16'hFFFF;
    if (frame_end) begin
      model_step = 0;
      if (az_waiting)
        committed.rr_scale = scale_waiting_value;
      note_scale(committed.rr_scale);
      if (az_waiting && az_waiting_value != committed.az_last) begin
        committed.az_last = az_waiting_value;
        az_waiting = 1'b0;
        set_flag(1'b0);
        rate_clear();
      end else begin
        az_waiting = 1'b0;
        set_flag(1'b1);
      end
    end else begin
      model_step = model_step + 1;
    end
    boundaries++;
  endfunction

  // ==========================================================================
  // Resets seen by the model
  // ==========================================================================

  function automatic void model_smp_reset();
    seq_running      = 1'b0;
    resync           = 1'b0;
    expected_trigger = -1;
    shot_active      = 1'b0;
    stored_valid     = 1'b0;
    code_known       = 1'b0;
    trigger_previous = 1'b0;
    model_pair       = 0;
    model_step       = 0;
    last_pair        = 0;
    last_step        = 0;
    committed        = SETTINGS_RESET;
    az_waiting       = 1'b0;
    start_overdue    = 1'b1;
    inflight_valid   = 1'b0;
    set_flag(1'b0);
    for (int line = 0; line < LINES; line++) begin
      expected[line].delete();
      partial[line].delete();
      offset_history[line].delete();
      capture_ambiguous[line].delete();
      capture_base[line] = null;
      line_seen[line] = 1'b0;
      for (int step = 0; step < AZIMUTH_STEPS; step++) begin
        rate_entry[line][step]   = ENTRY_INVALID;
        last_valid[line][step]   = 1'b0;
        last_cleared[line][step] = 1'b0;
        dropped_step[line][step] = 1'b0;
        stale_step[line][step]   = 1'b0;
      end
    end
    retires.delete();
    record_cycles.delete();
    unevaluated.delete();
    loose_boundary  = 1'b0;
    stop_allowed    = 1'b0;
    threshold_other = -1;
    open_line      = -1;
    previous_valid = 1'b0;
    drops_model    = 0;
    gaps_model     = 0;
  endfunction

  function automatic void model_smp_release();
    smp_judged = 1'b1;
    pending        = 1'b1;
    pending_values = registers;
    pending_cycle  = cycle;
    rate_clear();
  endfunction

  function automatic void model_bus_reset();
    if (pending) begin
      inflight_valid  = 1'b1;
      inflight_values = pending_values;
      inflight_expiry = cycle + 1000000;
    end
    pending   = 1'b0;
    registers = SETTINGS_RESET;
  endfunction

  function automatic void model_bus_release();
    bus_judged     = 1'b1;
    pending        = 1'b1;
    pending_values = registers;
    pending_cycle  = cycle;
    if (inflight_valid)
      inflight_expiry = cycle + 150;
  endfunction

  // ==========================================================================
  // Scenes of targets, as echoes of the shot's code
  // ==========================================================================

  function automatic int wrap_bin(int bin);
    int span;
    span = 900;
    bin = bin - 60;
    bin = bin % span;
    if (bin < 0)
      bin += span;
    return bin + 60;
  endfunction

  function automatic void add_target(int line, bit to_b, int bin, int amplitude);
    if (to_b) begin
      bins_b[line].push_back(bin);
      amps_b[line].push_back(amplitude);
    end else begin
      bins_a[line].push_back(bin);
      amps_a[line].push_back(amplitude);
    end
  endfunction

  function automatic int fold_track(int bin);
    if (bin > TRACK_HIGH)
      return bin - 300;
    if (bin < TRACK_LOW)
      return bin + 300;
    return bin;
  endfunction

  function automatic int edge_track(int serial);
    case (serial)
      1:       return 400;
      2:       return 440;
      3:       return 400;
      4:       return 403;
      5:       return 398;
      6:       return 398;
      default: return 410;
    endcase
  endfunction

  // Targets for both shots of the pair numbered serial within the test
  function automatic void plan_pair(int serial);
    for (int line = 0; line < LINES; line++) begin
      bins_a[line].delete();
      amps_a[line].delete();
      bins_b[line].delete();
      amps_b[line].delete();
      pulse_sample_a[line].delete();
      pulse_value_a[line].delete();
      pulse_sample_b[line].delete();
      pulse_value_b[line].delete();
    end
    if (serial == empty_serial)
      return;
    for (int line = 0; line < LINES; line++) begin
      case (scene)
        SCENE_FIXED: begin
          for (int target = 0; target < 3; target++) begin
            add_target(line, 1'b0, base_bin[line][target], base_amp[line][target]);
            add_target(line, 1'b1, base_bin[line][target], base_amp[line][target]);
          end
        end
        SCENE_DRIFT: begin
          for (int target = 0; target < 3; target++) begin
            add_target(line, 1'b0, wrap_bin(base_bin[line][target] + drift[line] * serial), base_amp[line][target]);
            add_target(line, 1'b1, wrap_bin(base_bin[line][target] + drift[line] * serial), base_amp[line][target]);
          end
        end
        SCENE_RANDOM: begin
          int count;
          int bin;
          int amplitude;
          count = $urandom_range(3, 0);
          for (int target = 0; target < count; target++) begin
            bin       = $urandom_range(BINS - 1, 0);
            amplitude = $urandom_range(70, 18);
            add_target(line, 1'b0, bin, amplitude);
            add_target(line, 1'b1, bin, amplitude);
          end
        end
        SCENE_DISTINCT: begin
          add_target(line, 1'b0, 60 + 50 * (serial % 18) + 3 * line, 60);
          add_target(line, 1'b1, 60 + 50 * (serial % 18) + 3 * line, 60);
          add_target(line, 1'b0, 980 - 23 * (serial % 15) - 5 * line, 40);
          add_target(line, 1'b1, 980 - 23 * (serial % 15) - 5 * line, 40);
        end
        SCENE_EDGES: begin
          if (serial == 0) begin
            // Bins 1,000 to 1,023 over the eight lines
            for (int target = 0; target < 3; target++) begin
              add_target(line, 1'b0, 1000 + 8 * target + line, 70 - 10 * target);
              add_target(line, 1'b1, 1000 + 8 * target + line, 70 - 10 * target);
            end
          end else begin
            int track;
            int edge_bin;
            track = edge_track(serial) + 8 * line;
            add_target(line, 1'b0, track, 90);
            add_target(line, 1'b1, track, 90);
            case (serial)
              // Offset -128 here, so the moved profile reads past bin 1,023
              2:       edge_bin = (line < 4) ? 5 + line : 1023 - (line - 4);
              // Offset +127 here, so the moved profile reads below bin 0
              3:       edge_bin = (line < 4) ? 1020 - line : line - 4;
              default: edge_bin = (line % 2 == 0) ? line / 2 : 1023 - line / 2;
            endcase
            add_target(line, 1'b0, edge_bin, 50);
            add_target(line, 1'b1, edge_bin, 50);
          end
        end
        SCENE_SLOPE: begin
          int amplitude;
          int low_bin;
          // Strongest target on a track that sets the next offset
          track_bin[line] = fold_track(track_bin[line] + TRACK_STEPS[(serial + 3 * line) % 16]);
          amplitude = $urandom_range(100, 80);
          add_target(line, 1'b0, track_bin[line], amplitude);
          add_target(line, 1'b1, track_bin[line], amplitude);
          // Two targets two bins apart, so that one word holds two maxima
          low_bin = 4 * (30 + 10 * line + 3 * (serial % 7)) + serial % 2;
          amplitude = $urandom_range(60, 35);
          add_target(line, 1'b0, low_bin, amplitude);
          add_target(line, 1'b1, low_bin, amplitude);
          amplitude = $urandom_range(60, 35);
          add_target(line, 1'b0, low_bin + 2, amplitude);
          add_target(line, 1'b1, low_bin + 2, amplitude);
        end
        SCENE_MOVING: begin
          int moved;
          moved = 2 * (serial - moving_first);
          add_target(line, 1'b0, base_bin[line][0] + moved, base_amp[line][0]);
          add_target(line, 1'b1, base_bin[line][0] + moved + 1, base_amp[line][0]);
        end
        SCENE_LEVELS: begin
          for (int target = 0; target < 3; target++) begin
            add_target(line, 1'b0, base_bin[line][target], base_amp[line][target]);
            add_target(line, 1'b1, base_bin[line][target], base_amp[line][target]);
          end
        end
        SCENE_PLATEAU: plan_plateaus(line);
        SCENE_RESTART: begin
          add_target(line, 1'b0, restart_bin + 40 * line, 30);
          add_target(line, 1'b1, restart_bin + 40 * line, 30);
        end
        SCENE_FIRST_BIN: begin
          // P of 64 at bin 0 and 128 further on. The B shot's full-scale
          // sample just before the window gives bin -1 a P of 128.
          add_target(line, 1'b0, 0, 1);
          add_target(line, 1'b1, 0, 1);
          add_target(line, 1'b0, 500 + 8 * line, 2);
          add_target(line, 1'b1, 500 + 8 * line, 2);
          add_pulse(line, 1'b1, -1, 127);
        end
        default: ;
      endcase
    end
  endfunction

  // Equal point targets on consecutive bins give a run of equal pair sums
  function automatic void add_run(int line, int first_bin, int count, int amplitude);
    for (int bin = first_bin; bin < first_bin + count; bin++) begin
      add_target(line, 1'b0, bin, amplitude);
      add_target(line, 1'b1, bin, amplitude);
    end
  endfunction

  function automatic void add_pulse(int line, bit to_b, int sample, int value);
    if (to_b) begin
      pulse_sample_b[line].push_back(sample);
      pulse_value_b[line].push_back(value);
    end else begin
      pulse_sample_a[line].push_back(sample);
      pulse_value_a[line].push_back(value);
    end
  endfunction

  // P of exactly 400, 700, 700, 900 and 300 from the first bin on. Targets
  // of 6, 11, 11, 14 and 5 give multiples of 64, and three sample pulses in
  // each shot add 16, -4, -4, 4 and -20 to them and at most 20 elsewhere.
  function automatic void add_shoulder(int line, int first_bin);
    add_target(line, 1'b0, first_bin, 6);
    add_target(line, 1'b1, first_bin, 6);
    add_run(line, first_bin + 1, 2, 11);
    add_target(line, 1'b0, first_bin + 3, 14);
    add_target(line, 1'b1, first_bin + 3, 14);
    add_target(line, 1'b0, first_bin + 4, 5);
    add_target(line, 1'b1, first_bin + 4, 5);
    add_pulse(line, 1'b0, first_bin + 22, -5);
    add_pulse(line, 1'b1, first_bin + 22, 5);
    add_pulse(line, 1'b0, first_bin + 13, -4);
    add_pulse(line, 1'b1, first_bin + 13, -4);
    add_pulse(line, 1'b0, first_bin + 26, 1);
    add_pulse(line, 1'b1, first_bin + 26, -1);
  endfunction

  // Runs of equal bins for each line. set_plateau_scene lists the maxima
  // that they give at a threshold of 250.
  function automatic void plan_plateaus(int line);
    case (line)
      0: begin
        add_shoulder(line, 100);
        add_run(line, 203, 2, 10);
        add_run(line, 299, 8, 8);
      end
      1: begin
        add_run(line, 0, 3, 12);
        add_run(line, 1020, 4, 12);
        add_target(line, 1'b0, 500, 14);
        add_target(line, 1'b1, 500, 14);
        add_run(line, 501, 2, 11);
        add_target(line, 1'b0, 503, 5);
        add_target(line, 1'b1, 503, 5);
      end
      2: begin
        add_run(line, 700, 1, 10);
        add_run(line, 400, 1, 10);
        add_run(line, 600, 1, 10);
        add_run(line, 900, 1, 10);
      end
      3: begin
        add_run(line, 100, 2, 14);
        add_run(line, 205, 2, 12);
        add_run(line, 310, 2, 10);
        add_run(line, 415, 2, 16);
      end
      4: begin
        add_shoulder(line, 6);
        add_run(line, 600, 10, 8);
        add_run(line, 610, 1, 10);
      end
      5: begin
        add_run(line, 300, 4, 10);
        add_run(line, 200, 1, 10);
        add_run(line, 800, 1, 10);
        add_run(line, 900, 1, 10);
      end
      6: begin
        add_run(line, 0, 6, 9);
        add_run(line, 1016, 8, 9);
      end
      default: begin
        add_shoulder(line, 1019);
        add_run(line, 800, 1, 12);
        add_run(line, 801, 2, 6);
        add_run(line, 803, 1, 12);
      end
    endcase
  endfunction

  function automatic void set_plateau_scene();
    int listed_bins   [LINES][3];
    int listed_values [LINES][3];
    int listed_counts [LINES];
    scene  = SCENE_PLATEAU;
    listed_bins   = '{'{103, 203, 299}, '{500, 0, 1020}, '{400, 600, 700}, '{415, 100, 205},
                      '{9, 610, 0}, '{200, 300, 800}, '{0, 1016, 0}, '{1022, 800, 803}};
    listed_values = '{'{900, 640, 512}, '{896, 768, 768}, '{640, 640, 640}, '{1024, 896, 768},
                      '{900, 640, 0}, '{640, 640, 640}, '{576, 576, 0}, '{900, 768, 768}};
    listed_counts = '{3, 3, 3, 3, 2, 3, 2, 3};
    for (int line = 0; line < LINES; line++) begin
      plateau_count[line] = listed_counts[line];
      for (int rank = 0; rank < 3; rank++) begin
        plateau_bin[line][rank]   = listed_bins[line][rank];
        plateau_value[line][rank] = listed_values[line][rank];
      end
    end
  endfunction

  // The model's list against the one written out from the rule
  function automatic void check_plateau(int line, detection_list found);
    detection_list written;
    written = new();
    written.count = plateau_count[line];
    for (int rank = 0; rank < written.count; rank++) begin
      written.bin[rank]   = plateau_bin[line][rank];
      written.value[rank] = plateau_value[line][rank];
    end
    plateau_checks++;
    if (!found.same_as(written))
      fail($sformatf("model: plateaus of line %0d give %s, the rule gives %s", line, found.image(), written.image()));
  endfunction

  // Three targets at 1,984, 2,048 and 2,112, so that every threshold made
  // of the bits of two written ones, other than those two, gives a list of
  // its own
  function automatic void set_levels_scene();
    scene = SCENE_LEVELS;
    for (int line = 0; line < LINES; line++) begin
      base_bin[line][0] = 100 + 40 * line;
      base_bin[line][1] = 420 + 37 * line;
      base_bin[line][2] = 730 + 31 * line;
      base_amp[line][0] = 31;
      base_amp[line][1] = 32;
      base_amp[line][2] = 33;
    end
  endfunction

  function automatic void check_levels(int line, profile_t summed, int first, int second);
    detection_list first_list;
    detection_list second_list;
    detection_list mixed_list;
    int differ;
    int mixed;
    first_list  = find_maxima(summed, first);
    second_list = find_maxima(summed, second);
    differ      = first ^ second;
    level_old[line]  = first_list;
    level_new[line]  = second_list;
    level_pair[line] = shot_pair;
    if (first_list.same_as(second_list))
      fail($sformatf("bench: line %0d gives one list for thresholds %0d and %0d", line, first, second));
    for (int choice = 0; choice < 65536; choice++) begin
      if ((choice & ~differ) != 0)
        continue;
      mixed = (first & ~differ) | choice;
      if (mixed == first || mixed == second)
        continue;
      mixed_list = find_maxima(summed, mixed);
      if (mixed_list.same_as(first_list) || mixed_list.same_as(second_list))
        fail($sformatf("bench: line %0d cannot tell threshold %0d from %0d or %0d", line, mixed, first, second));
    end
  endfunction

  // Whether an event after the partition took the offset moves the line's
  // offset inside the window
  function automatic void window_offset_change(int line, int captured [$], bit unknown);
    longint taken;
    bit moved;
    taken = shot_start + shot_settings.win_delay + CAPTURE_DELAY;
    if (unknown || captured.size() != 1)
      return;
    foreach (offset_history[line][index]) begin
      rate_event seen;
      seen = offset_history[line][index];
      if (seen.cycle <= taken + 2 || seen.cycle + RATE_LATENCY > cycle)
        continue;
      if (!seen.evaluated)
        evaluate_event(seen);
      moved = 1'b1;
      foreach (seen.offsets[offset_index])
        if (seen.offsets[offset_index] == captured[0])
          moved = 1'b0;
      if (moved)
        window_changes++;
    end
  endfunction

  function automatic int clip_sample(int value);
    if (value > 127)
      return 127;
    if (value < -128)
      return -128;
    return value;
  endfunction

  // Window samples of every line for the shot that has just started
  function automatic void build_window();
    int sum;
    int phase;
    phase = int'(shot_settings.phase);
    for (int word = 0; word < WINDOW_WORDS; word++) begin
      gap_word[word] = (gap_percent > 0) && ($urandom_range(99, 0) < gap_percent);
      if (edge_gaps && (word == 0 || word == WINDOW_WORDS - 1) && pair_serial % 2 == 0)
        gap_word[word] = 1'b1;
    end
    for (int line = 0; line < LINES; line++) begin
      for (int sample = 0; sample < WINDOW_SAMPLES; sample++)
        drive_samples[line][sample] = (noise_level > 0) ? $urandom_range(2 * noise_level, 0) - noise_level : 0;
      if (shot_b) begin
        foreach (bins_b[line][index])
          for (int i = 0; i < CODE_LENGTH; i++)
            drive_samples[line][phase + bins_b[line][index] + i] += amps_b[line][index] * code_b[i];
        foreach (pulse_sample_b[line][index])
          drive_samples[line][phase + pulse_sample_b[line][index]] += pulse_value_b[line][index];
      end else begin
        foreach (bins_a[line][index])
          for (int i = 0; i < CODE_LENGTH; i++)
            drive_samples[line][phase + bins_a[line][index] + i] += amps_a[line][index] * code_a[i];
        foreach (pulse_sample_a[line][index])
          drive_samples[line][phase + pulse_sample_a[line][index]] += pulse_value_a[line][index];
      end
      for (int sample = 0; sample < WINDOW_SAMPLES; sample++) begin
        sum = clip_sample(drive_samples[line][sample]);
        drive_samples[line][sample]  = sum;
        window_samples[line][sample] = gap_word[sample / 4] ? 0 : sum;
      end
    end
  endfunction

  // ==========================================================================
  // Sample input
  // ==========================================================================

  function automatic void drive_noise();
    smp_valid = outside_random_valid ? 1'($urandom_range(1, 0)) : 1'b1;
    for (int part = 0; part < 8; part++)
      smp_data[32 * part +: 32] = $urandom();
  endfunction

  function automatic void drive_sample_word();
    longint relative;
    int word;
    relative = cycle - shot_start;
    if (shot_active && relative >= shot_settings.win_delay && relative < shot_settings.win_delay + WINDOW_WORDS) begin
      word = int'(relative) - int'(shot_settings.win_delay);
      if (gap_word[word]) begin
        drive_noise();
        smp_valid = 1'b0;
        if (gaps_model < 65535)
          gaps_model++;
      end else begin
        smp_valid = 1'b1;
        for (int line = 0; line < LINES; line++)
          for (int sample = 0; sample < 4; sample++)
            smp_data[32 * line + 8 * sample +: 8] = 8'(drive_samples[line][4 * word + sample]);
      end
    end else begin
      drive_noise();
    end
  endfunction

  // ==========================================================================
  // Laser outputs and shots
  // ==========================================================================

  function automatic void start_shot(bit is_b);
    shot_active = 1'b1;
    shot_b      = is_b;
    shot_start  = cycle;
    if (!is_b) begin
      pair_settings        = committed;
      pair_threshold_other = threshold_other;
      shot_pair            = model_pair;
      shot_step            = model_step;
      plan_pair(pair_serial);
    end else begin
      rate_retire_step(shot_step, shot_pair);
    end
    shot_settings = pair_settings;
    triggers++;
    build_window();
  endfunction

  function automatic void on_trigger();
    bit code;
    code = las_code_sel;
    stop_allowed = 1'b0;
    if (seq_running) begin
      if (cycle != expected_trigger)
        fail($sformatf("las_trigger %0d cycles after the expected shot start", cycle - expected_trigger));
      if (code != next_b)
        fail($sformatf("las_code_sel is %0d at a shot that must be %s", code, next_b ? "B" : "A"));
      start_shot(next_b);
      return;
    end
    if (!resync) begin
      // The design may take a waiting snapshot sooner than the model does
      if (!committed.run && pending && pending_values.run)
        commit_stopped();
      if (!committed.run && inflight_valid && inflight_values.run) begin
        commit_all(inflight_values);
        inflight_valid = 1'b0;
      end
      if (!committed.run)
        fail("las_trigger while stopped with RUN 0");
      if (code != 1'b0)
        fail("the first shot after a stop or reset is not an A shot");
    end
    // A start from stopped clears the frame-valid flag and the estimator,
    // so that no entry or offset from before the stop is used
    set_flag(1'b0);
    rate_clear();
    resync      = 1'b0;
    seq_running = 1'b1;
    start_shot(code);
  endfunction

  function automatic void watch_laser();
    if (las_trigger) begin
      if (trigger_previous)
        fail("las_trigger high for two cycles");
      else
        on_trigger();
      code_known = 1'b1;
      code_last  = las_code_sel;
    end else begin
      if (seq_running && cycle == expected_trigger && stop_allowed) begin
        // The reset values committed at the loose boundary
        level_outcomes[2]++;
        stop_allowed = 1'b0;
        seq_running  = 1'b0;
        expected_trigger = -1;
        if (pending) begin
          commit_all(pending_values);
          pending = 1'b0;
        end
        inflight_valid = 1'b0;
      end else if (seq_running && cycle == expected_trigger) begin
        fail("no las_trigger at the expected shot start");
        seq_running = 1'b0;
        shot_active = 1'b0;
        resync      = 1'b1;
      end
      if (code_known && las_code_sel != code_last)
        fail("las_code_sel changed without a trigger");
    end
    trigger_previous = las_trigger;
  endfunction

  // ==========================================================================
  // Estimator model
  // ==========================================================================

  function automatic void evaluate_event(rate_event event_seen);
    int     flags   [$];
    int     scales  [$];
    entry_t choices [$];
    values_between(flag_cycle, flag_value, event_seen.earliest, event_seen.latest, flags);
    values_between(scale_cycle, scale_value, event_seen.earliest, event_seen.latest, scales);
    event_seen.old_entries(choices);
    foreach (flags[flag_index])
      foreach (scales[scale_index])
        foreach (choices[entry_index]) begin
          if (event_seen.count == 0 || flags[flag_index] == 0 || scales[scale_index] == 0 || !choices[entry_index].valid)
            event_seen.add_offset(0);
          else
            event_seen.add_offset(rate_offset(event_seen.range_new, choices[entry_index].range, scales[scale_index]));
        end
    event_seen.evaluated = 1'b1;
  endfunction

  function automatic void evaluate_due();
    while (unevaluated.size() > 0 && unevaluated[0].latest < cycle) begin
      evaluate_event(unevaluated[0]);
      void'(unevaluated.pop_front());
    end
  endfunction

  function automatic bit clear_running();
    return cycle < clear_end;
  endfunction

  function automatic void note_tag_change(rate_retire change);
    retires.push_back(change);
    if (retires.size() > RETIRES_KEPT)
      void'(retires.pop_front());
  endfunction

  // A retire in the cycle after each B shot's trigger, or once a clear has
  // ended. An event of the same parity and another pair whose service may
  // still come is stale if it comes after the retire, and then its entry
  // is not written.
  function automatic void rate_retire_step(int step, int pair);
    rate_retire retire;
    int parity;
    parity = step & 1;
    retire = new();
    retire.pair     = pair;
    retire.step     = step;
    retire.earliest = cycle;
    retire.latest   = cycle + 2;
    if (clear_running()) begin
      retire.earliest = (cycle > clear_start + 256) ? cycle : clear_start + 256;
      retire.latest   = clear_end;
    end
    for (int line = 0; line < LINES; line++) begin
      foreach (offset_history[line][index]) begin
        rate_event seen;
        seen = offset_history[line][index];
        if ((seen.step & 1) != parity || seen.pair == pair || !seen.may_current || seen.latest < retire.earliest)
          continue;
        if (!seen.may_stale)
          open_events++;
        seen.may_stale = 1'b1;
        seen.evaluated = 1'b0;
        if (!seen.written_retired)
          rate_entry[line][seen.step] = entry_or_invalid(rate_entry[line][seen.step]);
      end
      retire.held[line]          = rate_entry[line][step];
      retire.stale_written[line] = stale_step[line][step];
      rate_entry[line][step]     = ENTRY_INVALID;
      stale_step[line][step]     = 1'b0;
      foreach (offset_history[line][index])
        if (offset_history[line][index].step == step)
          offset_history[line][index].written_retired = 1'b1;
    end
    note_tag_change(retire);
  endfunction

  // Whether the event finds its own pair's tag, another one or none, at a
  // service from its earliest cycle to now. Retires still to come are
  // applied to it when they happen.
  function automatic void rate_order(rate_event event_seen);
    int         parity;
    rate_retire settled;
    rate_retire possible [$];
    parity = event_seen.step & 1;
    settled = null;
    foreach (retires[index]) begin
      if (!retires[index].touches(parity))
        continue;
      if (retires[index].latest < event_seen.earliest)
        settled = retires[index];
      else if (retires[index].earliest <= cycle)
        possible.push_back(retires[index]);
    end
    possible.push_front(settled);
    foreach (possible[index]) begin
      if (possible[index] != null && !possible[index].clear && possible[index].pair == event_seen.pair) begin
        event_seen.may_current   = 1'b1;
        event_seen.held          = possible[index].held[event_seen.line];
        event_seen.stale_written = possible[index].stale_written[event_seen.line];
      end else begin
        event_seen.may_stale = 1'b1;
        if (possible[index] != null && possible[index].held[event_seen.line].valid)
          event_seen.stale_held_valid = 1'b1;
        if (possible[index] != null && !possible[index].clear && possible[index].step == event_seen.step)
          event_seen.stale_same_step = 1'b1;
      end
    end
  endfunction

  function automatic void rate_write(rate_event event_seen);
    entry_t written;
    written = event_seen.written();
    if (event_seen.may_stale)
      written = entry_or_invalid(written);
    foreach (retires[index]) begin
      rate_retire change;
      change = retires[index];
      if (change.latest < event_seen.earliest || change.earliest > cycle)
        continue;
      if (change.clear) begin
        event_seen.written_retired = 1'b1;
      end else if (change.step == event_seen.step && change.pair != event_seen.pair) begin
        change.held[event_seen.line] = entry_or_invalid(written);
        event_seen.written_retired = 1'b1;
      end
    end
    if (!event_seen.written_retired) begin
      rate_entry[event_seen.line][event_seen.step] = written;
      stale_step[event_seen.line][event_seen.step] = 1'b0;
    end
  endfunction

  function automatic void rate_update(int line, int step, int pair, detection_list seen, longint finished);
    rate_event event_seen;
    entry_t    choices [$];
    event_seen = new();
    event_seen.cycle     = cycle;
    event_seen.line      = line;
    event_seen.pair      = pair;
    event_seen.step      = step;
    event_seen.count     = seen.count;
    event_seen.range_new = (seen.count > 0) ? 8 * seen.bin[0] : 0;
    event_seen.latest    = cycle + RATE_LATENCY;
    if (clear_running())
      event_seen.latest += 256;

    // The last record entered the output stage once the record two before
    // it had left, and not before its list was finished
    event_seen.earliest = finished;
    if (record_cycles.size() >= 3 && record_cycles[record_cycles.size() - 3] > event_seen.earliest)
      event_seen.earliest = record_cycles[record_cycles.size() - 3];

    // Current or stale, and the old entry
    rate_order(event_seen);
    event_seen.old_entries(choices);
    if (!event_seen.may_current)
      stale_events++;
    else if (event_seen.may_stale)
      open_events++;

    // An entry that a stale event after a retire of its own step would have
    // written under a tag of the step, and that the retire of this event's
    // pair read
    if (event_seen.may_current && !event_seen.may_stale && event_seen.stale_written && seen.count > 0 && frame_valid
        && committed.rr_scale != 0)
      stale_entry_checks++;
    if (!event_seen.may_current && event_seen.stale_same_step && seen.count > 0)
      stale_step[line][step] = 1'b1;

    // A step whose list was dropped in the last frame has no valid entry
    if (dropped_step[line][step]) begin
      dropped_step[line][step] = 1'b0;
      drop_followups++;
      foreach (choices[index])
        if (choices[index].valid)
          fail($sformatf("model: line %0d step %0d has a valid entry one frame after its list was dropped", line, step));
      if (last_valid[line][step] && seen.count > 0
          && rate_offset(event_seen.range_new, last_range[line][step], int'(committed.rr_scale)) != 0) begin
        stale_offsets++;
        if (last_cleared[line][step] && frame_valid)
          cleared_offsets++;
      end
    end

    // A scale waiting for the frame boundary that would give another offset
    if (az_waiting && scale_waiting_value != committed.rr_scale && frame_valid && seen.count > 0)
      foreach (choices[index])
        if (choices[index].valid
            && rate_offset(event_seen.range_new, choices[index].range, int'(scale_waiting_value))
               != rate_offset(event_seen.range_new, choices[index].range, int'(committed.rr_scale)))
          early_scale_events++;

    // Entry written by a current event. A clear since its earliest service
    // has written it to zero either way, and a retire of its step since
    // then has read it or not.
    if (event_seen.may_current)
      rate_write(event_seen);
    if (seen.count > 0) begin
      last_valid[line][step]   = 1'b1;
      last_range[line][step]   = event_seen.range_new;
      last_cleared[line][step] = clear_running();
    end
    offset_history[line].push_back(event_seen);
    if (offset_history[line].size() > HISTORY_KEPT)
      void'(offset_history[line].pop_front());
    unevaluated.push_back(event_seen);
  endfunction

  // The estimator takes a list's event when its last record enters the det_
  // output stage. A list that has not begun to transfer is taken already
  // only if all its records fit in that stage.
  function automatic bit list_may_be_taken(int line);
    if (partial[line].size() > 0)
      return 1'b1;
    foreach (expected[line][index]) begin
      if (expected[line][index].unknown)
        return 1'b1;
      foreach (expected[line][index].candidates[candidate])
        if (expected[line][index].candidates[candidate].count <= OUTPUT_STAGE)
          return 1'b1;
    end
    return 1'b0;
  endfunction

  // The partition takes rr_offset with seq_start, three cycles after the
  // window's first word. Events within the estimator's latency of it may
  // arrive on either side.
  function automatic void capture_offsets();
    longint taken;
    taken = shot_start + shot_settings.win_delay + CAPTURE_DELAY;
    for (int line = 0; line < LINES; line++) begin
      capture_base[line] = null;
      capture_ambiguous[line].delete();
      capture_in_flight[line] = list_may_be_taken(line);
      if (expected[line].size() > 0 && !capture_in_flight[line])
        late_lists++;
      foreach (offset_history[line][index]) begin
        if (offset_history[line][index].cycle < taken - RATE_LATENCY - 2)
          capture_base[line] = offset_history[line][index];
        else if (offset_history[line][index].cycle <= taken + 2)
          capture_ambiguous[line].push_back(offset_history[line][index]);
      end
    end
  endfunction

  // A list that may have been taken at the capture may already have moved
  // the offset. With the flag and the scale set, that is unknown.
  function automatic void offsets_for(int line, output int offsets [$], output bit unknown);
    int flags [$];
    offsets.delete();
    unknown = 1'b0;
    values_between(flag_cycle, flag_value, shot_start, cycle, flags);
    if (capture_in_flight[line] && (frame_valid || flags.size() > 1) && committed.rr_scale != 0)
      unknown = 1'b1;

    // An offset taken from a stale event alone, which the holding register
    // of its parity would have moved
    if (capture_base[line] != null && capture_ambiguous[line].size() == 0 && !capture_base[line].may_current
        && capture_base[line].stale_held_valid && capture_base[line].count > 0 && frame_valid
        && committed.rr_scale != 0)
      stale_captures++;

    if (capture_base[line] == null) begin
      offsets.push_back(0);
    end else begin
      if (!capture_base[line].evaluated)
        evaluate_event(capture_base[line]);
      foreach (capture_base[line].offsets[index])
        offsets.push_back(capture_base[line].offsets[index]);
    end
    foreach (capture_ambiguous[line][event_index]) begin
      if (!capture_ambiguous[line][event_index].evaluated)
        evaluate_event(capture_ambiguous[line][event_index]);
      foreach (capture_ambiguous[line][event_index].offsets[index])
        offsets.push_back(capture_ambiguous[line][event_index].offsets[index]);
    end
  endfunction

  // ==========================================================================
  // Window end, profiles and expected lists
  // ==========================================================================

  function automatic void window_end();
    profile_t profile;
    profile_t summed;
    int offsets [$];
    int thresholds [$];
    bit unknown;
    expected_list wanted;
    detection_list found;
    thresholds.push_back(int'(shot_settings.threshold));
    if (pair_threshold_other >= 0 && pair_threshold_other != int'(shot_settings.threshold))
      thresholds.push_back(pair_threshold_other);
    for (int line = 0; line < LINES; line++) begin
      correlate(window_samples[line], int'(shot_settings.phase), shot_b, profile);
      if (!shot_b) begin
        stored_profile[line] = profile;
        continue;
      end
      wanted = new();
      wanted.line       = line;
      wanted.pair       = shot_pair;
      wanted.step       = shot_step;
      wanted.phase      = int'(shot_settings.phase);
      wanted.window_end = cycle;
      offsets_for(line, offsets, unknown);
      if (!stored_valid || stored_pair != shot_pair) begin
        fail($sformatf("bench: no A profile for pair %0d", shot_pair));
        unknown = 1'b1;
      end
      wanted.unknown = unknown;
      if (unknown)
        $display("NOTE cycle %0d: line %0d pair %0d has an offset that no model can know; its list is not compared",
                 cycle, line, shot_pair);
      foreach (offsets[index]) begin
        pair_sum(profile, stored_profile[line], offsets[index], summed);
        foreach (thresholds[threshold_index]) begin
          found = find_maxima(summed, thresholds[threshold_index]);
          wanted.add_candidate(offsets[index], found);
        end
        if (scene == SCENE_PLATEAU && offsets.size() == 1 && !unknown)
          check_plateau(line, found);
        if (scene == SCENE_LEVELS && thresholds.size() == 2)
          check_levels(line, summed, thresholds[0], thresholds[1]);
      end
      if ((scene == SCENE_MOVING && pair_serial - moving_first >= MOVING_FIRST_CHECKED)
          || scene == SCENE_RESTART) begin
        wanted.physical_bin   = bins_b[line][0];
        wanted.physical_value = 64 * amps_b[line][0];
      end
      window_offset_change(line, offsets, unknown);
      if (offsets.size() == 1 && !unknown) begin
        fraction_seen[line][(-offsets[0]) & 7] = 1'b1;
        if (offsets[0] == 127)
          offsets_at_top++;
        if (offsets[0] == -128)
          offsets_at_bottom++;
        if (offsets[0] != 0)
          offsets_nonzero++;
      end
      expected[line].push_back(wanted);
    end
    if (!shot_b) begin
      stored_valid = 1'b1;
      stored_pair  = shot_pair;
    end
  endfunction

  function automatic void shot_progress();
    longint relative;
    if (!shot_active)
      return;
    relative = cycle - shot_start;
    if (shot_b && relative == shot_settings.win_delay + CAPTURE_DELAY + 3)
      capture_offsets();
    if (relative == shot_settings.win_delay + WINDOW_WORDS)
      window_end();
    if (relative == shot_settings.shot_period - 1) begin
      shot_active   = 1'b0;
      if (!shot_b) begin
        expected_trigger = cycle + 1;
        next_b           = 1'b1;
      end else begin
        pair_boundary();
        pair_serial++;
        if (committed.run) begin
          expected_trigger = cycle + 1;
          next_b           = 1'b0;
        end else begin
          seq_running      = 1'b0;
          expected_trigger = -1;
        end
      end
    end
  endfunction

  function automatic void stopped_work();
    if (seq_running)
      return;
    if (pending && cycle >= pending_cycle + STOPPED_COMMIT)
      commit_stopped();
    else if (!pending && az_waiting)
      commit_stopped();
    if (inflight_valid && cycle > inflight_expiry)
      inflight_valid = 1'b0;
    if (committed.run && !start_overdue && cycle > start_deadline) begin
      fail("no shot within 300 cycles of a committed RUN");
      start_overdue = 1'b1;
    end
  endfunction

  // ==========================================================================
  // Detection records
  // ==========================================================================

  function automatic void complete_list(int line);
    detection_list seen;
    logic [63:0] word;
    int pair;
    int step;
    int found_at;
    expected_list wanted;
    seen = new();
    word = partial[line][0];
    pair = record_pair(word);
    step = record_step(word);
    lists_seen++;

    // Fields of the list's records
    if (partial[line].size() == 1 && record_rank(word) == 3) begin
      if (record_value(word) != 0 || record_bin(word) != 0)
        fail($sformatf("empty record of line %0d carries value %0d and bin %0d", line, record_value(word), record_bin(word)));
    end else begin
      if (partial[line].size() > LIST_LENGTH)
        fail($sformatf("list of line %0d has %0d records", line, partial[line].size()));
      foreach (partial[line][index]) begin
        word = partial[line][index];
        if (record_rank(word) != index)
          fail($sformatf("record %0d of a list of line %0d has rank %0d", index, line, record_rank(word)));
        if (record_pair(word) != pair || record_step(word) != step)
          fail($sformatf("list of line %0d mixes pair %0d step %0d with pair %0d step %0d",
                         line, pair, step, record_pair(word), record_step(word)));
        if (index < LIST_LENGTH) begin
          seen.bin[index]   = record_bin(word);
          seen.value[index] = record_value(word);
        end
      end
      seen.count = (partial[line].size() > LIST_LENGTH) ? LIST_LENGTH : partial[line].size();
    end
    partial[line].delete();

    // No event is served during a clear, so the queue of four and the two
    // records of the output stage bound the lists that leave meanwhile
    if (cycle > clear_start + 2 && cycle + 12 < clear_end) begin
      clear_lists++;
      if (clear_lists == RATE_QUEUE + OUTPUT_STAGE + 1)
        fail($sformatf("%0d lists left during an estimator clear, more than its queue and the output stage hold",
                       clear_lists));
    end

    // Line 0 of a partition first for the same pair
    if (line % 2 == 0 && line_seen[line + 1] && line_seen_pair[line + 1] == pair)
      fail($sformatf("line %0d's list of pair %0d left after line %0d's", line, pair, line + 1));
    line_seen[line]      = 1'b1;
    line_seen_pair[line] = pair;

    // Expected list, in pair order within a line
    found_at = -1;
    foreach (expected[line][index])
      if (found_at < 0 && expected[line][index].pair == pair)
        found_at = index;
    if (found_at < 0) begin
      fail($sformatf("list of line %0d for pair %0d step %0d was not expected: %s", line, pair, step, seen.image()));
      rate_update(line, step, pair, seen, 0);
      return;
    end
    for (int index = 0; index < found_at; index++) begin
      if (!drops_allowed)
        fail($sformatf("list of line %0d for pair %0d never arrived", line, expected[line][0].pair));
      drops_model++;
      dropped_step[line][expected[line][0].step] = 1'b1;
      void'(expected[line].pop_front());
    end
    wanted = expected[line].pop_front();

    // Which of the two thresholds the pair after a loose boundary ran with
    if (level_old[line] != null && level_pair[line] == pair) begin
      if (seen.same_as(level_old[line]))
        level_outcomes[0]++;
      else if (seen.same_as(level_new[line]))
        level_outcomes[1]++;
      level_old[line] = null;
    end

    // Pair sum at the moving target against the physical value 64 s
    if (wanted.physical_bin >= 0) begin
      physical_checks++;
      if (seen.count == 0 || seen.bin[0] != wanted.physical_bin || seen.value[0] != wanted.physical_value)
        fail($sformatf("line %0d pair %0d: A and B do not add at the target, list %s, expected rank 0 at %0d:%0d",
                       line, pair, seen.image(), wanted.physical_bin, wanted.physical_value));
    end
    if (step != wanted.step)
      fail($sformatf("list of line %0d pair %0d has step %0d, expected %0d", line, pair, step, wanted.step));
    if (!wanted.accepts(seen)) begin
      string offsets;
      offsets = "";
      foreach (wanted.offsets[index])
        offsets = {offsets, $sformatf(" %0d", wanted.offsets[index])};
      fail($sformatf("line %0d pair %0d step %0d: list %s, expected %s (offsets%s)",
                     line, pair, step, seen.image(), wanted.image(), offsets));
    end else begin
      lists_matched++;
      if (!wanted.unknown) begin
        if (matched_in_pair.exists(pair))
          matched_in_pair[pair]++;
        else
          matched_in_pair[pair] = 1;
        for (int rank = 0; rank < seen.count; rank++)
          bin_reported[seen.bin[rank]] = 1'b1;
        if (seen.shares_word())
          same_word_lists++;
        if (scene == SCENE_FIRST_BIN && seen.count > 0 && seen.bin[seen.count - 1] == 0)
          first_bin_lists++;
        if (measure_profile && matched_in_pair[pair] == LINES) begin
          int first_word;
          int last_word;
          first_word = (34 + wanted.phase) / 4;
          last_word  = (1054 + wanted.phase) / 4;
          profile_cycles = last_word - first_word + 1;
          if (cycle - wanted.window_end + 1 > record_latency)
            record_latency = int'(cycle - wanted.window_end + 1);
        end
      end
    end
    rate_update(line, step, pair, seen, wanted.window_end);
  endfunction

  function automatic void take_record(logic [63:0] word);
    int line;
    records_seen++;
    record_cycles.push_back(cycle);
    if (record_cycles.size() > 4)
      void'(record_cycles.pop_front());
    line = record_line(word);
    if (record_spare(word) != 6'd0)
      fail($sformatf("record bits 62:57 are %0h", record_spare(word)));
    if (record_ghost(word))
      fail("record ghost flag is set");
    if (open_line >= 0 && line != open_line) begin
      fail($sformatf("a record of line %0d inside a list of line %0d", line, open_line));
      partial[open_line].delete();
    end
    partial[line].push_back(word);
    if (record_last(word)) begin
      open_line = -1;
      complete_list(line);
    end else begin
      open_line = line;
      if (record_rank(word) == 3)
        fail($sformatf("empty record of line %0d is not the last of its list", line));
    end
  endfunction

  function automatic void watch_records();
    longint relative;
    relative = cycle - shot_start;
    case (ready_mode)
      READY_ALWAYS:        ready_now = 1'b1;
      READY_HOLD:          ready_now = ready_hold;
      READY_RANDOM:        ready_now = ($urandom_range(3, 0) != 0);
      READY_PROFILE_STALL: ready_now = !(shot_active
                                         && relative >= shot_settings.win_delay + WINDOW_WORDS + stall_lead
                                         && relative < shot_settings.win_delay + WINDOW_WORDS + stall_lead + stall_length);
      default:             ready_now = 1'b1;
    endcase
    det_ready = ready_now;

    if (previous_valid && !previous_ready) begin
      if (!det_valid)
        fail("det_valid fell before its record transferred");
      else if (det_data != previous_data)
        fail($sformatf("det_data changed from %h to %h before the record transferred", previous_data, det_data));
    end
    if (det_valid && ready_now)
      take_record(det_data);
    previous_valid = det_valid;
    previous_ready = ready_now;
    previous_data  = det_data;
  endfunction

  // ==========================================================================
  // One clk_smp cycle, its inputs driven and its outputs judged
  // ==========================================================================

  // A clock that starts at 1 falls at time 0, before the bench is set up
  always @(negedge clk_smp) begin
    if ($realtime > 0.0)
      smp_cycle();
  end

  task automatic smp_cycle();
    cycle++;
    if (!rst_smp_n) begin
      if (smp_reset_level)
        model_smp_reset();
      smp_reset_level = 1'b0;
      smp_reset_cycles++;
      if (smp_judged && smp_reset_cycles > 1) begin
        if (det_valid)
          fail("det_valid high under rst_smp_n");
        if (las_trigger)
          fail("las_trigger high under rst_smp_n");
      end
      drive_noise();
      smp_valid = 1'($urandom_range(1, 0));
      det_ready = 1'($urandom_range(1, 0));
    end else begin
      if (!smp_reset_level) begin
        model_smp_release();
        smp_reset_level = 1'b1;
      end
      smp_reset_cycles = 0;
      if (!smp_judged) begin
        drive_noise();
        det_ready = 1'($urandom_range(1, 0));
      end else begin
        watch_laser();
        drive_sample_word();
        shot_progress();
        watch_records();
        evaluate_due();
        stopped_work();
      end
    end
  endtask

  always @(negedge hclk) begin
    if ($realtime > 0.0 && bus_judged && hresetn) begin
      if (hreadyout !== 1'b1)
        fail("hreadyout is not 1");
      if (hresp !== 1'b0)
        fail("hresp is not OKAY");
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  task automatic bus_idle_phase();
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr  = 12'h000;
    hsize  = 3'd2;
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = 3'd2);
    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize  = size;
    @(negedge hclk);
    bus_idle_phase();
    hwdata = data;
    model_bus_write(address, data, size);
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize  = 3'd2;
    @(negedge hclk);
    bus_idle_phase();
    hwdata = $urandom();
    data   = hrdata;
  endtask

  task automatic bus_expect(input logic [11:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] data;
    bus_read(address, data);
    if (data !== wanted)
      fail($sformatf("%s: read %08h at %03h, expected %08h", what, data, address, wanted));
  endtask

  task automatic wait_bus(int count);
    repeat (count) @(negedge hclk);
  endtask

  task automatic wait_smp(int count);
    repeat (count) @(negedge clk_smp);
  endtask

  // ==========================================================================
  // Waits on the sequencer
  // ==========================================================================

  task automatic wait_shot(bit is_b, int relative);
    int waited;
    waited = 0;
    while (!(shot_active && shot_b == is_b && cycle - shot_start == relative)) begin
      @(negedge clk_smp);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("no %s shot reached cycle %0d", is_b ? "B" : "A", relative));
        return;
      end
    end
  endtask

  task automatic wait_pairs(int count);
    int target;
    int waited;
    target = boundaries + count;
    waited = 0;
    while (boundaries < target) begin
      @(negedge clk_smp);
      waited++;
      if (waited > WAIT_LIMIT * count) begin
        fail($sformatf("%0d pairs did not finish", count));
        return;
      end
    end
  endtask

  task automatic wait_trigger();
    int target;
    int waited;
    target = triggers + 1;
    waited = 0;
    while (triggers < target) begin
      @(negedge clk_smp);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("no shot started");
        return;
      end
    end
  endtask

  task automatic wait_stopped();
    int waited;
    waited = 0;
    while (seq_running || shot_active) begin
      @(negedge clk_smp);
      waited++;
      if (waited > 8 * WAIT_LIMIT) begin
        fail("the sequencer did not stop");
        return;
      end
    end
  endtask

  // Waits for every expected list. One that never arrives is a drop or an error.
  task automatic drain(int quiet_limit = 1500);
    int quiet;
    int seen_before;
    int waiting;
    quiet = 0;
    forever begin
      waiting = 0;
      for (int line = 0; line < LINES; line++)
        waiting += expected[line].size();
      if (waiting == 0 && open_line < 0)
        break;
      seen_before = records_seen;
      @(negedge clk_smp);
      quiet = (records_seen != seen_before) ? 0 : quiet + 1;
      if (quiet >= quiet_limit)
        break;
    end
    for (int line = 0; line < LINES; line++) begin
      while (expected[line].size() > 0) begin
        if (!drops_allowed)
          fail($sformatf("list of line %0d for pair %0d never arrived", line, expected[line][0].pair));
        drops_model++;
        dropped_step[line][expected[line][0].step] = 1'b1;
        void'(expected[line].pop_front());
      end
    end
    if (open_line >= 0) begin
      fail($sformatf("list of line %0d never finished", open_line));
      partial[open_line].delete();
      open_line = -1;
    end
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic configure(int period, int delay, int threshold, int phase, int az_last, int scale);
    bus_write(ADDR_SHOT_PERIOD, period);
    bus_write(ADDR_WIN_DELAY, delay);
    bus_write(ADDR_THRESHOLD, threshold);
    bus_write(ADDR_PHASE, phase);
    bus_write(ADDR_AZ_LAST, az_last);
    bus_write(ADDR_RR_SCALE, scale);
  endtask

  task automatic start_run();
    bus_write(ADDR_CTRL, 32'd1);
    wait_trigger();
  endtask

  // Clears RUN early in an A shot, so that it commits at the end of the pair
  task automatic stop_run();
    if (seq_running) begin
      if (!(shot_active && !shot_b))
        wait_shot(1'b0, 20);
    end
    bus_write(ADDR_CTRL, 32'd0);
    wait_stopped();
  endtask

  task automatic finish_run();
    stop_run();
    drain();
    check_status_quiet();
  endtask

  // Status once the copy has caught up with a stopped sequencer
  task automatic check_status_quiet();
    logic [31:0] data;
    int pair;
    int step;
    wait_bus(80);
    bus_read(ADDR_STATUS, data);
    if (data[0] || data[1] || data[2] || data[3] || data[7:4] != 4'd0 || data[31:9] != 23'd0)
      fail($sformatf("STATUS %08h when stopped and settled", data));
    if (data[8] != frame_valid)
      fail($sformatf("STATUS frame valid is %0d, expected %0d", data[8], frame_valid));
    bus_read(ADDR_PAIR, data);
    pair = int'(data[15:0]);
    step = int'(data[24:16]);
    if (data[31:25] != 7'd0)
      fail($sformatf("PAIR %08h has bits above 24", data));
    if (pair != model_pair && pair != last_pair)
      fail($sformatf("PAIR pair index %0d, expected %0d (next) or %0d (last)", pair, model_pair, last_pair));
    if (step != model_step && step != last_step)
      fail($sformatf("PAIR step %0d, expected %0d (next) or %0d (last)", step, model_step, last_step));
    bus_expect(ADDR_DROPS, drops_model, "DROPS");
    bus_expect(ADDR_GAPS, gaps_model, "GAPS");
  endtask

  task automatic check_status_bits(logic [31:0] mask, logic [31:0] wanted, string what);
    logic [31:0] data;
    bus_read(ADDR_STATUS, data);
    if ((data & mask) != (wanted & mask))
      fail($sformatf("%s: STATUS %08h, expected %08h under mask %08h", what, data, wanted, mask));
  endtask

  // Resets are applied 1 ns after an edge of their own clock and held for
  // at least the given number of that clock's cycles
  task automatic pulse_smp_reset(int cycles);
    realtime began;
    began = $realtime;
    rst_smp_n = 1'b0;
    repeat (cycles) @(posedge clk_smp);
    while ($realtime - began < cycles * smp_period_ns)
      @(posedge clk_smp);
    #1;
    rst_smp_n = 1'b1;
  endtask

  task automatic pulse_bus_reset(int cycles);
    realtime began;
    began = $realtime;
    hresetn = 1'b0;
    model_bus_reset();
    bus_idle_phase();
    repeat (cycles) @(posedge hclk);
    while ($realtime - began < cycles * HCLK_PERIOD_NS)
      @(posedge hclk);
    #1;
    hresetn = 1'b1;
    model_bus_release();
  endtask

  task automatic smp_reset_now(int cycles);
    @(posedge clk_smp);
    #1;
    pulse_smp_reset(cycles);
  endtask

  task automatic bus_reset_now(int cycles);
    @(posedge hclk);
    #1;
    pulse_bus_reset(cycles);
  endtask

  task automatic both_resets_now(int cycles);
    @(posedge hclk);
    #1;
    fork
      pulse_smp_reset(cycles);
      pulse_bus_reset(cycles);
    join
  endtask

  task automatic power_up();
    both_resets_now(8);
    wait_bus(60);
  endtask

  function automatic void set_fixed_scene();
    scene = SCENE_FIXED;
    for (int line = 0; line < LINES; line++) begin
      base_bin[line][0] = 150 + 40 * line;
      base_amp[line][0] = 60;
      base_bin[line][1] = 500 + 13 * line;
      base_amp[line][1] = 45;
      base_bin[line][2] = 820 - 9 * line;
      base_amp[line][2] = 30;
    end
  endfunction

  function automatic void set_drift_scene();
    scene = SCENE_DRIFT;
    for (int line = 0; line < LINES; line++) begin
      for (int target = 0; target < 3; target++) begin
        base_bin[line][target] = 80 + 300 * target + $urandom_range(200, 0);
        base_amp[line][target] = $urandom_range(70, 20);
      end
      drift[line] = int'($urandom_range(4, 0)) - 2;
    end
  endfunction

  function automatic void set_moving_scene();
    scene        = SCENE_MOVING;
    moving_first = pair_serial;
    for (int line = 0; line < LINES; line++) begin
      base_bin[line][0] = 100 + 70 * line;
      base_amp[line][0] = 40 + 4 * line;
    end
  endfunction

  function automatic void set_slope_scene();
    scene = SCENE_SLOPE;
    for (int line = 0; line < LINES; line++)
      track_bin[line] = 600 + 32 * line;
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Sustained workload at the nominal 10 us shot period. profile_cycles is
  // the number of consecutive input cycles that carry one profile's bins,
  // from the window word that completes the code windows of bins 0 to 3 to
  // the word that completes those of bins 1,020 to 1,023. It is taken from
  // the window timing that the design's las_trigger set, and only once every
  // line's list of that B shot has matched the model, which shows that the
  // design took all 1,024 bins from those words at the rate they arrived.
  // record_latency is the cycles from the window's end at smp_data to the
  // last record of its lists.
  task automatic run_workload();
    power_up();
    set_drift_scene();
    noise_level     = 3;
    measure_profile = 1'b1;
    configure(1333, 16, 1024, 2, 1, 2048);
    start_run();
    workload_from_ns = $realtime;
    wait_pairs(3);
    stop_run();
    workload_to_ns = $realtime;
    drain();
    check_status_quiet();
    if (profile_cycles == 0)
      fail("no B shot of the workload matched on every line");
    $display("FIGURE profile_cycles %0d", profile_cycles);
    $display("FIGURE record_latency %0d", record_latency);
    $display("FIGURE workload_from_ns %0d", longint'(workload_from_ns));
    $display("FIGURE workload_to_ns %0d", longint'(workload_to_ns));
  endtask

  // Idle trace with RUN 0, no window and a few bus reads
  task automatic run_idle();
    real idle_from;
    power_up();
    configure(1333, 16, 1024, 0, 511, 128);
    wait_smp(200);
    idle_from = $realtime;
    for (int round = 0; round < 8; round++) begin
      wait_smp(500);
      bus_expect(ADDR_ID, ID_VALUE, "ID");
      check_status_bits(32'h0000_01FF, 32'h0, "idle");
    end
    if (triggers != 0)
      fail("shots were fired in the idle run");
    if (records_seen != 0)
      fail("records left in the idle run");
    $display("FIGURE idle_from_ns %0d", longint'(idle_from));
    $display("FIGURE idle_to_ns %0d", longint'($realtime));
    check_status_quiet();
  endtask

  // Offsets at both limits, edge bins, and bins 1,000 to 1,023
  task automatic run_edges();
    power_up();
    scene       = SCENE_EDGES;
    noise_level = 1;
    configure(400, 100, 1024, 3, 0, 65535);
    start_run();
    wait_pairs(8);
    finish_run();
    if (offsets_at_top == 0)
      fail("no B shot was moved by an offset of +127");
    if (offsets_at_bottom == 0)
      fail("no B shot was moved by an offset of -128");
    for (int bin = 1000; bin < BINS; bin++)
      if (!bin_reported[bin])
        fail($sformatf("bin %0d was never reported", bin));
    if (!bin_reported[0])
      fail("bin 0 was never reported");
    $display("NOTE offsets applied: %0d at +127, %0d at -128, %0d nonzero", offsets_at_top, offsets_at_bottom, offsets_nonzero);

    // Runs of equal bins, without noise and with every offset at 0. The
    // change of AZ_LAST clears the offsets that the run above left.
    set_plateau_scene();
    noise_level = 0;
    configure(400, 16, 250, 3, 1, 0);
    start_run();
    wait_pairs(2);
    finish_run();
    if (plateau_checks < 2 * LINES)
      fail($sformatf("bench: only %0d plateau lists were checked", plateau_checks));

    // A maximum at bin 0 below its neighbour outside the profile, without
    // noise and with every offset at 0. PHASE 2 puts that neighbour's
    // sample inside the window's first word.
    scene       = SCENE_FIRST_BIN;
    noise_level = 0;
    configure(400, 16, 40, 2, 1, 0);
    start_run();
    wait_pairs(2);
    finish_run();
    if (first_bin_lists < 2 * LINES)
      fail($sformatf("bench: only %0d lists held bin 0 beside a larger bin -1", first_bin_lists));
  endtask

  // Short stalls at each profile end, then one long stall with drops
  task automatic run_backpressure();
    int serial_first;
    power_up();
    set_fixed_scene();
    noise_level = 2;

    // Stalls of 40 cycles, busy bits clear before every window
    configure(500, 100, 1024, 1, 511, 128);
    ready_mode   = READY_PROFILE_STALL;
    stall_lead   = 8;
    stall_length = 40;
    start_run();
    for (int shot = 0; shot < 20; shot++) begin
      bit is_b;
      is_b = (shot % 2 == 1);
      if (shot > 0)
        wait_shot(is_b, 100 - 6);
      check_status_bits(32'h0000_00F0, 32'h0, "busy before a window");
      wait_shot(is_b, 250);
      check_status_bits(32'h0000_00F0, 32'h0000_00F0, "busy inside a window");
    end
    stop_run();
    ready_mode = READY_ALWAYS;
    drain();
    check_status_quiet();
    if (drops_model != 0)
      fail("lists were dropped under 40-cycle stalls");

    // Stalls of 700 cycles in long shots, so that the partitions stay busy
    // for more than 512 cycles after a B window starts, with no window
    // after it in that time
    configure(1000, 16, 1024, 1, 511, 128);
    ready_mode   = READY_PROFILE_STALL;
    stall_length = 700;
    start_run();
    for (int round = 0; round < 2; round++) begin
      wait_shot(1'b1, 900);
      check_status_bits(32'h0000_00F0, 32'h0000_00F0, "busy late in a stalled B shot");
    end
    stop_run();
    ready_mode = READY_ALWAYS;
    drain();
    check_status_quiet();

    // A stall of 8,000 cycles
    scene         = SCENE_DISTINCT;
    drops_allowed = 1'b1;
    configure(400, 16, 1024, 0, 511, 128);
    start_run();
    serial_first = pair_serial;
    wait_shot(1'b1, 16 + WINDOW_WORDS + 4);
    ready_mode = READY_HOLD;
    ready_hold = 1'b0;
    wait_smp(8000);
    ready_mode = READY_ALWAYS;
    wait_pairs(2);
    stop_run();
    drain();
    check_status_quiet();
    if (drops_model == 0)
      fail("the long stall dropped no list, so the drop count was not tested");
    $display("NOTE long stall: %0d pairs, %0d lists dropped", pair_serial - serial_first, drops_model);

    // Stalls from a B window's end into the next B window, so that the
    // offsets move after the partition has taken them for that window
    set_slope_scene();
    drops_allowed = 1'b0;
    noise_level   = 2;
    configure(400, 16, 1024, 0, 0, 8192);
    start_run();
    wait_pairs(2);
    for (int round = 0; round < 4; round++) begin
      wait_shot(1'b1, 16 + WINDOW_WORDS);
      ready_mode = READY_HOLD;
      ready_hold = 1'b0;
      wait_shot(1'b1, 16 + CAPTURE_DELAY + 20);
      ready_mode = READY_ALWAYS;
      wait_pairs(1);
    end

    // Stalls over two pairs, so that one pair's lists fill the merger and
    // the next pair's wait in the partitions, released inside the B window
    // of the pair after. The events then move the offsets that this window
    // has already taken.
    for (int round = 0; round < 4; round++) begin
      wait_shot(1'b1, 16 + WINDOW_WORDS);
      ready_mode = READY_HOLD;
      ready_hold = 1'b0;
      wait_pairs(1);
      wait_shot(1'b0, 10);
      check_status_bits(32'h0000_00F0, 32'h0000_00F0, "partitions busy with waiting lists");
      wait_shot(1'b1, 16 + CAPTURE_DELAY + 60 + 50 * round);
      ready_mode = READY_ALWAYS;
      wait_pairs(1);
    end
    stop_run();
    drain();
    check_status_quiet();
    if (late_lists == 0)
      fail("bench: no B window started before the previous lists were sent");
    if (window_changes == 0)
      fail("bench: no estimator event moved an offset inside a B window");
    $display("NOTE %0d offsets moved inside a B window", window_changes);
  endtask

  // Writes of PHASE, THRESHOLD and AZ_LAST away from their commit points
  task automatic run_config();
    int waiting;
    power_up();
    set_fixed_scene();
    noise_level = 2;
    configure(400, 8, 1024, 0, 3, 0);
    start_run();

    // PHASE in pair 0, mid-window of the A shot
    wait_shot(1'b0, 100);
    bus_write(ADDR_PHASE, 2);
    wait_bus(60);
    check_status_bits(32'h0000_0004, 32'h0000_0004, "snapshot waiting mid-pair");
    wait_pairs(1);

    // THRESHOLD in pair 1, mid-window of the B shot
    wait_shot(1'b0, 200);
    check_status_bits(32'h0000_0004, 32'h0000_0004, "AZ_LAST of the snapshot waiting for the frame boundary");
    wait_shot(1'b1, 150);
    bus_write(ADDR_THRESHOLD, 2500);
    wait_pairs(1);

    // AZ_LAST below the current step, in pair 2
    wait_shot(1'b0, 50);
    check_status_bits(32'h0000_0100, 32'h0, "frame valid in the first frame");
    bus_write(ADDR_AZ_LAST, 1);
    wait_pairs(2);

    // Two AZ_LAST writes in pair 4, before the next frame boundary
    wait_shot(1'b0, 50);
    check_status_bits(32'h0000_0100, 32'h0, "frame valid after an AZ_LAST change");
    bus_write(ADDR_AZ_LAST, 2);
    wait_shot(1'b1, 100);
    bus_write(ADDR_AZ_LAST, 3);
    bus_write(ADDR_SHOT_PERIOD, 420);
    bus_write(ADDR_WIN_DELAY, 40);
    wait_pairs(6);

    // Pair 10, after the frame that followed the change
    wait_shot(1'b0, 200);
    check_status_bits(32'h0000_0105, 32'h0000_0101, "running with frame valid, nothing waiting");
    finish_run();

    // A restart keeps the pair index and the step
    start_run();
    wait_pairs(1);
    finish_run();
    if (model_step == 0)
      fail("bench: the restart was expected to resume mid-frame");

    // RR_SCALE written mid-frame, first alone and then with AZ_LAST. Each
    // takes effect only at the frame boundary, and the targets move so that
    // the written scale would give other offsets before it.
    set_drift_scene();
    for (int line = 0; line < LINES; line++)
      drift[line] = (line % 2 == 0) ? 2 : -3;
    configure(400, 16, 1024, 0, 3, 4096);
    start_run();
    wait_pairs(9);
    wait_shot(1'b0, 100);
    bus_write(ADDR_RR_SCALE, 16384);
    wait_pairs(4);
    wait_shot(1'b0, 100);
    bus_write(ADDR_AZ_LAST, 2);
    bus_write(ADDR_RR_SCALE, 65535);

    // The frame's last pair has no targets, and its eight lists of one
    // record each are held until the clear that the AZ_LAST change starts,
    // so that more of them wait than the estimator's queue holds
    wait_pairs(1);
    while (model_step != int'(committed.az_last))
      wait_pairs(1);
    empty_serial = pair_serial;
    wait_shot(1'b1, 16 + WINDOW_WORDS);
    ready_mode = READY_HOLD;
    ready_hold = 1'b0;
    wait_shot(1'b0, 20);
    waiting = 0;
    for (int line = 0; line < LINES; line++)
      waiting += expected[line].size();
    if (waiting <= RATE_QUEUE + OUTPUT_STAGE)
      fail($sformatf("bench: only %0d lists waited for the clear", waiting));
    ready_mode   = READY_ALWAYS;
    empty_serial = -1;
    wait_pairs(6);
    finish_run();
    if (early_scale_events == 0)
      fail("bench: no event before a frame boundary would have moved differently with the written scale");
    $display("NOTE %0d events met a waiting scale that gives another offset", early_scale_events);
  endtask

  // rst_smp_n alone in mid-traffic, and offsets of 0 in the frame after it
  task automatic run_reset_smp();
    logic [31:0] data;
    int nonzero_before;
    power_up();
    set_drift_scene();
    // One target above the first threshold, three above the one written
    // under rst_smp_n, on every line
    for (int line = 0; line < LINES; line++) begin
      drift[line]       = (line % 2 == 0) ? 2 : -2;
      base_amp[line][0] = 60;
      base_amp[line][1] = 40;
      base_amp[line][2] = 25;
    end
    noise_level = 2;
    gap_percent = 2;
    configure(400, 16, 3000, 1, 1, 16384);
    start_run();
    wait_pairs(5);
    if (offsets_nonzero == 0)
      fail("bench: no nonzero offset before the reset");
    bus_read(ADDR_GAPS, data);
    if (data == 32'd0)
      fail("GAPS is 0 before rst_smp_n although gaps were driven");
    gap_percent = 0;
    wait_shot(1'b1, 150);
    fork
      smp_reset_now(10);
    join_none

    // A transfer under rst_smp_n completes normally
    wait_bus(1);
    bus_write(ADDR_THRESHOLD, 1024);
    bus_read(ADDR_STATUS, data);
    if (rst_smp_n !== 1'b0)
      fail("bench: the transfers did not fall under rst_smp_n");
    @(posedge rst_smp_n);
    bus_expect(ADDR_SHOT_PERIOD, 400, "first hclk cycle after rst_smp_n");
    bus_expect(ADDR_THRESHOLD, 1024, "write under rst_smp_n");
    wait_bus(80);
    check_status_bits(32'h0000_0100, 32'h0, "frame valid after rst_smp_n");
    bus_expect(ADDR_DROPS, 0, "DROPS after rst_smp_n");
    bus_expect(ADDR_GAPS, 0, "GAPS after rst_smp_n");
    nonzero_before = offsets_nonzero;
    wait_pairs(2);
    if (offsets_nonzero != nonzero_before)
      fail("bench: the first frame after rst_smp_n expected nonzero offsets");
    wait_pairs(2);
    finish_run();
  endtask

  // hresetn alone in mid-traffic, with a write in its first cycle after
  task automatic run_reset_bus();
    logic [31:0] data;
    power_up();
    set_fixed_scene();
    noise_level = 2;
    configure(400, 16, 1024, 0, 3, 128);
    start_run();
    wait_pairs(2);
    wait_shot(1'b0, 100);
    fork
      bus_reset_now(6);
      begin
        // A write under hresetn is ignored
        wait_bus(2);
        bus_write(ADDR_GHOST_WIN, 7);
      end
    join
    bus_write(ADDR_THRESHOLD, 2000);
    bus_read(ADDR_PAIR, data);
    if (data != 32'd0 && data != {7'd0, 9'(model_step), 16'(model_pair)})
      fail($sformatf("PAIR %08h straight after hresetn, expected 0 or the live copy", data));
    bus_expect(ADDR_THRESHOLD, 2000, "write in the first cycle after hresetn");
    bus_expect(ADDR_CTRL, 0, "CTRL after hresetn");
    bus_expect(ADDR_SHOT_PERIOD, 1333, "SHOT_PERIOD after hresetn");
    bus_expect(ADDR_WIN_DELAY, 16, "WIN_DELAY after hresetn");
    bus_expect(ADDR_PHASE, 0, "PHASE after hresetn");
    bus_expect(ADDR_AZ_LAST, 511, "AZ_LAST after hresetn");
    bus_expect(ADDR_RR_SCALE, 64, "RR_SCALE after hresetn");
    bus_expect(ADDR_GHOST_WIN, 0, "GHOST_WIN after hresetn");
    bus_expect(ADDR_ID, ID_VALUE, "ID after hresetn");

    // The pair in progress completes, then the reset values stop the shots
    wait_stopped();
    drain();
    check_status_quiet();
    configure(400, 16, 1024, 0, 3, 128);
    start_run();
    wait_pairs(2);
    finish_run();
  endtask

  // Resets at their minimum length, from a random start, and in each cycle
  // of a snapshot transfer
  task automatic run_reset_min();
    // Random start with no reset yet, so nothing is judged
    rst_smp_n = 1'b1;
    hresetn   = 1'b1;
    for (int count = 0; count < 40; count++) begin
      @(negedge hclk);
      hsel   = 1'($urandom_range(1, 0));
      haddr  = 12'($urandom_range(15, 0) * 4);
      htrans = 2'($urandom_range(3, 0));
      hwrite = 1'($urandom_range(1, 0));
      hwdata = $urandom();
    end
    bus_idle_phase();

    // Both together
    both_resets_now(4);
    wait_bus(80);
    bus_expect(ADDR_ID, ID_VALUE, "ID after both resets");
    bus_expect(ADDR_CTRL, 0, "CTRL after both resets");
    bus_expect(ADDR_SHOT_PERIOD, 1333, "SHOT_PERIOD after both resets");
    check_status_quiet();
    scene       = SCENE_RANDOM;
    noise_level = 2;
    configure(320, 16, 1024, 0, 511, 128);
    start_run();
    wait_pairs(1);

    // rst_smp_n alone, mid-window
    wait_shot(1'b1, 100);
    smp_reset_now(4);
    bus_expect(ADDR_CTRL, 1, "CTRL after rst_smp_n alone");
    wait_trigger();
    wait_pairs(1);

    // hresetn alone, mid-window
    wait_shot(1'b0, 100);
    bus_reset_now(4);
    bus_expect(ADDR_CTRL, 0, "CTRL after hresetn alone");
    wait_stopped();
    drain();
    check_status_quiet();

    // rst_smp_n in each cycle of a snapshot transfer that sets RUN
    configure(320, 16, 1024, 0, 511, 128);
    wait_bus(60);
    for (int delay = 0; delay < 16; delay++) begin
      bus_write(ADDR_CTRL, 1);
      @(negedge hclk);
      repeat (delay) @(posedge clk_smp);
      #1;
      pulse_smp_reset(4);
      wait_trigger();
      if (shot_active && shot_b)
        fail("the first shot after rst_smp_n is a B shot");
      bus_write(ADDR_CTRL, 0);
      wait_stopped();
      drain();
      wait_bus(60);
    end
    check_status_quiet();

    // hresetn in each cycle of a snapshot transfer that sets RUN
    for (int delay = 0; delay < 12; delay++) begin
      bus_write(ADDR_CTRL, 1);
      @(negedge hclk);
      repeat (delay) @(posedge hclk);
      #1;
      pulse_bus_reset(4);
      wait_smp(200);
      wait_stopped();
      drain();
      configure(320, 16, 1024, 0, 511, 128);
      start_run();
      stop_run();
      drain();
      wait_bus(60);
    end
    check_status_quiet();

    // Both in each cycle of a snapshot transfer
    for (int delay = 0; delay < 12; delay++) begin
      bus_write(ADDR_CTRL, 1);
      @(negedge hclk);
      repeat (delay) @(posedge hclk);
      #1;
      fork
        pulse_smp_reset(4);
        pulse_bus_reset(4);
      join
      wait_smp(200);
      configure(320, 16, 1024, 0, 511, 128);
      start_run();
      stop_run();
      drain();
      wait_bus(60);
    end
    check_status_quiet();

    // A reset of one side around a take by the other
    sweep_bus_reset_at_take();
    sweep_smp_reset_at_copy();
  endtask

  // hresetn from each clk_smp cycle around the clk_smp side's take of a
  // THRESHOLD snapshot written just before a pair boundary. The next pair
  // runs with the old or the new threshold, never a mix of their bits, and
  // the reset values then stop the shots.
  task automatic sweep_bus_reset_at_take();
    int old_value;
    int new_value;
    set_levels_scene();
    noise_level = 0;
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      old_value = (offset % 2 == 0) ? LEVEL_LOW : LEVEL_HIGH;
      new_value = (offset % 2 == 0) ? LEVEL_HIGH : LEVEL_LOW;
      configure(320, 16, old_value, 0, 511, 0);
      start_run();
      wait_shot(1'b1, 320 - 14);
      loose_boundary = 1'b1;
      bus_write(ADDR_THRESHOLD, new_value);
      repeat (offset) @(posedge clk_smp);
      #1;
      pulse_bus_reset(4);
      wait_stopped();
      drain();
    end
    check_status_quiet();
    $display("NOTE hresetn sweep: lists of %0d lines with the old threshold, %0d with the new, %0d stops at once",
             level_outcomes[0], level_outcomes[1], level_outcomes[2]);
    if (level_outcomes[0] == 0 || level_outcomes[1] == 0)
      fail("bench: the hresetn sweep did not give both the old and the new threshold");
  endtask

  // rst_smp_n from each clk_smp cycle of a status copy's handshake, with
  // GAPS and PAIR holding values that a mix of two copies would change
  task automatic sweep_smp_reset_at_copy();
    logic [31:0] gaps_before;
    logic [31:0] pair_before;
    logic [31:0] data;
    scene       = SCENE_RANDOM;
    noise_level = 2;
    gap_percent = 6;
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      configure(320, 16, 1024, 0, 511, 64);
      start_run();
      wait_pairs(1);
      stop_run();
      drain();
      wait_bus(60);
      bus_read(ADDR_GAPS, gaps_before);
      bus_read(ADDR_PAIR, pair_before);
      if (gaps_before == 0 || pair_before == 0)
        fail("bench: GAPS and PAIR must be nonzero before the reset");
      repeat (offset) @(posedge clk_smp);
      #1;
      pulse_smp_reset(4);
      for (int read = 0; read < 6; read++) begin
        bus_read(ADDR_GAPS, data);
        if (data != gaps_before && data != 0)
          fail($sformatf("GAPS %08h after rst_smp_n is neither the copy before, %08h, nor 0", data, gaps_before));
        copy_reads[data == 0]++;
        bus_read(ADDR_PAIR, data);
        if (data != pair_before && data != 0)
          fail($sformatf("PAIR %08h after rst_smp_n is neither the copy before, %08h, nor 0", data, pair_before));
        wait_bus(4);
      end
      check_status_quiet();
    end
    gap_percent = 0;
    $display("NOTE rst_smp_n sweep: GAPS read %0d times as the copy before, %0d times as 0", copy_reads[0], copy_reads[1]);
    if (copy_reads[0] == 0 || copy_reads[1] == 0)
      fail("bench: the reads after rst_smp_n did not see both the copy before and the new one");
  endtask

  // Offsets of 0 in the first frame after reset, and not in the second
  task automatic run_first_frame();
    run_drops();
    run_stale();
    power_up();
    offsets_nonzero = 0;
    set_drift_scene();
    for (int line = 0; line < LINES; line++)
      drift[line] = (line % 2 == 0) ? 2 : -3;
    noise_level = 2;
    configure(400, 16, 1024, 0, 1, 16384);
    start_run();
    wait_pairs(1);
    wait_shot(1'b0, 200);
    check_status_bits(32'h0000_0100, 32'h0, "frame valid in the first frame");
    wait_pairs(1);
    if (offsets_nonzero != 0)
      fail("bench: nonzero offset expected in the first frame");
    wait_shot(1'b0, 200);
    check_status_bits(32'h0000_0100, 32'h0000_0100, "frame valid in the second frame");
    wait_pairs(3);
    finish_run();
    if (offsets_nonzero == 0)
      fail("bench: the second frame applied no nonzero offset");

    // AZ_LAST changes that commit while the lists of the B window before
    // them leave, so that their events meet the clear. Each round has a pair
    // that sets the flag, one with moving offsets that ends in the change,
    // and the two pairs of the frame after it, whose offsets must be 0.
    // WIN_DELAY moves the lists across the pair boundary one cycle a round.
    set_slope_scene();
    configure(400, 100, 1024, 0, 0, 8192);
    start_run();
    for (int round = 0; round < 6; round++) begin
      wait_pairs(1);
      wait_shot(1'b0, 50);
      bus_write(ADDR_AZ_LAST, 1);
      wait_pairs(2);
      wait_shot(1'b0, 50);
      bus_write(ADDR_AZ_LAST, 0);
      bus_write(ADDR_WIN_DELAY, 99 - round);
      wait_pairs(1);
    end
    finish_run();
    run_cleared_drop();
  endtask

  // A list dropped in the first frame after an AZ_LAST change, at the step
  // whose events of the old frame waited for the change's clear. The last
  // pair of a frame of three steps holds its lists until the clear has
  // started, so that their events are written after it, if at all. In the
  // first frame of four steps, det_ready is held low from the first pair's
  // B window, so that the third pair's lists are dropped. The next frame's
  // event at that step then finds an invalid entry and the flag set, and
  // gives an offset of 0, where the old frame's range would give another.
  task automatic run_cleared_drop();
    power_up();
    set_drift_scene();
    for (int line = 0; line < LINES; line++)
      drift[line] = (line % 2 == 0) ? 3 : -2;
    noise_level   = 2;
    drops_allowed = 1'b1;
    configure(400, 16, 1024, 0, 2, 8192);
    start_run();
    wait_pairs(4);
    while (model_step != 2)
      wait_pairs(1);

    // Last pair of the old frame
    wait_shot(1'b0, 50);
    bus_write(ADDR_AZ_LAST, 3);
    wait_shot(1'b1, 16 + WINDOW_WORDS);
    ready_mode = READY_HOLD;
    ready_hold = 1'b0;
    wait_shot(1'b0, 20);
    if (!clear_running())
      fail("bench: the estimator clear was not running when the held lists were released");
    ready_mode = READY_ALWAYS;

    // First frame after the change, its step 2 dropped
    wait_shot(1'b1, 16 + WINDOW_WORDS);
    ready_mode = READY_HOLD;
    ready_hold = 1'b0;
    wait_pairs(2);
    wait_shot(1'b1, 16 + WINDOW_WORDS + 60);
    ready_mode = READY_ALWAYS;

    // Second frame, to the B window after its step 2
    wait_pairs(5);
    finish_run();
    drops_allowed = 1'b0;
    if (cleared_offsets == 0)
      fail("bench: no step dropped after a clear had a range from before it that would move its offset");
    $display("NOTE cleared drops: %0d steps dropped after a clear were followed with a range from before it",
             cleared_offsets);
  endtask

  // Stale events. det_ready is held low from a B window over three pairs,
  // so that the first pair's lists fill the merger, the second pair's wait
  // in the partitions and the third pair's are dropped.
  //
  // In a frame of four steps det_ready rises just after the fourth pair's
  // retire, so that the first two pairs' events are stale. The second
  // pair's events are then the last of their lines before the fourth
  // pair's B window, which must take offsets of 0, while the holding
  // registers of their parity hold valid entries. WIN_DELAY leaves the
  // lists time to leave before that window.
  //
  // In frames of one pair det_ready rises after the drop, before the next
  // retire of the same step. The stale events must leave that step's entry
  // invalid, so the next pair's events give offsets of 0.
  task automatic run_stale();
    power_up();
    set_drift_scene();
    for (int line = 0; line < LINES; line++) begin
      drift[line]       = (line % 2 == 0) ? 3 : -2;
      base_amp[line][0] = 60;
      base_amp[line][1] = 50;
      base_amp[line][2] = 40;
    end
    noise_level   = 2;
    drops_allowed = 1'b1;
    configure(600, 250, 1024, 0, 3, 8192);
    start_run();
    wait_pairs(6);
    wait_shot(1'b1, 200);
    ready_mode = READY_HOLD;
    ready_hold = 1'b0;
    wait_pairs(3);
    wait_shot(1'b1, 6);
    ready_mode = READY_ALWAYS;
    wait_pairs(3);
    finish_run();
    if (stale_captures == 0)
      fail("bench: no B window took its offsets from stale events alone");

    // Frames of one pair
    configure(600, 250, 1024, 0, 0, 32768);
    start_run();
    wait_pairs(3);
    wait_shot(1'b1, 200);
    ready_mode = READY_HOLD;
    ready_hold = 1'b0;
    wait_pairs(2);
    wait_shot(1'b1, 250 + WINDOW_WORDS + 60);
    ready_mode = READY_ALWAYS;
    wait_pairs(3);
    finish_run();
    drops_allowed = 1'b0;
    if (stale_entry_checks == 0)
      fail("bench: no retire read an entry that only stale events of its step had reached");
    $display("NOTE stale events: %0d in all, %0d lines took their offset from one, %0d events followed one",
             stale_events, stale_captures, stale_entry_checks);
  endtask

  // Lists dropped in the first frame after power-up and in the third frame.
  // det_ready is held low over two pairs, so that the first pair's lists
  // fill the merger, the second pair's wait in the partitions and the
  // third pair's are dropped. In the next frame that step's entry is
  // invalid, so its event gives an offset of 0, where the SRAM's power-up
  // contents or the range of two frames before would give another.
  task automatic run_drops();
    power_up();
    set_drift_scene();
    for (int line = 0; line < LINES; line++)
      drift[line] = (line % 2 == 0) ? 3 : -2;
    noise_level   = 2;
    drops_allowed = 1'b1;
    configure(400, 16, 1024, 0, 3, 8192);
    ready_mode = READY_HOLD;
    ready_hold = 1'b0;
    start_run();
    wait_pairs(2);
    wait_shot(1'b1, 16 + WINDOW_WORDS + 60);
    ready_mode = READY_ALWAYS;
    wait_pairs(7);
    wait_shot(1'b1, 16);
    ready_mode = READY_HOLD;
    ready_hold = 1'b0;
    wait_pairs(2);
    wait_shot(1'b1, 16 + WINDOW_WORDS + 60);
    ready_mode = READY_ALWAYS;
    wait_pairs(6);
    finish_run();
    drops_allowed = 1'b0;
    if (drops_model == 0)
      fail("bench: the stalls dropped no list");
    if (drop_followups == 0)
      fail("bench: no step dropped in one frame came round in the next");
    if (stale_offsets == 0)
      fail("bench: no dropped step had a range of two frames before that would move its offset");
    $display("NOTE drops: %0d lists dropped, %0d steps followed in the next frame, %0d with an older range",
             drops_model, drop_followups, stale_offsets);
  endtask

  // Every offset fraction on every line, with two maxima in one word, over
  // enough pairs that the pair index passes 256
  task automatic run_motion();
    power_up();
    set_slope_scene();
    noise_level = 2;
    configure(400, 16, 1024, 1, 0, 8192);
    start_run();
    wait_pairs(MOTION_PAIRS);
    finish_run();
    for (int line = 0; line < LINES; line++)
      for (int fraction = 0; fraction < 8; fraction++)
        if (!fraction_seen[line][fraction])
          fail($sformatf("bench: line %0d never applied an offset with fraction %0d", line, fraction));
    if (same_word_lists < MOTION_PAIRS)
      fail($sformatf("bench: only %0d lists held two maxima of one word", same_word_lists));
    if (model_pair <= 256)
      fail($sformatf("bench: the pair index reached only %0d", model_pair));
    $display("NOTE motion: %0d pairs, %0d lists with two maxima of one word", pair_serial, same_word_lists);

    // 16 steps with the scale of 65,536 / 32, and a target that moves one
    // bin every shot period. From the third frame the offset is 8, so the
    // pair sums at the B shot's bin to 64 s, judged without the model.
    set_moving_scene();
    noise_level = 0;
    configure(320, 16, 1024, 1, 15, 2048);
    start_run();
    wait_pairs(3 * 16);
    finish_run();
    if (physical_checks < 16 * LINES)
      fail($sformatf("bench: only %0d lists were held to the physical pair sum", physical_checks));
    run_restart();
  endtask

  // A stop and a restart in a static scene that moved meanwhile. Frames of
  // 16 steps with the scale of 65,536 / 32; each line's target, of sample
  // amplitude 30, lies on the same bin in the A and the B shot, 300 + 40l
  // over 44 pairs, then 450 + 40l once the sequencer has stood for 2,000
  // cycles. Every list, in the first frame after the restart too, must hold
  // the target at the physical pair sum 64 s of 1,920, judged without the
  // model: an offset from an entry or a held offset of before the stop
  // would move the A profile and lose it.
  task automatic run_restart();
    int checks_before;
    power_up();
    scene       = SCENE_RESTART;
    restart_bin = 300;
    noise_level = 0;
    checks_before = physical_checks;
    configure(320, 8, 1440, 0, 15, 2048);
    start_run();
    wait_pairs(44);
    stop_run();
    drain();
    wait_smp(2000);
    restart_bin = 450;
    start_run();
    wait_pairs(40);
    finish_run();
    if (physical_checks - checks_before < (44 + 40) * LINES)
      fail($sformatf("bench: only %0d lists of the restart run were held to the physical pair sum",
                     physical_checks - checks_before));
    $display("NOTE restart: %0d lists held to the physical pair sum of 1,920 across a stop and restart",
             physical_checks - checks_before);
  endtask

  // Register file reset values, masks, ignored writes and pipelining
  task automatic run_ahb();
    logic [31:0] data;
    logic [11:0] unmapped [7];
    logic [11:0] writable [8];
    logic [31:0] masks    [8];
    bit seen_busy;
    bit mapped;
    unmapped = '{12'h024, 12'h028, 12'h02C, 12'h040, 12'h100, 12'h7FC, 12'hFFC};
    writable = '{ADDR_CTRL, ADDR_SHOT_PERIOD, ADDR_WIN_DELAY, ADDR_THRESHOLD, ADDR_PHASE, ADDR_AZ_LAST,
                 ADDR_RR_SCALE, ADDR_GHOST_WIN};
    masks    = '{32'h1, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'h3, 32'h1FF, 32'hFFFF, 32'hF};
    power_up();
    wait_bus(80);

    // Reset values and ID
    bus_expect(ADDR_ID, ID_VALUE, "ID");
    foreach (writable[index])
      bus_expect(writable[index], register_value(SETTINGS_RESET, writable[index], mapped), "reset value");
    check_status_quiet();
    foreach (unmapped[index])
      bus_expect(unmapped[index], 32'd0, "unmapped read");

    // Field masks, with RUN kept at 0
    for (int index = 1; index < 8; index++) begin
      bus_write(writable[index], 32'hFFFF_FFFF);
      bus_expect(writable[index], masks[index], "all-ones write");
    end
    bus_write(ADDR_CTRL, 32'hFFFF_FFFE);
    bus_expect(ADDR_CTRL, 32'd0, "CTRL upper bits");
    configure(400, 16, 1024, 0, 3, 128);
    bus_write(ADDR_GHOST_WIN, 5);

    // Read-only and unmapped writes are ignored and do not alias
    bus_write(ADDR_ID, 32'd0);
    bus_write(ADDR_STATUS, 32'hFFFF_FFFF);
    bus_write(ADDR_PAIR, 32'hFFFF_FFFF);
    bus_write(ADDR_DROPS, 32'hFFFF_FFFF);
    bus_write(ADDR_GAPS, 32'hFFFF_FFFF);
    foreach (unmapped[index])
      bus_write(unmapped[index], 32'hFFFF_FFFF);
    bus_expect(ADDR_ID, ID_VALUE, "ID after a write");
    foreach (writable[index])
      bus_expect(writable[index], register_value(registers, writable[index], mapped), "after ignored writes");
    foreach (unmapped[index])
      bus_expect(unmapped[index], 32'd0, "unmapped after a write");
    wait_bus(80);
    bus_expect(ADDR_DROPS, 0, "DROPS after a write");
    bus_expect(ADDR_GAPS, 0, "GAPS after a write");
    bus_expect(ADDR_PAIR, 0, "PAIR after a write");

    // Byte and halfword writes are ignored
    bus_write(ADDR_THRESHOLD, 32'h0000_0055, 3'd0);
    bus_write(ADDR_THRESHOLD, 32'h0000_1234, 3'd1);
    bus_expect(ADDR_THRESHOLD, 1024, "non-word writes");

    // IDLE and BUSY transfers, and transfers without hsel
    @(negedge hclk);
    hsel = 1'b1; haddr = ADDR_THRESHOLD; htrans = 2'b00; hwrite = 1'b1; hsize = 3'd2;
    @(negedge hclk);
    hwdata = 32'd77;
    htrans = 2'b01;
    @(negedge hclk);
    hwdata = 32'd78;
    hsel   = 1'b0;
    htrans = 2'b10;
    @(negedge hclk);
    bus_idle_phase();
    hwdata = 32'd79;
    bus_expect(ADDR_THRESHOLD, 1024, "IDLE, BUSY and unselected transfers");

    // An address phase is taken only with hready high
    @(negedge hclk);
    hsel = 1'b1; haddr = ADDR_THRESHOLD; htrans = 2'b10; hwrite = 1'b1; hsize = 3'd2;
    hready = 1'b0;
    hwdata = 32'd91;
    @(negedge hclk);
    bus_idle_phase();
    hwdata = 32'd92;
    @(negedge hclk);
    hready = 1'b1;
    hwdata = 32'd93;
    bus_expect(ADDR_THRESHOLD, 1024, "address phase under hready low");

    // SEQ transfers count as transfers
    @(negedge hclk);
    hsel = 1'b1; haddr = ADDR_THRESHOLD; htrans = 2'b11; hwrite = 1'b1; hsize = 3'd2;
    @(negedge hclk);
    bus_idle_phase();
    hwdata = 32'd1200;
    model_bus_write(ADDR_THRESHOLD, 32'd1200, 3'd2);
    bus_expect(ADDR_THRESHOLD, 1200, "SEQ write");

    // Write and read in the next transfer, then two writes in a row
    @(negedge hclk);
    hsel = 1'b1; haddr = ADDR_THRESHOLD; htrans = 2'b10; hwrite = 1'b1; hsize = 3'd2;
    @(negedge hclk);
    hwdata = 32'd1111;
    model_bus_write(ADDR_THRESHOLD, 32'd1111, 3'd2);
    haddr  = ADDR_THRESHOLD;
    hwrite = 1'b0;
    @(negedge hclk);
    bus_idle_phase();
    data = hrdata;
    if (data != 32'd1111)
      fail($sformatf("read after a write in the previous transfer returned %0d", data));
    @(negedge hclk);
    hsel = 1'b1; haddr = ADDR_SHOT_PERIOD; htrans = 2'b10; hwrite = 1'b1; hsize = 3'd2;
    @(negedge hclk);
    hwdata = 32'd500;
    model_bus_write(ADDR_SHOT_PERIOD, 32'd500, 3'd2);
    @(negedge hclk);
    bus_idle_phase();
    hwdata = 32'd330;
    model_bus_write(ADDR_SHOT_PERIOD, 32'd330, 3'd2);
    bus_expect(ADDR_SHOT_PERIOD, 330, "second of two writes");

    // STATUS bit 1 rises with a snapshot and falls when it is acknowledged
    bus_write(ADDR_THRESHOLD, 1024);
    seen_busy = 1'b0;
    for (int count = 0; count < 6; count++) begin
      bus_read(ADDR_STATUS, data);
      seen_busy |= data[1];
    end
    if (!seen_busy)
      fail("STATUS bit 1 never rose after a write");
    wait_bus(60);
    check_status_bits(32'h0000_0006, 32'h0, "snapshot acknowledged and committed");

    // Short run with the later SHOT_PERIOD, and status while running
    set_fixed_scene();
    noise_level = 2;
    start_run();
    wait_shot(1'b1, 150);
    check_status_bits(32'h0000_00F1, 32'h0000_00F1, "running inside a window");
    bus_read(ADDR_PAIR, data);
    if (data[15:0] != 16'(shot_pair) || data[24:16] != 9'(shot_step))
      fail($sformatf("PAIR %08h while pair %0d step %0d runs", data, shot_pair, shot_step));
    finish_run();
  endtask

  // Words without smp_valid inside windows are zero samples and are counted
  task automatic run_gaps();
    power_up();
    scene                = SCENE_RANDOM;
    noise_level          = 3;
    gap_percent          = 8;
    edge_gaps            = 1'b1;
    outside_random_valid = 1'b1;
    ready_mode           = READY_RANDOM;
    configure(400, 16, 1024, 3, 511, 128);
    start_run();
    wait_pairs(3);
    finish_run();
    if (gaps_model == 0)
      fail("bench: no gap was driven");

    // Long shots and a long stop, with smp_valid low outside the windows
    configure(1000, 16, 1024, 3, 511, 128);
    start_run();
    wait_pairs(1);
    finish_run();
    wait_smp(1500);
    check_status_quiet();
  endtask

  // ==========================================================================
  // Start
  // ==========================================================================

  // Every variable is set here, so that no run depends on its start state.
  // The runs start in a process of their own, because Verilator's lifetime
  // optimization otherwise carries these values past the runs' waits.
  initial begin
    rst_smp_n = 1'b0;
    hresetn   = 1'b0;
    smp_valid = 1'b0;
    smp_data  = '0;
    det_ready = 1'b1;
    hsel      = 1'b0;
    haddr     = '0;
    htrans    = '0;
    hwrite    = 1'b0;
    hsize     = 3'd2;
    hwdata    = '0;
    hready    = 1'b1;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;

    errors           = 0;
    cycle            = 0;
    smp_judged       = 1'b0;
    bus_judged       = 1'b0;
    smp_reset_level  = 1'b1;
    smp_reset_cycles = 0;
    golay_codes(code_a, code_b);

    registers        = SETTINGS_RESET;
    committed        = SETTINGS_RESET;
    pending_values   = SETTINGS_RESET;
    inflight_values  = SETTINGS_RESET;
    pending          = 1'b0;
    pending_cycle    = 0;
    inflight_valid   = 1'b0;
    inflight_expiry  = 0;
    az_waiting       = 1'b0;
    az_waiting_value = '0;
    scale_waiting_value = '0;
    loose_boundary   = 1'b0;
    stop_allowed     = 1'b0;
    threshold_other  = -1;
    clear_start      = 0;
    clear_end        = 0;
    clear_last       = 0;
    clear_lists      = 0;
    start_deadline   = 0;
    start_overdue    = 1'b1;

    seq_running         = 1'b0;
    resync              = 1'b0;
    expected_trigger    = -1;
    next_b              = 1'b0;
    trigger_previous    = 1'b0;
    code_known          = 1'b0;
    code_last           = 1'b0;
    model_pair          = 0;
    model_step          = 0;
    last_pair           = 0;
    last_step           = 0;
    frame_valid         = 1'b0;
    triggers            = 0;
    boundaries          = 0;
    pair_serial         = 0;

    shot_active   = 1'b0;
    shot_b        = 1'b0;
    shot_start    = 0;
    shot_settings = SETTINGS_RESET;
    pair_settings = SETTINGS_RESET;
    pair_threshold_other = -1;
    moving_first  = 0;
    empty_serial  = -1;
    shot_pair     = 0;
    shot_step     = 0;
    stored_valid  = 1'b0;
    stored_pair   = 0;
    for (int line = 0; line < LINES; line++) begin
      for (int sample = 0; sample < WINDOW_SAMPLES; sample++) begin
        drive_samples[line][sample]  = 0;
        window_samples[line][sample] = 0;
      end
      for (int bin = 0; bin < BINS; bin++)
        stored_profile[line][bin] = 0;
      for (int step = 0; step < AZIMUTH_STEPS; step++) begin
        rate_entry[line][step]   = ENTRY_INVALID;
        last_valid[line][step]   = 1'b0;
        last_range[line][step]   = 0;
        last_cleared[line][step] = 1'b0;
        dropped_step[line][step] = 1'b0;
        stale_step[line][step]   = 1'b0;
      end
      plateau_count[line]  = 0;
      for (int target = 0; target < 3; target++) begin
        base_bin[line][target] = 0;
        base_amp[line][target] = 0;
      end
      drift[line]          = 0;
      track_bin[line]      = 0;
      for (int fraction = 0; fraction < 8; fraction++)
        fraction_seen[line][fraction] = 1'b0;
      capture_base[line]   = null;
      capture_in_flight[line] = 1'b0;
      line_seen[line]      = 1'b0;
      line_seen_pair[line] = 0;
    end
    for (int word = 0; word < WINDOW_WORDS; word++)
      gap_word[word] = 1'b0;
    for (int bin = 0; bin < BINS; bin++)
      bin_reported[bin] = 1'b0;

    scene                = SCENE_FIXED;
    noise_level          = 2;
    gap_percent          = 0;
    edge_gaps            = 1'b0;
    outside_random_valid = 1'b0;

    flag_cycle.push_back(0);
    flag_value.push_back(0);
    scale_cycle.push_back(0);
    scale_value.push_back(int'(SETTINGS_RESET.rr_scale));

    ready_mode        = READY_ALWAYS;
    ready_hold        = 1'b1;
    stall_lead        = 0;
    stall_length      = 0;
    ready_now         = 1'b1;
    previous_valid    = 1'b0;
    previous_ready    = 1'b1;
    previous_data     = '0;
    open_line         = -1;
    drops_allowed     = 1'b0;
    drops_model       = 0;
    gaps_model        = 0;
    lists_seen        = 0;
    records_seen      = 0;
    lists_matched     = 0;
    offsets_at_top    = 0;
    offsets_at_bottom = 0;
    offsets_nonzero   = 0;
    same_word_lists   = 0;
    late_lists        = 0;
    physical_checks   = 0;
    plateau_checks    = 0;
    level_outcomes    = '{0, 0, 0};
    copy_reads        = '{0, 0};
    for (int line = 0; line < LINES; line++) begin
      level_old[line]  = null;
      level_new[line]  = null;
      level_pair[line] = -1;
    end
    drop_followups    = 0;
    stale_offsets     = 0;
    cleared_offsets   = 0;
    first_bin_lists   = 0;
    stale_events      = 0;
    open_events       = 0;
    stale_captures    = 0;
    stale_entry_checks = 0;
    early_scale_events = 0;
    window_changes    = 0;
    measure_profile   = 1'b0;
    profile_cycles    = 0;
    record_latency    = 0;
    workload_from_ns  = 0.0;
    workload_to_ns    = 0.0;
  end

  // +test= names one test, or several separated by commas, which run one
  // after the other in one simulation. Each starts from its own power-up;
  // reset_min, which starts without a reset, can only come first.
  initial begin
    string tests;
    string names [$];
    int    from;
    #0.001;
    if (!$value$plusargs("test=%s", tests))
      tests = "workload";
    if (model_faults() != 0)
      fail("the reference model fails its own self-check");
    from = 0;
    for (int index = 0; index <= tests.len(); index++) begin
      if (index == tests.len() || tests[index] == ",") begin
        names.push_back(tests.substr(from, index - 1));
        from = index + 1;
      end
    end
    foreach (names[index]) begin
      test_name = names[index];
      if (test_name == "reset_min" && index > 0)
        fail("reset_min starts without a reset and must come first in a list of tests");
      run_test();
    end
    finish_bench();
  end

  task automatic run_test();
    case (test_name)
      "workload":     run_workload();
      "idle":         run_idle();
      "edges":        run_edges();
      "backpressure": run_backpressure();
      "config":       run_config();
      "reset_smp":    run_reset_smp();
      "reset_bus":    run_reset_bus();
      "reset_min":    run_reset_min();
      "first_frame":  run_first_frame();
      "ahb":          run_ahb();
      "gaps":         run_gaps();
      "motion":       run_motion();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

endmodule
