// Control and status registers in the clk domain. SPI requests arrive as
// toggles and are carried out once their synchronized edge is seen, with
// address and data taken from the SPI holding registers, which are stable by
// then. The status pins and agc[4:0] are loaded on the edge entering phase 1.
// The stored registers are clocked only on a write, a read, an event or that
// phase, through their own clock gates.

module regfile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [1:0]  phase,
  input  logic        spi_cs_n,
  input  logic [6:0]  request_address,
  input  logic [15:0] request_data,
  input  logic        read_toggle,
  input  logic        write_toggle,
  output logic [15:0] read_word,
  input  logic        carrier_lock,
  input  logic        sync_locked,
  input  logic [1:0]  rx_state,
  input  logic [1:0]  node_setting,
  input  logic [3:0]  queue_nonempty,
  input  logic [4:0]  agc_code,
  input  logic [15:0] agc_gain,
  input  logic [15:0] freq_word,
  input  logic [15:0] lock_level,
  input  logic [15:0] node_growth,
  input  logic        frame_ok,
  input  logic        crc_error,
  input  logic        frame_drop,
  input  logic        fifo_overflow,
  input  logic        bist_done,
  input  logic [9:0]  bist_fail,
  output logic        soft_reset,
  output logic        node_hold,
  output logic [15:0] search_on,
  output logic [15:0] search_off,
  output logic [7:0]  sweep_step,
  output logic [3:0]  sweep_bins,
  output logic [15:0] node_limit,
  output logic [2:0]  marker_tol,
  output logic        stat_lock,
  output logic        stat_sync,
  output logic        stat_irq,
  output logic        stat_ovf,
  output logic        stat_bist_done,
  output logic        stat_bist_fail,
  output logic [4:0]  agc
);

  localparam logic [6:0] ADDR_ID           = 7'h00;
  localparam logic [6:0] ADDR_CTRL         = 7'h01;
  localparam logic [6:0] ADDR_STATUS       = 7'h02;
  localparam logic [6:0] ADDR_IRQ_FLAGS    = 7'h03;
  localparam logic [6:0] ADDR_IRQ_MASK     = 7'h04;
  localparam logic [6:0] ADDR_FRAMES_OK    = 7'h05;
  localparam logic [6:0] ADDR_CRC_ERRORS   = 7'h06;
  localparam logic [6:0] ADDR_DROPS        = 7'h07;
  localparam logic [6:0] ADDR_AGC_GAIN     = 7'h08;
  localparam logic [6:0] ADDR_CARRIER_FREQ = 7'h09;
  localparam logic [6:0] ADDR_LOCK_LEVEL   = 7'h0A;
  localparam logic [6:0] ADDR_NODE_GROWTH  = 7'h0B;
  localparam logic [6:0] ADDR_SEARCH_ON    = 7'h0C;
  localparam logic [6:0] ADDR_SEARCH_OFF   = 7'h0D;
  localparam logic [6:0] ADDR_SWEEP        = 7'h0E;
  localparam logic [6:0] ADDR_NODE_LIMIT   = 7'h0F;
  localparam logic [6:0] ADDR_MARKER_TOL   = 7'h10;
  localparam logic [6:0] ADDR_BIST_RESULT  = 7'h11;

  localparam logic [15:0] CHIP_ID = 16'hC3A1;

  logic        cs_n_synced;
  logic        read_synced;
  logic        write_synced;
  logic        read_seen;
  logic        write_seen;
  logic        spi_ready;
  logic        read_request;
  logic        write_request;
  logic [5:0]  irq_flags;
  logic [5:0]  irq_mask;
  logic [5:0]  irq_events;
  logic [5:0]  irq_cleared;
  logic [15:0] frames_ok;
  logic [15:0] crc_errors;
  logic [15:0] drops;
  logic        lock_seen;
  logic        bist_done_seen;
  logic [15:0] status;
  logic [15:0] register_value;
  logic        config_enable;
  logic        flags_enable;
  logic        count_enable;
  logic        read_enable;
  logic        status_enable;
  logic        clk_config;
  logic        clk_flags;
  logic        clk_count;
  logic        clk_read;
  logic        clk_status;

  // SPI crossings
  sync_2ff u_cs_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_cs_n),
    .q     (cs_n_synced)
  );

  sync_2ff u_read_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_toggle),
    .q     (read_synced)
  );

  sync_2ff u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_toggle),
    .q     (write_synced)
  );

  // Toggles seen before spi_ready are consumed without effect, because a
  // transfer cut by the chip reset can leave its bit counter in mid-word.
  assign read_request  = (read_synced != read_seen) && spi_ready;
  assign write_request = (write_synced != write_seen) && spi_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_seen  <= 1'b0;
      write_seen <= 1'b0;
      spi_ready  <= 1'b0;
    end else begin
      read_seen  <= read_synced;
      write_seen <= write_synced;
      if (cs_n_synced) begin
        spi_ready <= 1'b1;
      end
    end
  end

  // Every gate below is also open until spi_ready is set, which covers the
  // chip reset. A simulation whose core reset starts low and never falls then
  // still loads the reset values behind closed gates.

  // writable registers
  assign config_enable = write_request || !spi_ready;

  clock_gate u_gate_config (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (test_enable),
    .gclk        (clk_config)
  );

  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset <= 1'b0;
      node_hold  <= 1'b0;
      irq_mask   <= '0;
      search_on  <= 16'h0020;
      search_off <= 16'h00A0;
      sweep_step <= 8'h10;
      sweep_bins <= 4'h5;
      node_limit <= 16'h0B00;
      marker_tol <= 3'd2;
    end else if (write_request) begin
      case (request_address)
        ADDR_CTRL: begin
          soft_reset <= request_data[0];
          node_hold  <= request_data[1];
        end
        ADDR_IRQ_MASK: begin
          irq_mask <= request_data[5:0];
        end
        ADDR_SEARCH_ON: begin
          search_on <= request_data;
        end
        ADDR_SEARCH_OFF: begin
          search_off <= request_data;
        end
        ADDR_SWEEP: begin
          sweep_step <= request_data[7:0];
          sweep_bins <= request_data[11:8];
        end
        ADDR_NODE_LIMIT: begin
          node_limit <= request_data;
        end
        ADDR_MARKER_TOL: begin
          marker_tol <= request_data[2:0];
        end
        default: begin
        end
      endcase
    end
  end

  // interrupt flags
  assign irq_events = {bist_done && !bist_done_seen,
                       fifo_overflow,
                       carrier_lock != lock_seen,
                       frame_drop,
                       crc_error,
                       frame_ok};

  assign irq_cleared = (write_request && (request_address == ADDR_IRQ_FLAGS)) ? request_data[5:0] : 6'd0;

  assign flags_enable = (|irq_events) || write_request || (bist_done != bist_done_seen) || !spi_ready;

  clock_gate u_gate_flags (
    .clk         (clk),
    .enable      (flags_enable),
    .test_enable (test_enable),
    .gclk        (clk_flags)
  );

  // a new event wins over a clear in the same cycle
  always_ff @(posedge clk_flags or negedge rst_n) begin
    if (!rst_n) begin
      irq_flags      <= '0;
      lock_seen      <= 1'b0;
      bist_done_seen <= 1'b0;
    end else begin
      irq_flags      <= (irq_flags & ~irq_cleared) | irq_events;
      lock_seen      <= carrier_lock;
      bist_done_seen <= bist_done;
    end
  end

  // event counters
  assign count_enable = frame_ok || crc_error || frame_drop || !spi_ready;

  clock_gate u_gate_count (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (test_enable),
    .gclk        (clk_count)
  );

  always_ff @(posedge clk_count or negedge rst_n) begin
    if (!rst_n) begin
      frames_ok  <= '0;
      crc_errors <= '0;
      drops      <= '0;
    end else begin
      if (frame_ok) begin
        frames_ok <= frames_ok + 16'd1;
      end
      if (crc_error) begin
        crc_errors <= crc_errors + 16'd1;
      end
      if (frame_drop) begin
        drops <= drops + 16'd1;
      end
    end
  end

  // read path
  assign status = {4'd0,
                   queue_nonempty,
                   |bist_fail,
                   bist_done,
                   node_setting,
                   rx_state,
                   sync_locked,
                   carrier_lock};

  always_comb begin
    case (request_address)
      ADDR_ID:           register_value = CHIP_ID;
      ADDR_CTRL:         register_value = {14'd0, node_hold, soft_reset};
      ADDR_STATUS:       register_value = status;
      ADDR_IRQ_FLAGS:    register_value = {10'd0, irq_flags};
      ADDR_IRQ_MASK:     register_value = {10'd0, irq_mask};
      ADDR_FRAMES_OK:    register_value = frames_ok;
      ADDR_CRC_ERRORS:   register_value = crc_errors;
      ADDR_DROPS:        register_value = drops;
      ADDR_AGC_GAIN:     register_value = agc_gain;
      ADDR_CARRIER_FREQ: register_value = freq_word;
      ADDR_LOCK_LEVEL:   register_value = lock_level;
      ADDR_NODE_GROWTH:  register_value = node_growth;
      ADDR_SEARCH_ON:    register_value = search_on;
      ADDR_SEARCH_OFF:   register_value = search_off;
      ADDR_SWEEP:        register_value = {4'd0, sweep_bins, sweep_step};
      ADDR_NODE_LIMIT:   register_value = node_limit;
      ADDR_MARKER_TOL:   register_value = {13'd0, marker_tol};
      ADDR_BIST_RESULT:  register_value = {bist_done, 5'd0, bist_fail};
      default:           register_value = 16'd0;
    endcase
  end

  assign read_enable = read_request || !spi_ready;

  clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gclk        (clk_read)
  );

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else if (read_request) begin
      read_word <= register_value;
    end
  end

  // status pins, launched on the edge entering phase 1
  assign status_enable = (phase == 2'd0) || !spi_ready;

  clock_gate u_gate_status (
    .clk         (clk),
    .enable      (status_enable),
    .test_enable (test_enable),
    .gclk        (clk_status)
  );

  always_ff @(posedge clk_status or negedge rst_n) begin
    if (!rst_n) begin
      stat_lock      <= 1'b0;
      stat_sync      <= 1'b0;
      stat_irq       <= 1'b0;
      stat_ovf       <= 1'b0;
      stat_bist_done <= 1'b0;
      stat_bist_fail <= 1'b0;
      agc            <= '0;
    end else if (phase == 2'd0) begin
      stat_lock      <= carrier_lock;
      stat_sync      <= sync_locked;
      stat_irq       <= |(irq_flags & irq_mask);
      stat_ovf       <= irq_flags[4] || irq_flags[2];
      stat_bist_done <= bist_done;
      stat_bist_fail <= |bist_fail;
      agc            <= agc_code;
    end
  end

endmodule
