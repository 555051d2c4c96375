Release 1.1 testbench: the weak_relock run, which takes the place of noise in the ECO's bench. It
plays the weak-signal relock case that model/cases.py writes under rule F, checks the gain trace,
the frames and counters, CARRIER_FREQ once the lock after the last carrier return holds, and the
three relock times against the model, and prints FIGURE relock_ms, the longest of them. MAX_GAINS
grows to hold the case's 34,087 gains.

--- a/tb/muriqui_crx_tb.sv	2026-12-23 15:23:44.978291795 +0000
+++ b/tb/muriqui_crx_tb.sv	2026-12-23 15:23:44.983103652 +0000
@@ -731,7 +731,7 @@
   // GAIN_POLL_SAMPLES, and the value must be the gain of a symbol that leaves from GAIN_EARLY
   // samples before to GAIN_LATE after the sample noted at edge 9 of the read. agc, noted at the
   // same edge, must be bits 15:11 of such a gain.
-  localparam int MAX_GAINS = 1 << 14;
+  localparam int MAX_GAINS = 1 << 16;
   localparam int GAIN_POLL_SAMPLES = 2000;
   localparam int GAIN_EARLY = 24;
   localparam int GAIN_LATE = 0;
@@ -1885,6 +1885,145 @@
     gain_finish(sample_count / GAIN_POLL_SAMPLES / 2);
   endtask
 
