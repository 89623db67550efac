# ============================================================================
# ghost_rtl.patch : ghost-suppression change to the partition RTL
# ============================================================================

diff --git a/rtl/gcr_clip.sv b/rtl/gcr_clip.sv
new file mode 100644
index 0000000..43b2d30
--- /dev/null
+++ b/rtl/gcr_clip.sv
@@ -0,0 +1,71 @@
+// ============================================================================
+// gcr_clip.sv : full-scale flags of each bin's code window
+// ============================================================================
+
+module gcr_clip
+  import gcr_pkg::*;
+(
+  input  logic                                clk,
+  input  logic                                rst_n,
+  input  logic [LANES-1:0][SAMPLE_BITS-1:0]   sample,
+  output logic [LANES-1:0]                    clipped
+);
+
+  // The correlator's lane output ends its code window at the lane's sample,
+  // so a lane is clipped when a full-scale sample lies within the 32 that
+  // end there. gap counts the samples after the last full-scale one, up to
+  // the end of the previous word, and stops at 31 (none in reach).
+  localparam int CODE_SPAN = 32;
+  localparam int GAP_LIMIT = CODE_SPAN - 1;
+
+  logic [LANES-1:0]  full_scale;
+  logic [LANES-1:0]  reached;
+  logic [4:0]        gap;
+  logic [4:0]        gap_next;
+  logic              seen;
+  logic [LANES-1:0]  flag_stage1;
+  logic [LANES-1:0]  flag_stage2;
+
+  // ---------------------------------------------------------------- full-scale samples
+  always_comb begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      full_scale[lane] = (sample[lane] == 8'h7F) || (sample[lane] == 8'h80);
+    end
+
+    seen = 1'b0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      seen          = seen || full_scale[lane];
+      reached[lane] = seen || (gap <= 5'(GAP_LIMIT - 1 - lane));
+    end
+
+    if (|full_scale) begin
+      gap_next = 5'd3;
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (full_scale[lane]) begin
+          gap_next = 5'(LANES - 1 - lane);
+        end
+      end
+    end else if (gap > 5'(GAP_LIMIT - LANES)) begin
+      gap_next = 5'(GAP_LIMIT);
+    end else begin
+      gap_next = gap + 5'(LANES);
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      gap <= 5'(GAP_LIMIT);
+    end else begin
+      gap <= gap_next;
+    end
+  end
+
+  // ---------------------------------------------------------------- correlator latency
+  // Three stages, so that each flag leaves with its bin's correlation
+  always_ff @(posedge clk) begin
+    flag_stage1 <= reached;
+    flag_stage2 <= flag_stage1;
+    clipped     <= flag_stage2;
+  end
+
+endmodule
diff --git a/rtl/gcr_detect.sv b/rtl/gcr_detect.sv
index 91f50af..a038de1 100644
--- a/rtl/gcr_detect.sv
+++ b/rtl/gcr_detect.sv
@@ -9,7 +9,9 @@ module gcr_detect
   input  logic                                rst_n,
 
   input  logic [LANES-1:0][BIN_BITS:0]        pair_sum,
+  input  logic [LANES-1:0]                    pair_clipped,
   input  logic [15:0]                         threshold,
+  input  logic [3:0]                          ghost_win,
   input  logic                                compare_first,
   input  logic                                compare_last,
   input  logic [7:0]                          compare_index,
@@ -18,17 +20,20 @@ module gcr_detect
 
   output logic [LIST_LEN-1:0]                 list_valid,
   output logic [LIST_LEN-1:0][BIN_BITS-1:0]   list_value,
-  output logic [LIST_LEN-1:0][9:0]            list_bin
+  output logic [LIST_LEN-1:0][9:0]            list_bin,
+  output logic [LIST_LEN-1:0]                 list_ghost
 );
 
   // Two neighbouring bins are never both maxima, so a word of four bins holds
   // at most two, and the list takes two candidates a cycle.
   localparam int CANDIDATES = 2;
-  localparam int SLOTS      = LIST_LEN + CANDIDATES;
+  localparam int RELEASED   = LIST_LEN + CANDIDATES;
+  localparam int SLOTS      = RELEASED + 1;
 
   typedef logic signed [BIN_BITS:0] sum_t;
 
   sum_t                                held [LANES];
+  logic [LANES-1:0]                    held_clipped;
   sum_t                                left_value;
   sum_t                                value;
   sum_t                                left;
@@ -39,10 +44,13 @@ module gcr_detect
   logic                                equal_left;
   logic                                run_rose;
   logic [9:0]                          run_start;
+  logic                                run_clipped;
   logic                                carry_rose;
   logic [9:0]                          carry_start;
+  logic                                carry_clipped;
   logic [LANES-1:0]                    lane_rose;
   logic [LANES-1:0][9:0]               lane_start;
+  logic [LANES-1:0]                    lane_clipped;
   logic [LANES-1:0]                    maximum;
   logic [1:0]                          first_lane;
   logic [1:0]                          last_lane;
@@ -50,16 +58,42 @@ module gcr_detect
   logic [CANDIDATES-1:0]               candidate_valid;
   logic [CANDIDATES-1:0][BIN_BITS-1:0] candidate_value;
   logic [CANDIDATES-1:0][9:0]          candidate_bin;
+  logic [CANDIDATES-1:0]               candidate_clipped;
 
+  logic                                suppress;
+  logic [9:0]                          window_bins;
+  logic [CANDIDATES-1:0]               grouped;
+  logic                                held_peak_valid;
+  logic [BIN_BITS-1:0]                 held_peak_value;
+  logic [9:0]                          held_peak_bin;
+  logic [CANDIDATES-1:0]               near_held;
+  logic [CANDIDATES-1:0]               over_held;
+  logic                                near_first;
+  logic                                over_first;
+  logic                                peak_valid;
+  logic [BIN_BITS-1:0]                 peak_value;
+  logic [9:0]                          peak_bin;
+  logic                                peak_first;
+  logic                                peak_release;
+  logic                                first_kept;
+  logic                                merge_previous;
+  logic                                flush;
+  logic                                release_valid;
+
+  logic [CANDIDATES-1:0]               merge_candidate;
   logic [CANDIDATES-1:0][LIST_LEN-1:0] beats;
   logic                                second_beats_first;
+  logic [LIST_LEN-1:0]                 release_beats;
+  logic [CANDIDATES-1:0]               release_first;
   logic [SLOTS-1:0]                    source_valid;
   logic [SLOTS-1:0][BIN_BITS-1:0]      source_value;
   logic [SLOTS-1:0][9:0]               source_bin;
+  logic [SLOTS-1:0]                    source_ghost;
   logic [SLOTS-1:0][2:0]               position;
   logic [LIST_LEN-1:0]                 next_valid;
   logic [LIST_LEN-1:0][BIN_BITS-1:0]   next_value;
   logic [LIST_LEN-1:0][9:0]            next_bin;
+  logic [LIST_LEN-1:0]                 next_ghost;
 
   // ---------------------------------------------------------------- neighbour registers
   // held is word j, pair_sum already word j+1, left_value the last bin of
@@ -68,7 +102,8 @@ module gcr_detect
     for (int lane = 0; lane < LANES; lane++) begin
       held[lane] <= sum_t'(pair_sum[lane]);
     end
-    left_value <= held[LANES-1];
+    held_clipped <= pair_clipped;
+    left_value   <= held[LANES-1];
   end
 
   // ---------------------------------------------------------------- maxima compare
@@ -77,10 +112,11 @@ module gcr_detect
   // by a fall and above the unsigned threshold. Each lane carries its run's
   // first bin and whether the run rose, from the lane before or from the
   // last lane of the previous word, so that a shoulder on a rising edge is
-  // never taken for a peak.
+  // never taken for a peak. A run is clipped when its first bin is.
   always_comb begin
-    run_rose  = carry_rose;
-    run_start = carry_start;
+    run_rose    = carry_rose;
+    run_start   = carry_start;
+    run_clipped = carry_clipped;
     for (int lane = 0; lane < LANES; lane++) begin
       value = held[lane];
       if (lane == 0) begin
@@ -100,12 +136,14 @@ module gcr_detect
       // end sign-extends a part-select of a sum_t variable in a size cast.
       above_threshold = !value[BIN_BITS] && ({{(16-BIN_BITS){1'b0}}, value[BIN_BITS-1:0]} > threshold);
       if (!equal_left) begin
-        run_rose  = above_left;
-        run_start = {compare_index, 2'(lane)};
+        run_rose    = above_left;
+        run_start   = {compare_index, 2'(lane)};
+        run_clipped = held_clipped[lane];
       end
-      lane_rose[lane]  = run_rose;
-      lane_start[lane] = run_start;
-      maximum[lane]    = run_rose && above_right && above_threshold;
+      lane_rose[lane]    = run_rose;
+      lane_start[lane]   = run_start;
+      lane_clipped[lane] = run_clipped;
+      maximum[lane]      = run_rose && above_right && above_threshold;
     end
 
     first_lane = '0;
@@ -124,8 +162,9 @@ module gcr_detect
 
   // ---------------------------------------------------------------- run carry
   always_ff @(posedge clk) begin
-    carry_rose  <= lane_rose[LANES-1];
-    carry_start <= lane_start[LANES-1];
+    carry_rose    <= lane_rose[LANES-1];
+    carry_start   <= lane_start[LANES-1];
+    carry_clipped <= lane_clipped[LANES-1];
   end
 
   // ---------------------------------------------------------------- candidate registers
@@ -139,54 +178,168 @@ module gcr_detect
   end
 
   always_ff @(posedge clk) begin
-    candidate_value[0] <= held[first_lane][BIN_BITS-1:0];
-    candidate_value[1] <= held[last_lane][BIN_BITS-1:0];
-    candidate_bin[0]   <= lane_start[first_lane];
-    candidate_bin[1]   <= lane_start[last_lane];
+    candidate_value[0]   <= held[first_lane][BIN_BITS-1:0];
+    candidate_value[1]   <= held[last_lane][BIN_BITS-1:0];
+    candidate_bin[0]     <= lane_start[first_lane];
+    candidate_bin[1]     <= lane_start[last_lane];
+    candidate_clipped[0] <= lane_clipped[first_lane];
+    candidate_clipped[1] <= lane_clipped[last_lane];
+  end
+
+  // ---------------------------------------------------------------- clipped peak groups
+  // With a window of 4 * ghost_win bins, clipped maxima form groups in order
+  // of bin. A clipped maximum joins the group when its bin is at most the
+  // window above the bin of the group's strongest member, which is held
+  // here, and starts a new group otherwise. Only the strongest member of a
+  // group (the lower bin of equal values) reaches the list, when its group
+  // ends or the profile does. The others are suppressed and take no place.
+  assign suppress    = (ghost_win != 4'd0);
+  assign window_bins = {4'd0, ghost_win, 2'b00};
+
+  // Every distance and value compare is made against both the held peak
+  // and the first candidate at once, so that the choice below is a short
+  // select ahead of the list merge.
+  always_comb begin
+    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
+      grouped[candidate]   = suppress && merge_valid && candidate_valid[candidate] && candidate_clipped[candidate];
+      near_held[candidate] = held_peak_valid && (candidate_bin[candidate] - held_peak_bin) <= window_bins;
+      over_held[candidate] = candidate_value[candidate] > held_peak_value;
+    end
+    near_first = (candidate_bin[1] - candidate_bin[0]) <= window_bins;
+    over_first = candidate_value[1] > candidate_value[0];
+
+    peak_valid   = held_peak_valid;
+    peak_value   = held_peak_value;
+    peak_bin     = held_peak_bin;
+    peak_first   = 1'b0;
+    peak_release = 1'b0;
+    first_kept   = 1'b0;
+
+    if (grouped[0]) begin
+      if (!near_held[0]) begin
+        peak_release = held_peak_valid;
+        peak_first   = 1'b1;
+      end else if (over_held[0]) begin
+        peak_first = 1'b1;
+      end
+    end
+    if (peak_first) begin
+      peak_valid = 1'b1;
+      peak_value = candidate_value[0];
+      peak_bin   = candidate_bin[0];
+    end
+
+    // The second candidate is at most three bins after the first, except
+    // after a long flat top. When it leaves the first candidate's group the
+    // first goes to the list at once, beside a held peak released above.
+    if (grouped[1]) begin
+      if (peak_first ? !near_first : !near_held[1]) begin
+        first_kept   = peak_first;
+        peak_release = peak_release || (peak_valid && !peak_first);
+        peak_valid   = 1'b1;
+        peak_value   = candidate_value[1];
+        peak_bin     = candidate_bin[1];
+      end else if (peak_first ? over_first : over_held[1]) begin
+        peak_value = candidate_value[1];
+        peak_bin   = candidate_bin[1];
+      end
+    end
+  end
+
+  // A released peak goes to the list from the held registers in the cycle
+  // of its release. The profile's last peak is released in the cycle after
+  // its last word.
+  assign flush         = merge_previous && !merge_valid;
+  assign release_valid = peak_release || (flush && held_peak_valid);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      merge_previous  <= 1'b0;
+      held_peak_valid <= 1'b0;
+    end else begin
+      merge_previous <= merge_valid;
+      if (list_clear || flush) begin
+        held_peak_valid <= 1'b0;
+      end else if (merge_valid) begin
+        held_peak_valid <= peak_valid;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (merge_valid) begin
+      held_peak_value <= peak_value;
+      held_peak_bin   <= peak_bin;
+    end
   end
 
   // ---------------------------------------------------------------- list merge
   // Order: valid before empty, larger value first, lower bin first. Every
   // entry of the list has a lower bin than both candidates, and candidate 0
   // a lower bin than candidate 1, so each source's rank is a count of the
-  // sources that go before it. Ranks 0 to 2 are kept.
+  // sources that go before it. A released peak has a lower bin than both
+  // candidates, but entries may lie on either side of it, so its ties with
+  // them compare bins. Ranks 0 to 2 are kept.
+  assign merge_candidate[0] = merge_valid && candidate_valid[0] && (!grouped[0] || first_kept);
+  assign merge_candidate[1] = merge_valid && candidate_valid[1] && !grouped[1];
+
   for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : candidate_compare
     for (genvar entry = 0; entry < LIST_LEN; entry++) begin : entry_compare
-      assign beats[candidate][entry] = candidate_valid[candidate]
+      assign beats[candidate][entry] = merge_candidate[candidate]
                                        && (!list_valid[entry] || candidate_value[candidate] > list_value[entry]);
     end
+    assign release_first[candidate] = release_valid
+                                      && (!merge_candidate[candidate] || held_peak_value >= candidate_value[candidate]);
+  end
+
+  for (genvar entry = 0; entry < LIST_LEN; entry++) begin : release_compare
+    assign release_beats[entry] = release_valid
+                                  && (!list_valid[entry]
+                                      || held_peak_value > list_value[entry]
+                                      || (held_peak_value == list_value[entry] && held_peak_bin < list_bin[entry]));
   end
 
   always_comb begin
-    second_beats_first = candidate_valid[1] && (!candidate_valid[0] || candidate_value[1] > candidate_value[0]);
+    second_beats_first = merge_candidate[1] && (!merge_candidate[0] || candidate_value[1] > candidate_value[0]);
 
     for (int entry = 0; entry < LIST_LEN; entry++) begin
       source_valid[entry] = list_valid[entry];
       source_value[entry] = list_value[entry];
       source_bin[entry]   = list_bin[entry];
-      position[entry]     = 3'(entry) + 3'(beats[0][entry]) + 3'(beats[1][entry]);
+      source_ghost[entry] = list_ghost[entry];
+      position[entry]     = 3'(entry) + 3'(beats[0][entry]) + 3'(beats[1][entry]) + 3'(release_beats[entry]);
     end
     for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
-      source_valid[LIST_LEN+candidate] = candidate_valid[candidate];
+      source_valid[LIST_LEN+candidate] = merge_candidate[candidate];
       source_value[LIST_LEN+candidate] = candidate_value[candidate];
       source_bin[LIST_LEN+candidate]   = candidate_bin[candidate];
+      source_ghost[LIST_LEN+candidate] = grouped[candidate];
     end
-    position[LIST_LEN]   = 3'(second_beats_first);
-    position[LIST_LEN+1] = 3'(!second_beats_first);
+    source_valid[RELEASED] = release_valid;
+    source_value[RELEASED] = held_peak_value;
+    source_bin[RELEASED]   = held_peak_bin;
+    source_ghost[RELEASED] = 1'b1;
+
+    position[LIST_LEN]   = 3'(second_beats_first) + 3'(release_first[0]);
+    position[LIST_LEN+1] = 3'(!second_beats_first) + 3'(release_first[1]);
+    position[RELEASED]   = 3'(!release_first[0]) + 3'(!release_first[1]);
     for (int entry = 0; entry < LIST_LEN; entry++) begin
       position[LIST_LEN]   = position[LIST_LEN]   + 3'(!beats[0][entry]);
       position[LIST_LEN+1] = position[LIST_LEN+1] + 3'(!beats[1][entry]);
+      position[RELEASED]   = position[RELEASED]   + 3'(!release_beats[entry]);
     end
 
     for (int slot = 0; slot < LIST_LEN; slot++) begin
       next_valid[slot] = 1'b0;
       next_value[slot] = '0;
       next_bin[slot]   = '0;
+      next_ghost[slot] = 1'b0;
       for (int source = 0; source < SLOTS; source++) begin
         if (position[source] == 3'(slot)) begin
           next_valid[slot] = next_valid[slot] | source_valid[source];
           next_value[slot] = next_value[slot] | source_value[source];
           next_bin[slot]   = next_bin[slot]   | source_bin[source];
+          next_ghost[slot] = next_ghost[slot] | source_ghost[source];
         end
       end
     end
@@ -198,15 +351,16 @@ module gcr_detect
       list_valid <= '0;
     end else if (list_clear) begin
       list_valid <= '0;
-    end else if (merge_valid) begin
+    end else if (merge_valid || release_valid) begin
       list_valid <= next_valid;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (merge_valid) begin
+    if (merge_valid || release_valid) begin
       list_value <= next_value;
       list_bin   <= next_bin;
+      list_ghost <= next_ghost;
     end
   end
 
diff --git a/rtl/gcr_link_tx.sv b/rtl/gcr_link_tx.sv
index 04efb5e..838d3a2 100644
--- a/rtl/gcr_link_tx.sv
+++ b/rtl/gcr_link_tx.sv
@@ -16,6 +16,7 @@ module gcr_link_tx
   input  logic [LINES_PER_PART-1:0][LIST_LEN-1:0]             list_valid,
   input  logic [LINES_PER_PART-1:0][LIST_LEN-1:0][BIN_BITS-1:0] list_value,
   input  logic [LINES_PER_PART-1:0][LIST_LEN-1:0][9:0]        list_bin,
+  input  logic [LINES_PER_PART-1:0][LIST_LEN-1:0]             list_ghost,
 
   input  logic                                                lnk_credit,
   output logic                                                lnk_valid,
@@ -30,6 +31,7 @@ module gcr_link_tx
   logic [1:0]                                              wait_count [LINES_PER_PART];
   logic [BIN_BITS-1:0]                                     wait_value [LINES_PER_PART][LIST_LEN];
   logic [9:0]                                              wait_bin   [LINES_PER_PART][LIST_LEN];
+  logic                                                    wait_ghost [LINES_PER_PART][LIST_LEN];
   logic [PAIR_BITS-1:0]                                    wait_pair  [LINES_PER_PART];
   logic [STEP_BITS-1:0]                                    wait_step  [LINES_PER_PART];
   logic [1:0]                                              list_count [LINES_PER_PART];
@@ -80,6 +82,7 @@ module gcr_link_tx
         for (int index = 0; index < LIST_LEN; index++) begin
           wait_value[line][index] <= list_value[line][index];
           wait_bin[line][index]   <= list_bin[line][index];
+          wait_ghost[line][index] <= list_ghost[line][index];
         end
       end
     end
@@ -99,7 +102,7 @@ module gcr_link_tx
     rank      = beat - 2'd1;
     header    = {1'b1, send_line[0], wait_count[send_line], wait_step[send_line], 3'b000,
                  wait_pair[send_line]};
-    entry     = {1'b0, rank, 1'b0, 2'b00, wait_bin[send_line][rank], 3'b000,
+    entry     = {1'b0, rank, wait_ghost[send_line][rank], 2'b00, wait_bin[send_line][rank], 3'b000,
                  wait_value[send_line][rank]};
   end
 
diff --git a/rtl/gcr_motion.sv b/rtl/gcr_motion.sv
index d3ad4bd..7c723b8 100644
--- a/rtl/gcr_motion.sv
+++ b/rtl/gcr_motion.sv
@@ -13,8 +13,10 @@ module gcr_motion
   input  logic [1:0]                          shift_bin,
   input  logic [2:0]                          fraction,
   input  logic [LANES-1:0][BIN_BITS-1:0]      correlation,
+  input  logic [LANES-1:0]                    correlation_clipped,
 
-  output logic [LANES-1:0][BIN_BITS:0]        pair_sum
+  output logic [LANES-1:0][BIN_BITS:0]        pair_sum,
+  output logic [LANES-1:0]                    pair_clipped
 );
 
   typedef logic signed [BIN_BITS-1:0] bin_t;
@@ -39,6 +41,13 @@ module gcr_motion
   scaled_t                             scaled     [LANES];
   bin_t                                moved      [LANES];
   logic [LANES-1:0][BIN_BITS-1:0]      interpolated;
+  logic [LANES-1:0]                    read_clipped;
+  logic [LANES-1:0]                    previous_clipped;
+  logic [2*LANES-1:0]                  window_clipped;
+  logic [LANES:0]                      chosen_clipped;
+  logic [LANES-1:0]                    selected_clipped;
+  logic [LANES-1:0]                    base_clipped;
+  logic [LANES-1:0]                    interpolated_clipped;
 
   // ---------------------------------------------------------------- read register
   // A_DOUT goes straight into read_word, because the SRAM's clock to output
@@ -58,9 +67,11 @@ module gcr_motion
 
   always_ff @(posedge clk) begin
     for (int lane = 0; lane < LANES; lane++) begin
-      read_word[lane] <= read_data[WORD_BIN*lane +: BIN_BITS];
+      read_word[lane]    <= read_data[WORD_BIN*lane +: BIN_BITS];
+      read_clipped[lane] <= read_data[WORD_BIN*lane + WORD_BIN-1];
     end
-    previous_word <= read_word;
+    previous_word    <= read_word;
+    previous_clipped <= read_clipped;
   end
 
   // ---------------------------------------------------------------- bin select
@@ -85,6 +96,32 @@ module gcr_motion
     end
   end
 
+  // ---------------------------------------------------------------- clip flags of the moved profile
+  // Bit 15 of each stored bin is its clip flag. A moved bin is clipped when
+  // a stored bin that it takes a share of is, the second one only for a
+  // fraction other than 0.
+  always_comb begin
+    window_clipped[LANES-1:0]       = previous_valid ? previous_clipped : '0;
+    window_clipped[2*LANES-1:LANES] = word_valid ? read_clipped : '0;
+    for (int index = 0; index <= LANES; index++) begin
+      case (shift_bin)
+        2'd0: chosen_clipped[index] = window_clipped[index];
+        2'd1: chosen_clipped[index] = window_clipped[index+1];
+        2'd2: chosen_clipped[index] = window_clipped[index+2];
+        default: chosen_clipped[index] = window_clipped[index+3];
+      endcase
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      selected_clipped[lane] <= chosen_clipped[lane] || (fraction != 3'd0 && chosen_clipped[lane+1]);
+    end
+    base_clipped         <= selected_clipped;
+    interpolated_clipped <= base_clipped;
+    pair_clipped         <= correlation_clipped | interpolated_clipped;
+  end
+
   // ---------------------------------------------------------------- slope
   always_ff @(posedge clk) begin
     for (int lane = 0; lane < LANES; lane++) begin
diff --git a/rtl/gcr_part.sv b/rtl/gcr_part.sv
index efbd452..120da30 100644
--- a/rtl/gcr_part.sv
+++ b/rtl/gcr_part.sv
@@ -42,6 +42,7 @@ module gcr_part
   logic [PAIR_BITS-1:0]                                   start_pair;
   logic [STEP_BITS-1:0]                                   start_step;
   logic [15:0]                                            threshold;
+  logic [3:0]                                             ghost_win;
   logic [LINES_PER_PART-1:0][LANES-1:0][SAMPLE_BITS-1:0]  aligned_word;
   logic                                                   aligned_start;
   logic [LINES_PER_PART-1:0][3:0]                         shift_word;
@@ -65,11 +66,11 @@ module gcr_part
   logic [LINES_PER_PART-1:0][LIST_LEN-1:0]                list_valid;
   logic [LINES_PER_PART-1:0][LIST_LEN-1:0][BIN_BITS-1:0]  list_value;
   logic [LINES_PER_PART-1:0][LIST_LEN-1:0][9:0]           list_bin;
+  logic [LINES_PER_PART-1:0][LIST_LEN-1:0]                list_ghost;
 
   // ---------------------------------------------------------------- reset and test
   // test_mode holds the reset inactive during scan shift and capture. The
-  // chains are stitched by the flow. cfg_ghost_win is a reserved field and is
-  // not read.
+  // chains are stitched by the flow.
   assign rst_n    = rst_smp_n | test_mode;
   assign scan_out = '0;
 
@@ -86,11 +87,13 @@ module gcr_part
     .rr_offset     (rr_offset),
     .cfg_threshold (cfg_threshold),
     .cfg_phase     (cfg_phase),
+    .cfg_ghost_win (cfg_ghost_win),
     .start         (start),
     .shot_b        (start_shot_b),
     .pair          (start_pair),
     .step          (start_step),
     .threshold     (threshold),
+    .ghost_win     (ghost_win),
     .aligned_word  (aligned_word),
     .aligned_start (aligned_start),
     .shift_word    (shift_word),
@@ -125,6 +128,7 @@ module gcr_part
   // ---------------------------------------------------------------- lines
   for (genvar line = 0; line < LINES_PER_PART; line++) begin : u_line
     logic [LANES-1:0][BIN_BITS-1:0]    correlation;
+    logic [LANES-1:0]                  correlation_clipped;
     logic                              store_enable;
     logic                              store_write;
     logic [7:0]                        store_address;
@@ -132,6 +136,7 @@ module gcr_part
     logic [LANES*WORD_BIN-1:0]         store_read_data;
     logic                              line_clk;
     logic [LANES-1:0][BIN_BITS:0]      pair_sum;
+    logic [LANES-1:0]                  pair_clipped;
 
     gcr_golay u_golay (
       .clk         (clk_smp),
@@ -140,10 +145,18 @@ module gcr_part
       .correlation (correlation)
     );
 
-    // bins sign-extended to 16 bits
+    gcr_clip u_clip (
+      .clk     (clk_smp),
+      .rst_n   (rst_n),
+      .sample  (aligned_word[line]),
+      .clipped (correlation_clipped)
+    );
+
+    // Bins sign-extended to 16 bits, with the clip flag in place of the top
+    // sign copy, which no reader uses
     for (genvar lane = 0; lane < LANES; lane++) begin : write_lane
       assign store_write_data[WORD_BIN*lane +: WORD_BIN] =
-        {{(WORD_BIN-BIN_BITS){correlation[lane][BIN_BITS-1]}}, correlation[lane]};
+        {correlation_clipped[lane], {(WORD_BIN-BIN_BITS-1){correlation[lane][BIN_BITS-1]}}, correlation[lane]};
     end
 
     gcr_store_port u_store_port (
@@ -177,21 +190,25 @@ module gcr_part
     );
 
     gcr_motion u_motion (
-      .clk         (line_clk),
-      .rst_n       (rst_n),
-      .read_data   (store_read_data),
-      .read_enable (store_enable),
-      .shift_bin   (shift_bin[line]),
-      .fraction    (fraction[line]),
-      .correlation (correlation),
-      .pair_sum    (pair_sum)
+      .clk                 (line_clk),
+      .rst_n               (rst_n),
+      .read_data           (store_read_data),
+      .read_enable         (store_enable),
+      .shift_bin           (shift_bin[line]),
+      .fraction            (fraction[line]),
+      .correlation         (correlation),
+      .correlation_clipped (correlation_clipped),
+      .pair_sum            (pair_sum),
+      .pair_clipped        (pair_clipped)
     );
 
     gcr_detect u_detect (
       .clk           (line_clk),
       .rst_n         (rst_n),
       .pair_sum      (pair_sum),
+      .pair_clipped  (pair_clipped),
       .threshold     (threshold),
+      .ghost_win     (ghost_win),
       .compare_first (compare_first),
       .compare_last  (compare_last),
       .compare_index (compare_index),
@@ -199,7 +216,8 @@ module gcr_part
       .merge_valid   (merge_valid),
       .list_valid    (list_valid[line]),
       .list_value    (list_value[line]),
-      .list_bin      (list_bin[line])
+      .list_bin      (list_bin[line]),
+      .list_ghost    (list_ghost[line])
     );
   end
 
@@ -215,6 +233,7 @@ module gcr_part
     .list_valid  (list_valid),
     .list_value  (list_value),
     .list_bin    (list_bin),
+    .list_ghost  (list_ghost),
     .lnk_credit  (lnk_credit),
     .lnk_valid   (lnk_valid),
     .lnk_data    (lnk_data),
diff --git a/rtl/gcr_part_input.sv b/rtl/gcr_part_input.sv
index 1e7a316..df9c59e 100644
--- a/rtl/gcr_part_input.sv
+++ b/rtl/gcr_part_input.sv
@@ -17,12 +17,14 @@ module gcr_part_input
   input  logic [OFFSET_BITS*LINES_PER_PART-1:0]                  rr_offset,
   input  logic [15:0]                                            cfg_threshold,
   input  logic [1:0]                                             cfg_phase,
+  input  logic [3:0]                                             cfg_ghost_win,
 
   output logic                                                   start,
   output logic                                                   shot_b,
   output logic [PAIR_BITS-1:0]                                   pair,
   output logic [STEP_BITS-1:0]                                   step,
   output logic [15:0]                                            threshold,
+  output logic [3:0]                                             ghost_win,
   output logic [LINES_PER_PART-1:0][LANES-1:0][SAMPLE_BITS-1:0]  aligned_word,
   output logic                                                   aligned_start,
   output logic [LINES_PER_PART-1:0][3:0]                         shift_word,
@@ -49,6 +51,7 @@ module gcr_part_input
       step         <= '0;
       offset       <= '0;
       threshold    <= '0;
+      ghost_win    <= '0;
       phase        <= '0;
     end else begin
       sample_valid <= smp_valid;
@@ -58,6 +61,7 @@ module gcr_part_input
       step         <= seq_step;
       offset       <= rr_offset;
       threshold    <= cfg_threshold;
+      ghost_win    <= cfg_ghost_win;
       phase        <= cfg_phase;
     end
   end
diff --git a/rtl/gcr_window_control.sv b/rtl/gcr_window_control.sv
index 2eb29cd..1498dbd 100644
--- a/rtl/gcr_window_control.sv
+++ b/rtl/gcr_window_control.sv
@@ -37,7 +37,9 @@ module gcr_window_control
   // later, so word j is written at WRITE_FIRST + j. A B shot reads the store
   // from word q >>> 2 onwards, one read per cycle, READ_LEAD cycles ahead of
   // the correlator: SRAM cycle, read register, bin select, slope,
-  // interpolation and the extra first word of the two-word window.
+  // interpolation and the extra first word of the two-word window. The
+  // list takes the last held clipped peak in the cycle after the last
+  // merge, so the finish waits a cycle for it.
   localparam int BINS_WORD    = 8;
   localparam int WRITE_FIRST  = BINS_WORD + 3;
   localparam int READ_LEAD    = 6;
@@ -50,7 +52,8 @@ module gcr_window_control
   localparam int COMPARE_END  = COMPARE_START + WORDS - 1;
   localparam int MERGE_START  = COMPARE_START + 1;
   localparam int MERGE_END    = COMPARE_END + 1;
-  localparam int FINISH       = MERGE_END + 1;
+  localparam int PEAK_TAIL    = 1;
+  localparam int FINISH       = MERGE_END + PEAK_TAIL + 1;
   localparam int END_A        = WRITE_END + 1;
   localparam int END_B        = FINISH;
 
