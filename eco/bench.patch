Release 1.1 and 1.2 testbench. The weak_relock run takes the place of noise in the ECO's bench.
It plays the weak-signal relock case that model/cases.py writes under the shipped chip's rule (G),
checks the gain trace, the frames and counters, CARRIER_FREQ once the lock after the last carrier
return holds, and the three relock times against the model, and prints FIGURE relock_ms, the
longest of them. MAX_GAINS grows to hold the case's 34,087 gains. The false_lock test checks that
stat_lock never rises on a carrier beyond the pull-in, on noise after silence or on a carrier
outside the bin after silence, and relock_node that a wrong node setting steps at the end of the
first window after a relock and the frame after three windows comes out. The untracked_carrier
test checks that stat_lock never rises on a clean carrier 80 kHz from the only bin. A run may name several
tests, separated by commas, each played from its own chip reset.

diff -ruN a/tb/muriqui_crx_tb.sv b/tb/muriqui_crx_tb.sv
--- a/tb/muriqui_crx_tb.sv	2026-12-24 20:53:21.915041358 +0000
+++ b/tb/muriqui_crx_tb.sv	2026-12-24 20:53:26.309121075 +0000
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
@@ -2500,6 +2639,196 @@
     check_counters(0, 0, 0);
   endtask
 
