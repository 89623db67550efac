// ============================================================================
// gcr_cfg_take.sv : configuration snapshot receiver and commit on clk_smp
// ============================================================================

module gcr_cfg_take
  import gcr_pkg::*;
(
  input  logic    clk_smp,
  input  logic    clk_config,
  input  logic    reset_n,
  input  logic    config_enable,

  // Snapshot handshake with the hclk side
  input  config_t snapshot,
  input  logic    snapshot_full,
  input  logic    request,
  output logic    ack,
  output logic    want,

  // Commit points from the sequencer
  input  logic    pair_end,
  input  logic    frame_end,
  input  logic    stopped,

  output config_t committed,
  output logic    next_run,
  output logic    az_change,
  output logic    commit_waiting,
  output logic    busy
);

  logic    request_sync;
  logic    released;
  logic    take;
  logic    keep;
  logic    commit;
  logic    az_commit;

  logic    waiting;
  config_t waiting_config;
  logic    az_waiting;

  // ---------------------------------------------------------------- request
  gcr_sync u_sync_request (
    .clk   (clk_smp),
    .rst_n (reset_n),
    .d     (request),
    .q     (request_sync)
  );

  // The snapshot is stable while the synchronized request is high, and it
  // is taken only in a cycle whose edge reaches the shadow registers.
  assign take = request_sync && !ack && config_enable;

  always_ff @(posedge clk_smp or negedge reset_n) begin
    if (!reset_n) begin
      ack <= 1'b0;
    end else if (take) begin
      ack <= 1'b1;
    end else if (!request_sync) begin
      ack <= 1'b0;
    end
  end

  // A full snapshot is asked for once this side's reset has ended, so that
  // it carries every write made before then. A snapshot that was already in
  // flight is acknowledged and dropped.
  assign keep = take && (snapshot_full || !want);

  always_ff @(posedge clk_smp or negedge reset_n) begin
    if (!reset_n) begin
      released <= 1'b0;
      want     <= 1'b0;
    end else begin
      released <= 1'b1;
      if (!released) begin
        want <= 1'b1;
      end else if (take && snapshot_full) begin
        want <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- commit points
  assign commit    = waiting && config_enable && (pair_end || stopped);
  assign az_commit = az_waiting && config_enable && (frame_end || stopped);
  assign next_run  = commit ? waiting_config.run : committed.run;
  assign az_change = az_commit && (waiting_config.az_last != committed.az_last);

  // ---------------------------------------------------------------- shadows
  // A later snapshot replaces a waiting one. The azimuth count and the
  // offset scale wait on their own for a frame boundary and then take the
  // latest values.
  always_ff @(posedge clk_config or negedge reset_n) begin
    if (!reset_n) begin
      waiting        <= 1'b0;
      waiting_config <= CONFIG_RESET;
      az_waiting     <= 1'b0;
    end else begin
      if (keep) begin
        waiting        <= 1'b1;
        waiting_config <= snapshot;
      end else if (commit) begin
        waiting <= 1'b0;
      end

      if (keep) begin
        az_waiting <= 1'b1;
      end else if (az_commit) begin
        az_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_config or negedge reset_n) begin
    if (!reset_n) begin
      committed <= CONFIG_RESET;
    end else begin
      if (commit) begin
        committed.run         <= waiting_config.run;
        committed.shot_period <= waiting_config.shot_period;
        committed.win_delay   <= waiting_config.win_delay;
        committed.threshold   <= waiting_config.threshold;
        committed.phase       <= waiting_config.phase;
        committed.ghost_win   <= waiting_config.ghost_win;
      end

      if (az_commit) begin
        committed.az_last  <= waiting_config.az_last;
        committed.rr_scale <= waiting_config.rr_scale;
      end
    end
  end

  assign commit_waiting = waiting || az_waiting;
  assign busy           = (request_sync && !ack) || waiting || az_waiting;

endmodule
