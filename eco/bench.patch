Release 1.1: a weak_relock run that prints the relock figure (FIGURE relock_ms). Its case generator and its place among the
twelve runs that the bench may have are still open (run 017).

diff -ru a/tb/muriqui_crx_tb.sv b/tb/muriqui_crx_tb.sv
--- a/tb/muriqui_crx_tb.sv	2026-12-21 23:23:54.792576477 +0000
+++ b/tb/muriqui_crx_tb.sv	2026-12-21 23:28:03.311591268 +0000
@@ -1688,6 +1688,103 @@
     gain_finish(sample_count / GAIN_POLL_SAMPLES / 2);
   endtask
 
+  // Relock at the weakest signal
+  // The case is the model's weak-signal stimulus (6 dB, -3 kHz, +500 ppm, three carrier gaps).
+  // meta lines 7 to 9 hold the samples at which the carrier returns, lines 10 to 12 the starts of
+  // the gaps and lines 13 to 15 the model's sample for the lock that lasts after each return
+  // (ffffffff for none). A rise of stat_lock after a low of at least the drain comes from search.
+  // A shorter low is a loss regained within the drain and counts as the same lock. The lasting
+  // lock is the last rise from search before the next gap starts, if the receiver is not back in
+  // search by then, and the relock time runs from the carrier's return to that rise.
+  localparam int RELOCK_RETURNS = 3;
+  localparam int DRAIN_SAMPLES = 512 * SYMBOL_SAMPLES;
+  // stat_lock rises 17 samples after the model's lock sample in the runs so far
+  localparam int RELOCK_TOLERANCE = 32;
+  localparam real SYMBOLS_PER_MS = 5000.0;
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
+  task automatic run_weak_relock();
+    int ends [RELOCK_RETURNS];
+    bit searching [RELOCK_RETURNS];
+    int back;
+    int lock;
+    int locks;
+    int model_lock;
+    real time_ms;
+    real worst_ms;
+
+    load_case("weak_relock");
+    scoreboard_restart();
+    ready_policy = READY_HALF;
+    watchdog_ns = (sample_count + 4000 * SYMBOL_SAMPLES) * adc_period_ns;
+    fork
+      watch_lock();
+    join_none
+    play_case();
+
+    for (int gap = 1; gap < RELOCK_RETURNS; gap++) begin
+      step = $sformatf("carrier gap %0d", gap);
+      wait_sample(meta_value(10 + gap));
+      ends[gap - 1] = stream_pos;
+      searching[gap - 1] = lock_searching();
+    end
+    drain_case();
+    ends[RELOCK_RETURNS - 1] = stream_pos;
+    searching[RELOCK_RETURNS - 1] = lock_searching();
+    check_counters(meta_value(2), meta_value(3), meta_value(4));
+
+    // relock times against the model
+    step = "relock times";
+    worst_ms = 0.0;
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
+    $display("FIGURE relock_ms %0.3f", worst_ms);
+  endtask
+
   task automatic run_idle_gap();
     logic [15:0] status;
     logic [15:0] growth;
@@ -2336,6 +2433,7 @@
       "noise": run_noisy("noise", -3000.0, 1'b0);
       "offset": run_noisy("offset", 4000.0, 1'b1);
       "idle_gap": run_idle_gap();
+      "weak_relock": run_weak_relock();
       "bist": run_bist();
       "search": run_search();
       default: fail($sformatf("unknown run %s", test_name));