+  // Carrier lock without a carrier to track
+  // Every rise and fall of stat_lock while a case plays is noted with the sample then playing.
+  int lock_rise_samples [$];
+  int lock_fall_samples [$];
+
+  always @(posedge stat_lock) begin
+    if (checks_armed && rst_n && stream_play && !stream_done) begin
+      lock_rise_samples.push_back(stream_pos);
+    end
+  end
+
+  always @(negedge stat_lock) begin
+    if (checks_armed && rst_n && stream_play && !stream_done) begin
+      lock_fall_samples.push_back(stream_pos);
+    end
+  end
+
+  // Search settings of the case's search.hex, written right after the reset
+  task automatic write_search_plan(string name);
+    load_search_plan(name);
+    step = "search settings";
+    spi_write(REG_SEARCH_ON, 16'(search_mem[0][15:8]));
+    spi_write(REG_SEARCH_OFF, 16'(search_mem[0][7:0]));
+    spi_write(REG_SWEEP, search_mem[0][31:16]);
+  endtask
+
+  // The case holds a carrier 80 kHz from the only bin from the reset on, then silence and noise,
+  // then silence and a carrier 100 kHz from the bin. Meta lines 7 to 10 give the starts of the
+  // first silence, the noise, the second silence and that carrier. The loop can track none of it,
+  // so stat_lock must never rise and the lock-changed flag must stay clear. Each silence must take
+  // AGC_GAIN to 0xFFFF, or the case does not clip what follows it.
+  localparam int SILENCE_READ_SYMBOLS = 20;
+  localparam int LOCK_LATENCY_SYMBOLS = 20;
+
+  function automatic string false_lock_stretch(int sample);
+    if (sample < meta_value(7)) begin
+      return $sformatf("the carrier beyond the pull-in, %0d symbol times after the reset", sample / SYMBOL_SAMPLES);
+    end else if (sample < meta_value(8)) begin
+      return "the first silence";
+    end else if (sample < meta_value(9)) begin
+      return $sformatf("the noise after silence, %0d symbol times after it began", (sample - meta_value(8)) / SYMBOL_SAMPLES);
+    end else if (sample < meta_value(10)) begin
+      return "the second silence";
+    end
+    return $sformatf("the carrier outside the bin after silence, %0d symbol times after it began",
+                     (sample - meta_value(10)) / SYMBOL_SAMPLES);
+  endfunction
+
+  task automatic run_false_lock();
+    logic [15:0] gain;
+    logic [15:0] status;
+    logic [15:0] flags;
+
+    load_case("false_lock", 1'b0);
+    scoreboard_restart();
+    ready_policy = READY_HALF;
+    watchdog_ns = $realtime + real'(sample_count + 1000 * SYMBOL_SAMPLES) * adc_period_ns;
+    play_case();
+    lock_rise_samples.delete();
+    write_search_plan("false_lock");
+
+    for (int silence = 0; silence < 2; silence++) begin
+      step = silence == 0 ? "first silence" : "second silence";
+      wait_sample(meta_value(8 + 2 * silence) - SILENCE_READ_SYMBOLS * SYMBOL_SAMPLES);
+      spi_read(REG_AGC_GAIN, gain);
+      if (gain != 16'hFFFF) begin
+        fail($sformatf("AGC_GAIN reads 0x%04h at sample %0d, near the end of the silence, 0xffff expected", gain,
+                       spi_capture_sample));
+      end
+    end
+
+    step = "end of the case";
+    wait_sample(sample_count);
+    wait_symbols(LOCK_LATENCY_SYMBOLS);
+    spi_read(REG_STATUS, status);
+    spi_read(REG_IRQ_FLAGS, flags);
+    foreach (lock_rise_samples[index]) begin
+      fail($sformatf("stat_lock rises at sample %0d, in %s", lock_rise_samples[index],
+                     false_lock_stretch(lock_rise_samples[index])));
+    end
+    if (status[0] || status[3:2] != 2'd0 || flags[3]) begin
+      fail($sformatf("STATUS 0x%04h and IRQ_FLAGS 0x%04h at the end, expected search without lock and no lock change",
+                     status, flags));
+    end
+    note($sformatf("%0d rises of stat_lock in the case", lock_rise_samples.size()));
+    check_counters(0, 0, 0);
+  endtask
+
+  // The case holds a clean carrier 80 kHz from the only bin from the reset on, in bursts of 2,048
+  // symbols back to back. The loop does not pull it in, so stat_lock must never rise and the
+  // lock-changed flag must stay clear.
+  task automatic run_untracked_carrier();
+    logic [15:0] status;
+    logic [15:0] flags;
+
+    load_case("untracked_carrier", 1'b0);
+    scoreboard_restart();
+    ready_policy = READY_HALF;
+    watchdog_ns = $realtime + real'(sample_count + 1000 * SYMBOL_SAMPLES) * adc_period_ns;
+    play_case();
+    lock_rise_samples.delete();
+    write_search_plan("untracked_carrier");
+
+    step = "end of the case";
+    wait_sample(sample_count);
+    wait_symbols(LOCK_LATENCY_SYMBOLS);
+    spi_read(REG_STATUS, status);
+    spi_read(REG_IRQ_FLAGS, flags);
+    foreach (lock_rise_samples[index]) begin
+      fail($sformatf("stat_lock rises at sample %0d, %0d symbol times after the reset", lock_rise_samples[index],
+                     lock_rise_samples[index] / SYMBOL_SAMPLES));
+    end
+    if (status[0] || status[3:2] != 2'd0 || flags[3]) begin
+      fail($sformatf("STATUS 0x%04h and IRQ_FLAGS 0x%04h at the end, expected search without lock and no lock change",
+                     status, flags));
+    end
+    note($sformatf("%0d rises of stat_lock in the case", lock_rise_samples.size()));
+    check_counters(0, 0, 0);
+  endtask
+
+  // Node steps after a relock
+  // The case locks on a clean carrier, weakens it to amplitude 60 at 30 dB, takes it away for a gap
+  // with the same noise and brings it back at a phase that needs a node setting other than 0. Meta
+  // lines 7 to 9 give the starts of the weak carrier, the gap and the return. The one frame starts
+  // 3,072 + 137 symbol times after the end of the room that the case leaves for the relock. A wrong
+  // setting must step at the end of every window, the first after the relock included, so the frame
+  // must come out, and the setting read after the first window must differ from 0 when the frame
+  // decodes with another one.
+  localparam int NODE_WINDOW_SYMBOLS = 1024;
+  localparam int TRACEBACK_SYMBOLS = 137;
+  localparam int NODE_READ_SYMBOLS = 64;
+
+  task automatic run_relock_node();
+    logic [15:0] status;
+    logic [15:0] growth;
+    logic [1:0] setting_first;
+    int back;
+    int latest;
+    int lock;
+
+    load_case("relock_node");
+    scoreboard_restart();
+    ready_policy = READY_HALF;
+    watchdog_ns = $realtime + real'(sample_count + 4000 * SYMBOL_SAMPLES) * adc_period_ns;
+    play_case();
+    lock_rise_samples.delete();
+    lock_fall_samples.delete();
+    write_search_plan("relock_node");
+
+    step = "relock";
+    back = meta_value(9);
+    latest = meta_value(5) - (3 * NODE_WINDOW_SYMBOLS + TRACEBACK_SYMBOLS) * SYMBOL_SAMPLES;
+    wait_sample(latest);
+    lock = -1;
+    foreach (lock_rise_samples[index]) begin
+      if (lock_rise_samples[index] >= back) begin
+        lock = lock_rise_samples[index];
+      end
+    end
+    setting_first = 2'd0;
+    growth = 16'h0000;
+    if (lock < 0 || !stat_lock) begin
+      fail($sformatf("stat_lock %0b at sample %0d, the last moment for a lock that leaves three node windows and the traceback before the frame; last rise after the return at %0d",
+                     stat_lock, stream_pos, lock));
+    end else begin
+      note($sformatf("stat_lock rises %0d symbol times after the carrier returns", (lock - back) / SYMBOL_SAMPLES));
+      step = "first node window";
+      wait_sample(lock + (NODE_WINDOW_SYMBOLS + NODE_READ_SYMBOLS) * SYMBOL_SAMPLES);
+      spi_read(REG_NODE_GROWTH, growth);
+      spi_read(REG_STATUS, status);
+      setting_first = status[5:4];
+      note($sformatf("first window after the relock: NODE_GROWTH %0d, node setting %0d", growth, setting_first));
+    end
+
+    drain_case();
+    step = "after the frame";
+    spi_read(REG_STATUS, status);
+    if (lock >= 0 && lock_fall_samples.size() > 0 && lock_fall_samples[$] > lock) begin
+      fail($sformatf("stat_lock falls at sample %0d, after the relock at %0d and before the case ends", lock_fall_samples[$],
+                     lock));
+    end
+    if (status[5:4] == 2'd0) begin
+      fail("node setting 0 at the end, so the case needs no step after the relock");
+    end else if (lock >= 0 && setting_first == 2'd0) begin
+      fail($sformatf("node setting 0 after the first window after the relock (NODE_GROWTH %0d), setting %0d at the end",
+                     growth, status[5:4]));
+    end
+    check_counters(meta_value(2), meta_value(3), meta_value(4));
+  endtask
+
   // Clocks, with edges placed from absolute times so adc_clk stays exactly 3.5 clk periods.
   // The time of each rising edge is noted before the edge, for the clock gate probes.
   real clk_rise_ns = -1.0;
@@ -2590,7 +2919,27 @@
       clock_adc();
     join_none
 
-    case (test_name)
+    // A run may name several tests, separated by commas, each from its own chip reset.
+    begin
+      string name;
+      int first;
+      first = 0;
+      for (int place = 0; place <= test_name.len(); place++) begin
+        if (place == test_name.len() || test_name.getc(place) == ",") begin
+          name = test_name.substr(first, place - 1);
+          if (first > 0) begin
+            next_test();
+          end
+          run_test(name);
+          first = place + 1;
+        end
+      end
+    end
+    finish_bench();
+  end
+
+  task automatic run_test(string name);
+    case (name)
       "workload": run_workload();
       "phases": run_phases();
       "spi": run_spi();
@@ -2601,11 +2950,34 @@
       "noise": run_noisy("noise", -3000.0, 1'b0);
       "offset": run_noisy("offset", 4000.0, 1'b1);
       "idle_gap": run_idle_gap();
+      "weak_relock": run_weak_relock();
       "bist": run_bist();
       "search": run_search();
-      default: fail($sformatf("unknown run %s", test_name));
+      "false_lock": run_false_lock();
+      "relock_node": run_relock_node();
+      "untracked_carrier": run_untracked_carrier();
+      default: fail($sformatf("unknown run %s", name));
     endcase
-    finish_bench();
-  end
+  endtask
+
+  // Between two tests of a run the traces of the first are judged and its case stops. The polls
+  // that follow a case leave at their next wake, once the case has stopped, so the next test waits
+  // out the longest poll interval before its reset.
+  task automatic next_test();
+    step = "between tests";
+    if (growth_used) begin
+      growth_finish();
+    end
+    if (timing_used) begin
+      timing_finish();
+    end
+    growth_active = 1'b0;
+    stream_stop();
+    check_lock_at_sof = 1'b0;
+    #(real'(GAIN_POLL_SAMPLES + GROWTH_POLL_SAMPLES) * adc_period_ns);
+    while (spi_ticket_served != spi_ticket_next) begin
+      @(spi_ticket_served);
+    end
+  endtask
 
 endmodule
