// Receiver state machine. The receiver searches in bursts until the
// demodulator reports carrier lock, runs everything while locked, and after
// a loss of lock keeps the decoder and framer running for 512 symbols and any
// copy still in progress. Every entry to search clears the decoder and framer
// for 16 cycles with their gates open, then closes the gates.

module rx_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        soft_reset,
  input  logic        bist_hold,
  input  logic        carrier_lock,
  input  logic        soft_valid,
  input  logic        copy_busy,
  input  logic        bp_active,
  input  logic [15:0] search_on,
  input  logic [15:0] search_off,
  output logic [1:0]  rx_state,
  output logic        search_mode,
  output logic        burst_active,
  output logic        sweep_next,
  output logic        clear_demod,
  output logic        clear_decoder,
  output logic        clear_frm,
  output logic        clear_queue,
  output logic        enable_decoder,
  output logic        enable_frm,
  output logic        enable_queue
);

  localparam logic [1:0] STATE_SEARCH = 2'd0;
  localparam logic [1:0] STATE_LOCKED = 2'd1;
  localparam logic [1:0] STATE_DRAIN  = 2'd2;

  // Search bursts are timed in clk cycles, since no symbols arrive while the
  // demodulator is gated. One unit is 64 symbol times of 28 cycles.
  localparam logic [10:0] UNIT_LAST = 11'd1791;

  logic        hold;
  logic [1:0]  state;
  logic        search_start;
  logic [4:0]  entry_count;
  logic [9:0]  drain_count;
  logic        drain_counted;
  logic [10:0] unit_cycle;
  logic [15:0] unit_count;
  logic [15:0] unit_next;
  logic        unit_end;
  logic        burst_on;
  logic        entry_clear;
  logic        clocks_on;
  logic        drain_enable;
  logic        unit_enable;
  logic        clk_entry;
  logic        clk_drain;
  logic        clk_unit;

  assign hold = soft_reset || bist_hold;

  // receiver state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= STATE_SEARCH;
      search_start <= 1'b1;
    end else begin
      search_start <= 1'b0;
      if (hold) begin
        state        <= STATE_SEARCH;
        search_start <= 1'b1;
      end else if (state == STATE_SEARCH) begin
        if (carrier_lock) begin
          state <= STATE_LOCKED;
        end
      end else if (state == STATE_LOCKED) begin
        if (!carrier_lock) begin
          state <= STATE_DRAIN;
        end
      end else begin
        if (carrier_lock) begin
          state <= STATE_LOCKED;
        end else if (drain_counted && !copy_busy) begin
          state        <= STATE_SEARCH;
          search_start <= 1'b1;
        end
      end
    end
  end

  // The drain counter is clocked only in the drain and on the loss of lock
  // that starts it, since it idles through search and a steady lock. Its gate
  // also opens with search_start, which is set during the chip reset, so that
  // a simulation whose core reset never falls still loads the reset value.
  assign drain_enable = (state == STATE_DRAIN) || ((state == STATE_LOCKED) && !carrier_lock) || search_start;

  clock_gate u_gate_drain (
    .clk         (clk),
    .enable      (drain_enable),
    .test_enable (test_enable),
    .gclk        (clk_drain)
  );

  always_ff @(posedge clk_drain or negedge rst_n) begin
    if (!rst_n) begin
      drain_count   <= '0;
      drain_counted <= 1'b0;
    end else if (!hold) begin
      if (state == STATE_LOCKED) begin
        if (!carrier_lock) begin
          drain_count   <= '0;
          drain_counted <= 1'b0;
        end
      end else if (state == STATE_DRAIN) begin
        if (soft_valid && !drain_counted) begin
          drain_count <= drain_count + 10'd1;
          if (drain_count == 10'd511) begin
            drain_counted <= 1'b1;
          end
        end
      end
    end
  end

  // search entry clear
  clock_gate u_gate_entry (
    .clk         (clk),
    .enable      (entry_clear),
    .test_enable (test_enable),
    .gclk        (clk_entry)
  );

  always_ff @(posedge clk_entry or negedge rst_n) begin
    if (!rst_n) begin
      entry_count <= 5'd16;
    end else if (search_start) begin
      entry_count <= 5'd16;
    end else if (entry_count != 5'd0) begin
      entry_count <= entry_count - 5'd1;
    end
  end

  // burst timer
  assign unit_end  = (unit_cycle == UNIT_LAST);
  assign unit_next = unit_count + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_cycle <= '0;
      sweep_next <= 1'b0;
    end else begin
      sweep_next <= 1'b0;
      if (search_start) begin
        unit_cycle <= '0;
        sweep_next <= 1'b1;
      end else if (state == STATE_SEARCH) begin
        unit_cycle <= unit_end ? 11'd0 : unit_cycle + 11'd1;
        if (unit_end) begin
          if (burst_on && (unit_next >= search_on)) begin
            sweep_next <= (search_off == 16'd0);
          end
          if (!burst_on && (unit_next >= search_off)) begin
            sweep_next <= 1'b1;
          end
        end
      end
    end
  end

  // The unit count and burst phase change only at the end of a unit, once in
  // 1,792 cycles, so they get their own gate.
  assign unit_enable = search_start || ((state == STATE_SEARCH) && unit_end);

  clock_gate u_gate_unit (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_enable),
    .gclk        (clk_unit)
  );

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      unit_count <= '0;
      burst_on   <= 1'b0;
    end else begin
      if (search_start) begin
        unit_count <= '0;
        burst_on   <= 1'b1;
      end else if ((state == STATE_SEARCH) && unit_end) begin
        unit_count <= unit_next;
        if (burst_on && (unit_next >= search_on)) begin
          unit_count <= '0;
          burst_on   <= (search_off == 16'd0);
        end
        if (!burst_on && (unit_next >= search_off)) begin
          unit_count <= '0;
          burst_on   <= 1'b1;
        end
      end
    end
  end

  // clears and gate enables
  assign entry_clear = search_start || (entry_count != 5'd0);
  assign clocks_on   = (state != STATE_SEARCH) || entry_clear || hold;

  // Every clear is held high during the chip reset, so the unit clock gates
  // stay open. A register behind a closed gate would otherwise miss its reset
  // value in simulation, where the core reset can start low and never fall.
  // Each group has its own clear register, kept apart by the keep attribute
  // so that synthesis does not merge the equal ones and each can be placed
  // beside its group.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_demod   <= 1'b1;
      clear_decoder <= 1'b1;
      clear_frm     <= 1'b1;
      clear_queue   <= 1'b1;
    end else begin
      clear_demod   <= hold;
      clear_decoder <= hold || entry_clear;
      clear_frm     <= hold || entry_clear;
      clear_queue   <= hold;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_decoder <= 1'b1;
      enable_frm     <= 1'b1;
      enable_queue   <= 1'b1;
      search_mode    <= 1'b1;
      burst_active   <= 1'b0;
    end else begin
      enable_decoder <= clocks_on;
      enable_frm     <= clocks_on;
      enable_queue   <= clocks_on || bp_active || copy_busy;
      search_mode    <= (state == STATE_SEARCH);
      burst_active   <= (state != STATE_SEARCH) || burst_on;
    end
  end

  assign rx_state = state;

endmodule
