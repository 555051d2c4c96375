// Carrier search with no carrier, for the activity of one burst or pause window
`timescale 1ns / 1ps

module idle_power_window;

  localparam real SYMBOL_CYCLES = 28.0;
  localparam real UNIT_SYMBOLS = 64.0;
  localparam real SEARCH_ON_UNITS = 32.0;
  localparam real ADC_PHASE_NS = 1.0;
  localparam real ADC_LAUNCH_NS = 5.0;

  logic clk = 1'b0;
  logic adc_clk = 1'b0;
  logic rst_n = 1'b1;
  logic [11:0] adc_i = 12'h000;
  logic [11:0] adc_q = 12'h000;
  logic spi_cs_n = 1'b0;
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
    .bp_ready(1'b1),
    .bp_chan(bp_chan),
    .bp_sof(bp_sof),
    .bp_eof(bp_eof),
    .bp_strobe(bp_strobe),
    .clk(clk),
    .rst_n(rst_n),
    .spi_sclk(1'b0),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(1'b0),
    .spi_miso(spi_miso),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .bist_en(1'b0),
    .stat_lock(stat_lock),
    .stat_sync(stat_sync),
    .stat_irq(stat_irq),
    .stat_ovf(stat_ovf),
    .stat_bist_done(stat_bist_done),
    .stat_bist_fail(stat_bist_fail)
  );

  real period_ns = 7.142;
  real adc_period_ns;
  real window_us = 20.0;
  real start_ns;
  real stop_ns;
  real release_ns;
  string window = "";
  string saif = "";

  // Same generator and noise (about 1% of full scale) as the top-level testbench
  logic [31:0] random_state = 32'h1ACF_FC1D;

  function automatic logic [11:0] noise_sample();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return 12'($signed({1'b0, random_state[5:0]}) - 32);
  endfunction

  // clocks from absolute times, adc_clk at 3.5 clk periods
  initial begin
    longint unsigned half = 0;
    forever begin
      half++;
      #(real'(half) * period_ns / 2.0 - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    longint unsigned count = 0;
    real rise_ns;
    #(0.001);
    forever begin
      rise_ns = ADC_PHASE_NS + real'(count) * adc_period_ns;
      #(rise_ns - $realtime);
      adc_clk = 1'b1;
      #(ADC_LAUNCH_NS);
      adc_i = noise_sample();
      adc_q = noise_sample();
      #(rise_ns + adc_period_ns / 2.0 - $realtime);
      adc_clk = 1'b0;
      count++;
    end
  end

  // lock would end the search
  always @(posedge stat_lock) begin
    if (rst_n && $realtime > release_ns) begin
      $display("IDLE LOCKED at %0.3f ns", $realtime);
      $finish;
    end
  end

  initial begin
    real unit_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("window_us=%f", window_us));
    void'($value$plusargs("window=%s", window));
    void'($value$plusargs("saif=%s", saif));
    adc_period_ns = 3.5 * period_ns;
    release_ns = 1.0e12;
    unit_ns = UNIT_SYMBOLS * SYMBOL_CYCLES * period_ns;

    // reset as the testbench applies it
    #(2.3);
    rst_n = 1'b0;
    #(0.7);
    spi_cs_n = 1'b1;
    #(30.0 * period_ns);
    @(posedge clk);
    #(0.4 * period_ns);
    rst_n = 1'b1;
    release_ns = $realtime;

    // The first burst starts at the release. The burst window sits in its
    // middle, the pause window two units into the pause after it, and the
    // start window over the first microseconds of the burst.
    case (window)
      "start": start_ns = release_ns + 1000.0;
      "burst": start_ns = release_ns + SEARCH_ON_UNITS * unit_ns / 2.0;
      "pause": start_ns = release_ns + (SEARCH_ON_UNITS + 2.0) * unit_ns;
      default: begin
        $display("IDLE no window '%s'", window);
        $finish;
      end
    endcase
    stop_ns = start_ns + window_us * 1000.0;

    #(start_ns - $realtime);
    $dumpfile(saif);
    $dumpvars(0, dut);
    #(stop_ns - $realtime);
    $display("IDLE WINDOW %s %0.3f %0.3f release %0.3f lock %b", window, start_ns, stop_ns, release_ns, stat_lock);
    $finish;
  end

endmodule
