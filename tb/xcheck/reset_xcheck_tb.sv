// Unknown control outputs after a chip reset
`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD_NS = 7.142;
  localparam real ADC_PERIOD_NS = 24.997;
  localparam real SPI_HALF_NS = 50.0;
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 50;
  localparam int CHECK_CYCLES = 2000;

  logic clk = 1'b0;
  logic adc_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [11:0] adc_i = 12'h000;
  logic [11:0] adc_q = 12'h000;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic bp_ready = 1'b1;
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

  // Clocks
  always #(CLK_PERIOD_NS / 2.0) clk = !clk;
  always #(ADC_PERIOD_NS / 2.0) adc_clk = !adc_clk;

  // Known but changing samples, launched away from the sampling edge
  always @(negedge adc_clk) begin
    adc_i <= adc_i + 12'd37;
    adc_q <= adc_q - 12'd53;
  end

  // Output check
  int unknown_cycles = 0;
  int checked_cycles = 0;
  int strobe_edges = 0;
  bit checking = 1'b0;
  logic [25:0] seen_unknown = '0;
  string names [26] = '{
    "bp_data[0]", "bp_data[1]", "bp_data[2]", "bp_data[3]",
    "bp_data[4]", "bp_data[5]", "bp_data[6]", "bp_data[7]",
    "bp_chan[0]", "bp_chan[1]",
    "agc[0]", "agc[1]", "agc[2]", "agc[3]", "agc[4]",
    "bp_valid", "bp_sof", "bp_eof", "bp_strobe", "spi_miso",
    "stat_lock", "stat_sync", "stat_irq", "stat_ovf", "stat_bist_done", "stat_bist_fail"
  };

  wire [25:0] outputs = {
    stat_bist_fail, stat_bist_done, stat_ovf, stat_irq, stat_sync, stat_lock,
    spi_miso, bp_strobe, bp_eof, bp_sof, bp_valid,
    agc, bp_chan, bp_data
  };

  // Sampled just before each rising edge, when every output has settled
  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(outputs)) begin
        unknown_cycles++;
      end
      for (int i = 0; i < 26; i++) begin
        if ($isunknown(outputs[i]) && !seen_unknown[i]) begin
          seen_unknown[i] = 1'b1;
          $display("unknown %s = %b at %0.3f ns", names[i], outputs[i], $realtime);
        end
      end
    end
  end

  // A stopped core clock would leave every output at its reset value
  always @(posedge bp_strobe) begin
    if (checking) begin
      strobe_edges++;
    end
  end

  // SPI read with spi_miso driving data
  task automatic spi_read(input logic [6:0] address);
    logic [31:0] bits;
    bits = {1'b1, address, 24'h000000};
    spi_cs_n = 1'b0;
    #(SPI_HALF_NS);
    for (int edge_count = 0; edge_count < 32; edge_count++) begin
      spi_mosi = bits[31 - edge_count];
      #(SPI_HALF_NS);
      spi_sclk = 1'b1;
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #(1.0);
    rst_n = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;

    repeat (CHECK_CYCLES / 4) @(posedge clk);
    spi_read(7'h02);
    repeat (CHECK_CYCLES / 4) @(posedge clk);
    spi_read(7'h00);
    repeat (CHECK_CYCLES / 4) @(posedge clk);
    checking = 1'b0;

    $display("xcheck checked %0d cycles, unknown in %0d, outputs %0d of 26, strobe edges %0d",
             checked_cycles, unknown_cycles, $countones(seen_unknown), strobe_edges);
    $finish;
  end

endmodule
