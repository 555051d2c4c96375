Release 1.1: the re-acquisition rule of run 016 (final rule), for eco/eco.mk to apply to a copy of rtl/.
The first-window node limit is kept by the register file beside NODE_LIMIT, so that no subtraction stands before the window compare (run 017).
The first-window limit is loaded in the cycle after a write of NODE_LIMIT, from node_limit, so that the subtraction lies on no path from the SPI side (run 019: -0.138 ns at sign-off from request_data through the subtraction).
The first-window limit is loaded over the two cycles after the write, the low byte and its borrow first (run 021: -0.383 ns at sign-off through the 16-bit subtraction in one cycle).
Release 1.2: carrier lock qualified by a settled gain (agc.sv keeps a level error average) and by the lock average's level or dwell count (carrier_loop.sv).
The level average takes three cycles after the gain update, one adder each (run 025: -1.03 ns at the first ECO pass with the average and its compare in the cycle of the update, and -0.78 ns with them in two cycles).
Release 1.2: carrier lock also needs the lock average to exceed the same statistic on the mid-symbol pair (timing_loop.sv gives its mid samples to carrier_loop.sv), which an OQPSK carrier that the loop does not track gives as well.
Release 1.2: the mid-symbol average is updated over three steps after the decision and kept in 13 bits, and the margin of both averages is compared over two more and kept as two flags for the next decision; no step adds more than seven bits (run 028: -4.99 ns at mid_average on placement estimates with the update in two steps, run 027: -3.12 ns with it in one, and -2.20 ns at carrier_lock with the margin in the decision cycle).

diff -ruN a/rtl/agc.sv c/rtl/agc.sv
--- a/rtl/agc.sv	2026-12-25 00:17:30.465037912 +0000
+++ c/rtl/agc.sv	2026-12-25 00:36:31.553967178 +0000
@@ -4,6 +4,9 @@
 // The exponent picks 12 bits of the filter sum, and one multiplier scales I
 // and then Q by 1 + mantissa. Once a symbol the on-time level |I| + |Q| moves
 // the gain towards the target, and the symbol leaves as two 3-bit soft values.
+// The level error is also averaged over about 32 symbols, and the gain counts
+// as settled while that average lies within 480 of zero. The average takes
+// three cycles, one adder each, well before the lock detector reads the flag.
 
 module agc (
   input  logic        clk,
@@ -25,12 +28,15 @@
   output logic [2:0]  soft_i,
   output logic [2:0]  soft_q,
   output logic [4:0]  agc_code,
-  output logic [15:0] agc_gain
+  output logic [15:0] agc_gain,
+  output logic        gain_settled
 );
 
   localparam int          SHIFT_BASE = 22;
   localparam logic [15:0] GAIN_RESET = 16'h8800;
   localparam int          TARGET     = 640;
+  localparam int          SETTLE_SHIFT = 5;
+  localparam logic signed [12:0] SETTLE_BOUND = 13'sd480;
 
   logic clk_scale;
   logic clk_level;
@@ -39,6 +45,8 @@
   logic stage2;
   logic stage3;
   logic level_valid;
+  logic average_valid;
+  logic settle_valid;
 
   logic [15:0] gain;
   logic [15:2] gain_used;
@@ -60,6 +68,10 @@
   logic [12:0]        level;
   logic signed [14:0] level_error;
   logic signed [17:0] gain_next;