+  // Relock at the weakest signal
+  // The case is the model's weak-signal stimulus (6 dB, -3 kHz, +500 ppm, three carrier gaps), and
+  // expect.hex holds only the frames that the model delivers. meta lines 7 to 9 hold the samples at
+  // which the carrier returns, lines 10 to 12 the starts of the gaps and lines 13 to 15 the model's
+  // sample for the lock that lasts after each return (ffffffff for none). A rise of stat_lock after
+  // a low of at least the drain comes from search. A shorter low is a loss regained within the
+  // drain and counts as the same lock. The lasting lock is the last rise from search before the
+  // next gap starts, if the receiver is not back in search by then, and the relock time runs from
+  // the carrier's return to that rise.
+  localparam int RELOCK_RETURNS = 3;
+  localparam int DRAIN_SAMPLES = 512 * SYMBOL_SAMPLES;
+  // stat_lock rises 17 samples after the model's lock sample in the runs so far
+  localparam int RELOCK_TOLERANCE = 32;
+  localparam real SYMBOLS_PER_MS = 5000.0;
+
+  // The last lasting lock comes about 1,000 symbol times after the carrier's return and the next
+  // frame 4,000 after it, so the carrier loop has settled and the reads end before that frame.
+  localparam int CARRIER_SETTLE_SYMBOLS = 1000;
+
+  int lock_rises [$];
+  int lock_fell = -DRAIN_SAMPLES;
+
+  task automatic watch_lock();
+    forever begin
+      @(posedge stat_lock);
+      if (stream_pos - lock_fell >= DRAIN_SAMPLES) begin
+        lock_rises.push_back(stream_pos);
+      end
+      @(negedge stat_lock);
+      lock_fell = stream_pos;
+    end
+  endtask
+
+  function automatic bit lock_searching();
+    return !stat_lock && stream_pos - lock_fell >= DRAIN_SAMPLES;
+  endfunction
+
+  // CARRIER_FREQ is judged only while the lock that followed the last return holds.
+  task automatic check_carrier_held(real offset_hz);
+    int rise;
+    int start;
+
+    step = "carrier after the last return";
+    if (meta_value(15) < 0) begin
+      fail("the model has no lasting lock after the last return, so CARRIER_FREQ has no place to be judged");
+      return;
+    end
+    wait_sample(meta_value(15) + CARRIER_SETTLE_SYMBOLS * SYMBOL_SAMPLES);
+    start = stream_pos;
+    rise = lock_rises.size() > 0 ? lock_rises[$] : -1;
+    if (!stat_lock || rise < meta_value(9) || lock_fell > rise) begin
+      fail($sformatf("stat_lock %0b at sample %0d, last rise from search at %0d and last fall at %0d, so the lock after the last return does not hold",
+                     stat_lock, start, rise, lock_fell));
+      return;
+    end
+    check_carrier(offset_hz);
+    if (!stat_lock || lock_fell >= start) begin
+      fail($sformatf("stat_lock fell at sample %0d, during the reads of CARRIER_FREQ from sample %0d", lock_fell, start));
+    end
+  endtask
+
+  task automatic run_weak_relock();
+    int ends [RELOCK_RETURNS];
+    bit searching [RELOCK_RETURNS];
+    int back;
+    int lock;
+    int locks;
+    int model_lock;
+    int lasting;
+    real time_ms;
+    real worst_ms;
+
+    load_case("weak_relock");
+    load_gain_trace("weak_relock");
+    scoreboard_restart();
+    ready_policy = READY_HALF;
+    watchdog_ns = (sample_count + 4000 * SYMBOL_SAMPLES) * adc_period_ns;
+    fork
+      watch_lock();
+    join_none
+    play_case();
+    fork
+      gain_poll();
+    join_none
+
+    for (int gap = 1; gap < RELOCK_RETURNS; gap++) begin
+      step = $sformatf("carrier gap %0d", gap);
+      wait_sample(meta_value(10 + gap));
+      ends[gap - 1] = stream_pos;
+      searching[gap - 1] = lock_searching();
+    end
+    check_carrier_held(-3000.0);
+    drain_case();
+    ends[RELOCK_RETURNS - 1] = stream_pos;
+    searching[RELOCK_RETURNS - 1] = lock_searching();
+    check_counters(meta_value(2), meta_value(3), meta_value(4));
+    gain_finish(sample_count / GAIN_POLL_SAMPLES / 2);
+
+    // Relock times against the model
+    step = "relock times";
+    worst_ms = 0.0;
+    lasting = 0;
+    for (int number = 0; number < RELOCK_RETURNS; number++) begin
+      back = meta_value(7 + number);
+      model_lock = meta_value(13 + number);
+      lock = -1;
+      locks = 0;
+      foreach (lock_rises[index]) begin
+        if (lock_rises[index] >= back && lock_rises[index] < ends[number]) begin
+          lock = lock_rises[index];
+          locks++;
+        end
+      end
+      if (searching[number]) begin
+        lock = -1;
+      end
+      if (lock < 0) begin
+        $display("RELOCK return=%0d on=%0d lock=none time=none locks=%0d", number + 1, back, locks);
+      end else begin
+        time_ms = real'(lock - back) / real'(SYMBOL_SAMPLES) / SYMBOLS_PER_MS;
+        worst_ms = time_ms > worst_ms ? time_ms : worst_ms;
+        lasting++;
+        $display("RELOCK return=%0d on=%0d lock=%0d time=%0.0f ms=%0.3f locks=%0d", number + 1, back, lock,
+                 real'(lock - back) / real'(SYMBOL_SAMPLES), time_ms, locks);
+      end
+      if ((lock < 0) != (model_lock < 0)) begin
+        fail($sformatf("return %0d: lasting lock at sample %0d, the model's at %0d (-1 for none)", number + 1, lock, model_lock));
+      end else if (lock >= 0 && (lock - model_lock > RELOCK_TOLERANCE || model_lock - lock > RELOCK_TOLERANCE)) begin
+        fail($sformatf("return %0d: lasting lock at sample %0d, %0d from the model's at %0d", number + 1, lock,
+                       lock - model_lock, model_lock));
+      end
+    end
+    if (lasting == 0) begin
+      fail("no return has a lasting lock, so there is no relock time");
+    end else begin
+      $display("FIGURE relock_ms %0.3f", worst_ms);
+    end
+  endtask
+
   task automatic run_idle_gap();
     logic [15:0] status;
     logic [15:0] growth;
@@ -2601,6 +2740,7 @@
       "noise": run_noisy("noise", -3000.0, 1'b0);
       "offset": run_noisy("offset", 4000.0, 1'b1);
       "idle_gap": run_idle_gap();
+      "weak_relock": run_weak_relock();
       "bist": run_bist();
       "search": run_search();
       default: fail($sformatf("unknown run %s", test_name));
