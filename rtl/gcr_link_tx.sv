// ============================================================================
// gcr_link_tx.sv : waiting lists, credit link sender and status
// ============================================================================

module gcr_link_tx
  import gcr_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                rst_n,

  input  logic                                                start,
  input  logic                                                window_busy,
  input  logic                                                finish,
  input  logic [PAIR_BITS-1:0]                                pair,
  input  logic [STEP_BITS-1:0]                                step,
  input  logic [LINES_PER_PART-1:0][LIST_LEN-1:0]             list_valid,
  input  logic [LINES_PER_PART-1:0][LIST_LEN-1:0][BIN_BITS-1:0] list_value,
  input  logic [LINES_PER_PART-1:0][LIST_LEN-1:0][9:0]        list_bin,

  input  logic                                                lnk_credit,
  output logic                                                lnk_valid,
  output logic [31:0]                                         lnk_data,
  output logic                                                sts_busy,
  output logic                                                sts_drop
);

  localparam int LINE_BITS = (LINES_PER_PART > 1) ? $clog2(LINES_PER_PART) : 1;

  logic [LINES_PER_PART-1:0]                               waiting;
  logic [1:0]                                              wait_count [LINES_PER_PART];
  logic [BIN_BITS-1:0]                                     wait_value [LINES_PER_PART][LIST_LEN];
  logic [9:0]                                              wait_bin   [LINES_PER_PART][LIST_LEN];
  logic [PAIR_BITS-1:0]                                    wait_pair  [LINES_PER_PART];
  logic [STEP_BITS-1:0]                                    wait_step  [LINES_PER_PART];
  logic [1:0]                                              list_count [LINES_PER_PART];
  logic [LINES_PER_PART-1:0]                               dropped;

  logic                                                    credit_return;
  logic [3:0]                                              credit;
  logic                                                    sending;
  logic [LINE_BITS-1:0]                                    send_line;
  logic [LINE_BITS-1:0]                                    next_line;
  logic [1:0]                                              beat;
  logic [1:0]                                              rank;
  logic                                                    emit;
  logic                                                    list_done;
  logic [31:0]                                             header;
  logic [31:0]                                             entry;

  logic [1:0]                                              drop_backlog;
  logic [1:0]                                              drop_pending;

  // ---------------------------------------------------------------- finished lists
  // A list finished while the line's previous one still waits is dropped.
  for (genvar line = 0; line < LINES_PER_PART; line++) begin : line_wait
    always_comb begin
      list_count[line] = '0;
      for (int index = 0; index < LIST_LEN; index++) begin
        list_count[line] = list_count[line] + 2'(list_valid[line][index]);
      end
    end

    assign dropped[line] = finish && waiting[line];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        waiting[line] <= 1'b0;
      end else if (finish && !waiting[line]) begin
        waiting[line] <= 1'b1;
      end else if (list_done && send_line == LINE_BITS'(line)) begin
        waiting[line] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (finish && !waiting[line]) begin
        wait_count[line] <= list_count[line];
        wait_pair[line]  <= pair;
        wait_step[line]  <= step;
        for (int index = 0; index < LIST_LEN; index++) begin
          wait_value[line][index] <= list_value[line][index];
          wait_bin[line][index]   <= list_bin[line][index];
        end
      end
    end
  end

  // ---------------------------------------------------------------- sender
  // Line 0 goes first when both wait. A list is sent whole, header first.
  always_comb begin
    next_line = '0;
    for (int line = LINES_PER_PART-1; line >= 0; line--) begin
      if (waiting[line]) begin
        next_line = LINE_BITS'(line);
      end
    end
    emit      = sending && (credit != 4'd0);
    list_done = emit && (beat == wait_count[send_line]);
    rank      = beat - 2'd1;
    header    = {1'b1, send_line[0], wait_count[send_line], wait_step[send_line], 3'b000,
                 wait_pair[send_line]};
    entry     = {1'b0, rank, 1'b0, 2'b00, wait_bin[send_line][rank], 3'b000,
                 wait_value[send_line][rank]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending   <= 1'b0;
      send_line <= '0;
      beat      <= '0;
    end else if (!sending) begin
      if (|waiting) begin
        sending   <= 1'b1;
        send_line <= next_line;
        beat      <= '0;
      end
    end else if (list_done) begin
      sending <= 1'b0;
    end else if (emit) begin
      beat <= beat + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lnk_valid <= 1'b0;
      lnk_data  <= '0;
    end else begin
      lnk_valid <= emit;
      if (emit) begin
        lnk_data <= (beat == 2'd0) ? header : entry;
      end
    end
  end

  // ---------------------------------------------------------------- credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credit        <= 4'(FIFO_DEPTH);
    end else begin
      credit_return <= lnk_credit;
      credit        <= credit - 4'(emit) + 4'(credit_return);
    end
  end

  // ---------------------------------------------------------------- drop pulses
  // Each dropped list gives one pulse, with a low cycle between pulses, so
  // that two lines dropping at one finish count twice.
  always_comb begin
    drop_pending = drop_backlog;
    for (int line = 0; line < LINES_PER_PART; line++) begin
      drop_pending = drop_pending + 2'(dropped[line]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_backlog <= '0;
      sts_drop     <= 1'b0;
    end else begin
      sts_drop     <= (drop_pending != 2'd0) && !sts_drop;
      drop_backlog <= drop_pending - 2'((drop_pending != 2'd0) && !sts_drop);
    end
  end

  // ---------------------------------------------------------------- busy
  // Busy holds until the window has drained, every list has left and every
  // credit is back, so the top never returns a credit to a stopped clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_busy <= 1'b0;
    end else begin
      sts_busy <= start
                  || window_busy
                  || (|waiting)
                  || sending
                  || lnk_valid
                  || (credit != 4'(FIFO_DEPTH))
                  || (drop_backlog != 2'd0)
                  || sts_drop;
    end
  end

endmodule
