// ============================================================================
// gcr_cfg_send.sv : configuration snapshot sender on hclk
// ============================================================================

module gcr_cfg_send
  import gcr_pkg::*;
(
  input  logic    hclk,
  input  logic    hclk_regs,
  input  logic    reset_n,
  input  logic    regs_enable,

  input  config_t registers,
  input  logic    config_write,

  // Snapshot handshake with the clk_smp side
  output config_t snapshot,
  output logic    snapshot_full,
  output logic    request,
  input  logic    ack,
  input  logic    want,

  output logic    pending,
  output logic    busy
);

  logic ack_sync;
  logic want_sync;
  logic changed;
  logic released;
  logic send;

  // ---------------------------------------------------------------- synchronizers
  gcr_sync u_sync_ack (
    .clk   (hclk),
    .rst_n (reset_n),
    .d     (ack),
    .q     (ack_sync)
  );

  gcr_sync u_sync_want (
    .clk   (hclk),
    .rst_n (reset_n),
    .d     (want),
    .q     (want_sync)
  );

  // ---------------------------------------------------------------- send
  // A new snapshot goes out only when the previous handshake has fully
  // returned to idle, and never during reset, so that the snapshot holds
  // still while a clk_smp side that saw the last request may take it.
  assign send = (changed || want_sync) && !request && !ack_sync && released && regs_enable;

  // The configuration counts as changed after reset, so that the reset
  // values are sent.
  always_ff @(posedge hclk_regs or negedge reset_n) begin
    if (!reset_n) begin
      released <= 1'b0;
      changed  <= 1'b1;
      request  <= 1'b0;
    end else begin
      released <= 1'b1;

      if (config_write) begin
        changed <= 1'b1;
      end else if (send) begin
        changed <= 1'b0;
      end

      if (send) begin
        request <= 1'b1;
      end else if (ack_sync) begin
        request <= 1'b0;
      end
    end
  end

  // No reset, so that a reset of this side alone never changes the
  // snapshot while the other side may be taking it.
  // A snapshot sent while the clk_smp side asks for one is marked full, so
  // that the clk_smp side can tell it from one that was already in flight
  // when its reset ended.
  always_ff @(posedge hclk_regs) begin
    if (send) begin
      snapshot      <= registers;
      snapshot_full <= want_sync;
    end
  end

  assign pending = changed || request;
  assign busy    = changed || request || ack_sync || want_sync;

endmodule
