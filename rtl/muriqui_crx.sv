// Muriqui-CRX chip: pad ring around crx_core

module muriqui_crx #(
  parameter int MF_MULTS = 5
) (
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,
  input  logic        adc_clk,
  output logic [4:0]  agc,
  output logic [7:0]  bp_data,
  output logic        bp_valid,
  input  logic        bp_ready,
  output logic [1:0]  bp_chan,
  output logic        bp_sof,
  output logic        bp_eof,
  output logic        bp_strobe,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        bist_en,
  output logic        stat_lock,
  output logic        stat_sync,
  output logic        stat_irq,
  output logic        stat_ovf,
  output logic        stat_bist_done,
  output logic        stat_bist_fail
);

  logic [11:0] adc_i_core;
  logic [11:0] adc_q_core;
  logic        adc_clk_core;
  logic [4:0]  agc_core;
  logic [7:0]  bp_data_core;
  logic [7:0]  bp_data_out;
  logic        bp_valid_core;
  logic        bp_ready_core;
  logic [1:0]  bp_chan_core;
  logic        bp_sof_core;
  logic        bp_eof_core;
  logic        bp_strobe_core;
  logic        clk_core;
  logic        rst_n_core;
  logic        spi_sclk_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        spi_miso_core;
  logic        test_mode_core;
  logic        scan_en_core;
  logic        bist_en_core;
  logic [7:0]  scan_out;
  logic        stat_lock_core;
  logic        stat_sync_core;
  logic        stat_irq_core;
  logic        stat_ovf_core;
  logic        stat_bist_done_core;
  logic        stat_bist_fail_core;

  // scan outputs share the byte-port data pads
  assign bp_data_out = test_mode_core ? scan_out : bp_data_core;

  crx_core #(
    .MF_MULTS (MF_MULTS)
  ) u_core (
    .clk            (clk_core),
    .rst_n          (rst_n_core),
    .adc_clk        (adc_clk_core),
    .adc_i          (adc_i_core),
    .adc_q          (adc_q_core),
    .agc            (agc_core),
    .bp_data        (bp_data_core),
    .bp_valid       (bp_valid_core),
    .bp_ready       (bp_ready_core),
    .bp_chan        (bp_chan_core),
    .bp_sof         (bp_sof_core),
    .bp_eof         (bp_eof_core),
    .bp_strobe      (bp_strobe_core),
    .spi_sclk       (spi_sclk_core),
    .spi_cs_n       (spi_cs_n_core),
    .spi_mosi       (spi_mosi_core),
    .spi_miso       (spi_miso_core),
    .test_mode      (test_mode_core),
    .scan_en        (scan_en_core),
    .bist_en        (bist_en_core),
    .scan_in        (adc_i_core[7:0]),
    .scan_out       (scan_out),
    .stat_lock      (stat_lock_core),
    .stat_sync      (stat_sync_core),
    .stat_irq       (stat_irq_core),
    .stat_ovf       (stat_ovf_core),
    .stat_bist_done (stat_bist_done_core),
    .stat_bist_fail (stat_bist_fail_core)
  );

  // west signal pads
  sg13g2_IOPadIn      u_pad_adc_i_0   (.pad (adc_i[0]),  .p2c (adc_i_core[0]));
  sg13g2_IOPadIn      u_pad_adc_i_1   (.pad (adc_i[1]),  .p2c (adc_i_core[1]));
  sg13g2_IOPadIn      u_pad_adc_i_2   (.pad (adc_i[2]),  .p2c (adc_i_core[2]));
  sg13g2_IOPadIn      u_pad_adc_i_3   (.pad (adc_i[3]),  .p2c (adc_i_core[3]));
  sg13g2_IOPadIn      u_pad_adc_i_4   (.pad (adc_i[4]),  .p2c (adc_i_core[4]));
  sg13g2_IOPadIn      u_pad_adc_i_5   (.pad (adc_i[5]),  .p2c (adc_i_core[5]));
  sg13g2_IOPadIn      u_pad_adc_i_6   (.pad (adc_i[6]),  .p2c (adc_i_core[6]));
  sg13g2_IOPadIn      u_pad_adc_i_7   (.pad (adc_i[7]),  .p2c (adc_i_core[7]));
  sg13g2_IOPadIn      u_pad_adc_i_8   (.pad (adc_i[8]),  .p2c (adc_i_core[8]));
  sg13g2_IOPadIn      u_pad_adc_i_9   (.pad (adc_i[9]),  .p2c (adc_i_core[9]));
  sg13g2_IOPadIn      u_pad_adc_i_10  (.pad (adc_i[10]), .p2c (adc_i_core[10]));
  sg13g2_IOPadIn      u_pad_adc_i_11  (.pad (adc_i[11]), .p2c (adc_i_core[11]));
  sg13g2_IOPadIn      u_pad_adc_clk   (.pad (adc_clk),   .p2c (adc_clk_core));
  sg13g2_IOPadOut4mA  u_pad_agc_3     (.pad (agc[3]),    .c2p (agc_core[3]));
  sg13g2_IOPadOut4mA  u_pad_agc_4     (.pad (agc[4]),    .c2p (agc_core[4]));

  // north signal pads
  sg13g2_IOPadOut4mA  u_pad_agc_0     (.pad (agc[0]),    .c2p (agc_core[0]));
  sg13g2_IOPadOut4mA  u_pad_agc_1     (.pad (agc[1]),    .c2p (agc_core[1]));
  sg13g2_IOPadOut4mA  u_pad_agc_2     (.pad (agc[2]),    .c2p (agc_core[2]));
  sg13g2_IOPadIn      u_pad_adc_q_0   (.pad (adc_q[0]),  .p2c (adc_q_core[0]));
  sg13g2_IOPadIn      u_pad_adc_q_1   (.pad (adc_q[1]),  .p2c (adc_q_core[1]));
  sg13g2_IOPadIn      u_pad_adc_q_2   (.pad (adc_q[2]),  .p2c (adc_q_core[2]));
  sg13g2_IOPadIn      u_pad_adc_q_3   (.pad (adc_q[3]),  .p2c (adc_q_core[3]));
  sg13g2_IOPadIn      u_pad_adc_q_4   (.pad (adc_q[4]),  .p2c (adc_q_core[4]));
  sg13g2_IOPadIn      u_pad_adc_q_5   (.pad (adc_q[5]),  .p2c (adc_q_core[5]));
  sg13g2_IOPadIn      u_pad_adc_q_6   (.pad (adc_q[6]),  .p2c (adc_q_core[6]));
  sg13g2_IOPadIn      u_pad_adc_q_7   (.pad (adc_q[7]),  .p2c (adc_q_core[7]));
  sg13g2_IOPadIn      u_pad_adc_q_8   (.pad (adc_q[8]),  .p2c (adc_q_core[8]));
  sg13g2_IOPadIn      u_pad_adc_q_9   (.pad (adc_q[9]),  .p2c (adc_q_core[9]));
  sg13g2_IOPadIn      u_pad_adc_q_10  (.pad (adc_q[10]), .p2c (adc_q_core[10]));
  sg13g2_IOPadIn      u_pad_adc_q_11  (.pad (adc_q[11]), .p2c (adc_q_core[11]));

  // east signal pads
  sg13g2_IOPadOut16mA u_pad_bp_data_0 (.pad (bp_data[0]), .c2p (bp_data_out[0]));
  sg13g2_IOPadOut16mA u_pad_bp_data_1 (.pad (bp_data[1]), .c2p (bp_data_out[1]));
  sg13g2_IOPadOut16mA u_pad_bp_data_2 (.pad (bp_data[2]), .c2p (bp_data_out[2]));
  sg13g2_IOPadOut16mA u_pad_bp_data_3 (.pad (bp_data[3]), .c2p (bp_data_out[3]));
  sg13g2_IOPadOut16mA u_pad_bp_data_4 (.pad (bp_data[4]), .c2p (bp_data_out[4]));
  sg13g2_IOPadOut16mA u_pad_bp_data_5 (.pad (bp_data[5]), .c2p (bp_data_out[5]));
  sg13g2_IOPadOut16mA u_pad_bp_data_6 (.pad (bp_data[6]), .c2p (bp_data_out[6]));
  sg13g2_IOPadOut16mA u_pad_bp_data_7 (.pad (bp_data[7]), .c2p (bp_data_out[7]));
  sg13g2_IOPadOut16mA u_pad_bp_valid  (.pad (bp_valid),   .c2p (bp_valid_core));
  sg13g2_IOPadIn      u_pad_bp_ready  (.pad (bp_ready),   .p2c (bp_ready_core));
  sg13g2_IOPadOut16mA u_pad_bp_chan_0 (.pad (bp_chan[0]), .c2p (bp_chan_core[0]));
  sg13g2_IOPadOut16mA u_pad_bp_chan_1 (.pad (bp_chan[1]), .c2p (bp_chan_core[1]));
  sg13g2_IOPadOut16mA u_pad_bp_sof    (.pad (bp_sof),     .c2p (bp_sof_core));
  sg13g2_IOPadOut16mA u_pad_bp_eof    (.pad (bp_eof),     .c2p (bp_eof_core));
  sg13g2_IOPadOut16mA u_pad_bp_strobe (.pad (bp_strobe),  .c2p (bp_strobe_core));

  // south signal pads
  sg13g2_IOPadIn      u_pad_rst_n          (.pad (rst_n),          .p2c (rst_n_core));
  sg13g2_IOPadIn      u_pad_spi_sclk       (.pad (spi_sclk),       .p2c (spi_sclk_core));
  sg13g2_IOPadIn      u_pad_spi_cs_n       (.pad (spi_cs_n),       .p2c (spi_cs_n_core));
  sg13g2_IOPadIn      u_pad_spi_mosi       (.pad (spi_mosi),       .p2c (spi_mosi_core));
  sg13g2_IOPadOut16mA u_pad_spi_miso       (.pad (spi_miso),       .c2p (spi_miso_core));
  sg13g2_IOPadIn      u_pad_test_mode      (.pad (test_mode),      .p2c (test_mode_core));
  sg13g2_IOPadIn      u_pad_scan_en        (.pad (scan_en),        .p2c (scan_en_core));
  sg13g2_IOPadIn      u_pad_clk            (.pad (clk),            .p2c (clk_core));
  sg13g2_IOPadIn      u_pad_bist_en        (.pad (bist_en),        .p2c (bist_en_core));
  sg13g2_IOPadOut4mA  u_pad_stat_lock      (.pad (stat_lock),      .c2p (stat_lock_core));
  sg13g2_IOPadOut4mA  u_pad_stat_sync      (.pad (stat_sync),      .c2p (stat_sync_core));
  sg13g2_IOPadOut4mA  u_pad_stat_irq       (.pad (stat_irq),       .c2p (stat_irq_core));
  sg13g2_IOPadOut4mA  u_pad_stat_ovf       (.pad (stat_ovf),       .c2p (stat_ovf_core));
  sg13g2_IOPadOut4mA  u_pad_stat_bist_done (.pad (stat_bist_done), .c2p (stat_bist_done_core));
  sg13g2_IOPadOut4mA  u_pad_stat_bist_fail (.pad (stat_bist_fail), .c2p (stat_bist_fail_core));

  // Supply pads have no signal ports and are kept by attribute. North and
  // south carry VDD, VSS, VDD and the other two sides VSS, VDD, VSS, so there
  // are six of each.
  (* keep *) sg13g2_IOPadVss   u_pad_west_vss0   ();
  (* keep *) sg13g2_IOPadVdd   u_pad_west_vdd0   ();
  (* keep *) sg13g2_IOPadVss   u_pad_west_vss1   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_west_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_west_iovss0 ();

  (* keep *) sg13g2_IOPadVdd   u_pad_north_vdd0   ();
  (* keep *) sg13g2_IOPadVss   u_pad_north_vss0   ();
  (* keep *) sg13g2_IOPadVdd   u_pad_north_vdd1   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_north_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_north_iovss0 ();

  (* keep *) sg13g2_IOPadVss   u_pad_east_vss0   ();
  (* keep *) sg13g2_IOPadVdd   u_pad_east_vdd0   ();
  (* keep *) sg13g2_IOPadVss   u_pad_east_vss1   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_east_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_east_iovss0 ();

  (* keep *) sg13g2_IOPadVdd   u_pad_south_vdd0   ();
  (* keep *) sg13g2_IOPadVss   u_pad_south_vss0   ();
  (* keep *) sg13g2_IOPadVdd   u_pad_south_vdd1   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_south_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss0 ();

endmodule
