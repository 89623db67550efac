// ============================================================================
// gcr_model_pkg.sv : reference model of the Golay pair correlator
// ============================================================================

package gcr_model_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int LINES          = 8;
  localparam int LINES_PER_PART = 2;
  localparam int PARTS          = 4;
  localparam int BINS           = 1024;
  localparam int CODE_LENGTH    = 32;
  localparam int WINDOW_WORDS   = 265;
  localparam int WINDOW_SAMPLES = 4 * WINDOW_WORDS;
  localparam int LIST_LENGTH    = 3;
  localparam int AZIMUTH_STEPS  = 512;
  localparam int NO_VALUE       = -1000000;

  // ---------------------------------------------------------------- register map
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_SHOT_PERIOD = 12'h008;
  localparam logic [11:0] ADDR_WIN_DELAY   = 12'h00C;
  localparam logic [11:0] ADDR_THRESHOLD   = 12'h010;
  localparam logic [11:0] ADDR_PHASE       = 12'h014;
  localparam logic [11:0] ADDR_AZ_LAST     = 12'h018;
  localparam logic [11:0] ADDR_RR_SCALE    = 12'h01C;
  localparam logic [11:0] ADDR_GHOST_WIN   = 12'h020;
  localparam logic [11:0] ADDR_STATUS      = 12'h030;
  localparam logic [11:0] ADDR_PAIR        = 12'h034;
  localparam logic [11:0] ADDR_DROPS       = 12'h038;
  localparam logic [11:0] ADDR_GAPS        = 12'h03C;

  localparam logic [31:0] ID_VALUE = 32'h4743_5201;

  // ---------------------------------------------------------------- configuration
  typedef struct packed {
    logic        run;
    logic [15:0] shot_period;
    logic [15:0] win_delay;
    logic [15:0] threshold;
    logic [1:0]  phase;
    logic [8:0]  az_last;
    logic [15:0] rr_scale;
    logic [3:0]  ghost_win;
  } settings_t;

  localparam settings_t SETTINGS_RESET = '{
    run:         1'b0,
    shot_period: 16'd1333,
    win_delay:   16'd16,
    threshold:   16'd1024,
    phase:       2'd0,
    az_last:     9'd511,
    rr_scale:    16'd64,
    ghost_win:   4'd0
  };

  // Register reads as the register file holds them, unused bits zero
  function automatic logic [31:0] register_value(settings_t values, logic [11:0] address, output bit mapped);
    mapped = 1'b1;
    case (address)
      ADDR_ID:          return ID_VALUE;
      ADDR_CTRL:        return {31'd0, values.run};
      ADDR_SHOT_PERIOD: return {16'd0, values.shot_period};
      ADDR_WIN_DELAY:   return {16'd0, values.win_delay};
      ADDR_THRESHOLD:   return {16'd0, values.threshold};
      ADDR_PHASE:       return {30'd0, values.phase};
      ADDR_AZ_LAST:     return {23'd0, values.az_last};
      ADDR_RR_SCALE:    return {16'd0, values.rr_scale};
      ADDR_GHOST_WIN:   return {28'd0, values.ghost_win};
      default: begin
        mapped = 1'b0;
        return 32'd0;
      end
    endcase
  endfunction

  // A word write to a configuration register, 0 for any other address
  function automatic bit register_write(ref settings_t values, input logic [11:0] address, input logic [31:0] data);
    case (address)
      ADDR_CTRL:        values.run         = data[0];
      ADDR_SHOT_PERIOD: values.shot_period = data[15:0];
      ADDR_WIN_DELAY:   values.win_delay   = data[15:0];
      ADDR_THRESHOLD:   values.threshold   = data[15:0];
      ADDR_PHASE:       values.phase       = data[1:0];
      ADDR_AZ_LAST:     values.az_last     = data[8:0];
      ADDR_RR_SCALE:    values.rr_scale    = data[15:0];
      ADDR_GHOST_WIN:   values.ghost_win   = data[3:0];
      default:          return 1'b0;
    endcase
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------- Golay pair
  typedef int code_t [CODE_LENGTH];
  typedef int profile_t [BINS];
  typedef int window_t [WINDOW_SAMPLES];

  localparam string CHIPS_A = "+++-++-++++---+-+++-++-+---+++-+";
  localparam string CHIPS_B = "+++-++-++++---+----+--+-+++---+-";

  // Built by the recursion, so that the table and the recursion check each other
  function automatic void golay_codes(output code_t code_a, output code_t code_b);
    code_t next_a;
    code_t next_b;
    int length;
    code_a = '{default: 0};
    code_b = '{default: 0};
    code_a[0] = 1;
    code_b[0] = 1;
    length = 1;
    for (int stage = 1; stage <= 5; stage++) begin
      for (int i = 0; i < length; i++) begin
        next_a[i]          = code_a[i];
        next_a[length + i] = code_b[i];
        next_b[i]          = code_a[i];
        next_b[length + i] = -code_b[i];
      end
      length = 2 * length;
      for (int i = 0; i < length; i++) begin
        code_a[i] = next_a[i];
        code_b[i] = next_b[i];
      end
    end
  endfunction

  function automatic int chip(bit code_is_b, int index);
    code_t code_a;
    code_t code_b;
    golay_codes(code_a, code_b);
    return code_is_b ? code_b[index] : code_a[index];
  endfunction

  // ---------------------------------------------------------------- correlation
  // One line's window, sample 0 first, with s0 at sample phase
  function automatic void correlate(input window_t samples, input int phase, input bit code_is_b, output profile_t profile);
    code_t code_a;
    code_t code_b;
    int sum;
    golay_codes(code_a, code_b);
    for (int k = 0; k < BINS; k++) begin
      sum = 0;
      for (int i = 0; i < CODE_LENGTH; i++)
        sum += (code_is_b ? code_b[i] : code_a[i]) * samples[phase + k + i];
      profile[k] = sum;
    end
  endfunction

  // ---------------------------------------------------------------- motion alignment
  function automatic int stored_bin(input profile_t profile, input int bin);
    if (bin < 0 || bin >= BINS)
      return 0;
    return profile[bin];
  endfunction

  function automatic void move_profile(input profile_t stored, input int offset, output profile_t moved);
    int shift;
    int whole;
    int eighths;
    int weighted;
    shift   = -offset;
    whole   = shift >>> 3;
    eighths = shift & 7;
    for (int k = 0; k < BINS; k++) begin
      weighted = (8 - eighths) * stored_bin(stored, k + whole) + eighths * stored_bin(stored, k + whole + 1);
      moved[k] = weighted >>> 3;
    end
  endfunction

  function automatic void pair_sum(input profile_t profile_b, input profile_t stored, input int offset, output profile_t summed);
    profile_t moved;
    move_profile(stored, offset, moved);
    for (int k = 0; k < BINS; k++)
      summed[k] = profile_b[k] + moved[k];
  endfunction

  // ---------------------------------------------------------------- maxima and lists
  class detection_list;
    int count;
    int bin   [LIST_LENGTH];
    int value [LIST_LENGTH];

    function new();
      count = 0;
      for (int rank = 0; rank < LIST_LENGTH; rank++) begin
        bin[rank]   = 0;
        value[rank] = 0;
      end
    endfunction

    // Sorted by value, equal values in the order they are offered
    function void offer(int offered_bin, int offered_value);
      int place;
      place = count;
      while (place > 0 && value[place - 1] < offered_value)
        place--;
      if (place >= LIST_LENGTH)
        return;
      for (int rank = LIST_LENGTH - 1; rank > place; rank--) begin
        bin[rank]   = bin[rank - 1];
        value[rank] = value[rank - 1];
      end
      bin[place]   = offered_bin;
      value[place] = offered_value;
      if (count < LIST_LENGTH)
        count++;
    endfunction

    function bit same_as(detection_list other);
      if (other.count != count)
        return 1'b0;
      for (int rank = 0; rank < count; rank++)
        if (other.bin[rank] != bin[rank] || other.value[rank] != value[rank])
          return 1'b0;
      return 1'b1;
    endfunction

    // Two entries in one store word of four bins
    function bit shares_word();
      for (int first = 0; first < count; first++)
        for (int second = first + 1; second < count; second++)
          if (bin[first] / 4 == bin[second] / 4)
            return 1'b1;
      return 1'b0;
    endfunction

    function string image();
      string text;
      if (count == 0)
        return "(empty)";
      text = "";
      for (int rank = 0; rank < count; rank++) begin
        if (rank > 0)
          text = {text, " "};
        text = {text, $sformatf("%0d:%0d", bin[rank], value[rank])};
      end
      return text;
    endfunction
  endclass

  // A run of equal bins is a maximum at its lowest bin when it is entered by
  // a rise and left by a fall, bins -1 and 1,024 counting as minus infinity
  function automatic detection_list find_maxima(input profile_t summed, input int threshold);
    detection_list found;
    bit left_lower;
    bit right_lower;
    int next;
    found = new();
    for (int k = 0; k < BINS; k++) begin
      left_lower = (k == 0) || (summed[k] > summed[k - 1]);
      if (!left_lower || summed[k] <= threshold)
        continue;
      next = k + 1;
      while (next < BINS && summed[next] == summed[k])
        next++;
      right_lower = (next == BINS) || (summed[next] < summed[k]);
      if (right_lower)
        found.offer(k, summed[k]);
    end
    return found;
  endfunction

  // ---------------------------------------------------------------- detection record
  function automatic logic [63:0] record_word(int value, int bin, int rank, int line, bit last, int step, int pair);
    logic [63:0] word;
    word        = 64'd0;
    word[15:0]  = value[15:0];
    word[25:16] = bin[9:0];
    word[27:26] = rank[1:0];
    word[30:28] = line[2:0];
    word[31]    = last;
    word[40:32] = step[8:0];
    word[56:41] = pair[15:0];
    return word;
  endfunction

  function automatic int record_value(logic [63:0] word);
    return int'($signed(word[15:0]));
  endfunction

  function automatic int record_bin(logic [63:0] word);
    return int'(word[25:16]);
  endfunction

  function automatic int record_rank(logic [63:0] word);
    return int'(word[27:26]);
  endfunction

  function automatic int record_line(logic [63:0] word);
    return int'(word[30:28]);
  endfunction

  function automatic bit record_last(logic [63:0] word);
    return word[31];
  endfunction

  function automatic int record_step(logic [63:0] word);
    return int'(word[40:32]);
  endfunction

  function automatic int record_pair(logic [63:0] word);
    return int'(word[56:41]);
  endfunction

  function automatic bit record_ghost(logic [63:0] word);
    return word[63];
  endfunction

  function automatic logic [5:0] record_spare(logic [63:0] word);
    return word[62:57];
  endfunction

  // ---------------------------------------------------------------- range-rate estimator
  // An event's offset comes from its old entry only when that entry is valid
  // and the frame-valid flag is set. rst_smp_n, a committed change of
  // AZ_LAST and each start of the sequencer from stopped clear the flag,
  // every entry and every offset (the bench's rate_clear), so that no range
  // of the frame before a stop is taken as last frame's.
  //
  // Ranges in eighths of a bin, saturated to a signed byte
  function automatic int rate_offset(int range_new, int range_old, int scale);
    longint difference;
    longint scaled;
    difference = longint'(range_new) - longint'(range_old);
    scaled     = (difference * longint'(scale)) >>> 16;
    if (scaled > 127)
      return 127;
    if (scaled < -128)
      return -128;
    return int'(scaled);
  endfunction

  // One estimator entry as the model knows it. An entry that an event of
  // open order may or may not have written is either its value or invalid.
  typedef struct packed {
    bit valid;
    bit or_invalid;
    int range;
  } entry_t;

  localparam entry_t ENTRY_INVALID = '{valid: 1'b0, or_invalid: 1'b0, range: 0};

  // The values that an entry may hold
  function automatic void entry_choices(input entry_t entry, output entry_t choices [$]);
    choices.delete();
    if (!entry.valid) begin
      choices.push_back(ENTRY_INVALID);
      return;
    end
    choices.push_back('{valid: 1'b1, or_invalid: 1'b0, range: entry.range});
    if (entry.or_invalid)
      choices.push_back(ENTRY_INVALID);
  endfunction

  // The entry of a write that an open order may have left out
  function automatic entry_t entry_or_invalid(entry_t entry);
    if (entry.valid)
      entry.or_invalid = 1'b1;
    return entry;
  endfunction

  // One estimator event. It is current when the holding registers of its
  // step's parity hold its own pair's retire at its service, and stale
  // otherwise. Both are possible when its service may fall on either side
  // of the next retire of that parity or of a clear. Whether a stale event
  // met a valid holding register or a retire of its own step, and whether
  // the retire of a current one read an entry that only such stale events
  // had reached, tell the bench that a case was exercised.
  class rate_event;
    longint cycle;
    longint earliest;
    longint latest;
    int     line;
    int     pair;
    int     step;
    int     count;
    int     range_new;
    bit     may_current;
    bit     may_stale;
    entry_t held;
    bit     written_retired;
    bit     stale_held_valid;
    bit     stale_same_step;
    bit     stale_written;
    bit     evaluated;
    int     offsets [$];

    function new();
      cycle            = 0;
      earliest         = 0;
      latest           = 0;
      line             = 0;
      pair             = 0;
      step             = 0;
      count            = 0;
      range_new        = 0;
      may_current      = 1'b0;
      may_stale        = 1'b0;
      held             = ENTRY_INVALID;
      written_retired  = 1'b0;
      stale_held_valid = 1'b0;
      stale_same_step  = 1'b0;
      stale_written    = 1'b0;
      evaluated        = 1'b0;
    endfunction

    function entry_t written();
      entry_t entry;
      entry       = ENTRY_INVALID;
      entry.valid = (count > 0);
      entry.range = (count > 0) ? range_new : 0;
      return entry;
    endfunction

    // The holding register when current, invalid when stale
    function void old_entries(output entry_t choices [$]);
      entry_t held_choices [$];
      choices.delete();
      if (may_current) begin
        entry_choices(held, held_choices);
        foreach (held_choices[index])
          choices.push_back(held_choices[index]);
      end
      if (may_stale)
        choices.push_back(ENTRY_INVALID);
    endfunction

    function void add_offset(int offset);
      foreach (offsets[index])
        if (offsets[index] == offset)
          return;
      offsets.push_back(offset);
    endfunction
  endclass

  // A change of the holding registers' tag: a retire, which tags one parity
  // with its pair and holds each line's entry of its step, or a clear,
  // which leaves both parities without a tag
  class rate_retire;
    longint earliest;
    longint latest;
    bit     clear;
    int     pair;
    int     step;
    entry_t held          [LINES];
    bit     stale_written [LINES];

    function new();
      earliest = 0;
      latest   = 0;
      clear    = 1'b0;
      pair     = -1;
      step     = 0;
      for (int line = 0; line < LINES; line++) begin
        held[line]          = ENTRY_INVALID;
        stale_written[line] = 1'b0;
      end
    endfunction

    function bit touches(int parity);
      return clear || (step & 1) == parity;
    endfunction
  endclass

  // The list that a line must deliver for one B shot, for each offset that
  // the timing of the estimator allows
  class expected_list;
    int            line;
    int            pair;
    int            step;
    int            phase;
    longint        window_end;
    bit            unknown;
    int            physical_bin;
    int            physical_value;
    int            offsets    [$];
    detection_list candidates [$];

    function new();
      line           = 0;
      pair           = 0;
      step           = 0;
      phase          = 0;
      window_end     = 0;
      unknown        = 1'b0;
      physical_bin   = -1;
      physical_value = 0;
    endfunction

    function void add_candidate(int offset, detection_list found);
      offsets.push_back(offset);
      foreach (candidates[index])
        if (candidates[index].same_as(found))
          return;
      candidates.push_back(found);
    endfunction

    function bit accepts(detection_list seen);
      if (unknown)
        return 1'b1;
      foreach (candidates[index])
        if (candidates[index].same_as(seen))
          return 1'b1;
      return 1'b0;
    endfunction

    function string image();
      string text;
      text = "";
      foreach (candidates[index]) begin
        if (index > 0)
          text = {text, " | "};
        text = {text, candidates[index].image()};
      end
      return text;
    endfunction
  endclass

  // ---------------------------------------------------------------- self-check
  // Returns the number of faults found in the model's own tables
  function automatic int model_faults();
    code_t code_a;
    code_t code_b;
    int faults;
    int sum;
    faults = 0;
    golay_codes(code_a, code_b);

    // Chips against the table
    for (int i = 0; i < CODE_LENGTH; i++) begin
      if ((CHIPS_A[i] == "+" ? 1 : -1) != code_a[i])
        faults++;
      if ((CHIPS_B[i] == "+" ? 1 : -1) != code_b[i])
        faults++;
    end

    // Complementary autocorrelation
    for (int lag = 0; lag < CODE_LENGTH; lag++) begin
      sum = 0;
      for (int i = 0; i + lag < CODE_LENGTH; i++)
        sum += code_a[i] * code_a[i + lag] + code_b[i] * code_b[i + lag];
      if (sum != (lag == 0 ? 64 : 0))
        faults++;
    end

    // Offset arithmetic at its limits
    if (rate_offset(8 * 40, 0, 65535) != 127)
      faults++;
    if (rate_offset(0, 8 * 40, 65535) != -128)
      faults++;
    if (rate_offset(8, 0, 128) != 0)
      faults++;
    if (rate_offset(0, 8, 128) != -1)
      faults++;

    // Scale of a frame, and the example of 16 steps
    if (65536 / (2 * (int'(SETTINGS_RESET.az_last) + 1)) != int'(SETTINGS_RESET.rr_scale))
      faults++;
    if (rate_offset(8 * 32, 0, 2048) != 8)
      faults++;

    // Maxima of a shoulder, and of flat tops at both profile edges
    faults += maxima_faults();
    return faults;
  endfunction

  function automatic int maxima_faults();
    profile_t summed;
    detection_list found;
    int faults;
    faults = 0;
    summed = '{default: 0};
    summed[100] = 400;
    summed[101] = 700;
    summed[102] = 700;
    summed[103] = 900;
    summed[104] = 300;
    summed[0]    = 500;
    summed[1]    = 500;
    summed[1021] = 500;
    summed[1022] = 500;
    summed[1023] = 500;
    found = find_maxima(summed, 250);
    if (found.count != 3 || found.bin[0] != 103 || found.bin[1] != 0 || found.bin[2] != 1021)
      faults++;
    return faults;
  endfunction

endpackage
