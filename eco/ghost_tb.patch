# ============================================================================
# ghost_tb.patch : ghost-suppression model, cases and bench run
# ============================================================================

diff --git a/tb/gcr_ghost_tb.svh b/tb/gcr_ghost_tb.svh
new file mode 100644
index 0000000..8534702
--- /dev/null
+++ b/tb/gcr_ghost_tb.svh
@@ -0,0 +1,300 @@
+// ============================================================================
+// gcr_ghost_tb.svh : ghost-suppression runs from tests/cases
+// ============================================================================
+
+  // ---------------------------------------------------------------- case state
+  // One line of a case file. number holds its integers in file order, and
+  // shot is 1 for the A shot, 2 for the B shot and 3 for both.
+  class case_line;
+    string kind;
+    int    shot;
+    int    number [$];
+    bit    met;
+  endclass
+
+  clips_t   stored_clips [LINES];
+  bit       case_active;
+  string    case_name;
+  case_line case_lines [$];
+  int       case_config [7];
+  int       case_pairs;
+  int       case_expects_met;
+  int       case_ghost_records;
+  int       case_flagged_records;
+  int       case_real_records;
+
+  // Every run but the ghost run starts without a case, whatever the
+  // bench's random start
+  initial begin
+    case_active          = 1'b0;
+    case_pairs           = 0;
+    case_expects_met     = 0;
+    case_ghost_records   = 0;
+    case_flagged_records = 0;
+    case_real_records    = 0;
+  end
+
+  // ---------------------------------------------------------------- case file
+  function automatic int shot_code(string text);
+    case (text)
+      "a":     return 1;
+      "b":     return 2;
+      "ab":    return 3;
+      default: return 0;
+    endcase
+  endfunction
+
+  // Words of one line, split at spaces, tabs, commas and the line end
+  function automatic void split_words(input string text, output string words [$]);
+    string word;
+    words.delete();
+    word = "";
+    for (int index = 0; index < text.len(); index++) begin
+      if (text[index] == " " || text[index] == "\t" || text[index] == "," || text[index] == "\n"
+          || text[index] == "\r") begin
+        if (word.len() > 0)
+          words.push_back(word);
+        word = "";
+      end else begin
+        word = {word, text.substr(index, index)};
+      end
+    end
+    if (word.len() > 0)
+      words.push_back(word);
+  endfunction
+
+  // Lines hold a kind and numbers, with the shot (a, b or ab) third for
+  // targets, pulses and levels and a figure's name second for requires
+  function automatic void load_case(string name);
+    string    path;
+    string    text;
+    string    words [$];
+    int       handle;
+    int       named;
+    case_line entry;
+    case_name            = name;
+    case_pairs           = 0;
+    case_expects_met     = 0;
+    case_ghost_records   = 0;
+    case_flagged_records = 0;
+    case_real_records    = 0;
+    case_lines.delete();
+    path   = {"tests/cases/ghost_", case_name, ".txt"};
+    handle = $fopen(path, "r");
+    if (handle == 0) begin
+      fail($sformatf("case file %s cannot be read", path));
+      return;
+    end
+    while ($fgets(text, handle) > 0) begin
+      split_words(text, words);
+      if (words.size() == 0 || words[0].substr(0, 0) == "#")
+        continue;
+      entry = new();
+      entry.kind = words[0];
+      entry.shot = 3;
+      named = -1;
+      case (words[0])
+        "target", "pulse", "level": begin
+          named = 3;
+          if (words.size() > 3)
+            entry.shot = shot_code(words[3]);
+          if (entry.shot == 0)
+            fail($sformatf("case %s: a %s line names no shot a, b or ab", case_name, words[0]));
+        end
+        "require": begin
+          named = 1;
+          if (words.size() > 1)
+            entry.kind = {"require ", words[1]};
+        end
+        "config", "pairs", "window", "real", "expect": ;
+        default: fail($sformatf("case %s: unknown line '%s'", case_name, words[0]));
+      endcase
+      for (int index = 1; index < words.size(); index++)
+        if (index != named)
+          entry.number.push_back(words[index].atoi());
+      case (words[0])
+        "config": begin
+          if (entry.number.size() != 7)
+            fail($sformatf("case %s: config needs seven numbers", case_name));
+          else
+            foreach (entry.number[index])
+              case_config[index] = entry.number[index];
+        end
+        "pairs": case_pairs = (entry.number.size() > 0) ? entry.number[0] : 0;
+        "expect": begin
+          if (entry.number.size() < 4 || entry.number.size() != 4 + 3 * entry.number[3])
+            fail($sformatf("case %s: an expect line lists %0d numbers", case_name, entry.number.size()));
+          else
+            case_lines.push_back(entry);
+        end
+        default: case_lines.push_back(entry);
+      endcase
+    end
+    $fclose(handle);
+    if (case_pairs == 0)
+      fail($sformatf("case %s has no pairs", case_name));
+  endfunction
+
+  // ---------------------------------------------------------------- scene of one pair
+  // A level is a run of equal samples, added sample by sample as pulses
+  function automatic void plan_case(int serial);
+    int phase;
+    int line;
+    phase = int'(committed.phase);
+    foreach (case_lines[index]) begin
+      case_line entry;
+      entry = case_lines[index];
+      if ((entry.kind != "target" && entry.kind != "pulse" && entry.kind != "level") || entry.number[0] != serial)
+        continue;
+      line = entry.number[1];
+      if (line < 0 || line >= LINES || entry.number.size() < (entry.kind == "level" ? 5 : 4)) begin
+        fail($sformatf("case %s: a %s line of pair %0d is incomplete or names no line", case_name, entry.kind, serial));
+        continue;
+      end
+      for (int shot = 0; shot < 2; shot++) begin
+        if (!entry.shot[shot])
+          continue;
+        case (entry.kind)
+          "target": add_target(line, shot == 1, entry.number[2], entry.number[3]);
+          "pulse":  add_pulse(line, shot == 1, entry.number[2], entry.number[3]);
+          "level": begin
+            for (int sample = entry.number[2]; sample < entry.number[2] + entry.number[3]; sample++)
+              if (phase + sample >= 0 && phase + sample < WINDOW_SAMPLES)
+                add_pulse(line, shot == 1, sample, entry.number[4]);
+          end
+          default: ;
+        endcase
+      end
+    end
+  endfunction
+
+  // ---------------------------------------------------------------- checks
+  // The model's list against the generator's, for the offset that the
+  // generator assumed
+  function automatic void check_case_list(int line, int offset, detection_list found);
+    detection_list written;
+    foreach (case_lines[index]) begin
+      case_line entry;
+      entry = case_lines[index];
+      if (entry.kind != "expect" || entry.number[0] != pair_serial || entry.number[1] != line
+          || entry.number[2] != offset)
+        continue;
+      written = new();
+      written.count = entry.number[3];
+      for (int rank = 0; rank < written.count; rank++) begin
+        written.bin[rank]   = entry.number[4 + 3 * rank];
+        written.value[rank] = entry.number[5 + 3 * rank];
+        written.ghost[rank] = entry.number[6 + 3 * rank] != 0;
+      end
+      if (!entry.met)
+        case_expects_met++;
+      entry.met = 1'b1;
+      if (!found.same_as(written))
+        fail($sformatf("model: case %s pair %0d line %0d gives %s, the generator gives %s",
+                       case_name, pair_serial, line, found.image(), written.image()));
+    end
+  endfunction
+
+  // Entries of the design's lists at the bins of real returns, and others
+  function automatic void note_case_list(int line, int pair, detection_list seen);
+    bit real_bin;
+    if (pair >= case_pairs)
+      return;
+    for (int rank = 0; rank < seen.count; rank++) begin
+      real_bin = 1'b0;
+      foreach (case_lines[index])
+        if (case_lines[index].kind == "real" && case_lines[index].number[0] == pair
+            && case_lines[index].number[1] == line && case_lines[index].number[2] == seen.bin[rank])
+          real_bin = 1'b1;
+      if (real_bin)
+        case_real_records++;
+      else
+        case_ghost_records++;
+      if (seen.ghost[rank])
+        case_flagged_records++;
+    end
+  endfunction
+
+  function automatic void check_case_figure(string name, int value);
+    foreach (case_lines[index]) begin
+      case_line entry;
+      entry = case_lines[index];
+      if (entry.kind != {"require ", name})
+        continue;
+      entry.met = 1'b1;
+      if (value < entry.number[0] || value > entry.number[1])
+        fail($sformatf("case %s: %s is %0d, required %0d to %0d", case_name, name, value,
+                       entry.number[0], entry.number[1]));
+    end
+  endfunction
+
+  // ---------------------------------------------------------------- run
+  // GHOST_WIN of a pair is written early in the pair before, so that it
+  // commits at their boundary
+  function automatic int case_window(int serial);
+    int window;
+    window = case_config[6];
+    foreach (case_lines[index])
+      if (case_lines[index].kind == "window" && case_lines[index].number[0] <= serial)
+        window = case_lines[index].number[1];
+    return window;
+  endfunction
+
+  // Each case starts from both resets, with its pairs numbered from 0
+  task automatic run_case(string name);
+    int expects;
+    load_case(name);
+    if (errors > 0)
+      return;
+    power_up();
+    pair_serial = 0;
+    case_active = 1'b1;
+    noise_level = 0;
+    configure(case_config[0], case_config[1], case_config[2], case_config[3], case_config[4], case_config[5]);
+    bus_write(ADDR_GHOST_WIN, case_window(0));
+    start_run();
+    for (int serial = 0; serial < case_pairs; serial++) begin
+      if (case_window(serial + 1) != case_window(serial)) begin
+        wait_shot(1'b0, 20);
+        bus_write(ADDR_GHOST_WIN, case_window(serial + 1));
+      end
+      wait_pairs(1);
+    end
+    finish_run();
+
+    expects = 0;
+    foreach (case_lines[index]) begin
+      if (case_lines[index].kind != "expect")
+        continue;
+      expects++;
+      if (!case_lines[index].met)
+        fail($sformatf("case %s: no B shot of pair %0d line %0d ran with offset %0d", case_name,
+                       case_lines[index].number[0], case_lines[index].number[1], case_lines[index].number[2]));
+    end
+    check_case_figure("ghost_records", case_ghost_records);
+    check_case_figure("flagged_records", case_flagged_records);
+    check_case_figure("real_records", case_real_records);
+    foreach (case_lines[index])
+      if (case_lines[index].kind.substr(0, 6) == "require" && !case_lines[index].met)
+        fail($sformatf("case %s: '%s' names no figure", case_name, case_lines[index].kind));
+    $display("NOTE case %s: %0d of %0d generator lists met, %0d real, %0d ghost and %0d flagged records",
+             case_name, case_expects_met, expects, case_real_records, case_ghost_records, case_flagged_records);
+    $display("FIGURE %s_ghost_records %0d", case_name, case_ghost_records);
+    $display("FIGURE %s_flagged_records %0d", case_name, case_flagged_records);
+    case_active = 1'b0;
+  endtask
+
+  // +case names one case, or several separated by commas, run in turn
+  task automatic run_ghost();
+    string names;
+    string listed [$];
+    if (!$value$plusargs("case=%s", names)) begin
+      fail("the ghost run has no +case");
+      return;
+    end
+    split_words(names, listed);
+    if (listed.size() == 0)
+      fail("the ghost run's +case names no case");
+    foreach (listed[index])
+      run_case(listed[index]);
+  endtask
diff --git a/tb/gcr_model_pkg.sv b/tb/gcr_model_pkg.sv
index 96ba54b..354cf71 100644
--- a/tb/gcr_model_pkg.sv
+++ b/tb/gcr_model_pkg.sv
@@ -96,6 +96,7 @@ package gcr_model_pkg;
   typedef int code_t [CODE_LENGTH];
   typedef int profile_t [BINS];
   typedef int window_t [WINDOW_SAMPLES];
+  typedef bit clips_t [BINS];
 
   localparam string CHIPS_A = "+++-++-++++---+-+++-++-+---+++-+";
   localparam string CHIPS_B = "+++-++-++++---+----+--+-+++---+-";
@@ -180,17 +181,19 @@ package gcr_model_pkg;
     int count;
     int bin   [LIST_LENGTH];
     int value [LIST_LENGTH];
+    bit ghost [LIST_LENGTH];
 
     function new();
       count = 0;
       for (int rank = 0; rank < LIST_LENGTH; rank++) begin
         bin[rank]   = 0;
         value[rank] = 0;
+        ghost[rank] = 1'b0;
       end
     endfunction
 
     // Sorted by value, equal values in the order they are offered
-    function void offer(int offered_bin, int offered_value);
+    function void offer(int offered_bin, int offered_value, bit offered_ghost = 1'b0);
       int place;
       place = count;
       while (place > 0 && value[place - 1] < offered_value)
@@ -200,9 +203,11 @@ package gcr_model_pkg;
       for (int rank = LIST_LENGTH - 1; rank > place; rank--) begin
         bin[rank]   = bin[rank - 1];
         value[rank] = value[rank - 1];
+        ghost[rank] = ghost[rank - 1];
       end
       bin[place]   = offered_bin;
       value[place] = offered_value;
+      ghost[place] = offered_ghost;
       if (count < LIST_LENGTH)
         count++;
     endfunction
@@ -211,7 +216,7 @@ package gcr_model_pkg;
       if (other.count != count)
         return 1'b0;
       for (int rank = 0; rank < count; rank++)
-        if (other.bin[rank] != bin[rank] || other.value[rank] != value[rank])
+        if (other.bin[rank] != bin[rank] || other.value[rank] != value[rank] || other.ghost[rank] != ghost[rank])
           return 1'b0;
       return 1'b1;
     endfunction
@@ -234,6 +239,8 @@ package gcr_model_pkg;
         if (rank > 0)
           text = {text, " "};
         text = {text, $sformatf("%0d:%0d", bin[rank], value[rank])};
+        if (ghost[rank])
+          text = {text, "g"};
       end
       return text;
     endfunction
@@ -261,6 +268,105 @@ package gcr_model_pkg;
     return found;
   endfunction
 
+  // ---------------------------------------------------------------- clipped peaks
+  function automatic bit full_scale(int sample);
+    return sample == 127 || sample == -128;
+  endfunction
+
+  // A bin is clipped when its code window holds a full-scale sample
+  function automatic void clipped_bins(input window_t samples, input int phase, output clips_t clipped);
+    for (int k = 0; k < BINS; k++) begin
+      clipped[k] = 1'b0;
+      for (int i = 0; i < CODE_LENGTH; i++)
+        if (full_scale(samples[phase + k + i]))
+          clipped[k] = 1'b1;
+    end
+  endfunction
+
+  function automatic bit stored_clip(input clips_t stored, input int bin);
+    if (bin < 0 || bin >= BINS)
+      return 1'b0;
+    return stored[bin];
+  endfunction
+
+  // A moved bin is clipped when a stored bin with a share in it is
+  function automatic void move_clips(input clips_t stored, input int offset, output clips_t moved);
+    int shift;
+    int whole;
+    int eighths;
+    shift   = -offset;
+    whole   = shift >>> 3;
+    eighths = shift & 7;
+    for (int k = 0; k < BINS; k++)
+      moved[k] = stored_clip(stored, k + whole) || (eighths != 0 && stored_clip(stored, k + whole + 1));
+  endfunction
+
+  function automatic void pair_clips(input clips_t clips_b, input clips_t stored, input int offset, output clips_t summed);
+    clips_t moved;
+    move_clips(stored, offset, moved);
+    for (int k = 0; k < BINS; k++)
+      summed[k] = clips_b[k] || moved[k];
+  endfunction
+
+  // Every maximum that find_maxima offers, in order of bin
+  function automatic void maxima_bins(input profile_t summed, input int threshold, output int maxima [$]);
+    int next;
+    maxima.delete();
+    for (int k = 0; k < BINS; k++) begin
+      if (!((k == 0) || (summed[k] > summed[k - 1])) || summed[k] <= threshold)
+        continue;
+      next = k + 1;
+      while (next < BINS && summed[next] == summed[k])
+        next++;
+      if ((next == BINS) || (summed[next] < summed[k]))
+        maxima.push_back(k);
+    end
+  endfunction
+
+  // Maxima as find_maxima gives them, with clipped maxima in groups when
+  // ghost_win is not 0. A clipped maximum joins the group when its bin is at
+  // most 4 * ghost_win above the group's strongest member so far, and starts
+  // a new group otherwise. Only each group's strongest member (the lower bin
+  // of equal values) is kept, with its ghost flag. The others take no place.
+  function automatic detection_list find_maxima_ghost(input profile_t summed, input clips_t clipped,
+                                                      input int threshold, input int ghost_win);
+    detection_list found;
+    int maxima [$];
+    bit kept [BINS];
+    bit flag [BINS];
+    int held;
+    maxima_bins(summed, threshold, maxima);
+    held = -1;
+    for (int k = 0; k < BINS; k++) begin
+      kept[k] = 1'b0;
+      flag[k] = 1'b0;
+    end
+    foreach (maxima[index]) begin
+      int k;
+      k = maxima[index];
+      if (ghost_win == 0 || !clipped[k]) begin
+        kept[k] = 1'b1;
+      end else if (held < 0) begin
+        held = k;
+      end else if (k - held > 4 * ghost_win) begin
+        kept[held] = 1'b1;
+        flag[held] = 1'b1;
+        held = k;
+      end else if (summed[k] > summed[held]) begin
+        held = k;
+      end
+    end
+    if (held >= 0) begin
+      kept[held] = 1'b1;
+      flag[held] = 1'b1;
+    end
+    found = new();
+    for (int k = 0; k < BINS; k++)
+      if (kept[k])
+        found.offer(k, summed[k], flag[k]);
+    return found;
+  endfunction
+
   // ---------------------------------------------------------------- detection record
   function automatic logic [63:0] record_word(int value, int bin, int rank, int line, bit last, int step, int pair);
     logic [63:0] word;
@@ -556,6 +662,7 @@ package gcr_model_pkg;
 
     // Maxima of a shoulder, and of flat tops at both profile edges
     faults += maxima_faults();
+    faults += ghost_faults();
     return faults;
   endfunction
 
@@ -581,4 +688,31 @@ package gcr_model_pkg;
     return faults;
   endfunction
 
+  // A clipped peak at 100 with clipped ghosts at 90 and 112, a clipped
+  // return at 140 beyond its window of 32 bins, and an unclipped one at 200
+  function automatic int ghost_faults();
+    profile_t summed;
+    clips_t clipped;
+    detection_list found;
+    int faults;
+    faults = 0;
+    summed = '{default: 0};
+    clipped = '{default: 1'b0};
+    summed[90]  = 800;
+    summed[100] = 5000;
+    summed[112] = 900;
+    summed[140] = 600;
+    summed[200] = 700;
+    for (int k = 60; k < 172; k++)
+      clipped[k] = 1'b1;
+    found = find_maxima_ghost(summed, clipped, 500, 8);
+    if (found.count != 3 || found.bin[0] != 100 || found.bin[1] != 200 || found.bin[2] != 140
+        || !found.ghost[0] || found.ghost[1] || !found.ghost[2])
+      faults++;
+    found = find_maxima_ghost(summed, clipped, 500, 0);
+    if (!found.same_as(find_maxima(summed, 500)) || found.bin[1] != 112 || found.ghost[0])
+      faults++;
+    return faults;
+  endfunction
+
 endpackage
diff --git a/tb/gcr_tb.sv b/tb/gcr_tb.sv
index b6dabf9..9d7b097 100644
--- a/tb/gcr_tb.sv
+++ b/tb/gcr_tb.sv
@@ -282,6 +282,9 @@ module gcr_tb;
   real    workload_from_ns;
   real    workload_to_ns;
 
+  // ---------------------------------------------------------------- ghost-suppression cases
+  `include "gcr_ghost_tb.svh"
+
   // ==========================================================================
   // Clocks
   // ==========================================================================
@@ -654,6 +657,10 @@ module gcr_tb;
     end
     if (serial == empty_serial)
       return;
+    if (case_active) begin
+      plan_case(serial);
+      return;
+    end
     for (int line = 0; line < LINES; line++) begin
       case (scene)
         SCENE_FIXED: begin
@@ -1398,6 +1405,8 @@ module gcr_tb;
   function automatic void window_end();
     profile_t profile;
     profile_t summed;
+    clips_t clips;
+    clips_t summed_clips;
     int offsets [$];
     int thresholds [$];
     bit unknown;
@@ -1408,8 +1417,10 @@ module gcr_tb;
       thresholds.push_back(pair_threshold_other);
     for (int line = 0; line < LINES; line++) begin
       correlate(window_samples[line], int'(shot_settings.phase), shot_b, profile);
+      clipped_bins(window_samples[line], int'(shot_settings.phase), clips);
       if (!shot_b) begin
         stored_profile[line] = profile;
+        stored_clips[line]   = clips;
         continue;
       end
       wanted = new();
@@ -1429,10 +1440,13 @@ module gcr_tb;
                  cycle, line, shot_pair);
       foreach (offsets[index]) begin
         pair_sum(profile, stored_profile[line], offsets[index], summed);
+        pair_clips(clips, stored_clips[line], offsets[index], summed_clips);
         foreach (thresholds[threshold_index]) begin
-          found = find_maxima(summed, thresholds[threshold_index]);
+          found = find_maxima_ghost(summed, summed_clips, thresholds[threshold_index], int'(shot_settings.ghost_win));
           wanted.add_candidate(offsets[index], found);
         end
+        if (case_active && thresholds.size() == 1)
+          check_case_list(line, offsets[index], found);
         if (scene == SCENE_PLATEAU && offsets.size() == 1 && !unknown)
           check_plateau(line, found);
         if (scene == SCENE_LEVELS && thresholds.size() == 2)
@@ -1523,8 +1537,9 @@ module gcr_tb;
 
     // Fields of the list's records
     if (partial[line].size() == 1 && record_rank(word) == 3) begin
-      if (record_value(word) != 0 || record_bin(word) != 0)
-        fail($sformatf("empty record of line %0d carries value %0d and bin %0d", line, record_value(word), record_bin(word)));
+      if (record_value(word) != 0 || record_bin(word) != 0 || record_ghost(word))
+        fail($sformatf("empty record of line %0d carries value %0d, bin %0d and ghost flag %0d",
+                       line, record_value(word), record_bin(word), record_ghost(word)));
     end else begin
       if (partial[line].size() > LIST_LENGTH)
         fail($sformatf("list of line %0d has %0d records", line, partial[line].size()));
@@ -1538,11 +1553,14 @@ module gcr_tb;
         if (index < LIST_LENGTH) begin
           seen.bin[index]   = record_bin(word);
           seen.value[index] = record_value(word);
+          seen.ghost[index] = record_ghost(word);
         end
       end
       seen.count = (partial[line].size() > LIST_LENGTH) ? LIST_LENGTH : partial[line].size();
     end
     partial[line].delete();
+    if (case_active)
+      note_case_list(line, pair, seen);
 
     // No event is served during a clear, so the queue of four and the two
     // records of the output stage bound the lists that leave meanwhile
@@ -1639,8 +1657,6 @@ module gcr_tb;
     line = record_line(word);
     if (record_spare(word) != 6'd0)
       fail($sformatf("record bits 62:57 are %0h", record_spare(word)));
-    if (record_ghost(word))
-      fail("record ghost flag is set");
     if (open_line >= 0 && line != open_line) begin
       fail($sformatf("a record of line %0d inside a list of line %0d", line, open_line));
       partial[open_line].delete();
@@ -3248,6 +3264,7 @@ module gcr_tb;
       "ahb":          run_ahb();
       "gaps":         run_gaps();
       "motion":       run_motion();
+      "ghost":        run_ghost();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
