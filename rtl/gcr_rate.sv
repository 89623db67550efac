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
  input  logic [PAIR_BITS-1:0]            push_pair,
  input  logic                            push_found,
  input  logic [9:0]                      push_bin,
  output logic [2:0]                      free,

  input  logic                            frame_valid,
  input  logic [15:0]                     rr_scale,

  // Clear of every entry
  input  logic                            sweep_request,
  output logic                            sweep_start,

  // Retire of the step of each pair
  input  logic                            retire_request,
  input  logic [STEP_BITS-1:0]            retire_step,
  input  logic [PAIR_BITS-1:0]            retire_pair,
  output logic                            retire_start,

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

  // Slots of the even steps in a word, one for each line of a partition
  localparam logic [SLOTS-1:0] EVEN_SLOTS = SLOTS'((1 << LINES_PER_PART) - 1);

  typedef struct packed {
    logic [2:0]           line;
    logic [STEP_BITS-1:0] step;
    logic [PAIR_BITS-1:0] pair;
    logic                 found;
    logic [9:0]           bin;
  } event_t;

  typedef struct packed {
    logic                 valid;
    logic [2:0]           line;
    logic                 parity;
    logic                 current;
    logic                 found;
    logic [9:0]           bin;
  } stage_t;

  event_t              queue [QUEUE_DEPTH];
  logic [1:0]          queue_write;
  logic [1:0]          queue_read;
  logic [2:0]          level;
  event_t              head;
  logic                issue;
  logic [1:0]          issue_part;
  logic [1:0]          issue_slot;
  logic                issue_current;

  logic                sweep_active;
  logic [7:0]          sweep_address;

  logic                retire_read;
  logic                retire_arrive;
  logic                retire_parity;
  logic [PAIR_BITS-1:0] retired_pair;

  logic [RATE_SRAMS-1:0] memory_enable;
  logic                memory_write;
  logic [7:0]          memory_address;
  logic [ENTRY_BITS-1:0] memory_entry;
  logic [SLOTS-1:0]    memory_slot;
  logic [WORD_BITS-1:0] memory_mask;
  logic [WORD_BITS-1:0] read_data [RATE_SRAMS];
  // Bits 14:13 of an entry are always 0
  // verilator lint_off UNUSEDSIGNAL
  logic [ENTRY_BITS-1:0] read_entry [2][LINES];
  // verilator lint_on UNUSEDSIGNAL

  // Holding registers by step parity and line, valid in bit 13 and range
  // in bits 12:0
  logic [13:0]         holding [2][LINES];
  logic [1:0]          tag_valid;
  logic [PAIR_BITS-1:0] tag_pair [2];

  stage_t              issue_stage;
  stage_t              lookup;

  logic [13:0]         old_entry;
  logic signed [13:0]  difference_next;

  logic                difference_valid;
  logic [2:0]          difference_line;
  logic                difference_use;
  logic signed [13:0]  difference;

  logic                digit_valid;
  logic [2:0]          digit_line;
  logic                digit_use;
  logic signed [15:0]  digit [8];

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
      queue[queue_write] <= {push_line, push_step, push_pair, push_found, push_bin};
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
  // The sweep waits for events and retires in flight, so that no offset
  // computed before it lands after it and no word read before it is
  // tagged after it.
  assign sweep_start = sweep_request
                       && !sweep_active
                       && !retire_read
                       && !retire_arrive
                       && !lookup.valid
                       && !difference_valid
                       && !digit_valid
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

  // ---------------------------------------------------------------- retire
  // A read of the step's word in every SRAM, then a write of zero to the
  // step's entries. The retire waits for the sweep and goes ahead of every
  // event that has not been issued.
  assign retire_start = retire_request && !sweep_request && !sweep_active && enable;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      retire_read   <= 1'b0;
      retire_arrive <= 1'b0;
      retire_parity <= 1'b0;
      retired_pair  <= '0;
    end else begin
      retire_read   <= retire_start;
      retire_arrive <= retire_read;
      if (retire_start) begin
        retire_parity <= retire_step[0];
        retired_pair  <= retire_pair;
      end
    end
  end

  // ---------------------------------------------------------------- issue
  // One event at most every two cycles, each a masked write of its new
  // entry. An event issued in the cycle before a retire starts is written
  // before the retire reads. No event issues until the retire's tag is
  // written.
  assign issue = level != '0
                 && !lookup.valid
                 && !retire_request
                 && !retire_read
                 && !retire_arrive
                 && !sweep_active
                 && !sweep_request;

  // An event is current while the holding register of its step's parity
  // still holds its own pair's retire. A later event of an older pair, held
  // back by backpressure, writes nothing and gives offset 0, so its step
  // stays invalid from the newer retire.
  assign issue_current = tag_valid[head.step[0]] && tag_pair[head.step[0]] == head.pair;

  assign issue_part = 2'(head.line / PART_LINES);
  assign issue_slot = 2'(3'(head.step[0]) * PART_LINES + head.line % PART_LINES);

  always_comb begin
    issue_stage = '0;
    if (issue) begin
      issue_stage.valid = 1'b1;
      issue_stage.line  = head.line;
      issue_stage.parity  = head.step[0];
      issue_stage.current = issue_current;
      issue_stage.found = head.found;
      issue_stage.bin   = head.bin;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lookup <= '0;
    end else begin
      lookup <= issue_stage;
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
    end else if (retire_start) begin
      memory_enable  <= '1;
      memory_write   <= 1'b0;
      memory_address <= retire_step[STEP_BITS-1:1];
    end else if (retire_read) begin
      memory_write   <= 1'b1;
      memory_entry   <= '0;
      memory_slot    <= retire_parity ? EVEN_SLOTS << LINES_PER_PART : EVEN_SLOTS;
    end else if (issue) begin
      memory_enable  <= issue_current ? RATE_SRAMS'(1) << issue_part : '0;
      memory_write   <= 1'b1;
      memory_address <= head.step[STEP_BITS-1:1];
      memory_entry   <= {head.found, 2'b00, head.found ? {head.bin, 3'b000} : 13'd0};
      memory_slot    <= SLOTS'(1) << issue_slot;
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
  end

  // ---------------------------------------------------------------- holding registers
  // A_DOUT settles late in the cycle after the read, so each holding
  // register takes its entry from fixed SRAM bits, behind its load enable
  // alone.
  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      for (int line = 0; line < LINES; line++) begin
        read_entry[parity][line] = read_data[line / LINES_PER_PART]
                                            [ENTRY_BITS*(parity*LINES_PER_PART + line%LINES_PER_PART) +: ENTRY_BITS];
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int line = 0; line < LINES; line++) begin
          holding[parity][line] <= '0;
        end
      end
    end else if (retire_arrive) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int line = 0; line < LINES; line++) begin
          if (retire_parity == 1'(parity)) begin
            holding[parity][line] <= {read_entry[parity][line][15], read_entry[parity][line][12:0]};
          end
        end
      end
    end
  end

  // The tag is the pair whose retire the register holds
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tag_valid <= '0;
      for (int parity = 0; parity < 2; parity++) begin
        tag_pair[parity] <= '0;
      end
    end else if (sweep_start) begin
      tag_valid <= '0;
    end else if (retire_arrive) begin
      tag_valid[retire_parity] <= 1'b1;
      tag_pair[retire_parity]  <= retired_pair;
    end
  end

  // ---------------------------------------------------------------- range difference
  // The offset is used only when the list has an entry, the event is
  // current, its holding register has a valid entry, and a whole frame has
  // been written since the last clear, so an unknown word never reaches
  // rr_offset.
  assign old_entry       = holding[lookup.parity][lookup.line];
  assign difference_next = $signed({1'b0, lookup.bin, 3'b000}) - $signed({1'b0, old_entry[12:0]});

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      difference_valid <= 1'b0;
      difference_line  <= '0;
      difference_use   <= 1'b0;
      difference       <= '0;
    end else begin
      difference_valid <= lookup.valid;
      difference_line  <= lookup.line;
      difference_use   <= lookup.found && lookup.current && old_entry[13] && frame_valid;
      difference       <= difference_next;
    end
  end

  // ---------------------------------------------------------------- scale, four stages
  // The product is summed from eight products by two-bit digits of
  // RR_SCALE, then four by nibbles. The estimator's logic is spread along
  // the spine between its SRAMs, and a whole nibble product in one cycle
  // missed timing by 0.4 ns there.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      digit_valid <= 1'b0;
      digit_line  <= '0;
      digit_use   <= 1'b0;
      for (int position = 0; position < 8; position++) begin
        digit[position] <= '0;
      end
    end else begin
      digit_valid <= difference_valid;
      digit_line  <= difference_line;
      digit_use   <= difference_use;
      for (int position = 0; position < 8; position++) begin
        digit[position] <= 16'(difference) * $signed({14'd0, rr_scale[2*position +: 2]});
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      partial_valid <= 1'b0;
      partial_line  <= '0;
      partial_use   <= 1'b0;
      for (int nibble = 0; nibble < 4; nibble++) begin
        partial[nibble] <= '0;
      end
    end else begin
      partial_valid <= digit_valid;
      partial_line  <= digit_line;
      partial_use   <= digit_use;
      for (int nibble = 0; nibble < 4; nibble++) begin
        partial[nibble] <= 18'(digit[2*nibble]) + (18'(digit[2*nibble+1]) <<< 2);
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
                || retire_read
                || retire_arrive
                || lookup.valid
                || difference_valid
                || digit_valid
                || partial_valid
                || sum_valid
                || memory_enable != '0;

endmodule
