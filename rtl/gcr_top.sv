// ============================================================================
// gcr_top.sv : Wigtown-GCR top level
// ============================================================================

module gcr_top
  import gcr_pkg::*;
(
  input  logic          clk_smp,
  input  logic          rst_smp_n,

  input  logic          smp_valid,
  input  logic [LINES*LANES*SAMPLE_BITS-1:0] smp_data,

  output logic          det_valid,
  output logic [63:0]   det_data,
  input  logic          det_ready,

  output logic          las_code_sel,
  output logic          las_trigger,

  input  logic          hclk,
  input  logic          hresetn,
  input  logic          hsel,
  input  logic [11:0]   haddr,
  input  logic [1:0]    htrans,
  input  logic          hwrite,
  input  logic [2:0]    hsize,
  input  logic [31:0]   hwdata,
  input  logic          hready,
  output logic          hreadyout,
  output logic [31:0]   hrdata,
  output logic          hresp,

  input  logic          scan_en,
  input  logic          test_mode,
  // Chains 16 to 19 are stitched by the flow
  // verilator lint_off UNUSEDSIGNAL
  input  logic [4*PARTS+3:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [4*PARTS+3:0] scan_out
);

  // ---------------------------------------------------------------- clocks and resets
  logic                               smp_reset_n;
  logic                               bus_reset_n;

  logic [PARTS-1:0]                   clk_part;
  logic                               clk_input;
  logic                               clk_merge;
  logic                               clk_rate;
  logic                               clk_config;
  logic                               hclk_regs;

  logic [PARTS-1:0]                   part_request;
  logic                               input_request;
  logic                               merge_request;
  logic                               rate_request;
  logic                               config_request;
  logic                               regs_request;

  logic                               rate_enable;
  logic                               config_enable;
  logic                               regs_enable;
  logic                               hold;

  // ---------------------------------------------------------------- sample path
  logic                               bank_valid;
  logic [LINES*LANES*SAMPLE_BITS-1:0] bank_data;
  logic                               bank_start;
  logic                               bank_shot_b;
  logic [PAIR_BITS-1:0]               bank_pair;
  logic [STEP_BITS-1:0]               bank_step;
  logic                               window_word;

  // ---------------------------------------------------------------- sequencer and configuration
  config_t                            registers;
  config_t                            snapshot;
  logic                               snapshot_full;
  // RUN acts through next_run
  // verilator lint_off UNUSEDSIGNAL
  config_t                            committed;
  // verilator lint_on UNUSEDSIGNAL
  logic                               config_write;
  logic                               config_pending;
  logic                               select;
  logic                               snapshot_request;
  logic                               snapshot_ack;
  logic                               snapshot_want;
  logic                               send_busy;
  logic                               take_busy;
  logic                               commit_waiting;

  logic                               next_run;
  logic                               az_change;
  logic                               pair_end;
  logic                               frame_end;
  logic                               stopped;
  logic                               running;
  logic                               frame_valid;
  logic                               sweep_request;
  logic                               sweep_start;
  logic                               retire_request;
  logic [STEP_BITS-1:0]               retire_step;
  logic [PAIR_BITS-1:0]               retire_pair;
  logic                               retire_start;

  logic [PARTS-1:0]                   busy;
  status_t                            status_live;
  status_t                            status;
  logic [15:0]                        drops;
  logic [15:0]                        gaps;

  // ---------------------------------------------------------------- partition ports
  logic [PARTS-1:0]                   sts_busy;
  logic [PARTS-1:0]                   sts_drop;
  logic [PARTS-1:0]                   lnk_valid;
  logic [PARTS*32-1:0]                lnk_data;
  logic [PARTS-1:0]                   lnk_credit;
  logic [LINES*OFFSET_BITS-1:0]       rr_offset;

  // ---------------------------------------------------------------- merger and estimator
  logic                               merge_busy;
  logic                               rate_busy;
  logic                               event_offer;
  logic                               event_push;
  logic [2:0]                         event_line;
  logic [STEP_BITS-1:0]               event_step;
  logic [PAIR_BITS-1:0]               event_pair;
  logic                               event_found;
  logic [9:0]                         event_bin;
  logic [2:0]                         event_free;

  // ---------------------------------------------------------------- resets
  // test_mode holds both resets inactive.
  gcr_reset_sync u_reset_sync (
    .clk       (clk_smp),
    .rst_in_n  (rst_smp_n),
    .test_mode (test_mode),
    .rst_out_n (smp_reset_n)
  );

  assign bus_reset_n = hresetn | test_mode;

  // ---------------------------------------------------------------- clock gates
  assign merge_request  = hold || (|part_request) || merge_busy;
  // The B shot's trigger opens the estimator gate for the cycle after it,
  // in which the pair's retire starts.
  assign rate_request   = merge_request
                          || rate_busy
                          || sweep_request
                          || retire_request
                          || (las_trigger && las_code_sel);
  assign config_request = hold || take_busy;
  assign regs_request   = select || send_busy;

  gcr_gates u_gates (
    .clk_smp        (clk_smp),
    .smp_reset_n    (smp_reset_n),
    .hclk           (hclk),
    .bus_reset_n    (bus_reset_n),
    .scan_en        (scan_en),
    .part_request   (part_request),
    .input_request  (input_request),
    .merge_request  (merge_request),
    .rate_request   (rate_request),
    .config_request (config_request),
    .regs_request   (regs_request),
    .rate_enable    (rate_enable),
    .config_enable  (config_enable),
    .regs_enable    (regs_enable),
    .clk_part       (clk_part),
    .clk_input      (clk_input),
    .clk_merge      (clk_merge),
    .clk_rate       (clk_rate),
    .clk_config     (clk_config),
    .hclk_regs      (hclk_regs)
  );

  // ---------------------------------------------------------------- sample input
  gcr_smp_in u_smp_in (
    .clk        (clk_input),
    .reset_n    (smp_reset_n),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .bank_valid (bank_valid),
    .bank_data  (bank_data)
  );

  // ---------------------------------------------------------------- shot sequencer
  gcr_seq u_seq (
    .clk            (clk_smp),
    .reset_n        (smp_reset_n),
    .shot_period    (committed.shot_period),
    .win_delay      (committed.win_delay),
    .az_last        (committed.az_last),
    .next_run       (next_run),
    .az_change      (az_change),
    .pair_end       (pair_end),
    .frame_end      (frame_end),
    .stopped        (stopped),
    .las_trigger    (las_trigger),
    .las_code_sel   (las_code_sel),
    .bank_start     (bank_start),
    .bank_shot_b    (bank_shot_b),
    .bank_pair      (bank_pair),
    .bank_step      (bank_step),
    .window_word    (window_word),
    .sts_busy       (sts_busy),
    .busy           (busy),
    .hold           (hold),
    .part_request   (part_request),
    .input_request  (input_request),
    .frame_valid    (frame_valid),
    .sweep_request  (sweep_request),
    .sweep_start    (sweep_start),
    .retire_request (retire_request),
    .retire_step    (retire_step),
    .retire_pair    (retire_pair),
    .retire_start   (retire_start),
    .running        (running)
  );

  // ---------------------------------------------------------------- partitions
  for (genvar part = 0; part < PARTS; part++) begin : g_part
    logic                        part_smp_valid;
    logic [PART_SAMPLE_BITS-1:0] part_smp_data;
    logic                        part_seq_start;
    logic                        part_seq_shot_b;
    logic [PAIR_BITS-1:0]        part_seq_pair;
    logic [STEP_BITS-1:0]        part_seq_step;

    gcr_smp_dist u_dist (
      .clk         (clk_input),
      .reset_n     (smp_reset_n),
      .bank_valid  (bank_valid),
      .bank_data   (bank_data[PART_SAMPLE_BITS*part +: PART_SAMPLE_BITS]),
      .bank_start  (bank_start),
      .bank_shot_b (bank_shot_b),
      .bank_pair   (bank_pair),
      .bank_step   (bank_step),
      .smp_valid   (part_smp_valid),
      .smp_data    (part_smp_data),
      .seq_start   (part_seq_start),
      .seq_shot_b  (part_seq_shot_b),
      .seq_pair    (part_seq_pair),
      .seq_step    (part_seq_step)
    );

    gcr_part u_part (
      .clk_smp       (clk_part[part]),
      .rst_smp_n     (smp_reset_n),
      .smp_valid     (part_smp_valid),
      .smp_data      (part_smp_data),
      .seq_start     (part_seq_start),
      .seq_shot_b    (part_seq_shot_b),
      .seq_pair      (part_seq_pair),
      .seq_step      (part_seq_step),
      .rr_offset     (rr_offset[8*LINES_PER_PART*part +: 8*LINES_PER_PART]),
      .cfg_threshold (committed.threshold),
      .cfg_phase     (committed.phase),
      .cfg_ghost_win (committed.ghost_win),
      .lnk_valid     (lnk_valid[part]),
      .lnk_data      (lnk_data[32*part +: 32]),
      .lnk_credit    (lnk_credit[part]),
      .sts_busy      (sts_busy[part]),
      .sts_drop      (sts_drop[part]),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (scan_in[4*part +: 4]),
      .scan_out      (scan_out[4*part +: 4])
    );
  end

  // The top's own chains are stitched by the flow.
  assign scan_out[4*PARTS +: 4] = '0;

  // ---------------------------------------------------------------- detection merger
  gcr_merge u_merge (
    .clk         (clk_merge),
    .reset_n     (smp_reset_n),
    .lnk_valid   (lnk_valid),
    .lnk_data    (lnk_data),
    .lnk_credit  (lnk_credit),
    .det_valid   (det_valid),
    .det_data    (det_data),
    .det_ready   (det_ready),
    .event_offer (event_offer),
    .event_push  (event_push),
    .event_line  (event_line),
    .event_step  (event_step),
    .event_pair  (event_pair),
    .event_found (event_found),
    .event_bin   (event_bin),
    .event_free  (event_free),
    .busy        (merge_busy)
  );

  // ---------------------------------------------------------------- range-rate estimator
  gcr_rate u_rate (
    .clk            (clk_rate),
    .reset_n        (smp_reset_n),
    .enable         (rate_enable),
    .offer          (event_offer),
    .push           (event_push),
    .push_line      (event_line),
    .push_step      (event_step),
    .push_pair      (event_pair),
    .push_found     (event_found),
    .push_bin       (event_bin),
    .free           (event_free),
    .frame_valid    (frame_valid),
    .rr_scale       (committed.rr_scale),
    .sweep_request  (sweep_request),
    .sweep_start    (sweep_start),
    .retire_request (retire_request),
    .retire_step    (retire_step),
    .retire_pair    (retire_pair),
    .retire_start   (retire_start),
    .rr_offset      (rr_offset),
    .busy           (rate_busy)
  );

  // ---------------------------------------------------------------- configuration crossing
  gcr_regs u_regs (
    .hclk           (hclk),
    .hclk_regs      (hclk_regs),
    .reset_n        (bus_reset_n),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .status         (status),
    .config_pending (config_pending),
    .registers      (registers),
    .config_write   (config_write),
    .select         (select)
  );

  gcr_cfg_send u_cfg_send (
    .hclk          (hclk),
    .hclk_regs     (hclk_regs),
    .reset_n       (bus_reset_n),
    .regs_enable   (regs_enable),
    .registers     (registers),
    .config_write  (config_write),
    .snapshot      (snapshot),
    .snapshot_full (snapshot_full),
    .request       (snapshot_request),
    .ack           (snapshot_ack),
    .want          (snapshot_want),
    .pending       (config_pending),
    .busy          (send_busy)
  );

  gcr_cfg_take u_cfg_take (
    .clk_smp        (clk_smp),
    .clk_config     (clk_config),
    .reset_n        (smp_reset_n),
    .config_enable  (config_enable),
    .snapshot       (snapshot),
    .snapshot_full  (snapshot_full),
    .request        (snapshot_request),
    .ack            (snapshot_ack),
    .want           (snapshot_want),
    .pair_end       (pair_end),
    .frame_end      (frame_end),
    .stopped        (stopped),
    .committed      (committed),
    .next_run       (next_run),
    .az_change      (az_change),
    .commit_waiting (commit_waiting),
    .busy           (take_busy)
  );

  // ---------------------------------------------------------------- status
  gcr_status_count u_status_count (
    .clk         (clk_smp),
    .reset_n     (smp_reset_n),
    .sts_drop    (sts_drop),
    .window_word (window_word),
    .bank_valid  (bank_valid),
    .drops       (drops),
    .gaps        (gaps)
  );

  always_comb begin
    status_live                = '0;
    status_live.running        = running;
    status_live.commit_waiting = commit_waiting;
    status_live.busy           = busy;
    status_live.frame_valid    = frame_valid;
    status_live.pair           = bank_pair;
    status_live.step           = bank_step;
    status_live.drops          = drops;
    status_live.gaps           = gaps;
  end

  gcr_status_cdc u_status_cdc (
    .clk_smp     (clk_smp),
    .smp_reset_n (smp_reset_n),
    .hclk        (hclk),
    .bus_reset_n (bus_reset_n),
    .status_live (status_live),
    .status      (status)
  );

endmodule
