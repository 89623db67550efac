Detector of the ECO partition's layout netlist
==============================================

The ECO partition's cones are found on a netlist synthesized with this
patch applied to a copy of the ECO's gcr_detect.sv (eco/eco.mk,
eco-synth_base-gcr_part), against the frozen partition as routed before
its threshold stage. It restores release 1.3's threshold compare, as
flow/gcr_part/threshold_base.patch does for the frozen partition, and the
ECO's threshold stage brings the result to the present RTL.

--- a/rtl/gcr_detect.sv
+++ b/rtl/gcr_detect.sv
@@ -132,9 +132,7 @@
       above_left      = (value > left) || (lane == 0 && compare_first);
       equal_left      = (value == left) && !(lane == 0 && compare_first);
       above_right     = (value > right) || (lane == LANES-1 && compare_last);
-      // The magnitude is widened with zeros written out: Yosys's slang front
-      // end sign-extends a part-select of a sum_t variable in a size cast.
-      above_threshold = !value[BIN_BITS] && ({{(16-BIN_BITS){1'b0}}, value[BIN_BITS-1:0]} > threshold);
+      above_threshold = !value[BIN_BITS] && (16'(value[BIN_BITS-1:0]) > threshold);
       if (!equal_left) begin
         run_rose    = above_left;
         run_start   = {compare_index, 2'(lane)};
