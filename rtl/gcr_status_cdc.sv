// ============================================================================
// gcr_status_cdc.sv : status copy from clk_smp to hclk
// ============================================================================

module gcr_status_cdc
  import gcr_pkg::*;
(
  input  logic    clk_smp,
  input  logic    smp_reset_n,
  input  logic    hclk,
  input  logic    bus_reset_n,

  input  status_t status_live,
  output status_t status
);

  logic    request;
  logic    request_sync;
  logic    ack;
  logic    ack_sync;
  logic    take;
  status_t copy;

  // ---------------------------------------------------------------- clk_smp side
  gcr_sync u_sync_request (
    .clk   (clk_smp),
    .rst_n (smp_reset_n),
    .d     (request),
    .q     (request_sync)
  );

  assign take = request_sync && !ack;

  always_ff @(posedge clk_smp or negedge smp_reset_n) begin
    if (!smp_reset_n) begin
      ack <= 1'b0;
    end else if (take) begin
      ack <= 1'b1;
    end else if (!request_sync) begin
      ack <= 1'b0;
    end
  end

  // No reset, so that a reset of this side alone never changes the copy
  // while the hclk side may be taking it.
  always_ff @(posedge clk_smp) begin
    if (take) begin
      copy <= status_live;
    end
  end

  // ---------------------------------------------------------------- hclk side
  // The request is raised again as soon as the previous handshake has
  // returned to idle, so the copy is refreshed continuously.
  gcr_sync u_sync_ack (
    .clk   (hclk),
    .rst_n (bus_reset_n),
    .d     (ack),
    .q     (ack_sync)
  );

  always_ff @(posedge hclk or negedge bus_reset_n) begin
    if (!bus_reset_n) begin
      request <= 1'b0;
      status  <= '0;
    end else begin
      request <= !ack_sync;
      if (request && ack_sync) begin
        status <= copy;
      end
    end
  end

endmodule
