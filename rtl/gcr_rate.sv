// ============================================================================
// gcr_rate.sv : range-rate estimator over four SRAMs
// ============================================================================

module gcr_rate
  import gcr_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            enable,

  // Events from the merger: offered while the output register holds a
  // list's last record, pushed when it transfers
  input  logic                            offer,
  input  logic                            push,
  input  logic [2:0]                      push_line,
  input  logic [STEP_BITS-1:0]            push_step,
  input  logic                            push_found,
  input  logic [9:0]                      push_bin,
  output logic [2:0]                      free,

  input  logic                            frame_valid,
  input  logic [15:0]                     rr_scale,

  // Clear of every entry
  input  logic                            sweep_request,
  output logic                            sweep_start,

  output logic [LINES*OFFSET_BITS-1:0]    rr_offset,
  output logic                            busy
);

  // ---------------------------------------------------------------- capacity
  // Each SRAM word holds one step pair of a partition's lines, four
  // entries of 16 bits.
  if (LINES * AZ_STEPS > RATE_CAPACITY) begin : g_capacity
    $fatal(1, "Estimator SRAMs hold %0d entries, %0d lines of %0d steps need %0d",
           RATE_CAPACITY, LINES, AZ_STEPS, LINES * AZ_STEPS);
  end

  localparam int QUEUE_DEPTH = 4;
  localparam int WORD_BITS   = 64;
  localparam int ENTRY_BITS  = 16;
  localparam int SLOTS       = WORD_BITS / ENTRY_BITS;

  localparam logic [2:0] PART_LINES = 3'(LINES_PER_PART);

  typedef struct packed {
    logic [2:0]           line;
    logic [STEP_BITS-1:0] step;
    logic                 found;
    logic [9:0]           bin;
  } event_t;

  typedef struct packed {
    logic       valid;
    logic [2:0] line;
    logic [1:0] part;
    logic [1:0] slot;
    logic       found;
    logic [9:0] bin;
  } stage_t;

  event_t              queue [QUEUE_DEPTH];
  logic [1:0]          queue_write;
  logic [1:0]          queue_read;
  logic [2:0]          level;
  event_t              head;
  logic                issue;

  logic                sweep_active;
  logic [7:0]          sweep_address;

  logic [RATE_SRAMS-1:0] memory_enable;
  logic                memory_write;
  logic [7:0]          memory_address;
  logic [ENTRY_BITS-1:0] memory_entry;
  logic [SLOTS-1:0]    memory_slot;
  logic [WORD_BITS-1:0] memory_mask;
  logic [WORD_BITS-1:0] read_data [RATE_SRAMS];
  logic [WORD_BITS-1:0] read_word [RATE_SRAMS];

  stage_t              access;
  stage_t              arrive;
  stage_t              compare;
  stage_t              issue_stage;

  logic [WORD_BITS-1:0] compare_word;
  // Bits 14:13 of an entry are always 0
  // verilator lint_off UNUSEDSIGNAL
  logic [ENTRY_BITS-1:0] old_entry;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [13:0]  difference_next;

  logic                difference_valid;
  logic [2:0]          difference_line;
  logic                difference_use;
  logic signed [13:0]  difference;

  logic                partial_valid;
  logic [2:0]          partial_line;
  logic                partial_use;
  logic signed [17:0]  partial [4];

  logic                sum_valid;
  logic [2:0]          sum_line;
  logic                sum_use;
  logic signed [21:0]  sum_low;
  logic signed [21:0]  sum_high;

  logic signed [22:0]  product_high;
  logic signed [14:0]  quotient;
  logic [7:0]          offset_next;
  logic [7:0]          offset [LINES];

  // ---------------------------------------------------------------- event queue
  // The merger holds back a list's last record while no entry is free.
  assign head = queue[queue_read];
  assign free = 3'(QUEUE_DEPTH) - level;

  // The free entry at the write pointer takes the offered event in every
  // cycle, so that det_ready reaches only the pointer and the level.
  always_ff @(posedge clk) begin
    if (offer) begin
      queue[queue_write] <= {push_line, push_step, push_found, push_bin};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      level       <= '0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (issue) begin
        queue_read <= queue_read + 2'd1;
      end
      level <= level + 3'(push) - 3'(issue);
    end
  end

  // ---------------------------------------------------------------- sweep
  // The sweep waits for events in flight, so that no offset computed
  // before it lands after it.
  assign sweep_start = sweep_request
                       && !sweep_active
                       && !access.valid
                       && !arrive.valid
                       && !compare.valid
                       && !difference_valid
                       && !partial_valid
                       && !sum_valid
                       && enable;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sweep_active  <= 1'b0;
      sweep_address <= '0;
    end else if (sweep_start) begin
      sweep_active  <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'hFF) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- issue
  // One event every two cycles: a read of its word, then a masked write of
  // its new entry. The write does not depend on the old entry.
  assign issue = level != '0 && !access.valid && !sweep_active && !sweep_request;

  always_comb begin
    issue_stage = '0;
    if (issue) begin
      issue_stage.valid = 1'b1;
      issue_stage.line  = head.line;
      issue_stage.part  = 2'(head.line / PART_LINES);
      issue_stage.slot  = 2'(3'(head.step[0]) * PART_LINES + head.line % PART_LINES);
      issue_stage.found = head.found;
      issue_stage.bin   = head.bin;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      access  <= '0;
      arrive  <= '0;
      compare <= '0;
    end else begin
      access  <= issue_stage;
      arrive  <= access;
      compare <= arrive;
    end
  end

  // ---------------------------------------------------------------- SRAM access registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      memory_enable  <= '0;
      memory_write   <= 1'b0;
      memory_address <= '0;
      memory_entry   <= '0;
      memory_slot    <= '0;
    end else if (sweep_active) begin
      memory_enable  <= '1;
      memory_write   <= 1'b1;
      memory_address <= sweep_address;
      memory_entry   <= '0;
      memory_slot    <= '1;
    end else if (issue) begin
      memory_enable  <= RATE_SRAMS'(1) << issue_stage.part;
      memory_write   <= 1'b0;
      memory_address <= head.step[STEP_BITS-1:1];
    end else if (access.valid) begin
      memory_write   <= 1'b1;
      memory_entry   <= {access.found, 2'b00, access.found ? {access.bin, 3'b000} : 13'd0};
      memory_slot    <= SLOTS'(1) << access.slot;
    end else begin
      memory_enable  <= '0;
      memory_write   <= 1'b0;
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      memory_mask[ENTRY_BITS*slot +: ENTRY_BITS] = {ENTRY_BITS{memory_slot[slot]}};
    end
  end

  // ---------------------------------------------------------------- SRAMs
  // A_DOUT settles late in the cycle after the read, so it goes straight
  // into a read register.
  for (genvar part = 0; part < RATE_SRAMS; part++) begin : u_mem
    gcr_sram u_sram (
      .clk        (clk),
      .enable     (memory_enable[part]),
      .write      (memory_write),
      .address    (memory_address),
      .write_data ({SLOTS{memory_entry}}),
      .write_mask (memory_mask),
      .read_data  (read_data[part])
    );

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        read_word[part] <= '0;
      end else if (arrive.valid && arrive.part == 2'(part)) begin
        read_word[part] <= read_data[part];
      end
    end
  end

  // ---------------------------------------------------------------- range difference
  // The offset is used only when the list has an entry, the old entry is
  // valid and a whole frame has been written since the last clear, so an
  // unknown word never reaches rr_offset.
  assign compare_word    = read_word[compare.part];
  assign old_entry       = compare_word[ENTRY_BITS*compare.slot +: ENTRY_BITS];
  assign difference_next = $signed({1'b0, compare.bin, 3'b000}) - $signed({1'b0, old_entry[12:0]});

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      difference_valid <= 1'b0;
      difference_line  <= '0;
      difference_use   <= 1'b0;
      difference       <= '0;
    end else begin
      difference_valid <= compare.valid;
      difference_line  <= compare.line;
      difference_use   <= compare.found && old_entry[15] && frame_valid;
      difference       <= difference_next;
    end
  end

  // ---------------------------------------------------------------- scale, three stages
  // The product is summed from four products by nibbles of RR_SCALE.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      partial_valid <= 1'b0;
      partial_line  <= '0;
      partial_use   <= 1'b0;
      for (int nibble = 0; nibble < 4; nibble++) begin
        partial[nibble] <= '0;
      end
    end else begin
      partial_valid <= difference_valid;
      partial_line  <= difference_line;
      partial_use   <= difference_use;
      for (int nibble = 0; nibble < 4; nibble++) begin
        partial[nibble] <= 18'(difference) * $signed({14'd0, rr_scale[4*nibble +: 4]});
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
      sum_line  <= '0;
      sum_use   <= 1'b0;
      sum_low   <= '0;
      sum_high  <= '0;
    end else begin
      sum_valid <= partial_valid;
      sum_line  <= partial_line;
      sum_use   <= partial_use;
      sum_low   <= 22'(partial[0]) + (22'(partial[1]) <<< 4);
      sum_high  <= 22'(partial[2]) + (22'(partial[3]) <<< 4);
    end
  end

  // floor((low + high * 256) / 65536) is taken as
  // floor((high + floor(low / 256)) / 256), which is exact and needs a
  // shorter adder than the full product.
  assign product_high = 23'(sum_high) + 23'(sum_low >>> 8);
  assign quotient     = 15'(product_high >>> 8);

  always_comb begin
    if (quotient > 15'sd127) begin
      offset_next = 8'h7F;
    end else if (quotient < -15'sd128) begin
      offset_next = 8'h80;
    end else begin
      offset_next = quotient[7:0];
    end
  end

  // ---------------------------------------------------------------- offsets
  // A clear of the entries also returns every offset to 0.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int line = 0; line < LINES; line++) begin
        offset[line] <= '0;
      end
    end else if (sweep_start) begin
      for (int line = 0; line < LINES; line++) begin
        offset[line] <= '0;
      end
    end else if (sum_valid) begin
      offset[sum_line] <= sum_use ? offset_next : 8'h00;
    end
  end

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      rr_offset[OFFSET_BITS*line +: OFFSET_BITS] = offset[line];
    end
  end

  assign busy = level != '0
                || sweep_active
                || access.valid
                || arrive.valid
                || compare.valid
                || difference_valid
                || partial_valid
                || sum_valid
                || memory_enable != '0;

endmodule