+  logic signed [12:0] level_average;
+  logic signed [13:0] settle_base;
+  logic signed [13:0] settle_step;
+  logic signed [12:0] average_step;
 
   function automatic logic signed [11:0] saturate12(input logic signed [26:0] value);
     if (value > 27'sd2047) begin
@@ -99,7 +111,7 @@
 
   clock_gate u_gate_level (
     .clk         (clk),
-    .enable      (symbol_valid | level_valid | clear),
+    .enable      (symbol_valid | level_valid | average_valid | settle_valid | clear),
     .test_enable (test_enable),
     .gclk        (clk_level)
   );
@@ -112,6 +124,8 @@
       stage3       <= 1'b0;
       gained_valid <= 1'b0;
       level_valid  <= 1'b0;
+      average_valid <= 1'b0;
+      settle_valid <= 1'b0;
       soft_valid   <= 1'b0;
     end else if (clear) begin
       stage1       <= 1'b0;
@@ -119,6 +133,8 @@
       stage3       <= 1'b0;
       gained_valid <= 1'b0;
       level_valid  <= 1'b0;
+      average_valid <= 1'b0;
+      settle_valid <= 1'b0;
       soft_valid   <= 1'b0;
     end else begin
       stage1       <= filter_valid;
@@ -126,6 +142,8 @@
       stage3       <= stage2;
       gained_valid <= stage3;
       level_valid  <= symbol_valid;
+      average_valid <= level_valid;
+      settle_valid <= average_valid;
       soft_valid   <= symbol_valid;
     end
   end
@@ -196,17 +214,32 @@
   assign level_error = 15'(TARGET) - $signed({2'b00, level});
   assign gain_next   = $signed({2'b00, gain}) + 18'(level_error >>> 4);
 
+  // The average starts at the error of a silent input, so a clear or reset
+  // leaves the gain unsettled until symbols arrive. It stays within the
+  // range of the level error (-3,456 to 640), so 13 bits hold it.
+  // settle_base holds TARGET less the average, so that the step of the next
+  // symbol takes one subtraction from the level.
+  assign settle_step = (settle_base - $signed({1'b0, level})) >>> SETTLE_SHIFT;
+
   always_ff @(posedge clk_level or negedge rst_n) begin
     if (!rst_n) begin
       level  <= '0;
       gain   <= GAIN_RESET;
       soft_i <= '0;
       soft_q <= '0;
+      level_average <= 13'(TARGET);
+      settle_base   <= '0;
+      average_step  <= '0;
+      gain_settled  <= 1'b0;
     end else if (clear) begin
       level  <= '0;
       gain   <= GAIN_RESET;
       soft_i <= '0;
       soft_q <= '0;
+      level_average <= 13'(TARGET);
+      settle_base   <= '0;
+      average_step  <= '0;
+      gain_settled  <= 1'b0;
     end else begin
       if (symbol_valid) begin
         level  <= 13'(magnitude(symbol_i)) + 13'(magnitude(symbol_q));
@@ -215,6 +248,7 @@
       end
 
       if (level_valid) begin
+        average_step <= 13'(settle_step);
         if (gain_next < 18'sd0) begin
           gain <= 16'h0000;
         end else if (gain_next > 18'sd65535) begin
@@ -223,6 +257,15 @@
           gain <= gain_next[15:0];
         end
       end
+
+      if (average_valid) begin
+        level_average <= level_average + average_step;
+      end
+
+      if (settle_valid) begin
+        settle_base  <= 14'(TARGET) - 14'(level_average);
+        gain_settled <= (level_average > -SETTLE_BOUND) && (level_average < SETTLE_BOUND);
+      end
     end
   end
 
diff -ruN a/rtl/carrier_loop.sv c/rtl/carrier_loop.sv
--- a/rtl/carrier_loop.sv	2026-12-25 00:17:30.465197902 +0000
+++ c/rtl/carrier_loop.sv	2026-12-25 00:36:31.552225328 +0000
@@ -5,7 +5,30 @@
 // the NCO frequency word. The word is tagged with the group that is due to
 // load it, three groups after the one that produced the symbol. The lock
 // detector averages minus the real part of (I + jQ)^4 on one time-shared
-// multiplier and compares the average against two thresholds.
+// multiplier. While the AGC's gain is not settled the average restarts from
+// zero. A dwell count rises by one for each symbol with the average at LOCK_ON
+// or above, falls by two for each symbol at LOCK_OFF or above and restarts
+// below LOCK_OFF. The lock rises when the average reaches LOCK_HIGH or the
+// count reaches LOCK_DWELL, and falls when the average drops below LOCK_OFF.
+//
+// On an OQPSK carrier that the loop does not track, the statistic of the
+// aligned pair keeps a positive mean of about a quarter of its locked value,
+// and the same statistic of the mid-symbol pair has that mean too. Their
+// difference averages to zero unless the carrier phase stands still, so the
+// lock also needs the aligned average to exceed the mid-symbol one by
+// TRACK_ON to rise, and falls once the margin drops below TRACK_OFF. The
+// mid-symbol term runs on the multiplier after the aligned one, with its own
+// cross term register. Its average is updated over three steps after the
+// decision, and the margin of both updated averages is compared over the
+// next two, so that the decision of the next symbol reads it as two flags.
+//
+// Both averages stay within the range of the level, -4096 to 4095: each
+// update moves an average towards a level in that range and never past it,
+// and a clear sets it to zero. The mid-symbol average is therefore kept in
+// 13 bits without saturation, and the margin takes the low 13 bits of the
+// lock average. Each step adds at most seven bits: the low seven bits of a
+// sum or difference and their carry first, the high six bits with the carry
+// next.
 
 module carrier_loop (
   input  logic        clk,
@@ -15,10 +38,14 @@
   input  logic        symbol_valid,
   input  logic signed [11:0] symbol_i,
   input  logic signed [11:0] symbol_q,
+  input  logic signed [11:0] mid_i,
+  input  logic signed [11:0] mid_q,
   input  logic [1:0]  symbol_group,
   input  logic        sweep_next,
+  input  logic        sweep_back,
   input  logic [7:0]  sweep_step,
   input  logic [3:0]  sweep_bins,
+  input  logic        gain_settled,
   output logic [31:0] freq_pending,
   output logic [1:0]  freq_due,
   output logic        freq_load,
@@ -31,6 +58,12 @@
   localparam int LOCK_SHIFT = 7;
   localparam logic signed [15:0] LOCK_ON  = 16'sd800;
   localparam logic signed [15:0] LOCK_OFF = 16'sd512;
+  localparam logic signed [15:0] LOCK_HIGH = 16'sd1200;
+  localparam logic [7:0]         LOCK_DWELL = 8'd128;
+  // TRACK_ON = 640 and TRACK_OFF = 0, in units of 128: the margin m meets
+  // m >= 640 exactly when floor(m / 128) >= 5, and m < 0 when floor(m / 128) < 0
+  localparam logic signed [6:0] TRACK_ON_HIGH  = 7'sd5;
+  localparam logic signed [6:0] TRACK_OFF_HIGH = 7'sd0;
 
   logic clk_loop;
   logic clk_lock;
@@ -48,13 +81,17 @@
   logic [3:0]  sweep_index;
   logic [3:0]  bins_used;
   logic [3:0]  index_next;
+  logic [3:0]  index_back;
+  logic        sweep_stay;
   logic [2:0]  multiple;
   logic [10:0] offset_size;
   logic [31:0] sweep_next_value;
 
-  logic [9:1]         lock_step;
+  logic [18:1]        lock_step;
   logic signed [8:0]  rail_i;
   logic signed [8:0]  rail_q;
+  logic signed [8:0]  rail_mid_i;
+  logic signed [8:0]  rail_mid_q;
   logic signed [10:0] operand_a;
   logic signed [10:0] operand_b;
   logic signed [16:0] high;
@@ -64,12 +101,24 @@
   logic signed [21:0] square_diff;
   logic signed [10:0] diff_sq;
   logic signed [10:0] cross_term;
+  logic signed [10:0] cross_mid;
   logic signed [12:0] level;
   logic signed [15:0] lock_average;
   logic signed [22:0] level_raw;
   logic signed [16:0] average_next;
   logic signed [21:0] diff_raw;
   logic signed [21:0] cross_raw;
+  logic [7:0]         lock_dwell;
+  logic [7:0]         dwell_next;
+  logic signed [12:0] mid_average;
+  logic signed [6:0]  mid_delta;
+  logic               mid_carry;
+  logic               margin_borrow;
+  logic signed [6:0]  margin_high;
+  logic               track_rise;
+  logic               track_fall;
+  logic               mid_live;
+  logic               lock_rise;
 
   function automatic logic signed [10:0] saturate11(input logic signed [21:0] value);
     if (value > 22'sd1023) begin
@@ -84,7 +133,7 @@
   // clock gates
   clock_gate u_gate_loop (
     .clk         (clk),
-    .enable      (symbol_valid | loop_1 | sweep_next | clear),
+    .enable      (symbol_valid | loop_1 | sweep_next | clear | sweep_back),
     .test_enable (test_enable),
     .gclk        (clk_loop)
   );
@@ -109,7 +158,7 @@
     end else begin
       loop_1    <= symbol_valid;
       freq_load <= sweep_next;
-      lock_step <= {lock_step[8:1], symbol_valid};
+      lock_step <= {lock_step[17:1], symbol_valid};
     end
   end
 
@@ -120,6 +169,12 @@
   assign offset_size      = multiple * sweep_step;
   assign sweep_next_value = index_next[0] ? {5'd0, offset_size, 16'd0} : -{5'd0, offset_size, 16'd0};
 
+  // A stay after the drain steps the index back one bin in sweep order, so that
+  // the entry's sweep_next comes forward to the bin that locked. We keep the
+  // select off the offset path into base, which has no slack for it.
+  assign index_back = (sweep_index == 4'd0) ? bins_used - 4'd1 : sweep_index - 4'd1;
+  assign sweep_stay = sweep_back & sweep_started & (sweep_index < bins_used);
+
   // Costas detector and loop filter
   // base holds the sweep offset plus the loop integral
   assign base_next = base + (32'(phase_error) <<< KI_SHIFT);
@@ -159,6 +214,10 @@
         freq_pending <= base_next + (32'(phase_error) <<< KP_SHIFT);
         freq_due     <= error_group + 2'd3;
       end
+
+      if (sweep_stay) begin
+        sweep_index <= index_back;
+      end
     end
   end
 
@@ -170,6 +229,17 @@
   assign cross_raw    = product >>> 5;
   assign level_raw    = 23'(product) - 23'(square_diff);
   assign average_next = 17'(lock_average) + 17'((17'(level) - 17'(lock_average)) >>> LOCK_SHIFT);
+  assign margin_high  = 7'($signed(lock_average[12:7])) - 7'($signed(mid_average[12:7])) - 7'(margin_borrow);
+  assign lock_rise    = (lock_average >= LOCK_HIGH || dwell_next == LOCK_DWELL) && track_rise;
+  always_comb begin
+    if (lock_average >= LOCK_ON) begin
+      dwell_next = (lock_dwell == LOCK_DWELL) ? LOCK_DWELL : lock_dwell + 8'd1;
+    end else if (lock_average >= LOCK_OFF) begin
+      dwell_next = (lock_dwell < 8'd2) ? 8'd0 : lock_dwell - 8'd2;
+    end else begin
+      dwell_next = 8'd0;
+    end
+  end
 
   always_ff @(posedge clk_lock or negedge rst_n) begin
     if (!rst_n) begin
@@ -185,6 +255,17 @@
       cross_term        <= '0;
       level        <= '0;
       lock_average <= '0;
+      lock_dwell   <= '0;
+      rail_mid_i   <= '0;
+      rail_mid_q   <= '0;
+      cross_mid    <= '0;
+      mid_average  <= '0;
+      mid_delta    <= '0;
+      mid_carry    <= 1'b0;
+      margin_borrow <= 1'b0;
+      track_rise   <= 1'b0;
+      track_fall   <= 1'b0;
+      mid_live     <= 1'b0;
       carrier_lock <= 1'b0;
     end else if (clear) begin
       rail_i       <= '0;
@@ -199,19 +280,41 @@
       cross_term        <= '0;
       level        <= '0;
       lock_average <= '0;
+      lock_dwell   <= '0;
+      rail_mid_i   <= '0;
+      rail_mid_q   <= '0;
+      cross_mid    <= '0;
+      mid_average  <= '0;
+      mid_delta    <= '0;
+      mid_carry    <= 1'b0;
+      margin_borrow <= 1'b0;
+      track_rise   <= 1'b0;
+      track_fall   <= 1'b0;
+      mid_live     <= 1'b0;
       carrier_lock <= 1'b0;
     end else if (sweep_next) begin
       lock_average <= '0;
+      lock_dwell   <= '0;
+      mid_average  <= '0;
+      mid_delta    <= '0;
+      mid_carry    <= 1'b0;
+      margin_borrow <= 1'b0;
+      track_rise   <= 1'b0;
+      track_fall   <= 1'b0;
+      mid_live     <= 1'b0;
       carrier_lock <= 1'b0;
     end else begin
       high <= operand_a * $signed(operand_b[10:6]);
       low  <= operand_a * $signed({1'b0, operand_b[5:0]});
 
       if (symbol_valid) begin
-        rail_i    <= symbol_i[11:3];
-        rail_q    <= symbol_q[11:3];
-        operand_a <= 11'($signed(symbol_i[11:3]));
-        operand_b <= 11'($signed(symbol_i[11:3]));
+        rail_i     <= symbol_i[11:3];
+        rail_q     <= symbol_q[11:3];
+        rail_mid_i <= mid_i[11:3];
+        rail_mid_q <= mid_q[11:3];
+        mid_live   <= 1'b1;
+        operand_a  <= 11'($signed(symbol_i[11:3]));
+        operand_b  <= 11'($signed(symbol_i[11:3]));
       end
 
       if (lock_step[1]) begin
@@ -242,9 +345,11 @@
 
       if (lock_step[6]) begin
         square_diff <= product;
+        operand_a   <= 11'(rail_mid_i);
+        operand_b   <= 11'(rail_mid_i);
       end
 
-      if (lock_step[7]) begin
+      if (lock_step[7] || lock_step[13]) begin
         if (level_raw > 23'sd4095) begin
           level <= 13'sd4095;
         end else if (level_raw < -23'sd4096) begin
@@ -254,7 +359,42 @@
         end
       end
 
+      // mid-symbol pair, the same sequence six steps later
+      if (lock_step[7]) begin
+        operand_a <= 11'(rail_mid_q);
+        operand_b <= 11'(rail_mid_q);
+      end
+
       if (lock_step[8]) begin
+        square_i  <= product;
+        operand_a <= 11'(rail_mid_i);
+        operand_b <= 11'(rail_mid_q);
+      end
+
+      if (lock_step[9]) begin
+        diff_sq <= saturate11(diff_raw);
+      end
+
+      if (lock_step[10]) begin
+        cross_mid <= saturate11(cross_raw);
+        operand_a <= diff_sq;
+        operand_b <= diff_sq;
+      end
+
+      if (lock_step[11]) begin
+        operand_a <= cross_mid;
+        operand_b <= cross_mid;
+      end
+
+      if (lock_step[12]) begin
+        square_diff <= product;
+      end
+
+      if (lock_step[8] && !gain_settled) begin
+        lock_average <= '0;
+        mid_average  <= '0;
+        mid_live     <= 1'b0;
+      end else if (lock_step[8]) begin
         if (average_next > 17'sd32767) begin
           lock_average <= 16'sd32767;
         end else if (average_next < -17'sd32768) begin
@@ -265,12 +405,38 @@
       end
 
       if (lock_step[9]) begin
-        if (lock_average >= LOCK_ON) begin
-          carrier_lock <= 1'b1;
-        end else if (lock_average < LOCK_OFF) begin
+        lock_dwell <= dwell_next;
+        if (!carrier_lock) begin
+          carrier_lock <= lock_rise;
+        end else if (lock_average < LOCK_OFF || track_fall) begin
           carrier_lock <= 1'b0;
         end
       end
+
+      // The mid-symbol average, then the margin's flags for the next
+      // decision. (level - M) >>> 7 is the difference of the high parts less
+      // the borrow of the low seven bits, -64 to 63.
+      if (lock_step[14] && mid_live) begin
+        mid_delta <= 7'($signed(level[12:7])) - 7'($signed(mid_average[12:7]))
+                     - 7'(level[6:0] < mid_average[6:0]);
+      end
+
+      if (lock_step[15] && mid_live) begin
+        {mid_carry, mid_average[6:0]} <= 8'(mid_average[6:0]) + 8'(mid_delta[6:0]);
+      end
+
+      if (lock_step[16] && mid_live) begin
+        mid_average[12:7] <= mid_average[12:7] + {6{mid_delta[6]}} + 6'(mid_carry);
+      end
+
+      if (lock_step[17]) begin
+        margin_borrow <= lock_average[6:0] < mid_average[6:0];
+      end
+
+      if (lock_step[18]) begin
+        track_rise <= margin_high >= TRACK_ON_HIGH;
+        track_fall <= margin_high < TRACK_OFF_HIGH;
+      end
     end
   end
 
diff -ruN a/rtl/crx_core.sv c/rtl/crx_core.sv
--- a/rtl/crx_core.sv	2026-12-25 00:17:30.465449473 +0000
+++ c/rtl/crx_core.sv	2026-12-25 00:36:31.552357084 +0000
@@ -98,11 +98,13 @@
   logic [7:0]  sweep_step;
   logic [3:0]  sweep_bins;
   logic [15:0] node_limit;
+  logic [15:0] node_limit_first;
   logic [2:0]  marker_tol;
   logic [1:0]  rx_state;
   logic        search_mode;
   logic        burst_active;
   logic        sweep_next;
+  logic        sweep_back;
   logic        clear_demod;
   logic        clear_decoder;
   logic        clear_frm;
@@ -139,6 +141,7 @@
   logic        bit_value;
   logic [1:0]  node_setting;
   logic [15:0] node_growth;
+  logic        window_closed;
   logic        frame_ok;
   logic        crc_error;
   logic        frame_drop;
@@ -227,6 +230,7 @@
     .sweep_step      (sweep_step),
     .sweep_bins      (sweep_bins),
     .node_limit      (node_limit),
+    .node_limit_first (node_limit_first),
     .marker_tol      (marker_tol),
     .stat_lock       (stat_lock),
     .stat_sync       (stat_sync),
@@ -248,12 +252,14 @@
     .soft_valid     (soft_valid),
     .copy_busy      (copy_busy),
     .bp_active      (bp_active),
+    .window_closed  (window_closed),
     .search_on      (search_on),
     .search_off     (search_off),
     .rx_state       (rx_state),
     .search_mode    (search_mode),
     .burst_active   (burst_active),
     .sweep_next     (sweep_next),
+    .sweep_back     (sweep_back),
     .clear_demod    (clear_demod),
     .clear_decoder  (clear_decoder),
     .clear_frm      (clear_frm),
@@ -320,6 +326,7 @@
     .search_mode  (search_mode),
     .burst_active (burst_active),
     .sweep_next   (sweep_next),
+    .sweep_back   (sweep_back),
     .sweep_step   (sweep_step),
     .sweep_bins   (sweep_bins),
     .soft_valid   (soft_valid),
@@ -343,10 +350,12 @@
     .soft_q            (soft_q),
     .node_hold         (node_hold),
     .node_limit        (node_limit),
+    .node_limit_first  (node_limit_first),
     .bit_valid         (bit_valid),
     .bit_value         (bit_value),
     .node_setting      (node_setting),
     .node_growth       (node_growth),
+    .window_closed     (window_closed),
     .surv_mem_enable   (surv_mem_enable),
     .surv_write_enable (surv_write_enable),
     .surv_read_enable  (surv_read_enable),
diff -ruN a/rtl/decoder.sv c/rtl/decoder.sv
--- a/rtl/decoder.sv	2026-12-25 00:17:30.465513813 +0000
+++ c/rtl/decoder.sv	2026-12-25 00:36:31.552554684 +0000
@@ -11,10 +11,12 @@
   input  logic [2:0]       soft_q,
   input  logic             node_hold,
   input  logic [15:0]      node_limit,
+  input  logic [15:0]      node_limit_first,
   output logic             bit_valid,
   output logic             bit_value,
   output logic [1:0]       node_setting,
   output logic [15:0]      node_growth,
+  output logic             window_closed,
   output logic [3:0]       surv_mem_enable,
   output logic [3:0]       surv_write_enable,
   output logic [3:0]       surv_read_enable,
@@ -41,6 +43,7 @@
     .soft_q       (soft_q),
     .node_hold    (node_hold),
     .node_limit   (node_limit),
+    .node_limit_first (node_limit_first),
     .step_valid   (step_valid),
     .metric_step  (metric_step),
     .pair_valid   (pair_valid),
@@ -48,7 +51,8 @@
     .soft_b       (soft_b),
     .metric_clear (metric_clear),
     .node_setting (node_setting),
-    .node_growth  (node_growth)
+    .node_growth  (node_growth),
+    .window_closed (window_closed)
   );
 
   viterbi_acs u_viterbi_acs (
diff -ruN a/rtl/demod.sv c/rtl/demod.sv
--- a/rtl/demod.sv	2026-12-25 00:17:30.465565320 +0000
+++ c/rtl/demod.sv	2026-12-25 00:36:31.552600340 +0000
@@ -19,6 +19,7 @@
   input  logic        search_mode,
   input  logic        burst_active,
   input  logic        sweep_next,
+  input  logic        sweep_back,
   input  logic [7:0]  sweep_step,
   input  logic [3:0]  sweep_bins,
   output logic        soft_valid,
@@ -65,12 +66,15 @@
 
   logic               symbol_valid;
   logic signed [11:0] symbol_i;
+  logic signed [11:0] mid_i;
+  logic signed [11:0] mid_q;
   logic signed [11:0] symbol_q;
   logic [1:0]         symbol_group;
 
   logic [31:0] freq_pending;
   logic [1:0]  freq_due;
   logic        freq_load;
+  logic        gain_settled;
 
   // unit clock, kept running while samples are in flight
   always_ff @(posedge clk or negedge rst_n) begin
@@ -148,7 +152,8 @@
     .soft_i       (soft_i),
     .soft_q       (soft_q),
     .agc_code     (agc_code),
-    .agc_gain     (agc_gain)
+    .agc_gain     (agc_gain),
+    .gain_settled (gain_settled)
   );
 
   farrow_interp u_farrow_interp (
@@ -187,6 +192,8 @@
     .symbol_valid (symbol_valid),
     .symbol_i     (symbol_i),
     .symbol_q     (symbol_q),
+    .mid_i        (mid_i),
+    .mid_q        (mid_q),
     .symbol_group (symbol_group)
   );
 
@@ -198,10 +205,14 @@
     .symbol_valid (symbol_valid),
     .symbol_i     (symbol_i),
     .symbol_q     (symbol_q),
+    .mid_i        (mid_i),
+    .mid_q        (mid_q),
     .symbol_group (symbol_group),
     .sweep_next   (sweep_next),
+    .sweep_back   (sweep_back),
     .sweep_step   (sweep_step),
     .sweep_bins   (sweep_bins),
+    .gain_settled (gain_settled),
     .freq_pending (freq_pending),
     .freq_due     (freq_due),
     .freq_load    (freq_load),
diff -ruN a/rtl/node_sync.sv c/rtl/node_sync.sv
--- a/rtl/node_sync.sv	2026-12-25 00:17:30.466304533 +0000
+++ c/rtl/node_sync.sv	2026-12-25 00:36:31.552655293 +0000
@@ -4,7 +4,10 @@
 // one decision onto (Q(k), I(k+1)) with or without inverting I. The signed
 // growth of state 0's path metric is summed over windows of 1,024 decoded bits,
 // and a window whose sum exceeds node_limit steps the setting and restarts the
-// decoder's metrics.
+// decoder's metrics. The first window after a clear is judged against
+// node_limit less a thirty-second, because the gain transient after a relock
+// lowers the growth of a wrong setting as well. The register file keeps that
+// limit beside node_limit, so that no subtraction stands before the compare.
 
 module node_sync (
   input  logic        clk,
@@ -15,6 +18,7 @@
   input  logic [2:0]  soft_q,
   input  logic        node_hold,
   input  logic [15:0] node_limit,
+  input  logic [15:0] node_limit_first,
   input  logic        step_valid,
   input  logic [7:0]  metric_step,
   output logic        pair_valid,
@@ -22,7 +26,8 @@
   output logic [2:0]  soft_b,
   output logic        metric_clear,
   output logic [1:0]  node_setting,
-  output logic [15:0] node_growth
+  output logic [15:0] node_growth,
+  output logic        window_closed
 );
 
   logic [2:0]  last_q;
@@ -30,7 +35,9 @@
   logic [2:0]  second;
   logic [9:0]  window_count;
   logic        window_done;
+  logic        first_window;
   logic [15:0] window_sum;
+  logic [15:0] window_limit;
   logic [15:0] step_extended;
   logic        exceeded;
   logic [15:0] growth;
@@ -67,12 +74,17 @@
       window_count <= '0;
       window_sum   <= '0;
       window_done  <= 1'b0;
+      first_window <= 1'b1;
     end else if (clear) begin
       window_count <= '0;
       window_sum   <= '0;
       window_done  <= 1'b0;
+      first_window <= 1'b1;
     end else begin
       window_done <= step_valid & (&window_count);
+      if (window_done) begin
+        first_window <= 1'b0;
+      end
       if (step_valid) begin
         window_count <= window_count + 10'd1;
         window_sum   <= window_sum + step_extended;
@@ -83,8 +95,10 @@
   end
 
   // Setting decision
-  assign exceeded = ~window_sum[15] & (window_sum > node_limit);
+  assign window_limit = first_window ? node_limit_first : node_limit;
+  assign exceeded = ~window_sum[15] & (window_sum > window_limit);
   assign growth   = window_sum[15] ? 16'd0 : window_sum;
+  assign window_closed = ~first_window;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/regfile.sv c/rtl/regfile.sv
--- a/rtl/regfile.sv	2026-12-25 00:17:30.466358654 +0000
+++ c/rtl/regfile.sv	2026-12-25 00:36:31.553330657 +0000
@@ -39,6 +39,7 @@
   output logic [7:0]  sweep_step,
   output logic [3:0]  sweep_bins,
   output logic [15:0] node_limit,
+  output logic [15:0] node_limit_first,
   output logic [2:0]  marker_tol,
   output logic        stat_lock,
   output logic        stat_sync,
@@ -90,6 +91,9 @@
   logic [15:0] status;
   logic [15:0] register_value;
   logic        config_enable;
+  logic        limit_load;
+  logic        limit_high;
+  logic [8:0]  limit_low;
   logic        flags_enable;
   logic        count_enable;
   logic        read_enable;
@@ -146,7 +150,9 @@
   // still loads the reset values behind closed gates.
 
   // writable registers
-  assign config_enable = write_request || !spi_ready;
+  // limit_load and limit_high keep the gate open for the two cycles after a
+  // write of NODE_LIMIT, in which node_limit_first is loaded.
+  assign config_enable = write_request || limit_load || limit_high || !spi_ready;
 
   clock_gate u_gate_config (
     .clk         (clk),
@@ -197,6 +203,30 @@
     end
   end
 
+  // First-window node limit, a thirty-second below node_limit, loaded from
+  // the register itself over the two cycles after a write of NODE_LIMIT, so
+  // that the subtraction lies on no path from the SPI side. The low byte and
+  // its borrow come first (limit_low), the high byte a cycle later: a 16-bit
+  // subtraction in one cycle missed setup by 0.383 ns at the slow corner.
+  always_ff @(posedge clk_config or negedge rst_n) begin
+    if (!rst_n) begin
+      limit_load       <= 1'b0;
+      limit_high       <= 1'b0;
+      limit_low        <= 9'h1A8;
+      node_limit_first <= 16'h0AA8;
+    end else begin
+      limit_load <= write_request && (request_address == ADDR_NODE_LIMIT);
+      limit_high <= limit_load;
+      if (limit_load) begin
+        limit_low <= {1'b0, node_limit[7:0]} - {1'b0, node_limit[12:5]};
+      end
+      if (limit_high) begin
+        node_limit_first <= {node_limit[15:8] - {5'd0, node_limit[15:13]} - {7'd0, limit_low[8]},
+                             limit_low[7:0]};
+      end
+    end
+  end
+
   // interrupt flags
   assign irq_events = {bist_done && !bist_done_seen,
                        fifo_overflow,
diff -ruN a/rtl/rx_ctrl.sv c/rtl/rx_ctrl.sv
--- a/rtl/rx_ctrl.sv	2026-12-25 00:17:30.466471065 +0000
+++ c/rtl/rx_ctrl.sv	2026-12-25 00:36:31.553384658 +0000
@@ -2,7 +2,9 @@
 // demodulator reports carrier lock, runs everything while locked, and after
 // a loss of lock keeps the decoder and framer running for 512 symbols and any
 // copy still in progress. Every entry to search clears the decoder and framer
-// for 16 cycles with their gates open, then closes the gates.
+// for 16 cycles with their gates open, then closes the gates. An entry from the
+// drain searches the bin that last locked again, unless that lock closed no
+// node window and the entry before it already stayed after such a lock.
 
 module rx_ctrl (
   input  logic        clk,
@@ -14,12 +16,14 @@
   input  logic        soft_valid,
   input  logic        copy_busy,
   input  logic        bp_active,
+  input  logic        window_closed,
   input  logic [15:0] search_on,
   input  logic [15:0] search_off,
   output logic [1:0]  rx_state,
   output logic        search_mode,
   output logic        burst_active,
   output logic        sweep_next,
+  output logic        sweep_back,
   output logic        clear_demod,
   output logic        clear_decoder,
   output logic        clear_frm,
@@ -40,6 +44,8 @@
   logic        hold;
   logic [1:0]  state;
   logic        search_start;
+  logic        drain_entry;
+  logic        short_stay;
   logic [4:0]  entry_count;
   logic [9:0]  drain_count;
   logic        drain_counted;
@@ -63,8 +69,10 @@
     if (!rst_n) begin
       state        <= STATE_SEARCH;
       search_start <= 1'b1;
+      drain_entry  <= 1'b0;
     end else begin
       search_start <= 1'b0;
+      drain_entry  <= 1'b0;
       if (hold) begin
         state        <= STATE_SEARCH;
         search_start <= 1'b1;
@@ -82,11 +90,28 @@
         end else if (drain_counted && !copy_busy) begin
           state        <= STATE_SEARCH;
           search_start <= 1'b1;
+          drain_entry  <= 1'b1;
         end
       end
     end
   end
 
+  // Stay after the drain
+  // The carrier loop steps its sweep index back one bin in the cycle before the
+  // entry's sweep_next, which then loads the same bin again. The decoder is
+  // cleared a cycle later, so window_closed still describes the lock that ended.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      short_stay <= 1'b0;
+    end else if (hold) begin
+      short_stay <= 1'b0;
+    end else if (drain_entry) begin
+      short_stay <= !window_closed && !short_stay;
+    end
+  end
+
+  assign sweep_back = drain_entry && (window_closed || !short_stay);
+
   // The drain counter is clocked only in the drain and on the loss of lock
   // that starts it, since it idles through search and a steady lock. Its gate
   // also opens with search_start, which is set during the chip reset, so that
diff -ruN a/rtl/timing_loop.sv c/rtl/timing_loop.sv
--- a/rtl/timing_loop.sv	2026-12-25 00:17:30.466739307 +0000
+++ c/rtl/timing_loop.sv	2026-12-25 00:36:31.553489684 +0000
@@ -24,6 +24,8 @@
   output logic        symbol_valid,
   output logic signed [11:0] symbol_i,
   output logic signed [11:0] symbol_q,
+  output logic signed [11:0] mid_i,
+  output logic signed [11:0] mid_q,
   output logic [1:0]  symbol_group
 );
 
@@ -50,8 +52,6 @@
   logic        second_inside;
 
   logic               on_time;
-  logic signed [11:0] mid_i;
-  logic signed [11:0] mid_q;
   logic signed [11:0] last_i;
   logic signed [11:0] last_q;
   logic signed [11:0] diff_i;
