// Receiver core: datapath groups, memories, clocking, resets and control

module crx_core #(
  parameter int MF_MULTS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        adc_clk,
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,
  output logic [4:0]  agc,
  output logic [7:0]  bp_data,
  output logic        bp_valid,
  input  logic        bp_ready,
  output logic [1:0]  bp_chan,
  output logic        bp_sof,
  output logic        bp_eof,
  output logic        bp_strobe,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        bist_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  output logic        stat_lock,
  output logic        stat_sync,
  output logic        stat_irq,
  output logic        stat_ovf,
  output logic        stat_bist_done,
  output logic        stat_bist_fail
);

  // clocks and resets
  logic adc_clk_core;
  logic spi_sclk_core;
  logic rst_core_n;
  logic rst_adc_n;
  logic test_enable;
  logic bist_hold;
  logic [1:0] phase;

  // Scan insertion joins scan_in to the chain heads and reconnects scan_out
  // to the chain ends, so the RTL ties the outputs low.
  assign scan_out = 8'd0;

  clock_mux u_adc_clk_mux (
    .clk_func    (adc_clk),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (adc_clk_core)
  );

  clock_mux u_spi_clk_mux (
    .clk_func    (spi_sclk),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (spi_sclk_core)
  );

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  reset_sync u_adc_reset (
    .clk       (adc_clk_core),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_adc_n)
  );

  sync_2ff u_bist_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (bist_en),
    .q     (bist_hold)
  );

  assign test_enable = scan_en || bist_en;

  clk_div4 u_clk_div4 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .phase     (phase),
    .bp_strobe (bp_strobe)
  );

  // control
  logic        soft_reset;
  logic        node_hold;
  logic [15:0] search_on;
  logic [15:0] search_off;
  logic [7:0]  sweep_step;
  logic [3:0]  sweep_bins;
  logic [15:0] node_limit;
  logic [2:0]  marker_tol;
  logic [1:0]  rx_state;
  logic        search_mode;
  logic        burst_active;
  logic        sweep_next;
  logic        clear_demod;
  logic        clear_decoder;
  logic        clear_frm;
  logic        clear_queue;
  logic        enable_decoder;
  logic        enable_frm;
  logic        enable_queue;
  logic        clk_acs;
  logic        clk_tb;
  logic        clk_frm;
  logic        clk_queue;

  // SPI
  logic [15:0] read_word;
  logic [6:0]  request_address;
  logic [15:0] request_data;
  logic        read_toggle;
  logic        write_toggle;

  // datapath signals
  logic        smp_valid;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic        fifo_overflow;
  logic        soft_valid;
  logic [2:0]  soft_i;
  logic [2:0]  soft_q;
  logic        carrier_lock;
  logic [4:0]  agc_code;
  logic [15:0] agc_gain;
  logic [15:0] freq_word;
  logic [15:0] lock_level;
  logic        bit_valid;
  logic        bit_value;
  logic [1:0]  node_setting;
  logic [15:0] node_growth;
  logic        frame_ok;
  logic        crc_error;
  logic        frame_drop;
  logic        sync_locked;
  logic        copy_busy;
  logic        bp_active;
  logic [3:0]  queue_nonempty;

  // memory ports
  logic [3:0]       surv_mem_enable;
  logic [3:0]       surv_write_enable;
  logic [3:0]       surv_read_enable;
  logic [3:0][5:0]  surv_address;
  logic [63:0]      surv_write_data;
  logic [3:0][63:0] surv_read_data;
  logic [1:0]       fbuf_mem_enable;
  logic [1:0]       fbuf_write_enable;
  logic [1:0]       fbuf_read_enable;
  logic [1:0][7:0]  fbuf_address;
  logic [31:0]      fbuf_write_data;
  logic [1:0][31:0] fbuf_read_data;
  logic [3:0]       vcq_mem_enable;
  logic [3:0]       vcq_write_enable;
  logic [3:0]       vcq_read_enable;
  logic [3:0][7:0]  vcq_address;
  logic [31:0]      vcq_write_data;
  logic [3:0][31:0] vcq_read_data;
  logic [5:0][31:0] ram_read_data;

  // BIST
  logic [9:0]  mbist_enable;
  logic [9:0]  mbist_mem_enable;
  logic        mbist_write_enable;
  logic        mbist_read_enable;
  logic [7:0]  mbist_address;
  logic        mbist_data;
  logic        bist_done;
  logic [9:0]  bist_fail;

  // register access
  spi_slave u_spi_slave (
    .spi_sclk        (spi_sclk_core),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .read_word       (read_word),
    .spi_miso        (spi_miso),
    .request_address (request_address),
    .request_data    (request_data),
    .read_toggle     (read_toggle),
    .write_toggle    (write_toggle)
  );

  regfile u_regfile (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .test_enable     (test_enable),
    .phase           (phase),
    .spi_cs_n        (spi_cs_n),
    .request_address (request_address),
    .request_data    (request_data),
    .read_toggle     (read_toggle),
    .write_toggle    (write_toggle),
    .read_word       (read_word),
    .carrier_lock    (carrier_lock),
    .sync_locked     (sync_locked),
    .rx_state        (rx_state),
    .node_setting    (node_setting),
    .queue_nonempty  (queue_nonempty),
    .agc_code        (agc_code),
    .agc_gain        (agc_gain),
    .freq_word       (freq_word),
    .lock_level      (lock_level),
    .node_growth     (node_growth),
    .frame_ok        (frame_ok),
    .crc_error       (crc_error),
    .frame_drop      (frame_drop),
    .fifo_overflow   (fifo_overflow),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .soft_reset      (soft_reset),
    .node_hold       (node_hold),
    .search_on       (search_on),
    .search_off      (search_off),
    .sweep_step      (sweep_step),
    .sweep_bins      (sweep_bins),
    .node_limit      (node_limit),
    .marker_tol      (marker_tol),
    .stat_lock       (stat_lock),
    .stat_sync       (stat_sync),
    .stat_irq        (stat_irq),
    .stat_ovf        (stat_ovf),
    .stat_bist_done  (stat_bist_done),
    .stat_bist_fail  (stat_bist_fail),
    .agc             (agc)
  );

  // receiver control and root clock gates
  rx_ctrl u_rx_ctrl (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .test_enable    (test_enable),
    .soft_reset     (soft_reset),
    .bist_hold      (bist_hold),
    .carrier_lock   (carrier_lock),
    .soft_valid     (soft_valid),
    .copy_busy      (copy_busy),
    .bp_active      (bp_active),
    .search_on      (search_on),
    .search_off     (search_off),
    .rx_state       (rx_state),
    .search_mode    (search_mode),
    .burst_active   (burst_active),
    .sweep_next     (sweep_next),
    .clear_demod    (clear_demod),
    .clear_decoder  (clear_decoder),
    .clear_frm      (clear_frm),
    .clear_queue    (clear_queue),
    .enable_decoder (enable_decoder),
    .enable_frm     (enable_frm),
    .enable_queue   (enable_queue)
  );

  clock_gate u_gate_acs (
    .clk         (clk),
    .enable      (enable_decoder),
    .test_enable (test_enable),
    .gclk        (clk_acs)
  );

  clock_gate u_gate_tb (
    .clk         (clk),
    .enable      (enable_decoder),
    .test_enable (test_enable),
    .gclk        (clk_tb)
  );

  clock_gate u_gate_frm (
    .clk         (clk),
    .enable      (enable_frm),
    .test_enable (test_enable),
    .gclk        (clk_frm)
  );

  clock_gate u_gate_queue (
    .clk         (clk),
    .enable      (enable_queue),
    .test_enable (test_enable),
    .gclk        (clk_queue)
  );

  // datapath
  fe_fifo u_fe_fifo (
    .adc_clk     (adc_clk_core),
    .adc_rst_n   (rst_adc_n),
    .adc_i       (adc_i),
    .adc_q       (adc_q),
    .clk         (clk),
    .rst_n       (rst_core_n),
    .clear       (clear_demod),
    .test_enable (test_enable),
    .smp_valid   (smp_valid),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .overflow    (fifo_overflow)
  );

  demod #(
    .MF_MULTS (MF_MULTS)
  ) u_demod (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .clear        (clear_demod),
    .test_enable  (test_enable),
    .smp_valid    (smp_valid),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .search_mode  (search_mode),
    .burst_active (burst_active),
    .sweep_next   (sweep_next),
    .sweep_step   (sweep_step),
    .sweep_bins   (sweep_bins),
    .soft_valid   (soft_valid),
    .soft_i       (soft_i),
    .soft_q       (soft_q),
    .carrier_lock (carrier_lock),
    .agc_code     (agc_code),
    .agc_gain     (agc_gain),
    .freq_word    (freq_word),
    .lock_level   (lock_level)
  );

  decoder u_decoder (
    .clk_acs           (clk_acs),
    .clk_tb            (clk_tb),
    .rst_n             (rst_core_n),
    .clear             (clear_decoder),
    .test_enable       (test_enable),
    .soft_valid        (soft_valid),
    .soft_i            (soft_i),
    .soft_q            (soft_q),
    .node_hold         (node_hold),
    .node_limit        (node_limit),
    .bit_valid         (bit_valid),
    .bit_value         (bit_value),
    .node_setting      (node_setting),
    .node_growth       (node_growth),
    .surv_mem_enable   (surv_mem_enable),
    .surv_write_enable (surv_write_enable),
    .surv_read_enable  (surv_read_enable),
    .surv_address      (surv_address),
    .surv_write_data   (surv_write_data),
    .surv_read_data    (surv_read_data)
  );

  framer u_framer (
    .clk_frm           (clk_frm),
    .clk_queue         (clk_queue),
    .rst_n             (rst_core_n),
    .clear_frm         (clear_frm),
    .clear_queue       (clear_queue),
    .test_enable       (test_enable),
    .bit_valid         (bit_valid),
    .bit_value         (bit_value),
    .marker_tol        (marker_tol),
    .phase             (phase),
    .frame_ok          (frame_ok),
    .crc_error         (crc_error),
    .frame_drop        (frame_drop),
    .sync_locked       (sync_locked),
    .copy_busy         (copy_busy),
    .bp_active         (bp_active),
    .queue_nonempty    (queue_nonempty),
    .bp_data           (bp_data),
    .bp_valid          (bp_valid),
    .bp_chan           (bp_chan),
    .bp_sof            (bp_sof),
    .bp_eof            (bp_eof),
    .bp_ready          (bp_ready),
    .fbuf_mem_enable   (fbuf_mem_enable),
    .fbuf_write_enable (fbuf_write_enable),
    .fbuf_read_enable  (fbuf_read_enable),
    .fbuf_address      (fbuf_address),
    .fbuf_write_data   (fbuf_write_data),
    .fbuf_read_data    (fbuf_read_data),
    .vcq_mem_enable    (vcq_mem_enable),
    .vcq_write_enable  (vcq_write_enable),
    .vcq_read_enable   (vcq_read_enable),
    .vcq_address       (vcq_address),
    .vcq_write_data    (vcq_write_data),
    .vcq_read_data     (vcq_read_data)
  );

  // memory BIST
  assign ram_read_data = {vcq_read_data, fbuf_read_data};

  mbist u_mbist (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .test_enable       (test_enable),
    .bist_run          (bist_hold),
    .bist_enable       (mbist_enable),
    .bist_mem_enable   (mbist_mem_enable),
    .bist_write_enable (mbist_write_enable),
    .bist_read_enable  (mbist_read_enable),
    .bist_address      (mbist_address),
    .bist_data         (mbist_data),
    .surv_read_data    (surv_read_data),
    .ram_read_data     (ram_read_data),
    .done              (bist_done),
    .fail              (bist_fail)
  );

  // survivor banks
  // Functional A_MEN is forced low while the BIST holds the datapath, whatever
  // a group drives in the cycles before its clear acts.
  sram_64x64 u_surv0 (
    .clk               (clk_tb),
    .mem_enable        (surv_mem_enable[0] && !bist_hold),
    .write_enable      (surv_write_enable[0]),
    .read_enable       (surv_read_enable[0]),
    .address           (surv_address[0]),
    .write_data        (surv_write_data),
    .read_data         (surv_read_data[0]),
    .bist_enable       (mbist_enable[0]),
    .bist_mem_enable   (mbist_mem_enable[0]),
    .bist_write_enable (mbist_write_enable),
    .bist_read_enable  (mbist_read_enable),
    .bist_address      (mbist_address[5:0]),
    .bist_write_data   ({64{mbist_data}})
  );

  sram_64x64 u_surv1 (
    .clk               (clk_tb),
    .mem_enable        (surv_mem_enable[1] && !bist_hold),
    .write_enable      (surv_write_enable[1]),
    .read_enable       (surv_read_enable[1]),
    .address           (surv_address[1]),
    .write_data        (surv_write_data),
    .read_data         (surv_read_data[1]),
    .bist_enable       (mbist_enable[1]),
    .bist_mem_enable   (mbist_mem_enable[1]),
    .bist_write_enable (mbist_write_enable),
    .bist_read_enable  (mbist_read_enable),
    .bist_address      (mbist_address[5:0]),
    .bist_write_data   ({64{mbist_data}})
  );

  sram_64x64 u_surv2 (
    .clk               (clk_tb),
    .mem_enable        (surv_mem_enable[2] && !bist_hold),
    .write_enable      (surv_write_enable[2]),
    .read_enable       (surv_read_enable[2]),
    .address           (surv_address[2]),
    .write_data        (surv_write_data),
    .read_data         (surv_read_data[2]),
    .bist_enable       (mbist_enable[2]),
    .bist_mem_enable   (mbist_mem_enable[2]),
    .bist_write_enable (mbist_write_enable),
    .bist_read_enable  (mbist_read_enable),
    .bist_address      (mbist_address[5:0]),
    .bist_write_data   ({64{mbist_data}})
  );

  sram_64x64 u_surv3 (
    .clk               (clk_tb),
    .mem_enable        (surv_mem_enable[3] && !bist_hold),
    .write_enable      (surv_write_enable[3]),
    .read_enable       (surv_read_enable[3]),
    .address           (surv_address[3]),
    .write_data        (surv_write_data),
    .read_data         (surv_read_data[3]),
    .bist_enable       (mbist_enable[3]),
    .bist_mem_enable   (mbist_mem_enable[3]),
    .bist_write_enable (mbist_write_enable),
    .bist_read_enable  (mbist_read_enable),
    .bist_address      (mbist_address[5:0]),
    .bist_write_data   ({64{mbist_data}})
  );

  // frame buffers
  sram_256x32 u_fbuf0 (
    .clk               (clk_frm),
    .mem_enable        (fbuf_mem_enable[0] && !bist_hold),
    .write_enable      (fbuf_write_enable[0]),
    .read_enable       (fbuf_read_enable[0]),
    .address           (fbuf_address[0]),
    .write_data        (fbuf_write_data),
    .read_data         (fbuf_read_data[0]),
    .bist_enable       (mbist_enable[4]),
    .bist_mem_enable   (mbist_mem_enable[4]),
    .bist_write_enable (mbist_write_enable),
    .bist_read_enable  (mbist_read_enable),
    .bist_address      (mbist_address),
    .bist_write_data   ({32{mbist_data}})
  );

  sram_256x32 u_fbuf1 (
    .clk               (clk_frm),
    .mem_enable        (fbuf_mem_enable[1] && !bist_hold),
    .write_enable      (fbuf_write_enable[1]),
    .read_enable       (fbuf_read_enable[1]),
    .address           (fbuf_address[1]),
    .write_data        (fbuf_write_data),
    .read_data         (fbuf_read_data[1]),
    .bist_enable       (mbist_enable[5]),
    .bist_mem_enable   (mbist_mem_enable[5]),
    .bist_write_enable (mbist_write_enable),
    .bist_read_enable  (mbist_read_enable),
    .bist_address      (mbist_address),
    .bist_write_data   ({32{mbist_data}})
  );

  // channel queues
  sram_256x32 u_vcq0 (
    .clk               (clk_queue),
    .mem_enable        (vcq_mem_enable[0] && !bist_hold),
    .write_enable      (vcq_write_enable[0]),
    .read_enable       (vcq_read_enable[0]),
    .address           (vcq_address[0]),
    .write_data        (vcq_write_data),
    .read_data         (vcq_read_data[0]),
    .bist_enable       (mbist_enable[6]),
    .bist_mem_enable   (mbist_mem_enable[6]),
    .bist_write_enable (mbist_write_enable),
    .bist_read_enable  (mbist_read_enable),
    .bist_address      (mbist_address),
    .bist_write_data   ({32{mbist_data}})
  );

  sram_256x32 u_vcq1 (
    .clk               (clk_queue),
    .mem_enable        (vcq_mem_enable[1] && !bist_hold),
    .write_enable      (vcq_write_enable[1]),
    .read_enable       (vcq_read_enable[1]),
    .address           (vcq_address[1]),
    .write_data        (vcq_write_data),
    .read_data         (vcq_read_data[1]),
    .bist_enable       (mbist_enable[7]),
    .bist_mem_enable   (mbist_mem_enable[7]),
    .bist_write_enable (mbist_write_enable),
    .bist_read_enable  (mbist_read_enable),
    .bist_address      (mbist_address),
    .bist_write_data   ({32{mbist_data}})
  );

  sram_256x32 u_vcq2 (
    .clk               (clk_queue),
    .mem_enable        (vcq_mem_enable[2] && !bist_hold),
    .write_enable      (vcq_write_enable[2]),
    .read_enable       (vcq_read_enable[2]),
    .address           (vcq_address[2]),
    .write_data        (vcq_write_data),
    .read_data         (vcq_read_data[2]),
    .bist_enable       (mbist_enable[8]),
    .bist_mem_enable   (mbist_mem_enable[8]),
    .bist_write_enable (mbist_write_enable),
    .bist_read_enable  (mbist_read_enable),
    .bist_address      (mbist_address),
    .bist_write_data   ({32{mbist_data}})
  );

  sram_256x32 u_vcq3 (
    .clk               (clk_queue),
    .mem_enable        (vcq_mem_enable[3] && !bist_hold),
    .write_enable      (vcq_write_enable[3]),
    .read_enable       (vcq_read_enable[3]),
    .address           (vcq_address[3]),
    .write_data        (vcq_write_data),
    .read_data         (vcq_read_data[3]),
    .bist_enable       (mbist_enable[9]),
    .bist_mem_enable   (mbist_mem_enable[9]),
    .bist_write_enable (mbist_write_enable),
    .bist_read_enable  (mbist_read_enable),
    .bist_address      (mbist_address),
    .bist_write_data   ({32{mbist_data}})
  );

endmodule
