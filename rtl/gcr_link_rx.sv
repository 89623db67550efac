// ============================================================================
// gcr_link_rx.sv : credit link receiver and beat FIFO for one partition
// ============================================================================

module gcr_link_rx
  import gcr_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  // Partition link
  input  logic        lnk_valid,
  input  logic [31:0] lnk_data,
  output logic        lnk_credit,

  // FIFO head
  output logic [31:0] head,
  output logic        list_ready,
  input  logic        list_take,
  input  logic        pop,

  output logic        busy
);

  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);

  logic                    beat_valid;
  logic [31:0]             beat_data;

  logic [31:0]             beats [FIFO_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   level;

  logic [1:0]              entries_due;
  logic                    list_end;
  logic [POINTER_BITS:0]   lists;

  // ---------------------------------------------------------------- link input register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      beat_data  <= '0;
    end else begin
      beat_valid <= lnk_valid;
      beat_data  <= lnk_data;
    end
  end

  // ---------------------------------------------------------------- FIFO
  // The sender holds one credit per free entry, so a beat always finds room.
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      beats[write_pointer] <= beat_data;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      level         <= '0;
    end else begin
      if (beat_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      level <= level + (POINTER_BITS+1)'(beat_valid) - (POINTER_BITS+1)'(pop);
    end
  end

  assign head = beats[read_pointer];

  // ---------------------------------------------------------------- whole lists
  // Lists are counted as their last beat arrives, so that the merger takes
  // a list only when its header and all its entries are here.
  assign list_end = beat_valid && (beat_data[31] ? beat_data[29:28] == 2'd0 : entries_due == 2'd1);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      entries_due <= '0;
      lists       <= '0;
    end else begin
      if (beat_valid) begin
        entries_due <= beat_data[31] ? beat_data[29:28] : entries_due - 2'd1;
      end
      lists <= lists + (POINTER_BITS+1)'(list_end) - (POINTER_BITS+1)'(list_take);
    end
  end

  assign list_ready = lists != '0;

  // ---------------------------------------------------------------- credit return
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lnk_credit <= 1'b0;
    end else begin
      lnk_credit <= pop;
    end
  end

  assign busy = beat_valid || level != '0 || lnk_credit;

endmodule
