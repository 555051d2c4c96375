// Scan shift through all eight chains of the netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD_NS = 50.0;
  localparam int CHAINS = 8;

  logic clk = 1'b0;
  logic [11:0] adc_i = 12'h000;
  wire [7:0] bp_data;
  wire [4:0] agc;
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
    .adc_q(12'h000),
    .adc_clk(1'b0),
    .agc(agc),
    .bp_data(bp_data),
    .bp_valid(bp_valid),
    .bp_ready(1'b0),
    .bp_chan(bp_chan),
    .bp_sof(bp_sof),
    .bp_eof(bp_eof),
    .bp_strobe(bp_strobe),
    .clk(clk),
    .rst_n(1'b1),
    .spi_sclk(1'b0),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
    .spi_miso(spi_miso),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .bist_en(1'b0),
    .stat_lock(stat_lock),
    .stat_sync(stat_sync),
    .stat_irq(stat_irq),
    .stat_ovf(stat_ovf),
    .stat_bist_done(stat_bist_done),
    .stat_bist_fail(stat_bist_fail)
  );

  int lengths [CHAINS];
  int longest = 0;
  int cycles;
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic [CHAINS-1:0] pattern [$];
  logic [CHAINS-1:0] expected;
  logic [15:0] lfsr [CHAINS];
  int failing = 0;
  int length;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        $display("scan missing +length%0d", chain);
        $finish;
      end
      lengths[chain] = length;
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
      lfsr[chain] = 16'hACE1 + 16'(chain * 1237);
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    cycles = 2 * longest + 16;

    // shift
    // A bit driven before edge n is in the last flop of a chain of length L
    // after edge n + L - 1, so it is read before edge n + L.
    for (int n = 0; n < cycles; n++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        adc_i[chain] = lfsr[chain][0];
      end
      pattern.push_back(adc_i[CHAINS-1:0]);
      #(SHIFT_PERIOD_NS / 2.0);
      clk = 1'b1;
      #(SHIFT_PERIOD_NS / 2.0);
      clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (n + 1 >= lengths[chain]) begin
          expected = pattern[n + 1 - lengths[chain]];
          if (bp_data[chain] !== expected[chain]) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = n;
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan chain %0d length %0d checked %0d mismatches %0d first %0d",
               chain, lengths[chain], cycles - lengths[chain] + 1, mismatches[chain], first_mismatch[chain]);
      failing += (mismatches[chain] > 0);
    end
    $display("scan checked %0d chains over %0d shifts, failing %0d", CHAINS, cycles, failing);
    $finish;
  end

endmodule
