// Self-checking top-level testbench for muriqui_crx
`timescale 1ns / 1ps

module muriqui_crx_tb;

  // Register map
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CTRL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_IRQ_FLAGS = 7'h03;
  localparam logic [6:0] REG_IRQ_MASK = 7'h04;
  localparam logic [6:0] REG_FRAMES_OK = 7'h05;
  localparam logic [6:0] REG_CRC_ERRORS = 7'h06;
  localparam logic [6:0] REG_DROPS = 7'h07;
  localparam logic [6:0] REG_AGC_GAIN = 7'h08;
  localparam logic [6:0] REG_CARRIER_FREQ = 7'h09;
  localparam logic [6:0] REG_LOCK_LEVEL = 7'h0A;
  localparam logic [6:0] REG_NODE_GROWTH = 7'h0B;
  localparam logic [6:0] REG_SEARCH_ON = 7'h0C;
  localparam logic [6:0] REG_SEARCH_OFF = 7'h0D;
  localparam logic [6:0] REG_SWEEP = 7'h0E;
  localparam logic [6:0] REG_NODE_LIMIT = 7'h0F;
  localparam logic [6:0] REG_MARKER_TOL = 7'h10;
  localparam logic [6:0] REG_BIST_RESULT = 7'h11;

  localparam logic [15:0] CHIP_ID = 16'hC3A1;
  localparam logic [15:0] NODE_LIMIT_RESET = 16'h0B00;

  // Case storage
  localparam int MAX_SAMPLES = 1 << 19;
  localparam int MAX_BYTES = 1 << 15;
  localparam int MAX_FRAMES = 512;
  localparam int QUEUE_WORDS = 256;

  // Host timing
  localparam real SPI_HALF_NS = 50.0;
  localparam real SPI_GAP_NS = 50.0;
  localparam real ADC_LAUNCH_NS = 5.0;
  localparam real ADC_PHASE_NS = 1.0;
  localparam real BIST_LIMIT_NS = 200000.0;
  localparam int SYMBOL_SAMPLES = 8;
  localparam int LATENCY_SYMBOLS = 400;
  localparam int MAX_ERRORS = 40;

  // Host-side ready policies
  localparam int READY_HIGH = 0;
  localparam int READY_HALF = 1;
  localparam int READY_SLOW = 2;
  localparam int READY_LOW = 3;

  // Pins
  logic clk = 1'b0;
  logic adc_clk = 1'b0;
  logic rst_n = 1'b1;
  logic [11:0] adc_i = 12'h000;
  logic [11:0] adc_q = 12'h000;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b0;
  logic spi_mosi = 1'b0;
  logic bp_ready = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic bist_en = 1'b0;
  wire [4:0] agc;
  wire [7:0] bp_data;
  wire bp_valid;
  wire [1:0] bp_chan;
  wire bp_sof;
  wire bp_eof;
  wire bp_strobe;
  wire spi_miso;
  wire stat_lock;
  wire stat_sync;
  wire stat_irq;
  wire stat_ovf;
  wire stat_bist_done;
  wire stat_bist_fail;

  muriqui_crx dut (
    .adc_i(adc_i),
    .adc_q(adc_q),
    .adc_clk(adc_clk),
    .agc(agc),
    .bp_data(bp_data),
    .bp_valid(bp_valid),
    .bp_ready(bp_ready),
    .bp_chan(bp_chan),
    .bp_sof(bp_sof),
    .bp_eof(bp_eof),
    .bp_strobe(bp_strobe),
    .clk(clk),
    .rst_n(rst_n),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_en(bist_en),
    .stat_lock(stat_lock),
    .stat_sync(stat_sync),
    .stat_irq(stat_irq),
    .stat_ovf(stat_ovf),
    .stat_bist_done(stat_bist_done),
    .stat_bist_fail(stat_bist_fail)
  );

  // Run control
  string test_name = "";
  string case_dir = "tests/cases";
  string case_name = "";
  string step = "start";
  real period_ns = 7.142;
  real adc_period_ns = 24.997;
  real watchdog_ns = 0.0;
  int errors = 0;
  bit checks_armed = 1'b0;
  bit reset_window = 1'b0;
  bit hold_exempt = 1'b0;
  logic [31:0] random_state = 32'h1ACF_FC1D;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic finish_bench();
    if (growth_used) begin
      growth_finish();
    end
    if (timing_used) begin
      timing_finish();
    end
    note($sformatf("%0d clock gate cells probed", gate_probes));
    $display("run %s ends at %0.3f ms", test_name, $realtime / 1.0e6);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed in run %s", errors, test_name);
    end
    $finish;

    // The simulator closes the time step after $finish, so hold the caller here.
    #(1.0);
  endtask

  // Too many failures end the run early, so mutants and broken builds cost little time.
  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("BENCH FAIL at %0.1f ns (%s): %s", $realtime, step, message);
    end else if (errors == MAX_ERRORS + 1) begin
      $display("BENCH FAIL: stopped after %0d failed checks in run %s", MAX_ERRORS, test_name);
      $finish;
    end
  endfunction

  // Clock gate probes. tb/probes/gate_probe.sv binds a probe to every gate cell, which reports
  // here. Sign-off's bench may not reach inside the design, so only the project's own check
  // (make gate-probes, scripts/gate_probes.sh) compiles that file; in sign-off's runs, and in
  // the gate-level ones where every cell is logic in one flat module, no probe is bound and the
  // checks on the gated clocks are left out with a note.
  int gate_probes = 0;
  int demod_clock_edges = 0;
  int demod_gates_seen = 0;
  int gate_faults = 0;

  function automatic void gate_fault(string path);
    gate_faults++;
    if (gate_faults <= 4) begin
      fail($sformatf("clock gate %s: output rises %0.3f ns after clk and %0.3f ns after adc_clk rose", path,
                     $realtime - clk_rise_ns, $realtime - adc_rise_ns));
    end
  endfunction

  function automatic void note(string message);
    $display("note at %0.1f ns: %s", $realtime, message);
  endfunction


  // Case data
  logic [24:0] adc_mem [MAX_SAMPLES];
  logic [12:0] expect_mem [MAX_BYTES];
  logic [32:0] meta [16];
  int sample_count = 0;
  int byte_count = 0;
  int frame_count = 0;
  int frame_first [MAX_FRAMES];
  int frame_length [MAX_FRAMES];
  int frame_channel [MAX_FRAMES];
  bit frame_wanted [MAX_FRAMES];
  bit frame_done [MAX_FRAMES];
  bit frame_missed [MAX_FRAMES];
  string frame_bypassed [MAX_FRAMES];
  real frame_sof_ns [MAX_FRAMES];
  int channel_frames [4][MAX_FRAMES];
  int channel_total [4];
  int channel_next [4];

  function automatic bit file_present(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(string name, bit frames_needed = 1'b1);
    string folder;
    int length;

    case_name = name;
    folder = {case_dir, "/", name};
    if (!file_present({folder, "/meta.hex"}) || !file_present({folder, "/adc.hex"}) || !file_present({folder, "/expect.hex"})) begin
      fail($sformatf("case files missing in %s", folder));
      finish_bench();
    end

    // Meta lines
    for (int line = 0; line < 16; line++) begin
      meta[line] = 33'h1_0000_0000;
    end
    $readmemh({folder, "/meta.hex"}, meta);
    for (int line = 0; line < 16; line++) begin
      if (meta[line][32]) begin
        fail($sformatf("%s/meta.hex has no line %0d", folder, line));
        finish_bench();
      end
    end
    sample_count = meta_value(0);
    if (sample_count < 1 || sample_count > MAX_SAMPLES - 1) begin
      fail($sformatf("%s: %0d samples does not fit the bench", folder, sample_count));
      finish_bench();
    end

    // Samples, with a marker on both sides of the last line to catch a short or long file
    adc_mem[sample_count - 1] = 25'h100_0000;
    adc_mem[sample_count] = 25'h100_0000;
    $readmemh({folder, "/adc.hex"}, adc_mem);
    if (adc_mem[sample_count - 1][24] || !adc_mem[sample_count][24]) begin
      fail($sformatf("%s/adc.hex does not hold exactly %0d samples", folder, sample_count));
      finish_bench();
    end

    // Expected bytes and their frames
    for (int index = 0; index < MAX_BYTES; index++) begin
      expect_mem[index] = 13'h1000;
    end
    $readmemh({folder, "/expect.hex"}, expect_mem);
    byte_count = 0;
    while (byte_count < MAX_BYTES && !expect_mem[byte_count][12]) begin
      byte_count++;
    end
    frame_count = 0;
    for (int index = 0; index < byte_count; index++) begin
      if (expect_mem[index][9]) begin
        if (frame_count == MAX_FRAMES) begin
          fail($sformatf("%s/expect.hex holds more than %0d frames", folder, MAX_FRAMES));
          finish_bench();
        end
        frame_first[frame_count] = index;
        frame_channel[frame_count] = int'(expect_mem[index][11:10]);
        frame_count++;
      end
      if (frame_count == 0 || int'(expect_mem[index][11:10]) != frame_channel[frame_count - 1]) begin
        fail($sformatf("%s/expect.hex line %0d breaks a frame", folder, index));
        finish_bench();
      end
    end
    for (int frame = 0; frame < frame_count; frame++) begin
      length = (frame + 1 < frame_count ? frame_first[frame + 1] : byte_count) - frame_first[frame];
      frame_length[frame] = length;
      if (!expect_mem[frame_first[frame] + length - 1][8]) begin
        fail($sformatf("%s/expect.hex frame %0d has no last byte", folder, frame));
        finish_bench();
      end
      frame_wanted[frame] = 1'b1;
    end
    if (frame_count != meta_value(1) || (frame_count == 0 && frames_needed)) begin
      fail($sformatf("%s: expect.hex holds %0d frames, meta.hex says %0d", folder, frame_count, meta[1][31:0]));
      finish_bench();
    end
    // Node windows of the model
    if (!file_present({folder, "/growth.hex"})) begin
      fail($sformatf("case file %s/growth.hex missing", folder));
      finish_bench();
    end
    for (int line = 0; line < MAX_WINDOWS + 1; line++) begin
      growth_mem[line] = 41'h100_0000_0000;
    end
    $readmemh({folder, "/growth.hex"}, growth_mem);
    window_total = 0;
    while (window_total < MAX_WINDOWS && !growth_mem[window_total + 1][40]) begin
      window_total++;
    end
    growth_stop = int'(growth_mem[0][39:16]);
    if (growth_mem[0][40] || int'(growth_mem[0][15:0]) != window_total || growth_stop > sample_count) begin
      fail($sformatf("%s/growth.hex holds %0d windows, its first line says %0d before sample %0d",
                     folder, window_total, growth_mem[0][15:0], growth_stop));
      finish_bench();
    end
    for (int window = 1; window < window_total; window++) begin
      if (window_sample(window) <= window_sample(window - 1) || window_sample(window) >= growth_stop) begin
        fail($sformatf("%s/growth.hex window %0d out of order", folder, window));
        finish_bench();
      end
    end
    note($sformatf("case %s: %0d samples, %0d frames, %0d bytes, %0d node windows", name, sample_count, frame_count,
                   byte_count, window_total));
  endtask

  function automatic int meta_value(int line);
    return int'(meta[line][31:0]);
  endfunction

  function automatic int channel_bits(int frame);
    return 64 + 8 * frame_length[frame];
  endfunction

  // Scoreboard
  bit in_frame = 1'b0;
  int current_frame = 0;
  int current_channel = 0;
  int current_byte = 0;
  int last_channel = -1;
  int frames_delivered = 0;
  int first_frame_end = 0;

  function automatic void scoreboard_restart();
    for (int channel = 0; channel < 4; channel++) begin
      channel_total[channel] = 0;
      channel_next[channel] = 0;
    end
    for (int frame = 0; frame < frame_count; frame++) begin
      frame_done[frame] = 1'b0;
      frame_missed[frame] = 1'b0;
      frame_bypassed[frame] = "";
      frame_sof_ns[frame] = 0.0;
      if (frame_wanted[frame]) begin
        channel_frames[frame_channel[frame]][channel_total[frame_channel[frame]]] = frame;
        channel_total[frame_channel[frame]]++;
      end
    end
    in_frame = 1'b0;
    last_channel = -1;
    frames_delivered = 0;
    first_frame_end = frame_count > 0 ? meta_value(5) + SYMBOL_SAMPLES * channel_bits(0) : MAX_SAMPLES;
  endfunction

  function automatic int frames_wanted();
    int total;
    total = 0;
    for (int frame = 0; frame < frame_count; frame++) begin
      total += int'(frame_wanted[frame]);
    end
    return total;
  endfunction

  // Frames that find their queue full while the host holds bp_ready low are dropped whole.
  function automatic int plan_held_ready();
    int used [4];
    int words;
    int dropped;
    dropped = 0;
    for (int channel = 0; channel < 4; channel++) begin
      used[channel] = 0;
    end
    for (int frame = 0; frame < frame_count; frame++) begin
      words = 1 + (frame_length[frame] + 3) / 4;
      if (used[frame_channel[frame]] + words <= QUEUE_WORDS) begin
        used[frame_channel[frame]] += words;
      end else begin
        frame_wanted[frame] = 1'b0;
        dropped++;
      end
    end
    return dropped;
  endfunction

  // ADC stream
  bit stream_play = 1'b0;
  bit stream_done = 1'b0;
  int stream_pos = 0;

  function automatic logic [11:0] noise_sample();
    logic [31:0] value;
    value = next_random();
    return 12'($signed({1'b0, value[5:0]}) - 32);
  endfunction

  function automatic void drive_sample();
    if (stream_play && stream_pos < sample_count) begin
      if (stream_pos == 0) begin
        stream_zero_ns = adc_rise_ns;
      end
      adc_i = adc_mem[stream_pos][23:12];
      adc_q = adc_mem[stream_pos][11:0];
      stream_pos++;
      if (stream_pos == sample_count) begin
        stream_done = 1'b1;
      end
    end else begin
      adc_i = noise_sample();
      adc_q = noise_sample();
    end
  endfunction

  real stream_start_ns = 0.0;

  // Rising edge of adc_clk before the one that captures sample 0 of the case
  real stream_zero_ns = 0.0;

  function automatic real capture_ns(int sample);
    return stream_zero_ns + real'(sample + 1) * adc_period_ns;
  endfunction

  task automatic stream_start();
    stream_start_ns = $realtime;
    stream_pos = 0;
    stream_done = 1'b0;
    stream_play = 1'b1;
  endtask

  task automatic stream_stop();
    stream_play = 1'b0;
  endtask

  // Node growth trace
  // The model gives the growth of every node window (1,024 symbols, about 205 us) for the
  // samples the chip takes from reset. NODE_GROWTH is polled about ten times a window, and
  // every new value must be the next window of the model. A window that repeats the value
  // before it cannot be seen and is passed over. A return to search clears the decoder, and
  // the model lists the 0 that NODE_GROWTH then reads as a window of its own.
  localparam int MAX_WINDOWS = 255;
  localparam int GROWTH_POLL_SAMPLES = 800;
  localparam int GROWTH_LATE_SAMPLES = 400;

  logic [40:0] growth_mem [MAX_WINDOWS + 1];
  int window_total = 0;
  int window_next = 0;
  int growth_stop = 0;
  int growth_position = 0;
  logic [15:0] growth_seen = 16'h0000;
  bit growth_active = 1'b0;
  bit growth_used = 1'b0;
  bit growth_failed = 1'b0;

  function automatic int window_sample(int window);
    return int'(growth_mem[window + 1][39:16]);
  endfunction

  function automatic logic [15:0] window_growth(int window);
    return growth_mem[window + 1][15:0];
  endfunction

  // A window that the next one replaces within a poll interval may never be read.
  function automatic bit window_short(int window);
    return window + 1 < window_total && window_sample(window + 1) - window_sample(window) < GROWTH_POLL_SAMPLES;
  endfunction

  function automatic void growth_fail(string message);
    fail(message);
    growth_failed = 1'b1;
    growth_active = 1'b0;
  endfunction

  // Windows that close before the sample are passed over while they repeat the value seen or are
  // replaced within a poll interval.
  function automatic void growth_skip_repeats(int sample);
    while (window_next < window_total && window_sample(window_next) + GROWTH_LATE_SAMPLES < sample
           && (window_growth(window_next) == growth_seen || window_short(window_next))) begin
      window_next++;
    end
  endfunction

  function automatic void growth_match(logic [15:0] value, int position);
    int next;
    if (value != growth_seen) begin
      next = window_next;
      while (next < window_total && window_growth(next) != value
             && (window_growth(next) == growth_seen || window_short(next))) begin
        next++;
      end
      if (next == window_total || window_growth(next) != value) begin
        growth_fail($sformatf("NODE_GROWTH reads %0d at sample %0d, the model's window %0d gives %0d", value, position,
                              next, next < window_total ? int'(window_growth(next)) : -1));
        return;
      end
      window_next = next + 1;
      growth_seen = value;
    end

    growth_skip_repeats(position);
    if (window_next < window_total && window_sample(window_next) + GROWTH_LATE_SAMPLES < position) begin
      growth_fail($sformatf("NODE_GROWTH still reads %0d at sample %0d, the model's window %0d closed at sample %0d with %0d",
                            growth_seen, position, window_next, window_sample(window_next), window_growth(window_next)));
    end
  endfunction

  task automatic growth_poll();
    logic [15:0] value;
    int position;
    window_next = 0;
    growth_seen = 16'h0000;
    growth_position = stream_pos;
    growth_active = 1'b1;
    growth_used = 1'b1;
    while (growth_active) begin
      #(real'(GROWTH_POLL_SAMPLES) * adc_period_ns);
      position = stream_pos;
      if (!growth_active || !stream_play || position + GROWTH_LATE_SAMPLES >= growth_stop) begin
        break;
      end
      spi_read(REG_NODE_GROWTH, value);
      if (growth_active) begin
        growth_match(value, position);
        growth_position = position;
      end
    end
    growth_active = 1'b0;
  endtask

  // The poll must have followed the trace to the last poll before its end.
  function automatic void growth_finish();
    int last;
    last = (stream_pos < growth_stop ? stream_pos : growth_stop) - GROWTH_LATE_SAMPLES - 2 * GROWTH_POLL_SAMPLES;
    growth_skip_repeats(last);
    note($sformatf("node growth trace: %0d of %0d windows seen", window_next, window_total));
    if (!growth_failed && growth_position < last) begin
      growth_fail($sformatf("node growth trace followed only to sample %0d of %0d", growth_position, last));
    end else if (!growth_failed && window_next < window_total && window_sample(window_next) < last) begin
      growth_fail($sformatf("the model's window %0d (growth %0d, sample %0d) not seen by the end of the trace",
                            window_next, window_growth(window_next), window_sample(window_next)));
    end
    growth_used = 1'b0;
  endfunction

  // A reset clears NODE_GROWTH, so the poll ends before one and the trace is judged up to there.
  task automatic growth_halt();
    growth_active = 1'b0;
    if (stream_pos < growth_stop) begin
      growth_stop = stream_pos;
    end
    growth_finish();
    if (timing_used) begin
      timing_finish();
    end
  endtask

  // Framer timing
  // timing.hex gives, for every rise of the model's frame lock and every good frame, the last
  // sample of the filter group whose symbol filled the survivor bank, that symbol's interpolation
  // (1 or 2) and the place of the event's bit in the bank before. From the bench's own adc_clk
  // edges and the latencies of the specification the bench predicts the clk clock_edge on which
  // stat_sync rises and on which the frame's first byte is offered, and each must come on exactly
  // that clock_edge. adc_clk rises 1.0 ns after a clk clock_edge, rising or falling, so each step of the FIFO's
  // write pointer lies at least 1.0 ns before the clk clock_edge that samples it, and its
  // synchronizer never leaves the handover cycle open. A first byte is judged only where the
  // byte port is idle by then: every frame sent before it has left.
  localparam int MAX_TIMING = 512;
  localparam int HANDOVER_EDGES = 3;
  localparam int DEMOD_CYCLES = 36;
  localparam int PAIR_CYCLES = 10;
  localparam int TRACEBACK_CYCLES = 259;
  localparam int SYNC_CYCLES = 2;
  localparam int COPY_START_CYCLES = 5;
  localparam int QUEUE_CYCLES = 7;
  localparam int OFFER_CYCLES = 12;
  localparam int PORT_IDLE_CYCLES = 5;

  logic [39:0] timing_mem [MAX_TIMING + 1];
  int timing_total = 0;
  bit timing_used = 1'b0;
  real timing_stop_ns = 0.0;
  real sync_rise_times [$];
  real offer_ns = -1.0;
  real frame_offer_ns [MAX_FRAMES];
  real frame_end_ns [MAX_FRAMES];

  task automatic load_timing(string name);
    string path;
    path = {case_dir, "/", name, "/timing.hex"};
    if (!file_present(path)) begin
      fail($sformatf("case file %s missing", path));
      finish_bench();
    end
    for (int line = 0; line < MAX_TIMING + 1; line++) begin
      timing_mem[line] = 40'hF0_0000_0000;
    end
    $readmemh(path, timing_mem);
    timing_total = 0;
    while (timing_total < MAX_TIMING && timing_mem[timing_total + 1][39:36] != 4'hF) begin
      timing_total++;
    end
    if (timing_mem[0][39:36] == 4'hF || int'(timing_mem[0][15:0]) != timing_total) begin
      fail($sformatf("%s holds %0d events, its first line says %0d", path, timing_total, timing_mem[0][15:0]));
      finish_bench();
    end
  endtask

  always @(posedge stat_sync) begin
    if (timing_used && rst_n) begin
      sync_rise_times.push_back($realtime);
    end
  end

  always @(posedge bp_valid or posedge bp_sof) begin
    if (bp_valid && bp_sof) begin
      offer_ns = $realtime;
    end
  end

  function automatic longint edge_index(real time_ns);
    return longint'($floor(time_ns / period_ns - 0.5 + 0.25));
  endfunction

  function automatic real edge_ns(longint index);
    return (real'(index) + 0.5) * period_ns;
  endfunction

  // Phase 1 is entered on the clock_edge after the strobe rises.
  function automatic longint phase_one_after(longint index);
    longint clock_edge;
    clock_edge = index + 1;
    while ((clock_edge - edge_index(strobe_rise_ns) - 1) % 4 != 0) begin
      clock_edge++;
    end
    return clock_edge;
  endfunction

  // The FIFO hands sample n over in the cycle that opens HANDOVER_EDGES clk edges after adc_clk
  // clock_edge n + 1, which writes it.
  function automatic longint bit_edge(int event_index);
    logic [39:0] line_value;
    longint handover;
    line_value = timing_mem[event_index + 1];
    handover = edge_index(capture_ns(int'(line_value[23:0])) + adc_period_ns) + HANDOVER_EDGES;
    return handover + DEMOD_CYCLES + int'(line_value[35:32]) + PAIR_CYCLES + TRACEBACK_CYCLES + int'(line_value[31:24]);
  endfunction

  // The copy reads one buffer word a cycle, none in phase 1, and the port picks the frame on the
  // first phase-1 clock_edge after the queue shows it.
  function automatic longint offer_edge(int event_index, int frame);
    longint clock_edge;
    int words;
    clock_edge = bit_edge(event_index) + COPY_START_CYCLES;
    words = (frame_length[frame] - 1) / 4 + 2;
    forever begin
      if ((clock_edge - edge_index(strobe_rise_ns) - 1) % 4 != 0) begin
        words--;
        if (words == 0) begin
          break;
        end
      end
      clock_edge++;
    end
    return phase_one_after(clock_edge + QUEUE_CYCLES - 1) + OFFER_CYCLES;
  endfunction

  function automatic void timing_finish();
    longint predicted;
    int rise;
    int frame;
    int syncs;
    int offers;
    int late;
    real mismatch;

    rise = 0;
    frame = 0;
    syncs = 0;
    offers = 0;
    late = 0;
    timing_stop_ns = $realtime;
    for (int index = 0; index < timing_total; index++) begin
      if (timing_mem[index + 1][39:36] == 4'h0) begin
        predicted = phase_one_after(bit_edge(index) + SYNC_CYCLES);
        if (edge_ns(predicted) > timing_stop_ns) begin
          break;
        end
        if (rise >= sync_rise_times.size()) begin
          fail($sformatf("stat_sync does not rise at %0.1f ns, the edge of frame lock %0d of the model", edge_ns(predicted), syncs));
        end else if (!near(sync_rise_times[rise], edge_ns(predicted))) begin
          fail($sformatf("stat_sync rises at %0.1f ns, %0.2f cycles from %0.1f ns, the edge of frame lock %0d of the model",
                         sync_rise_times[rise], (sync_rise_times[rise] - edge_ns(predicted)) / period_ns, edge_ns(predicted), syncs));
        end
        rise++;
        syncs++;
      end else if (frame < frame_count) begin
        predicted = offer_edge(index, frame);
        if (edge_ns(predicted) > timing_stop_ns) begin
          break;
        end
        if (frame_wanted[frame] && (frame == 0 || frame_done[frame - 1] && frame_end_ns[frame - 1] <= edge_ns(predicted - OFFER_CYCLES - PORT_IDLE_CYCLES) + EDGE_TOLERANCE_NS)) begin
          if (!frame_done[frame] && !in_frame_at(frame)) begin
            fail($sformatf("frame %0d not offered at %0.1f ns, the edge its CRC gives", frame, edge_ns(predicted)));
          end else if (!near(frame_offer_ns[frame], edge_ns(predicted))) begin
            fail($sformatf("frame %0d offered at %0.1f ns, %0.2f cycles from %0.1f ns, the edge its CRC gives", frame,
                           frame_offer_ns[frame], (frame_offer_ns[frame] - edge_ns(predicted)) / period_ns, edge_ns(predicted)));
          end
          offers++;
        end else begin
          late++;
        end
        frame++;
      end
    end
    while (rise < sync_rise_times.size() && sync_rise_times[rise] < timing_stop_ns - 4.0 * period_ns) begin
      fail($sformatf("stat_sync rises at %0.1f ns, where the model's frame lock does not", sync_rise_times[rise]));
      rise++;
    end
    note($sformatf("framer timing: %0d rises of stat_sync and %0d first bytes on their edges, %0d frames behind a busy port",
                   syncs, offers, late));
    if (timing_total > 0 && syncs == 0) begin
      fail("no rise of stat_sync timed");
    end
    timing_used = 1'b0;
  endfunction

  function automatic bit in_frame_at(int frame);
    return in_frame && current_frame == frame;
  endfunction

  // Gain trace
  // gain.hex gives the model's gain after every symbol, with the sample that plays at the ADC when
  // the symbol leaves the demodulator, up to a few samples. AGC_GAIN is read every
  // GAIN_POLL_SAMPLES, and the value must be the gain of a symbol that leaves from GAIN_EARLY
  // samples before to GAIN_LATE after the sample noted at edge 9 of the read. agc, noted at the
  // same edge, must be bits 15:11 of such a gain.
  localparam int MAX_GAINS = 1 << 14;
  localparam int GAIN_POLL_SAMPLES = 2000;
  localparam int GAIN_EARLY = 24;
  localparam int GAIN_LATE = 0;

  logic [40:0] gain_mem [MAX_GAINS + 1];
  int gain_total = 0;
  int gain_reads = 0;
  int gain_offset_least = 0;
  int gain_offset_most = 0;

  function automatic int gain_sample(int entry);
    return int'(gain_mem[entry + 1][39:16]);
  endfunction

  task automatic load_gain_trace(string name);
    string path;
    path = {case_dir, "/", name, "/gain.hex"};
    if (!file_present(path)) begin
      fail($sformatf("case file %s missing", path));
      finish_bench();
    end
    for (int line = 0; line < MAX_GAINS + 1; line++) begin
      gain_mem[line] = 41'h100_0000_0000;
    end
    $readmemh(path, gain_mem);
    gain_total = 0;
    while (gain_total < MAX_GAINS && !gain_mem[gain_total + 1][40]) begin
      gain_total++;
    end
    if (gain_mem[0][40] || int'(gain_mem[0][15:0]) != gain_total || gain_total == 0) begin
      fail($sformatf("%s holds %0d gains, its first line says %0d", path, gain_total, gain_mem[0][15:0]));
      finish_bench();
    end
    for (int entry = 1; entry < gain_total; entry++) begin
      if (gain_sample(entry) < gain_sample(entry - 1)) begin
        fail($sformatf("%s entry %0d out of order", path, entry));
        finish_bench();
      end
    end
  endtask

  task automatic gain_poll();
    logic [15:0] gain;
    logic [4:0] code;
    int position;
    int first;
    int offset;
    bit found;
    bit code_found;
    first = 0;
    gain_reads = 0;
    forever begin
      #(real'(GAIN_POLL_SAMPLES) * adc_period_ns);
      if (!stream_play || stream_pos + GAIN_POLL_SAMPLES >= sample_count) begin
        break;
      end
      spi_read(REG_AGC_GAIN, gain);
      position = spi_capture_sample;
      code = spi_capture_agc;
      while (first < gain_total && gain_sample(first) < position - GAIN_EARLY) begin
        first++;
      end
      found = 1'b0;
      code_found = 1'b0;
      for (int entry = first; entry < gain_total && gain_sample(entry) <= position + GAIN_LATE; entry++) begin
        if (!found && gain_mem[entry + 1][15:0] == gain) begin
          found = 1'b1;
          offset = gain_sample(entry) - position;
        end
        code_found = code_found || gain_mem[entry + 1][15:11] == code;
      end
      if (!found) begin
        fail($sformatf("AGC_GAIN reads 0x%04h at sample %0d, no symbol of the model near it has that gain", gain, position));
      end else begin
        gain_offset_least = gain_reads == 0 || offset < gain_offset_least ? offset : gain_offset_least;
        gain_offset_most = gain_reads == 0 || offset > gain_offset_most ? offset : gain_offset_most;
        gain_reads++;
      end
      if (!code_found) begin
        fail($sformatf("agc reads %0d at sample %0d, no symbol of the model near it has that code", code, position));
      end
    end
  endtask

  function automatic void gain_finish(int reads_needed);
    note($sformatf("gain trace: %0d reads of AGC_GAIN matched the model, %0d to %0d samples from the symbol",
                   gain_reads, gain_offset_least, gain_offset_most));
    if (gain_reads < reads_needed) begin
      fail($sformatf("gain trace followed for %0d reads, %0d needed", gain_reads, reads_needed));
    end
  endfunction

  task automatic wait_sample(int index);
    while (stream_pos < index && stream_play && !stream_done) begin
      if ((index < sample_count ? index : sample_count) - stream_pos > 2) begin
        #(real'((index < sample_count ? index : sample_count) - stream_pos - 1) * adc_period_ns);
      end else begin
        @(posedge adc_clk);
      end
    end
    if (stream_pos < index) begin
      fail($sformatf("the case ends or stops before its sample %0d", index));
    end
  endtask

  task automatic wait_symbols(int symbols);
    #(real'(symbols * SYMBOL_SAMPLES) * adc_period_ns);
  endtask

  task automatic wait_frames(int count, bit within_frame);
    real deadline_ns;
    deadline_ns = 0.0;
    while (frames_delivered < count || (within_frame && !in_frame)) begin
      if (stream_done) begin
        if (deadline_ns == 0.0) begin
          deadline_ns = $realtime + real'(LATENCY_SYMBOLS * SYMBOL_SAMPLES) * adc_period_ns;
        end
        if ($realtime > deadline_ns) begin
          fail($sformatf("%0d frames out by the end of the case, waiting for %0d", frames_delivered, count));
          return;
        end
        #(1000.0);
      end else begin
        @(frames_delivered or in_frame or stream_done);
      end
    end
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Byte-port host
  int ready_policy = READY_HIGH;
  real ready_delays [8] = '{0.5, 2.0, 3.5, 5.0, 6.6, 7.8, 9.5, 11.5};
  logic [12:0] last_offer = 13'h0000;
  bit last_held = 1'b0;
  bit check_lock_at_sof = 1'b0;

  // A first byte that fits a later frame of the channel, and not the next one, means frames went missing.
  function automatic void skip_missing_frames(logic [7:0] data, logic [1:0] channel);
    int later;
    later = channel_next[channel];
    if (expect_mem[frame_first[channel_frames[channel][later]]][7:0] == data) begin
      return;
    end
    while (later < channel_total[channel] && expect_mem[frame_first[channel_frames[channel][later]]][7:0] != data) begin
      later++;
    end
    if (later == channel_total[channel]) begin
      return;
    end
    while (channel_next[channel] < later) begin
      fail($sformatf("frame %0d (channel %0d, %0d bytes) missing, frame %0d comes in its place",
                     channel_frames[channel][channel_next[channel]], channel, frame_length[channel_frames[channel][channel_next[channel]]],
                     channel_frames[channel][later]));
      frame_missed[channel_frames[channel][channel_next[channel]]] = 1'b1;
      channel_next[channel]++;
    end
  endfunction

  // Queues are filled in the order frames were sent, so a frame that was sent earlier is eligible no later.
  // A bypassed frame is reported only once it arrives, because a lost frame is not a round-robin fault.
  function automatic void check_round_robin(int channel, int frame);
    int other;
    int waiting;
    for (int offset = 1; offset < 4 && last_channel >= 0; offset++) begin
      other = (last_channel + offset) % 4;
      if (other == channel) begin
        break;
      end
      if (channel_next[other] < channel_total[other]) begin
        waiting = channel_frames[other][channel_next[other]];
        if (waiting < frame && frame_bypassed[waiting] == "") begin
          frame_bypassed[waiting] = $sformatf("frame %0d of channel %0d waited while channel %0d (frame %0d) was served after channel %0d",
                                              waiting, other, channel, frame, last_channel);
        end
      end
    end
    last_channel = channel;
  endfunction

  function automatic void take_byte(logic [7:0] data, logic [1:0] channel, logic sof, logic eof);
    logic [12:0] expected;
    int frame;

    if (reset_window) begin
      fail($sformatf("byte 0x%02h taken on channel %0d while a reset holds the byte port", data, channel));
    end else if (stream_play && stream_pos < first_frame_end) begin
      fail($sformatf("byte 0x%02h taken on channel %0d before the first frame was sent", data, channel));
    end

    // Frame start
    if (!in_frame) begin
      if (!sof) begin
        fail($sformatf("byte 0x%02h on channel %0d outside a frame (no bp_sof)", data, channel));
        return;
      end
      in_frame = 1'b1;
      current_channel = int'(channel);
      current_byte = 0;
      if (channel_next[channel] >= channel_total[channel]) begin
        fail($sformatf("unexpected frame on channel %0d", channel));
        current_frame = -1;
      end else begin
        skip_missing_frames(data, channel);
        current_frame = channel_frames[channel][channel_next[channel]];
        check_round_robin(int'(channel), current_frame);
        frame_sof_ns[current_frame] = $realtime;
        frame_offer_ns[current_frame] = offer_ns;
        if (check_lock_at_sof && current_frame + 1 < frame_count && !(stat_lock && stat_sync)) begin
          fail($sformatf("frame %0d starts with stat_lock %0b stat_sync %0b", current_frame, stat_lock, stat_sync));
        end
      end
    end else begin
      if (sof) begin
        fail($sformatf("bp_sof inside frame %0d at byte %0d", current_frame, current_byte));
      end
      if (int'(channel) != current_channel) begin
        fail($sformatf("channel changes from %0d to %0d inside frame %0d", current_channel, channel, current_frame));
      end
    end

    // Byte against the case
    frame = current_frame;
    if (frame >= 0) begin
      expected = expect_mem[frame_first[frame] + current_byte];
      if ({channel, sof, eof, data} != expected[11:0]) begin
        fail($sformatf("frame %0d byte %0d: chan %0d sof %0b eof %0b data 0x%02h, expected chan %0d sof %0b eof %0b data 0x%02h",
                       frame, current_byte, channel, sof, eof, data, expected[11:10], expected[9], expected[8], expected[7:0]));
      end
    end
    current_byte++;

    // Frame end
    if (eof || (frame >= 0 && current_byte >= frame_length[frame])) begin
      if (frame >= 0) begin
        note($sformatf("frame %0d delivered (channel %0d, %0d bytes)", frame, current_channel, current_byte));
        if (frame_bypassed[frame] != "") begin
          fail(frame_bypassed[frame]);
        end
        frame_done[frame] = 1'b1;
        frame_end_ns[frame] = $realtime;
        channel_next[current_channel]++;
      end
      frames_delivered++;
      in_frame = 1'b0;
    end
  endfunction

  always @(posedge bp_strobe) begin
    logic [31:0] draw;
    logic ready_next;

    if (checks_armed) begin
      if (reset_window && bp_valid) begin
        fail("bp_valid high while a reset holds the byte port");
      end
      if (last_held && !hold_exempt && {bp_data, bp_chan, bp_sof, bp_eof, bp_valid} != last_offer) begin
        fail($sformatf("offer changed without a transfer: %h to %h", last_offer, {bp_data, bp_chan, bp_sof, bp_eof, bp_valid}));
      end
      if (bp_valid && bp_ready) begin
        take_byte(bp_data, bp_chan, bp_sof, bp_eof);
      end
      last_offer = {bp_data, bp_chan, bp_sof, bp_eof, bp_valid};
      last_held = bp_valid && !bp_ready;
    end

    // The chip samples bp_ready three cycles after the strobe edge, so the host moves it anywhere in 0..12 ns.
    draw = next_random();
    #(ready_delays[draw[2:0]]);
    case (ready_policy)
      READY_HIGH: ready_next = 1'b1;
      READY_HALF: ready_next = draw[8];
      READY_SLOW: ready_next = draw[9:8] == 2'b00;
      default: ready_next = 1'b0;
    endcase
    bp_ready = ready_next;
  end

  // Output phase checks, woken only when the strobe or an output moves
  localparam real EDGE_TOLERANCE_NS = 0.002;
  real strobe_rise_ns = -1.0;
  real strobe_fall_ns = -1.0;
  real release_ns = 0.0;
  bit strobe_started = 1'b0;
  bit lock_seen_low = 1'b0;

  function automatic bit near(real time_ns, real target_ns);
    return time_ns > target_ns - EDGE_TOLERANCE_NS && time_ns < target_ns + EDGE_TOLERANCE_NS;
  endfunction

  // Outputs move only on the edge after the strobe rises
  logic [12:0] bp_seen = 13'h0000;
  logic [10:0] status_seen = 11'h000;

  function automatic void check_output_phase(string group, logic [12:0] was, logic [12:0] now);
    if (checks_armed && rst_n && !strobe_started) begin
      fail($sformatf("%s change from 0x%03h to 0x%03h before bp_strobe starts", group, was, now));
    end else if (checks_armed && rst_n && !near($realtime, strobe_rise_ns + period_ns)) begin
      fail($sformatf("%s change from 0x%03h to 0x%03h %0.3f ns after bp_strobe rose, not on the next clk edge",
                     group, was, now, $realtime - strobe_rise_ns));
    end
  endfunction

  always @(bp_data or bp_valid or bp_chan or bp_sof or bp_eof) begin
    check_output_phase("{bp_data, bp_valid, bp_chan, bp_sof, bp_eof}", bp_seen, {bp_data, bp_valid, bp_chan, bp_sof, bp_eof});
    bp_seen = {bp_data, bp_valid, bp_chan, bp_sof, bp_eof};
  end

  always @(stat_lock or stat_sync or stat_irq or stat_ovf or stat_bist_done or stat_bist_fail or agc) begin
    check_output_phase("{stat_lock, stat_sync, stat_irq, stat_ovf, stat_bist_done, stat_bist_fail, agc}",
                       {2'b00, status_seen}, {2'b00, stat_lock, stat_sync, stat_irq, stat_ovf, stat_bist_done, stat_bist_fail, agc});
    status_seen = {stat_lock, stat_sync, stat_irq, stat_ovf, stat_bist_done, stat_bist_fail, agc};
    if (checks_armed && rst_n && stat_bist_fail) begin
      fail("stat_bist_fail is high");
    end
    if (checks_armed && rst_n && !stat_lock) begin
      lock_seen_low = 1'b1;
    end
  end

  // Strobe shape, two cycles high and two low
  always @(posedge bp_strobe) begin
    if (checks_armed && rst_n && strobe_started && !near($realtime - strobe_fall_ns, 2.0 * period_ns)) begin
      fail($sformatf("bp_strobe low for %0.3f ns", $realtime - strobe_fall_ns));
    end
    if (checks_armed && !rst_n) begin
      fail("bp_strobe rises while rst_n is low");
    end
    strobe_rise_ns = $realtime;
    strobe_started = rst_n;
  end

  always @(negedge bp_strobe) begin
    if (checks_armed && rst_n && strobe_started && !near($realtime - strobe_rise_ns, 2.0 * period_ns)) begin
      fail($sformatf("bp_strobe high for %0.3f ns", $realtime - strobe_rise_ns));
    end
    strobe_fall_ns = $realtime;
  end

  // Chip reset
  always @(negedge rst_n) begin
    strobe_started = 1'b0;
    last_held = 1'b0;
    #(2.5 * period_ns);
    if (checks_armed && !rst_n && (bp_valid || bp_strobe)) begin
      fail($sformatf("bp_valid %0b bp_strobe %0b while rst_n is low", bp_valid, bp_strobe));
    end
  end

  always @(posedge bp_valid) begin
    if (checks_armed && !rst_n) begin
      fail("bp_valid rises while rst_n is low");
    end
  end

  always @(posedge rst_n) begin
    release_ns = $realtime;
    #(8.0 * period_ns);
    if (checks_armed && rst_n && !strobe_started && near(release_ns + 8.0 * period_ns, $realtime)) begin
      fail("bp_strobe does not start within 8 cycles of the reset release");
    end
  end

  // SPI host, mode 0
  // The growth poll shares the host with the run, so transfers take turns in the order they were asked for.
  int spi_ticket_next = 0;
  int spi_ticket_served = 0;

  // A read takes its value once the command byte has crossed into the clk domain, a few cycles
  // after edge 8, so the sample playing and the agc pins are noted at edge 9.
  int spi_capture_sample = 0;
  logic [4:0] spi_capture_agc = 5'd0;

  task automatic spi_transfer(input int edges, input logic [63:0] mosi_bits, input int release_edge,
                              output logic [63:0] miso_bits, output logic miso_after);
    int ticket;
    ticket = spi_ticket_next;
    spi_ticket_next++;
    while (spi_ticket_served != ticket) begin
      @(spi_ticket_served);
    end
    miso_bits = 64'h0;
    spi_mosi = mosi_bits[63];
    spi_cs_n = 1'b0;
    #(SPI_HALF_NS);
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      if (edge_number == 9) begin
        spi_capture_sample = stream_pos;
        spi_capture_agc = agc;
      end
      miso_bits[64 - edge_number] = spi_miso;
      spi_sclk = 1'b1;
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
      if (edge_number == release_edge) begin
        #(SPI_HALF_NS / 2.0);
        rst_n = 1'b1;
        #(SPI_HALF_NS / 2.0);
      end else begin
        #(SPI_HALF_NS);
      end
      spi_mosi = edge_number < 64 ? mosi_bits[63 - edge_number] : 1'b0;
    end
    miso_after = spi_miso;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_GAP_NS);
    spi_ticket_served++;
  endtask

  task automatic spi_write(logic [6:0] address, logic [15:0] value);
    logic [63:0] miso_bits;
    logic miso_after;
    spi_transfer(24, {1'b0, address, value, 40'h0}, 0, miso_bits, miso_after);
    if (miso_bits != 64'h0 || miso_after) begin
      fail($sformatf("spi_miso not low during a write to 0x%02h", address));
    end
  endtask

  task automatic spi_read(logic [6:0] address, output logic [15:0] value);
    logic [63:0] miso_bits;
    logic miso_after;
    spi_transfer(32, {1'b1, address, 56'h0}, 0, miso_bits, miso_after);
    value = miso_bits[47:32];
    if (miso_bits[63:48] != 16'h0000 || miso_after) begin
      fail($sformatf("spi_miso not low outside the data bits of a read of 0x%02h", address));
    end
  endtask

  task automatic expect_register(logic [6:0] address, logic [15:0] value, logic [15:0] mask = 16'hFFFF);
    logic [15:0] seen;
    spi_read(address, seen);
    if ((seen & mask) != (value & mask)) begin
      fail($sformatf("register 0x%02h reads 0x%04h, expected 0x%04h under mask 0x%04h", address, seen, value, mask));
    end
  endtask

  // Datapath soft reset, during which the byte port may drop an offer without a transfer
  task automatic soft_reset_on();
    hold_exempt = 1'b1;
    spi_write(REG_CTRL, 16'h0001);
    reset_window = 1'b1;
  endtask

  task automatic soft_reset_off();
    spi_write(REG_CTRL, 16'h0000);
    reset_window = 1'b0;
    hold_exempt = 1'b0;
  endtask

  // Chip reset
  task automatic chip_reset(real low_ns);
    #(0.37 * period_ns);
    rst_n = 1'b0;
    #(low_ns);
    @(posedge clk);
    #(0.4 * period_ns);
    rst_n = 1'b1;
  endtask

  // The first transfer carried out after a chip reset starts once spi_cs_n has been high for three cycles.
  task automatic wait_after_reset();
    repeat (3) @(posedge clk);
    #(0.1 * period_ns);
  endtask

  // Register reset values
  task automatic check_reset_values();
    expect_register(REG_ID, CHIP_ID);
    expect_register(REG_CTRL, 16'h0000);
    expect_register(REG_STATUS, 16'h0000);
    expect_register(REG_IRQ_FLAGS, 16'h0000);
    expect_register(REG_IRQ_MASK, 16'h0000);
    expect_register(REG_FRAMES_OK, 16'h0000);
    expect_register(REG_CRC_ERRORS, 16'h0000);
    expect_register(REG_DROPS, 16'h0000);
    expect_register(REG_NODE_GROWTH, 16'h0000);
    expect_register(REG_SEARCH_ON, 16'h0020);
    expect_register(REG_SEARCH_OFF, 16'h00A0);
    expect_register(REG_SWEEP, 16'h0510);
    expect_register(REG_NODE_LIMIT, NODE_LIMIT_RESET);
    expect_register(REG_MARKER_TOL, 16'h0002);
    expect_register(REG_BIST_RESULT, 16'h0000);
  endtask

  // Counters against the case
  task automatic check_counters(int frames_ok, int crc_errors, int drops);
    expect_register(REG_FRAMES_OK, 16'(frames_ok));
    expect_register(REG_CRC_ERRORS, 16'(crc_errors));
    expect_register(REG_DROPS, 16'(drops));
  endtask

  task automatic check_frames_done(int first, int last, string when);
    for (int frame = first; frame <= last && frame < frame_count; frame++) begin
      if (frame_wanted[frame] && !frame_done[frame] && !frame_missed[frame]) begin
        fail($sformatf("frame %0d (channel %0d, %0d bytes) not delivered %s", frame, frame_channel[frame], frame_length[frame], when));
      end
    end
  endtask

  // Waits for every wanted frame, then a little longer to catch extra bytes. The rest of the
  // trailing fill is not played, to save simulation time.
  task automatic drain_case();
    int limit;
    step = "drain";
    while (frames_delivered < frames_wanted() && !stream_done) begin
      wait_symbols(10);
    end
    limit = LATENCY_SYMBOLS;
    while (limit > 0 && frames_delivered < frames_wanted()) begin
      wait_symbols(1);
      limit--;
    end
    wait_symbols(50);
    check_frames_done(0, frame_count - 1, "by the end of the case");
    if (in_frame) begin
      fail($sformatf("frame %0d cut short after %0d bytes", current_frame, current_byte));
    end
  endtask

  // Frames delivered so far must be the oldest ones sent.
  task automatic check_prefix();
    int newest;
    newest = -1;
    for (int frame = 0; frame < frame_count; frame++) begin
      if (frame_done[frame]) begin
        newest = frame;
      end
    end
    check_frames_done(0, newest, "although a later frame was");
  endtask

  // The sign of CARRIER_FREQ follows the mixer convention, so only its size is judged. The word also
  // carries the loop's proportional term, so the mean of many reads is held to 3 units plus three
  // standard errors.
  localparam int CARRIER_READS = 64;

  task automatic check_carrier(real offset_hz);
    logic [15:0] word;
    real expected;
    real mean;
    real square;
    real margin;
    mean = 0.0;
    square = 0.0;
    for (int read = 0; read < CARRIER_READS; read++) begin
      spi_read(REG_CARRIER_FREQ, word);
      mean += real'($signed(word)) / real'(CARRIER_READS);
      square += real'($signed(word)) * real'($signed(word)) / real'(CARRIER_READS);
    end
    margin = 3.0 + 3.0 * $sqrt((square - mean * mean) / real'(CARRIER_READS));
    expected = offset_hz / (1.0e9 / adc_period_ns) * 65536.0;
    if (expected < 0.0) begin
      expected = -expected;
    end
    if (mean < 0.0) begin
      mean = -mean;
    end
    note($sformatf("CARRIER_FREQ averages %0.2f in size over %0d reads, %0.2f expected, margin %0.2f", mean, CARRIER_READS, expected, margin));
    if (mean < expected - margin || mean > expected + margin) begin
      fail($sformatf("CARRIER_FREQ averages %0.2f in size, %0.2f expected for %0.0f Hz", mean, expected, offset_hz));
    end
  endtask

  // Start of every run
  // spi_cs_n starts low so that the fall of rst_n is an edge on the SPI clear, because an event
  // simulator applies an asynchronous clear only on an edge and the chip starts from random values.
  task automatic power_up(bit play = 1'b0);
    rst_n = 1'b1;
    #(2.3);
    rst_n = 1'b0;
    #(0.7);
    spi_cs_n = 1'b1;
    #(30.0 * period_ns);
    @(posedge clk);
    #(0.4 * period_ns);
    rst_n = 1'b1;
    checks_armed = 1'b1;

    // The adc_clk reset synchronizer lets the FIFO's input register take its first sample at
    // the third adc_clk edge after rst_n rises. The case starts there, so that the chip
    // demodulates exactly the samples that the model does and the growth trace holds.
    if (play) begin
      repeat (2) @(posedge adc_clk);
      stream_start();
    end
    wait_after_reset();
  endtask

  // Runs that play their case from reset check the node growth trace alongside.
  task automatic play_case();
    load_timing(case_name);
    sync_rise_times.delete();
    timing_used = 1'b1;
    power_up(1'b1);
    fork
      growth_poll();
    join_none
  endtask

  // Runs
  task automatic run_workload();
    logic [15:0] status;
    real cycles_per_bit;
    int last;

    load_case("workload");
    scoreboard_restart();
    ready_policy = READY_HIGH;
    check_lock_at_sof = 1'b1;
    watchdog_ns = (sample_count + 4000 * SYMBOL_SAMPLES) * adc_period_ns;
    play_case();

    step = "first access";
    expect_register(REG_ID, CHIP_ID);

    step = "frames";
    wait_frames(4, 1'b0);
    spi_read(REG_STATUS, status);
    if (status[0] != 1'b1 || status[1] != 1'b1 || status[3:2] != 2'd1) begin
      fail($sformatf("STATUS 0x%04h in the sustained part, expected lock, sync and the locked state", status));
    end
    check_carrier(2000.0);

    drain_case();
    check_counters(meta_value(2), meta_value(3), meta_value(4));

    last = frame_count - 1;
    if (frame_done[0] && frame_done[last]) begin
      cycles_per_bit = (frame_sof_ns[last] - frame_sof_ns[0]) / period_ns / real'(meta[6][31:0]);
      $display("FIGURE cycles_per_bit %0.2f", cycles_per_bit);
      $display("FIGURE sustained_start_ns %0d", longint'(frame_sof_ns[0]));
    end else begin
      fail("no throughput figure, since the first or the last frame is missing");
    end
  endtask

  // The segments start with 1,300 symbols of fill, of which the relock takes about 850.
  localparam int PHASE_STATUS_SYMBOLS = 1200;

  task automatic run_phases();
    logic [15:0] status;
    int gap_start;

    load_case("phases");
    scoreboard_restart();
    ready_policy = READY_HALF;
    watchdog_ns = (sample_count + 4000 * SYMBOL_SAMPLES) * adc_period_ns;
    play_case();

    for (int segment = 0; segment < 4; segment++) begin
      step = $sformatf("phase segment %0d", segment);
      wait_sample(meta_value(7 + segment) + PHASE_STATUS_SYMBOLS * SYMBOL_SAMPLES);
      spi_read(REG_STATUS, status);
      note($sformatf("segment %0d: STATUS 0x%04h before its frames", segment, status));
      if (segment < 3) begin
        gap_start = meta_value(11 + segment);
        wait_sample(gap_start);
        lock_seen_low = !stat_lock;
        wait_sample(meta_value(8 + segment) - 100 * SYMBOL_SAMPLES);
        check_frames_done(3 * segment, 3 * segment + 2, "by the end of its segment");
        spi_read(REG_STATUS, status);
        note($sformatf("segment %0d: STATUS 0x%04h near the end of the next gap, lock lost in the gap %0b", segment, status, lock_seen_low));
      end
    end

    drain_case();
    check_counters(meta_value(2), meta_value(3), meta_value(4));
  endtask

  task automatic run_spi();
    logic [15:0] value;
    logic [15:0] search_on;
    logic [15:0] search_off;
    logic [15:0] sweep;
    logic [15:0] node_limit;
    logic [15:0] marker_tol;
    logic [63:0] miso_bits;
    logic miso_after;

    load_case("traffic");
    scoreboard_restart();
    ready_policy = READY_HALF;
    watchdog_ns = (sample_count + 6000 * SYMBOL_SAMPLES) * adc_period_ns;
    power_up();

    // Reset values with no carrier
    step = "reset values";
    check_reset_values();
    expect_register(7'h12, 16'h0000);
    expect_register(7'h40, 16'h0000);
    expect_register(7'h7F, 16'h0000);

    // The live values move with the noise, so only the read framing is checked here.
    spi_read(REG_AGC_GAIN, value);
    spi_read(REG_CARRIER_FREQ, value);
    spi_read(REG_LOCK_LEVEL, value);

    // Read and write registers, keeping the values the chip came up with
    step = "register writes";
    spi_read(REG_SEARCH_ON, search_on);
    spi_read(REG_SEARCH_OFF, search_off);
    spi_read(REG_SWEEP, sweep);
    spi_read(REG_NODE_LIMIT, node_limit);
    spi_read(REG_MARKER_TOL, marker_tol);
    spi_write(REG_CTRL, 16'hFFFE);
    expect_register(REG_CTRL, 16'h0002);
    spi_write(REG_CTRL, 16'h0000);
    expect_register(REG_CTRL, 16'h0000);
    spi_write(REG_IRQ_MASK, 16'hFFFF);
    expect_register(REG_IRQ_MASK, 16'h003F);
    spi_write(REG_IRQ_MASK, 16'h0000);
    expect_register(REG_IRQ_MASK, 16'h0000);
    for (int pattern = 0; pattern < 2; pattern++) begin
      value = pattern == 0 ? 16'h5A5A : 16'hA5A5;
      spi_write(REG_SEARCH_ON, value);
      spi_write(REG_SEARCH_OFF, ~value);
      spi_write(REG_NODE_LIMIT, value ^ 16'h0F0F);
      expect_register(REG_SEARCH_ON, value);
      expect_register(REG_SEARCH_OFF, ~value);
      expect_register(REG_NODE_LIMIT, value ^ 16'h0F0F);
    end
    spi_write(REG_SWEEP, 16'hFFFF);
    expect_register(REG_SWEEP, 16'h0FFF);
    spi_write(REG_MARKER_TOL, 16'hFFFF);
    expect_register(REG_MARKER_TOL, 16'h0007);

    // Read-only and unlisted addresses ignore writes
    step = "read-only writes";
    spi_write(REG_ID, 16'h0000);
    spi_write(REG_FRAMES_OK, 16'hFFFF);
    spi_write(REG_CRC_ERRORS, 16'hFFFF);
    spi_write(REG_DROPS, 16'hFFFF);
    spi_write(REG_BIST_RESULT, 16'hFFFF);
    spi_write(REG_IRQ_FLAGS, 16'hFFFF);
    spi_write(7'h12, 16'hFFFF);
    spi_write(7'h7F, 16'hFFFF);
    expect_register(REG_ID, CHIP_ID);
    expect_register(REG_FRAMES_OK, 16'h0000);
    expect_register(REG_CRC_ERRORS, 16'h0000);
    expect_register(REG_DROPS, 16'h0000);
    expect_register(REG_BIST_RESULT, 16'h0000);
    expect_register(REG_IRQ_FLAGS, 16'h0000);
    expect_register(7'h12, 16'h0000);
    expect_register(7'h7F, 16'h0000);

    // Transfers cut short or run long
    step = "short and long transfers";
    spi_transfer(20, {1'b0, REG_MARKER_TOL, 16'h0001, 40'h0}, 0, miso_bits, miso_after);
    expect_register(REG_MARKER_TOL, 16'h0007);
    spi_transfer(40, {1'b0, REG_MARKER_TOL, marker_tol, 8'hFF, 32'hFFFF_FFFF}, 0, miso_bits, miso_after);
    expect_register(REG_MARKER_TOL, marker_tol);
    spi_transfer(40, {1'b1, REG_ID, 56'h0}, 0, miso_bits, miso_after);
    if (miso_bits[47:32] != CHIP_ID || miso_bits[31:24] != 8'h00 || miso_after) begin
      fail($sformatf("long read of ID gives data 0x%04h, later bits 0x%02h %0b", miso_bits[47:32], miso_bits[31:24], miso_after));
    end

    // Reset values back, then traffic
    spi_write(REG_SEARCH_ON, search_on);
    spi_write(REG_SEARCH_OFF, search_off);
    spi_write(REG_SWEEP, sweep);
    spi_write(REG_NODE_LIMIT, node_limit);
    spi_write(REG_IRQ_MASK, 16'h0001);
    expect_register(REG_IRQ_MASK, 16'h0001);
    if (stat_irq) begin
      fail("stat_irq high before any frame");
    end
    step = "traffic";
    stream_start();

    wait_frames(1, 1'b0);
    wait_cycles(8);
    if (!stat_irq) begin
      fail("stat_irq low after a frame was released with its flag enabled");
    end

    // Frames pile up on every channel while bp_ready is held low, then leave in round-robin order
    step = "held ready";
    ready_policy = READY_LOW;
    wait_sample(meta_value(7));
    ready_policy = READY_HALF;
    step = "traffic";
    check_carrier(1000.0);

    // Flags during the tail fill, when no frame or lock change is due
    wait_frames(frames_wanted(), 1'b0);
    step = "interrupt flags";
    expect_register(REG_IRQ_FLAGS, 16'h0009, 16'h003F);
    spi_write(REG_IRQ_FLAGS, 16'h0001);
    wait_cycles(8);
    expect_register(REG_IRQ_FLAGS, 16'h0008, 16'h003F);
    if (stat_irq) begin
      fail("stat_irq high after its flag was cleared");
    end
    spi_write(REG_IRQ_MASK, 16'h0008);
    wait_cycles(8);
    if (!stat_irq) begin
      fail("stat_irq low with the lock-changed flag set and enabled");
    end
    spi_write(REG_IRQ_FLAGS, 16'h0008);
    wait_cycles(8);
    if (stat_irq) begin
      fail("stat_irq high after the lock-changed flag was cleared");
    end
    expect_register(REG_IRQ_FLAGS, 16'h0000, 16'h003F);

    // Status while locked
    expect_register(REG_STATUS, 16'h0005, 16'h0F0D);

    drain_case();
    check_counters(meta_value(2), meta_value(3), meta_value(4));
  endtask

  // Each reset in mid-traffic is followed by a replay of the traffic case from its start.
  localparam int RESET_FRAMES = 3;
  localparam int RELEASE_EDGES [4] = '{3, 9, 17, 23};

  task automatic replay_case();
    scoreboard_restart();
    stream_start();
  endtask

  task automatic run_resets();
    logic [15:0] count_before;
    logic [15:0] count_after;
    logic [15:0] status;
    logic [15:0] node_limit;
    logic [63:0] miso_bits;
    logic miso_after;
    int bist_wait;

    load_case("traffic");
    scoreboard_restart();
    watchdog_ns = (5 * (meta_value(5) + 3000 * SYMBOL_SAMPLES)) * adc_period_ns + 2.0 * BIST_LIMIT_NS;
    power_up();

    // Write as the first transfer after rst_n rises
    step = "write first after reset";
    chip_reset(100.0);
    wait_after_reset();
    spi_write(REG_IRQ_MASK, 16'h0015);
    expect_register(REG_IRQ_MASK, 16'h0015);
    spi_read(REG_NODE_LIMIT, node_limit);

    // Reset released inside a transfer whose remaining edges carry a whole write to IRQ_MASK
    for (int point = 0; point < 4; point++) begin
      step = $sformatf("reset released after SPI edge %0d", RELEASE_EDGES[point]);
      #(0.37 * period_ns);
      rst_n = 1'b0;
      #(100.0);
      spi_transfer(RELEASE_EDGES[point] + 24,
                   ({1'b0, REG_NODE_LIMIT, 16'h1357, 40'h0} & ~(64'hFFFF_FFFF_FFFF_FFFF >> RELEASE_EDGES[point]))
                   | ({1'b0, REG_IRQ_MASK, 16'h002A, 40'h0} >> RELEASE_EDGES[point]),
                   RELEASE_EDGES[point], miso_bits, miso_after);
      wait_after_reset();
      expect_register(REG_IRQ_MASK, 16'h0000);
      expect_register(REG_NODE_LIMIT, node_limit);
      spi_write(REG_MARKER_TOL, 16'h0005);
      expect_register(REG_MARKER_TOL, 16'h0005);
    end
    spi_write(REG_MARKER_TOL, 16'h0002);

    // Soft reset during search, then in mid-traffic
    step = "soft reset in search";
    wait_symbols(200);
    spi_read(REG_STATUS, status);
    if (status[3:2] != 2'd0) begin
      note($sformatf("receiver state %0d, not search, at the soft reset", status[3:2]));
    end
    soft_reset_on();
    expect_register(REG_STATUS, 16'h0000, 16'h0F0F);
    // The case plays through the release, so that the chip starts on a known sample of it. The
    // release is placed two cycles late, where the FIFO read side pops a sample in the last cycle
    // of the clear, and that sample must be discarded with the others.
    scoreboard_restart();
    stream_start();
    #(2.0 * period_ns);
    soft_reset_off();
    fork
      growth_poll();
    join_none
    ready_policy = READY_HIGH;
    wait_frames(1, 1'b0);
    ready_policy = READY_SLOW;

    // The host stalls the frame in progress, so the soft reset lands inside it.
    step = "soft reset in traffic";
    wait_frames(RESET_FRAMES, 1'b1);
    ready_policy = READY_LOW;
    spi_read(REG_FRAMES_OK, count_before);
    growth_halt();
    soft_reset_on();
    note($sformatf("soft reset lands with %0d frames out, inside a frame %0b", frames_delivered, in_frame));
    ready_policy = READY_HIGH;
    stream_stop();
    expect_register(REG_CTRL, 16'h0001);
    spi_write(REG_CTRL, 16'h0003);
    expect_register(REG_CTRL, 16'h0003);
    expect_register(REG_STATUS, 16'h0000, 16'h0F0F);
    soft_reset_off();
    step = "first access after soft reset";
    replay_case();
    spi_read(REG_FRAMES_OK, count_after);
    if (count_after < count_before || count_after < RESET_FRAMES) begin
      fail($sformatf("FRAMES_OK %0d after the soft reset, %0d before it", count_after, count_before));
    end
    wait_frames(1, 1'b0);
    ready_policy = READY_SLOW;

    // Memory BIST in mid-traffic
    step = "bist_en in traffic";
    wait_frames(RESET_FRAMES, 1'b1);
    #(0.3 * period_ns);
    hold_exempt = 1'b1;
    bist_en = 1'b1;
    note($sformatf("bist_en rises with %0d frames out, %0d bytes into frame %0d", frames_delivered, current_byte, current_frame));
    stream_stop();
    ready_policy = READY_HIGH;
    #(100.0);
    reset_window = 1'b1;
    bist_wait = 0;
    while (!stat_bist_done && bist_wait < int'(BIST_LIMIT_NS / 100.0)) begin
      #(100.0);
      bist_wait++;
    end
    if (!stat_bist_done) begin
      fail("stat_bist_done not raised within 0.2 ms");
    end
    expect_register(REG_STATUS, 16'h0040, 16'h0FCF);
    expect_register(REG_BIST_RESULT, 16'h8000);
    reset_window = 1'b0;
    hold_exempt = 1'b0;
    bist_en = 1'b0;
    step = "first access after bist_en";
    replay_case();
    expect_register(REG_STATUS, 16'h0000, 16'h0F3F);
    wait_frames(1, 1'b0);
    ready_policy = READY_SLOW;

    // Chip reset in mid-traffic
    step = "rst_n in traffic";
    wait_frames(RESET_FRAMES, 1'b1);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    note($sformatf("rst_n falls with %0d frames out, %0d bytes into frame %0d", frames_delivered, current_byte, current_frame));
    stream_stop();
    ready_policy = READY_HIGH;
    #(100.0);
    @(posedge clk);
    #(0.4 * period_ns);
    rst_n = 1'b1;
    replay_case();
    wait_after_reset();
    step = "first access after rst_n";
    expect_register(REG_FRAMES_OK, 16'h0000);
    expect_register(REG_BIST_RESULT, 16'h0000);
    expect_register(REG_IRQ_MASK, 16'h0000);
    wait_frames(1, 1'b0);
    ready_policy = READY_SLOW;

    // Carrier off at the marker of a later frame, so that no frame is cut, then everything
    // released must be out
    step = "after the last reset";
    wait_frames(RESET_FRAMES, 1'b0);
    wait_sample(meta_value(9));
    stream_stop();
    ready_policy = READY_HALF;
    wait_symbols(LATENCY_SYMBOLS + 100);
    check_prefix();
    if (in_frame) begin
      fail($sformatf("frame %0d cut short after %0d bytes", current_frame, current_byte));
    end
    check_counters(frames_delivered, 0, 0);
  endtask

  task automatic run_errors();
    load_case("errors");
    scoreboard_restart();
    ready_policy = READY_HALF;
    watchdog_ns = (sample_count + 4000 * SYMBOL_SAMPLES) * adc_period_ns;
    play_case();
    spi_write(REG_IRQ_MASK, 16'h0002);

    // The first rejected frame raises its flag
    step = "first rejected frame";
    if (stat_irq) begin
      fail("stat_irq high before any rejected frame");
    end
    // The first rejected frame is a few hundred symbols long, so 1,100 symbols leave it room to end.
    wait_sample(meta_value(7) + (1100 + LATENCY_SYMBOLS) * SYMBOL_SAMPLES);
    if (!stat_irq) begin
      fail("stat_irq low after a frame with a bad CRC");
    end
    expect_register(REG_IRQ_FLAGS, 16'h0002, 16'h0006);

    drain_case();
    check_counters(meta_value(2), meta_value(3), meta_value(4));

    // Clearing every flag drops stat_irq
    step = "clear flags";
    spi_write(REG_IRQ_FLAGS, 16'h003F);
    wait_cycles(8);
    expect_register(REG_IRQ_FLAGS, 16'h0000, 16'h0007);
    if (stat_irq) begin
      fail("stat_irq high after the flags were cleared");
    end
  endtask

  localparam int FIFO_OVERFLOW_EDGES = 64;

  task automatic run_overflow();
    int dropped;

    load_case("overflow");
    dropped = plan_held_ready() + meta_value(4);
    scoreboard_restart();
    ready_policy = READY_LOW;
    watchdog_ns = (sample_count + 4000 * SYMBOL_SAMPLES) * adc_period_ns;
    play_case();

    // Queue fills while the host holds bp_ready low
    step = "held ready";
    wait_sample(sample_count);
    expect_register(REG_STATUS, 16'h0400, 16'h0F00);
    check_counters(meta_value(2) - dropped, meta_value(3), dropped);
    expect_register(REG_IRQ_FLAGS, 16'h0004, 16'h0014);
    if (!stat_ovf) begin
      fail("stat_ovf low after queue drops");
    end

    // Surviving frames leave intact
    step = "release";
    ready_policy = READY_HALF;
    drain_case();
    expect_register(REG_STATUS, 16'h0000, 16'h0F00);
    spi_write(REG_IRQ_FLAGS, 16'h0004);
    wait_cycles(8);
    expect_register(REG_IRQ_FLAGS, 16'h0000, 16'h0014);
    if (stat_ovf) begin
      fail("stat_ovf high after the drop flag was cleared");
    end

    // FIFO overflow: adc_clk at 100 MHz outruns the read side, which takes a sample every other
    // clk cycle at most, so the FIFO fills and drops writes. The dropped samples would part the
    // chip from the model, so the node growth trace ends first.
    step = "FIFO overflow";
    growth_halt();
    stream_stop();
    spi_write(REG_IRQ_MASK, 16'h0010);
    if (stat_irq) begin
      fail("stat_irq high before the FIFO overflows");
    end
    adc_fast_edges = FIFO_OVERFLOW_EDGES;
    wait (adc_fast_edges == 0);
    wait_cycles(8);
    expect_register(REG_IRQ_FLAGS, 16'h0010, 16'h0014);
    if (!stat_ovf || !stat_irq) begin
      fail($sformatf("stat_ovf %0b stat_irq %0b after the FIFO overflowed", stat_ovf, stat_irq));
    end
    spi_write(REG_IRQ_FLAGS, 16'h0010);
    wait_cycles(8);
    expect_register(REG_IRQ_FLAGS, 16'h0000, 16'h0014);
    if (stat_ovf || stat_irq) begin
      fail($sformatf("stat_ovf %0b stat_irq %0b after the FIFO overflow flag was cleared", stat_ovf, stat_irq));
    end
    spi_write(REG_IRQ_MASK, 16'h0000);
  endtask

  task automatic run_relock();
    logic [15:0] status;
    logic [15:0] level_off;
    logic [15:0] level_on;

    load_case("relock");
    scoreboard_restart();
    ready_policy = READY_HALF;
    watchdog_ns = (sample_count + 4000 * SYMBOL_SAMPLES) * adc_period_ns;
    play_case();

    // Carrier lost in mid-frame
    step = "carrier off in a frame";
    wait_sample(meta_value(7));
    lock_seen_low = !stat_lock;
    wait_sample(meta_value(8) - 200 * SYMBOL_SAMPLES);
    check_frames_done(0, 2, "before the carrier was lost");
    spi_read(REG_STATUS, status);
    if (status[0] || status[3:2] == 2'd1) begin
      fail($sformatf("STATUS 0x%04h near the end of the carrier gap, expected no lock and search or drain", status));
    end
    spi_read(REG_LOCK_LEVEL, level_off);

    // Soft reset while searching. The model does not follow the chip through it, so the node
    // growth trace ends here, after the return to search that the carrier gap caused.
    step = "soft reset in search";
    if (status[3:2] != 2'd0) begin
      note($sformatf("receiver state %0d, not search, at the soft reset", status[3:2]));
    end
    growth_halt();
    soft_reset_on();
    expect_register(REG_STATUS, 16'h0000, 16'h0F0F);
    soft_reset_off();
    wait_sample(meta_value(8));
    if (!lock_seen_low) begin
      fail("stat_lock never fell while the carrier was off");
    end

    // Relock, then carrier lost right after a CRC
    step = "relock";
    wait_sample(meta_value(9) - 50 * SYMBOL_SAMPLES);
    spi_read(REG_STATUS, status);
    if (!status[0] || status[3:2] != 2'd1) begin
      fail($sformatf("STATUS 0x%04h after relock, expected lock and the locked state", status));
    end
    spi_read(REG_LOCK_LEVEL, level_on);
    note($sformatf("LOCK_LEVEL 0x%04h locked, 0x%04h searching", level_on, level_off));
    // The interface gives LOCK_LEVEL no number format, so a rise in either reading passes.
    if ($signed(level_on) <= $signed(level_off) && level_on <= level_off) begin
      fail($sformatf("LOCK_LEVEL 0x%04h locked is not above 0x%04h searching", level_on, level_off));
    end
    step = "carrier off after a CRC";
    wait_sample(meta_value(10));
    check_frames_done(0, frame_count - 1, "before the carrier returned");
    expect_register(REG_IRQ_FLAGS, 16'h0008, 16'h0008);

    drain_case();
    check_counters(meta_value(2), meta_value(3), meta_value(4));
  endtask

  // A search without pauses must still lock in its first burst. The write lands long before the
  // first 64 symbol times of the search end.
  task automatic run_noisy(string name, real offset_hz, bit no_pause);
    load_case(name);
    load_gain_trace(name);
    scoreboard_restart();
    ready_policy = READY_HALF;
    watchdog_ns = (sample_count + 4000 * SYMBOL_SAMPLES) * adc_period_ns;
    play_case();
    fork
      gain_poll();
    join_none
    if (no_pause) begin
      spi_write(REG_SEARCH_OFF, 16'h0000);
    end
    step = "frames";
    wait_frames(frames_wanted() / 2, 1'b0);
    check_carrier(offset_hz);
    drain_case();
    check_counters(meta_value(2), meta_value(3), meta_value(4));
    gain_finish(sample_count / GAIN_POLL_SAMPLES / 2);
  endtask

  task automatic run_idle_gap();
    logic [15:0] status;
    logic [15:0] growth;
    logic [15:0] limit;
    logic [1:0] node;
    int gap_start;
    int gap_end;

    load_case("idle_gap");
    scoreboard_restart();
    ready_policy = READY_HALF;
    watchdog_ns = (sample_count + 4000 * SYMBOL_SAMPLES) * adc_period_ns;
    play_case();

    // Node setting through twelve windows of fill
    gap_start = meta_value(7);
    gap_end = meta_value(8);
    step = "idle gap";
    wait_sample(gap_start + LATENCY_SYMBOLS * SYMBOL_SAMPLES);
    check_frames_done(0, 1, "before the idle gap");
    spi_read(REG_STATUS, status);
    spi_read(REG_NODE_LIMIT, limit);
    node = status[5:4];
    note($sformatf("node setting %0d at the start of the gap", node));
    for (int point = 1; point <= 6; point++) begin
      wait_sample(gap_start + LATENCY_SYMBOLS * SYMBOL_SAMPLES + point * (gap_end - gap_start - 2 * LATENCY_SYMBOLS * SYMBOL_SAMPLES) / 6);
      spi_read(REG_STATUS, status);
      spi_read(REG_NODE_GROWTH, growth);
      if (status[5:4] != node) begin
        fail($sformatf("node setting moves from %0d to %0d during idle fill", node, status[5:4]));
        node = status[5:4];
      end
      if (growth > limit) begin
        fail($sformatf("NODE_GROWTH 0x%04h above NODE_LIMIT 0x%04h during idle fill", growth, limit));
      end
    end

    check_latency_sweep();
    drain_case();
    check_counters(meta_value(2), meta_value(3), meta_value(4));
  endtask

  // Decoder latency
  // The one-byte frames at the end of idle_gap come 127 symbols apart, so the last header bit of
  // each lies one place earlier in its survivor bank than the one before, and stat_sync rises
  // once a frame when that bit has left the decoder. No pair reaches the decoder before the
  // sample 36 after its I peak (Q peaks 4 samples later and the filter reaches 32 past a peak),
  // and the decoder adds 2,124 to 3,825 cycles. The upper bound allows 8 symbol times for the
  // rest of the demodulator.
  localparam int SWEEP_FRAMES = 64;
  localparam int BANK_SYMBOLS = 64;
  localparam int HEADER_END_SYMBOLS = 47;
  localparam int FILTER_REACH_SAMPLES = 36;
  localparam int BIT_LATENCY_LEAST = 2124;
  localparam int BIT_LATENCY_MOST = 3825;
  localparam int DEMOD_ALLOWANCE = 8 * 28;
  localparam int SWEEP_SPREAD_LEAST = 1650;

  real sync_rises [$];
  bit sync_rises_armed = 1'b0;

  always @(posedge stat_sync) begin
    if (sync_rises_armed && rst_n) begin
      sync_rises.push_back($realtime);
    end
  end

  task automatic check_latency_sweep();
    int first;
    int period;
    int header_end;
    real delay;
    real least;
    real most;

    step = "decoder latency";
    first = meta_value(9);
    period = meta_value(10) - first;
    if (period % SYMBOL_SAMPLES != 0 || (period / SYMBOL_SAMPLES) % BANK_SYMBOLS != BANK_SYMBOLS - 1) begin
      fail($sformatf("latency sweep frames %0d samples apart, not one place of a bank less than whole banks", period));
      return;
    end
    wait_sample(first);
    sync_rises.delete();
    sync_rises_armed = 1'b1;
    wait_sample(first + (SWEEP_FRAMES + 1) * period);
    sync_rises_armed = 1'b0;
    if (sync_rises.size() != SWEEP_FRAMES) begin
      fail($sformatf("stat_sync rises %0d times for the %0d frames of the latency sweep", sync_rises.size(), SWEEP_FRAMES));
      return;
    end

    for (int frame = 0; frame < SWEEP_FRAMES; frame++) begin
      header_end = first + frame * period + HEADER_END_SYMBOLS * SYMBOL_SAMPLES;
      delay = (sync_rises[frame] - capture_ns(header_end + FILTER_REACH_SAMPLES)) / period_ns;
      if (delay < real'(BIT_LATENCY_LEAST) || delay > real'(BIT_LATENCY_MOST + DEMOD_ALLOWANCE)) begin
        fail($sformatf("stat_sync rises %0.1f cycles after header %0d can reach the decoder, %0d to %0d allowed",
                       delay, frame, BIT_LATENCY_LEAST, BIT_LATENCY_MOST + DEMOD_ALLOWANCE));
      end
      least = frame == 0 || delay < least ? delay : least;
      most = frame == 0 || delay > most ? delay : most;
    end
    note($sformatf("decoder latency: stat_sync %0.1f to %0.1f cycles after the %0d headers can reach the decoder",
                   least, most, SWEEP_FRAMES));
    if (most - least < real'(SWEEP_SPREAD_LEAST)) begin
      fail($sformatf("latency sweep spreads over %0.1f cycles, so its headers missed an end of the bank", most - least));
    end
  endtask

  // Default search timing from the reset, seen at the pins with no carrier. The specification
  // starts the first burst at once after the reset and counts bursts and pauses in units of
  // 1,792 clk cycles from there, so the first burst ends 32 units and the second starts 192
  // units after rst_n rises. With noise only the gain climbs from 0x8800, settles near 0xE000
  // to 0xE200 within the first burst and keeps moving by a few steps from read to read, and it
  // holds while the demodulator is gated. AGC_GAIN is read back to back (3.3 us, about a quarter unit, a read)
  // until it has held for six reads; the last change then lies between the start of the read
  // before the one that first saw the last value and the end of that read. Through the pause
  // it is read once a unit, and back to back again from two units before the second burst is
  // due, and the first change lies between the two reads around it in the same way. A burst
  // edge comes before the gain change that shows it, by the time a sample takes to reach the
  // gain, at most SAMPLE_TO_GAIN_NS, so each bracket is widened by that much on its early side.
  // The check fails unless each due time falls within its bracket, about 0.6 unit wide.
  localparam int SEARCH_ON_RESET = 32;
  localparam int SEARCH_OFF_RESET = 160;
  localparam int UNIT_CYCLES = 1792;
  localparam int TIMING_HOLD_READS = 6;
  localparam real SAMPLE_TO_GAIN_NS = 1000.0;

  task automatic check_search_timing();
    logic [15:0] gain;
    logic [15:0] gain_before;
    real unit_ns;
    real end_due_ns;
    real start_due_ns;
    real read_start_ns;
    real before_start_ns;
    real poll_ns;
    real end_low_ns;
    real end_high_ns;
    real start_low_ns;
    real start_high_ns;
    int held;
    int held_most;
    int reads;
    bit moved;

    step = "default search timing";
    unit_ns = real'(UNIT_CYCLES) * period_ns;
    end_due_ns = release_ns + real'(SEARCH_ON_RESET) * unit_ns;
    start_due_ns = end_due_ns + real'(SEARCH_OFF_RESET) * unit_ns;

    // end of the first burst
    before_start_ns = $realtime;
    spi_read(REG_AGC_GAIN, gain_before);
    end_low_ns = release_ns;
    end_high_ns = $realtime;
    held = 0;
    held_most = 0;
    reads = 1;
    moved = 1'b0;
    while (held < TIMING_HOLD_READS && $realtime < release_ns + 2.0 * real'(SEARCH_ON_RESET) * unit_ns) begin
      read_start_ns = $realtime;
      spi_read(REG_AGC_GAIN, gain);
      reads++;
      if (gain != gain_before) begin
        moved = 1'b1;
        held_most = held > held_most ? held : held_most;
        held = 0;
        end_low_ns = before_start_ns;
        end_high_ns = $realtime;
      end else begin
        held++;
      end
      gain_before = gain;
      before_start_ns = read_start_ns;
    end
    if (!moved) begin
      fail($sformatf("AGC_GAIN holds at 0x%04h through %0d reads from the reset, no burst seen", gain_before, reads));
      return;
    end
    if (held < TIMING_HOLD_READS) begin
      fail($sformatf("AGC_GAIN still moves %0d units after the reset, the first burst does not end", 2 * SEARCH_ON_RESET));
      return;
    end

    // start of the second burst
    moved = 1'b0;
    while (!moved && $realtime < start_due_ns + 2.0 * unit_ns) begin
      poll_ns = $realtime;
      spi_read(REG_AGC_GAIN, gain);
      if (gain != gain_before) begin
        moved = 1'b1;
        start_low_ns = before_start_ns;
        start_high_ns = $realtime;
      end else if (poll_ns + unit_ns < start_due_ns - 2.0 * unit_ns) begin
        wait_until(poll_ns + unit_ns);
      end
      before_start_ns = poll_ns;
    end
    note($sformatf("default search timing: first burst ends %0.2f to %0.2f units after the reset release, %0d due; %0d reads, longest run of one value before the end %0d reads",
                   (end_low_ns - SAMPLE_TO_GAIN_NS - release_ns) / unit_ns, (end_high_ns - release_ns) / unit_ns,
                   SEARCH_ON_RESET, reads, held_most + 1));
    if (end_due_ns < end_low_ns - SAMPLE_TO_GAIN_NS || end_due_ns > end_high_ns) begin
      fail($sformatf("first search burst after the reset ends %0.2f to %0.2f units after rst_n rises, %0d expected",
                     (end_low_ns - SAMPLE_TO_GAIN_NS - release_ns) / unit_ns, (end_high_ns - release_ns) / unit_ns,
                     SEARCH_ON_RESET));
    end
    if (!moved) begin
      fail($sformatf("AGC_GAIN holds at 0x%04h for %0.1f units after the first burst, no second burst by %0d units after the reset",
                     gain_before, ($realtime - end_high_ns) / unit_ns, SEARCH_ON_RESET + SEARCH_OFF_RESET + 2));
      return;
    end
    note($sformatf("default search timing: second burst starts %0.2f to %0.2f units after the reset release, %0d due; pause %0.2f to %0.2f units",
                   (start_low_ns - SAMPLE_TO_GAIN_NS - release_ns) / unit_ns, (start_high_ns - release_ns) / unit_ns,
                   SEARCH_ON_RESET + SEARCH_OFF_RESET,
                   (start_low_ns - SAMPLE_TO_GAIN_NS - end_high_ns) / unit_ns,
                   (start_high_ns - end_low_ns + SAMPLE_TO_GAIN_NS) / unit_ns));
    if (start_due_ns < start_low_ns - SAMPLE_TO_GAIN_NS || start_due_ns > start_high_ns) begin
      fail($sformatf("second search burst starts %0.2f to %0.2f units after rst_n rises, %0d expected (a pause of %0d)",
                     (start_low_ns - SAMPLE_TO_GAIN_NS - release_ns) / unit_ns, (start_high_ns - release_ns) / unit_ns,
                     SEARCH_ON_RESET + SEARCH_OFF_RESET, SEARCH_OFF_RESET));
    end
  endtask

  // With no carrier the gain moves through every burst and holds while the demodulator
  // is gated. A read takes 3.3 us and a burst or pause of one unit 12.8 us, so every pause
  // gives at least three equal reads in a row, and ten equal reads mean a missed burst.
  localparam int PAUSE_READS = 24;
  localparam int PAUSE_HOLD_MAX = 8;

  task automatic check_search_pauses();
    logic [15:0] gain;
    logic [15:0] gain_before;
    logic [15:0] search_on;
    logic [15:0] search_off;
    int held;
    int pauses;
    int burst_edges;
    int edges_after [PAUSE_READS];

    step = "search pauses";
    spi_read(REG_SEARCH_ON, search_on);
    spi_read(REG_SEARCH_OFF, search_off);
    spi_write(REG_SEARCH_ON, 16'h0001);
    spi_write(REG_SEARCH_OFF, 16'h0001);
    if (gate_probes == 0) begin
      note("no clock gate cell to probe, as in a flattened netlist: the demodulator clock is not checked in the pauses");
    end else if (demod_gates_seen != 1) begin
      fail($sformatf("%0d of %0d clock gate probes found the demodulator's gate u_demod.u_gate_unit, expected 1",
                     demod_gates_seen, gate_probes));
    end
    spi_read(REG_AGC_GAIN, gain_before);
    edges_after[0] = demod_clock_edges;
    held = 0;
    pauses = 0;
    burst_edges = 0;
    for (int read = 1; read < PAUSE_READS; read++) begin
      spi_read(REG_AGC_GAIN, gain);
      edges_after[read] = demod_clock_edges;
      if (gain != gain_before) begin
        burst_edges += edges_after[read] - edges_after[read - 1];
      end
      if (gain == gain_before) begin
        held++;
        // Three equal reads: no burst ran from the value taken by the first read to the value
        // taken by the third, about 0.8 us after the third read starts. The demodulator clock
        // therefore stands still through the second read, once the 63 cycles after the burst are
        // over, which end long before the first read does.
        if (held == 2) begin
          pauses++;
          if (edges_after[read - 1] != edges_after[read - 2]) begin
            fail($sformatf("demodulator clock runs %0d cycles during a read in a search pause",
                           edges_after[read - 1] - edges_after[read - 2]));
          end
        end
        if (held == PAUSE_HOLD_MAX + 1) begin
          fail($sformatf("AGC_GAIN holds at 0x%04h for %0d reads with one-unit bursts", gain, held + 1));
        end
      end else begin
        held = 0;
      end
      gain_before = gain;
    end
    note($sformatf("%0d search pauses seen in %0d reads of AGC_GAIN, demodulator clock %0d cycles over the reads that moved it",
                   pauses, PAUSE_READS, burst_edges));
    if (gate_probes > 0 && burst_edges == 0) begin
      fail("the probe of the demodulator clock counts no cycle while AGC_GAIN moves");
    end
    if (pauses < 2) begin
      fail($sformatf("%0d search pauses seen in %0d reads of AGC_GAIN, expected at least 2", pauses, PAUSE_READS));
    end
    spi_write(REG_SEARCH_ON, search_on);
    spi_write(REG_SEARCH_OFF, search_off);
  endtask

  // Sweep order with no carrier. With bursts of one unit and no pause the sweep moves to the next
  // bin every 12.8 us, and CARRIER_FREQ, read every 3.3 us, stays within a few tens of units of the
  // bin's offset (the loop's proportional term on noise). With a step of 255 each reading is
  // nearest to its own bin, so every bin of 15 is seen in the order 0, +step, -step, ... -7 step
  // and back to 0. SWEEP with 0 bins must then stay in bin 0.
  localparam logic [15:0] SWEEP_WIDE = 16'h0FFF;
  localparam logic [15:0] SWEEP_ZERO = 16'h00FF;
  localparam int SWEEP_WIDE_UNITS = 17;
  localparam int SWEEP_ZERO_UNITS = 4;

  task automatic check_sweep_order();
    logic [15:0] search_on;
    logic [15:0] search_off;
    logic [15:0] sweep;
    logic [15:0] word;
    real unit_ns;
    real end_ns;
    int bin;
    int previous;
    int wraps;
    int reads;
    int deviation;
    int deviation_most;
    logic [14:0] seen;

    step = "sweep of 15 bins";
    unit_ns = real'(UNIT_CYCLES) * period_ns;
    spi_read(REG_SEARCH_ON, search_on);
    spi_read(REG_SEARCH_OFF, search_off);
    spi_read(REG_SWEEP, sweep);
    spi_write(REG_SEARCH_ON, 16'h0001);
    spi_write(REG_SEARCH_OFF, 16'h0000);
    spi_write(REG_SWEEP, SWEEP_WIDE);
    #(2.0 * unit_ns);
    end_ns = $realtime + real'(SWEEP_WIDE_UNITS) * unit_ns;
    previous = -1;
    wraps = 0;
    reads = 0;
    deviation_most = 0;
    seen = '0;
    while ($realtime < end_ns) begin
      spi_read(REG_CARRIER_FREQ, word);
      reads++;
      bin = nearest_bin(word, int'(SWEEP_WIDE[7:0]), int'(SWEEP_WIDE[11:8]));
      if (bin < 0) begin
        fail($sformatf("CARRIER_FREQ %0d is not within half a step of any of the 15 bins", $signed(word)));
        continue;
      end
      deviation = int'($signed(word)) - bin_offset(bin, int'(SWEEP_WIDE[7:0]));
      deviation = deviation < 0 ? -deviation : deviation;
      deviation_most = deviation > deviation_most ? deviation : deviation_most;
      if (previous >= 0 && bin != previous && bin != (previous + 1) % int'(SWEEP_WIDE[11:8])) begin
        fail($sformatf("CARRIER_FREQ %0d shows bin %0d after bin %0d", $signed(word), bin, previous));
      end
      wraps += int'(previous == int'(SWEEP_WIDE[11:8]) - 1 && bin == 0);
      seen[bin] = 1'b1;
      previous = bin;
    end
    note($sformatf("sweep of 15 bins: %0d reads, bins seen 0x%04h, %0d wraps to bin 0, CARRIER_FREQ at most %0d from its bin",
                   reads, seen, wraps, deviation_most));
    if (seen != '1 || wraps == 0) begin
      fail($sformatf("sweep of 15 bins shows bins 0x%04h and %0d wraps to bin 0 in %0d units", seen, wraps, SWEEP_WIDE_UNITS));
    end

    step = "sweep of 0 bins";
    spi_write(REG_SWEEP, SWEEP_ZERO);
    #(2.0 * unit_ns);
    end_ns = $realtime + real'(SWEEP_ZERO_UNITS) * unit_ns;
    while ($realtime < end_ns) begin
      spi_read(REG_CARRIER_FREQ, word);
      if (nearest_bin(word, int'(SWEEP_ZERO[7:0]), 1) != 0) begin
        fail($sformatf("CARRIER_FREQ %0d with SWEEP 0x%04h, which must stay in bin 0", $signed(word), SWEEP_ZERO));
      end
    end
    spi_write(REG_SWEEP, sweep);
    spi_write(REG_SEARCH_ON, search_on);
    spi_write(REG_SEARCH_OFF, search_off);
  endtask

  task automatic run_bist();
    int bist_wait;

    load_case("traffic");
    for (int frame = 0; frame < frame_count; frame++) begin
      frame_wanted[frame] = 1'b0;
    end
    scoreboard_restart();
    ready_policy = READY_HIGH;
    watchdog_ns = real'(SEARCH_ON_RESET + SEARCH_OFF_RESET + SWEEP_WIDE_UNITS + SWEEP_ZERO_UNITS + 16) * real'(UNIT_CYCLES) * period_ns
                  + 3.0 * BIST_LIMIT_NS;
    power_up();
    check_search_timing();
    check_search_pauses();
    check_sweep_order();

    // March C- with no carrier at the ADC
    step = "bist";
    spi_write(REG_IRQ_MASK, 16'h0020);
    #(0.3 * period_ns);
    bist_en = 1'b1;
    #(100.0);
    reset_window = 1'b1;
    bist_wait = 0;
    while (!stat_bist_done && bist_wait < int'(BIST_LIMIT_NS / 100.0)) begin
      #(100.0);
      bist_wait++;
    end
    if (!stat_bist_done) begin
      fail("stat_bist_done not raised within 0.2 ms");
    end
    wait_cycles(8);
    if (!stat_irq) begin
      fail("stat_irq low after BIST done with its flag enabled");
    end
    expect_register(REG_STATUS, 16'h0040, 16'h00C0);
    expect_register(REG_BIST_RESULT, 16'h8000);
    expect_register(REG_IRQ_FLAGS, 16'h0020, 16'h0020);
    spi_write(REG_IRQ_FLAGS, 16'h0020);
    wait_cycles(8);
    if (stat_irq) begin
      fail("stat_irq high after the BIST flag was cleared");
    end
    reset_window = 1'b0;
    bist_en = 1'b0;

    // First access after the hold, with the byte port offered a transfer
    step = "first access after bist_en";
    ready_policy = READY_HIGH;
    expect_register(REG_STATUS, 16'h0000, 16'h0F3F);
    wait_cycles(400);
  endtask

  // Search through the sweep
  // search.hex gives the settings that the run writes right after the reset (SWEEP, SEARCH_ON and
  // SEARCH_OFF) and the bin that holds the carrier. The carrier is away during the first burst in
  // that bin, so the search wraps past the last bin and finds it a whole sweep later. The
  // demodulator is gated in a pause, so CARRIER_FREQ and AGC_GAIN hold there and show the last
  // word and gain of the burst before. A pause reading must lie nearer to the bin of its burst, in
  // the order 0, +step, -step, +2 step, -2 step and so on, than to any other bin.
  localparam real LOCK_LATE_UNITS = 0.05;

  logic [32:0] search_mem [2];
  real lock_rise_ns = -1.0;

  always @(posedge stat_lock) begin
    if (checks_armed && rst_n && lock_rise_ns < 0.0) begin
      lock_rise_ns = $realtime;
    end
  end

  function automatic int bin_offset(int index, int sweep_step);
    if (index == 0) begin
      return 0;
    end
    return index % 2 == 1 ? sweep_step * ((index + 1) / 2) : -sweep_step * (index / 2);
  endfunction

  // Bin of a CARRIER_FREQ reading: the nearest in the sweep order, or -1 when none lies within half a step
  function automatic int nearest_bin(logic [15:0] word, int sweep_step, int sweep_bins);
    int distance;
    for (int index = 0; index < sweep_bins; index++) begin
      distance = int'($signed(word)) - bin_offset(index, sweep_step);
      if (2 * (distance < 0 ? -distance : distance) < sweep_step) begin
        return index;
      end
    end
    return -1;
  endfunction

  task automatic load_search_plan(string name);
    string path;
    path = {case_dir, "/", name, "/search.hex"};
    if (!file_present(path)) begin
      fail($sformatf("case file %s missing", path));
      finish_bench();
    end
    search_mem[0] = 33'h1_0000_0000;
    search_mem[1] = 33'h1_0000_0000;
    $readmemh(path, search_mem);
    if (search_mem[0][32] || search_mem[1][32] || search_mem[0][23:16] == 8'h00 || search_mem[0][27:24] == 4'h0
        || search_mem[0][15:8] == 8'h00 || search_mem[1][31:0] >= 32'(search_mem[0][27:24])) begin
      fail($sformatf("%s reads 0x%08h 0x%08h", path, search_mem[0][31:0], search_mem[1][31:0]));
      finish_bench();
    end
  endtask

  task automatic run_search();
    logic [15:0] sweep;
    logic [15:0] frequency;
    logic [15:0] frequency_again;
    logic [15:0] gain;
    logic [15:0] gain_again;
    logic [15:0] status;
    logic [4:0] code;
    int search_on;
    int search_off;
    int sweep_step;
    int sweep_bins;
    int carrier_bin;
    int period;
    int bin;
    int deviation;
    int deviation_most;
    int pauses;
    int lock_burst;
    real unit_ns;
    real pause_end_ns;
    real return_ns;
    real burst_ns;
    real lock_units;

    load_case("search", 1'b0);
    load_search_plan("search");
    sweep = search_mem[0][31:16];
    search_on = int'(search_mem[0][15:8]);
    search_off = int'(search_mem[0][7:0]);
    sweep_step = int'(sweep[7:0]);
    sweep_bins = int'(sweep[11:8]);
    carrier_bin = int'(search_mem[1][31:0]);
    period = search_on + search_off;
    unit_ns = real'(UNIT_CYCLES) * period_ns;
    scoreboard_restart();
    ready_policy = READY_HALF;
    lock_rise_ns = -1.0;
    watchdog_ns = (sample_count + 1000 * SYMBOL_SAMPLES) * adc_period_ns;
    play_case();

    // The settings must be in place before the first unit ends, so that the chip searches as if
    // they were its reset values.
    step = "search settings";
    spi_write(REG_SEARCH_ON, 16'(search_on));
    spi_write(REG_SEARCH_OFF, 16'(search_off));
    spi_write(REG_SWEEP, sweep);
    if ($realtime > release_ns + unit_ns) begin
      fail($sformatf("search settings written %0.2f units after the reset, after the first unit ended",
                     ($realtime - release_ns) / unit_ns));
    end

    // The burst in which the carrier must lock: the first in its bin that starts after it returns
    return_ns = stream_start_ns + real'(meta_value(8)) * adc_period_ns;
    lock_burst = int'($ceil((return_ns - release_ns) / unit_ns / real'(period)));
    while (lock_burst % sweep_bins != carrier_bin) begin
      lock_burst++;
    end
    burst_ns = release_ns + real'(lock_burst * period) * unit_ns;

    // The pause after each burst before that one
    deviation_most = 0;
    pauses = 0;
    for (int pause = 0; pause < lock_burst; pause++) begin
      step = $sformatf("search pause %0d", pause);
      bin = pause % sweep_bins;
      pause_end_ns = release_ns + real'((pause + 1) * period) * unit_ns;
      wait_until(release_ns + (real'(pause * period + search_on) + 0.25) * unit_ns);
      spi_read(REG_CARRIER_FREQ, frequency);
      spi_read(REG_AGC_GAIN, gain);
      code = spi_capture_agc;
      spi_read(REG_STATUS, status);
      spi_read(REG_CARRIER_FREQ, frequency_again);
      spi_read(REG_AGC_GAIN, gain_again);
      if ($realtime > pause_end_ns) begin
        fail($sformatf("the reads of pause %0d end %0.2f units after the pause", pause, ($realtime - pause_end_ns) / unit_ns));
      end
      if (frequency_again != frequency || gain_again != gain) begin
        fail($sformatf("CARRIER_FREQ %0d then %0d, AGC_GAIN 0x%04h then 0x%04h in the pause after burst %0d",
                       $signed(frequency), $signed(frequency_again), gain, gain_again, pause));
      end
      deviation = int'($signed(frequency)) - bin_offset(bin, sweep_step);
      deviation = deviation < 0 ? -deviation : deviation;
      deviation_most = deviation > deviation_most ? deviation : deviation_most;
      if (nearest_bin(frequency, sweep_step, sweep_bins) != bin) begin
        fail($sformatf("CARRIER_FREQ %0d after burst %0d is not nearest to bin %0d at %0d (step %0d, %0d bins)",
                       $signed(frequency), pause, bin, bin_offset(bin, sweep_step), sweep_step, sweep_bins));
      end
      if (code != gain[15:11]) begin
        fail($sformatf("agc reads %0d in the pause after burst %0d, AGC_GAIN 0x%04h gives %0d", code, pause, gain, gain[15:11]));
      end
      if (status[0] || status[3:2] != 2'd0 || lock_rise_ns >= 0.0) begin
        fail($sformatf("STATUS 0x%04h, stat_lock risen %0b in the pause after burst %0d, expected search without lock",
                       status, lock_rise_ns >= 0.0, pause));
      end
      pauses++;
    end
    note($sformatf("%0d search pauses read, CARRIER_FREQ at most %0d from its bin (step %0d)", pauses, deviation_most,
                   sweep_step));

    // Lock within that burst, no later than the bound of the specification: as many search cycles
    // as there are bins, and one burst.
    step = "lock";
    wait_until(burst_ns + (real'(search_on) + LOCK_LATE_UNITS) * unit_ns);
    if (lock_rise_ns < 0.0) begin
      fail($sformatf("stat_lock still low at the end of burst %0d (bin %0d), the first in the carrier's bin after it returns",
                     lock_burst, carrier_bin));
    end else begin
      lock_units = (lock_rise_ns - burst_ns) / unit_ns;
      note($sformatf("stat_lock rises %0.3f units into burst %0d (bin %0d), %0.3f ms after the carrier returns", lock_units,
                     lock_burst, carrier_bin, (lock_rise_ns - return_ns) / 1.0e6));
      if (lock_units < 0.0 || lock_units > real'(search_on) + LOCK_LATE_UNITS) begin
        fail($sformatf("stat_lock rises %0.3f units from the start of burst %0d, the first in bin %0d after the carrier returns",
                       lock_units, lock_burst, carrier_bin));
      end
      if (lock_rise_ns - return_ns > real'(sweep_bins * period + search_on) * unit_ns) begin
        fail($sformatf("lock %0.3f ms after the carrier returns, more than %0d search cycles and a burst",
                       (lock_rise_ns - return_ns) / 1.0e6, sweep_bins));
      end
    end

    // Locked in the carrier's bin
    step = "locked";
    expect_register(REG_STATUS, 16'h0005, 16'h000D);
    for (int read = 0; read < 4; read++) begin
      spi_read(REG_CARRIER_FREQ, frequency);
      if (nearest_bin(frequency, sweep_step, sweep_bins) != carrier_bin) begin
        fail($sformatf("CARRIER_FREQ %0d while locked, not nearest to bin %0d at %0d", $signed(frequency), carrier_bin,
                       bin_offset(carrier_bin, sweep_step)));
      end
    end
    check_counters(0, 0, 0);
  endtask

  // Clocks, with edges placed from absolute times so adc_clk stays exactly 3.5 clk periods.
  // The time of each rising edge is noted before the edge, for the clock gate probes.
  real clk_rise_ns = -1.0;
  real adc_rise_ns = -1.0;

  task automatic clock_core();
    longint unsigned half = 0;
    forever begin
      half++;
      wait_until(real'(half) * period_ns / 2.0);
      if (!clk) begin
        clk_rise_ns = $realtime;
      end
      clk = ~clk;
    end
  endtask

  task automatic wait_until(real time_ns);
    if (time_ns > $realtime) begin
      #(time_ns - $realtime);
    end
  endtask

  // Each ADC sample goes out 5 ns after the rising edge before the one that captures it. A run
  // can ask for a burst of edges at ADC_FAST_NS, faster than the FIFO's read side takes samples,
  // after which the clock returns to its grid.
  localparam real ADC_FAST_NS = 10.0;
  int adc_fast_edges = 0;

  task automatic clock_adc();
    longint unsigned period_count = 0;
    real rise_ns;
    forever begin
      if (adc_fast_edges > 0) begin
        #(ADC_FAST_NS / 2.0);
        adc_rise_ns = $realtime;
        adc_clk = 1'b1;
        #(ADC_FAST_NS / 4.0);
        drive_sample();
        #(ADC_FAST_NS / 4.0);
        adc_clk = 1'b0;
        adc_fast_edges--;
        period_count = longint'($ceil(($realtime - ADC_PHASE_NS) / adc_period_ns));
        continue;
      end
      rise_ns = ADC_PHASE_NS + real'(period_count) * adc_period_ns;
      wait_until(rise_ns);
      adc_rise_ns = $realtime;
      adc_clk = 1'b1;
      wait_until(rise_ns + ADC_LAUNCH_NS);
      drive_sample();
      wait_until(rise_ns + adc_period_ns / 2.0);
      adc_clk = 1'b0;
      period_count++;
    end
  endtask

  // Watchdog
  initial begin
    forever begin
      #(50000.0);
      if (watchdog_ns > 0.0 && $realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run %s stuck after %0.0f ns with %0d of %0d frames out, sample %0d of %0d, stat_lock %0b stat_sync %0b",
                       test_name, watchdog_ns, frames_delivered, frames_wanted(), stream_pos, sample_count, stat_lock, stat_sync));
        finish_bench();
      end
    end
  end

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      note($sformatf("clk period %0.3f ns", period_ns));
    end
    if ($value$plusargs("cases=%s", case_dir)) begin
      note($sformatf("cases from %s", case_dir));
    end
    if (period_ns < 1.0 || period_ns > 100.0) begin
      fail($sformatf("clk period %0.3f ns out of range", period_ns));
      finish_bench();
    end
    adc_period_ns = 3.5 * period_ns;
    fork
      clock_core();
      clock_adc();
    join_none

    case (test_name)
      "workload": run_workload();
      "phases": run_phases();
      "spi": run_spi();
      "resets": run_resets();
      "errors": run_errors();
      "overflow": run_overflow();
      "relock": run_relock();
      "noise": run_noisy("noise", -3000.0, 1'b0);
      "offset": run_noisy("offset", 4000.0, 1'b1);
      "idle_gap": run_idle_gap();
      "bist": run_bist();
      "search": run_search();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_bench();
  end

endmodule
