// Carrier loop, lock detector and frequency sweep
//
// A decision-directed QPSK Costas detector on the aligned on-time samples
// drives a proportional-integral filter, whose sum with the sweep offset is
// the NCO frequency word. The word is tagged with the group that is due to
// load it, three groups after the one that produced the symbol. The lock
// detector averages minus the real part of (I + jQ)^4 on one time-shared
// multiplier and compares the average against two thresholds.

module carrier_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        test_enable,
  input  logic        symbol_valid,
  input  logic signed [11:0] symbol_i,
  input  logic signed [11:0] symbol_q,
  input  logic [1:0]  symbol_group,
  input  logic        sweep_next,
  input  logic [7:0]  sweep_step,
  input  logic [3:0]  sweep_bins,
  output logic [31:0] freq_pending,
  output logic [1:0]  freq_due,
  output logic        freq_load,
  output logic        carrier_lock,
  output logic [15:0] lock_level
);

  localparam int KP_SHIFT  = 12;
  localparam int KI_SHIFT  = 6;
  localparam int LOCK_SHIFT = 7;
  localparam logic signed [15:0] LOCK_ON  = 16'sd800;
  localparam logic signed [15:0] LOCK_OFF = 16'sd512;

  logic clk_loop;
  logic clk_lock;

  logic loop_1;

  logic signed [12:0] term_i;
  logic signed [12:0] term_q;
  logic signed [13:0] phase_error;
  logic [1:0]         error_group;
  logic [31:0]        base;
  logic [31:0]        base_next;

  logic        sweep_started;
  logic [3:0]  sweep_index;
  logic [3:0]  bins_used;
  logic [3:0]  index_next;
  logic [2:0]  multiple;
  logic [10:0] offset_size;
  logic [31:0] sweep_next_value;

  logic [9:1]         lock_step;
  logic signed [8:0]  rail_i;
  logic signed [8:0]  rail_q;
  logic signed [10:0] operand_a;
  logic signed [10:0] operand_b;
  logic signed [16:0] high;
  logic signed [17:0] low;
  logic signed [21:0] product;
  logic signed [21:0] square_i;
  logic signed [21:0] square_diff;
  logic signed [10:0] diff_sq;
  logic signed [10:0] cross_term;
  logic signed [12:0] level;
  logic signed [15:0] lock_average;
  logic signed [22:0] level_raw;
  logic signed [16:0] average_next;
  logic signed [21:0] diff_raw;
  logic signed [21:0] cross_raw;

  function automatic logic signed [10:0] saturate11(input logic signed [21:0] value);
    if (value > 22'sd1023) begin
      return 11'sd1023;
    end else if (value < -22'sd1024) begin
      return -11'sd1024;
    end else begin
      return value[10:0];
    end
  endfunction

  // clock gates
  clock_gate u_gate_loop (
    .clk         (clk),
    .enable      (symbol_valid | loop_1 | sweep_next | clear),
    .test_enable (test_enable),
    .gclk        (clk_loop)
  );

  clock_gate u_gate_lock (
    .clk         (clk),
    .enable      (symbol_valid | (|lock_step) | sweep_next | clear),
    .test_enable (test_enable),
    .gclk        (clk_lock)
  );

  // control flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_1    <= 1'b0;
      freq_load <= 1'b0;
      lock_step <= '0;
    end else if (clear) begin
      loop_1    <= 1'b0;
      freq_load <= 1'b0;
      lock_step <= '0;
    end else begin
      loop_1    <= symbol_valid;
      freq_load <= sweep_next;
      lock_step <= {lock_step[8:1], symbol_valid};
    end
  end

  // sweep bins 0, +step, -step, +2 step, -2 step, ...
  assign bins_used        = (sweep_bins == 4'd0) ? 4'd1 : sweep_bins;
  assign index_next       = !sweep_started ? 4'd0 : (sweep_index + 4'd1 >= bins_used) ? 4'd0 : sweep_index + 4'd1;
  assign multiple         = 3'((5'(index_next) + 5'd1) >> 1);
  assign offset_size      = multiple * sweep_step;
  assign sweep_next_value = index_next[0] ? {5'd0, offset_size, 16'd0} : -{5'd0, offset_size, 16'd0};

  // Costas detector and loop filter
  // base holds the sweep offset plus the loop integral
  assign base_next = base + (32'(phase_error) <<< KI_SHIFT);
  assign term_q = symbol_i[11] ? -13'(symbol_q) : 13'(symbol_q);
  assign term_i = symbol_q[11] ? -13'(symbol_i) : 13'(symbol_i);

  always_ff @(posedge clk_loop or negedge rst_n) begin
    if (!rst_n) begin
      phase_error   <= '0;
      error_group   <= '0;
      base          <= '0;
      freq_pending  <= '0;
      freq_due      <= '0;
      sweep_started <= 1'b0;
      sweep_index   <= '0;
    end else if (clear) begin
      phase_error   <= '0;
      error_group   <= '0;
      base          <= '0;
      freq_pending  <= '0;
      freq_due      <= '0;
      sweep_started <= 1'b0;
      sweep_index   <= '0;
    end else if (sweep_next) begin
      sweep_started <= 1'b1;
      sweep_index   <= index_next;
      base          <= sweep_next_value;
      freq_pending  <= sweep_next_value;
    end else begin
      if (symbol_valid) begin
        phase_error <= 14'(term_q) - 14'(term_i);
        error_group <= symbol_group;
      end

      if (loop_1) begin
        base         <= base_next;
        freq_pending <= base_next + (32'(phase_error) <<< KP_SHIFT);
        freq_due     <= error_group + 2'd3;
      end
    end
  end

  // lock detector, one multiplier in sequence:
  // I*I, Q*Q, I*Q, then the squares of their difference and cross terms,
  // each product registered as two halves of the second operand
  assign product      = (22'(high) <<< 6) + 22'(low);
  assign diff_raw     = (square_i - product) >>> 6;
  assign cross_raw    = product >>> 5;
  assign level_raw    = 23'(product) - 23'(square_diff);
  assign average_next = 17'(lock_average) + 17'((17'(level) - 17'(lock_average)) >>> LOCK_SHIFT);

  always_ff @(posedge clk_lock or negedge rst_n) begin
    if (!rst_n) begin
      rail_i       <= '0;
      rail_q       <= '0;
      operand_a    <= '0;
      operand_b    <= '0;
      high         <= '0;
      low          <= '0;
      square_i     <= '0;
      square_diff  <= '0;
      diff_sq      <= '0;
      cross_term        <= '0;
      level        <= '0;
      lock_average <= '0;
      carrier_lock <= 1'b0;
    end else if (clear) begin
      rail_i       <= '0;
      rail_q       <= '0;
      operand_a    <= '0;
      operand_b    <= '0;
      high         <= '0;
      low          <= '0;
      square_i     <= '0;
      square_diff  <= '0;
      diff_sq      <= '0;
      cross_term        <= '0;
      level        <= '0;
      lock_average <= '0;
      carrier_lock <= 1'b0;
    end else if (sweep_next) begin
      lock_average <= '0;
      carrier_lock <= 1'b0;
    end else begin
      high <= operand_a * $signed(operand_b[10:6]);
      low  <= operand_a * $signed({1'b0, operand_b[5:0]});

      if (symbol_valid) begin
        rail_i    <= symbol_i[11:3];
        rail_q    <= symbol_q[11:3];
        operand_a <= 11'($signed(symbol_i[11:3]));
        operand_b <= 11'($signed(symbol_i[11:3]));
      end

      if (lock_step[1]) begin
        operand_a <= 11'(rail_q);
        operand_b <= 11'(rail_q);
      end

      if (lock_step[2]) begin
        square_i  <= product;
        operand_a <= 11'(rail_i);
        operand_b <= 11'(rail_q);
      end

      if (lock_step[3]) begin
        diff_sq <= saturate11(diff_raw);
      end

      if (lock_step[4]) begin
        cross_term     <= saturate11(cross_raw);
        operand_a <= diff_sq;
        operand_b <= diff_sq;
      end

      if (lock_step[5]) begin
        operand_a <= cross_term;
        operand_b <= cross_term;
      end

      if (lock_step[6]) begin
        square_diff <= product;
      end

      if (lock_step[7]) begin
        if (level_raw > 23'sd4095) begin
          level <= 13'sd4095;
        end else if (level_raw < -23'sd4096) begin
          level <= -13'sd4096;
        end else begin
          level <= level_raw[12:0];
        end
      end

      if (lock_step[8]) begin
        if (average_next > 17'sd32767) begin
          lock_average <= 16'sd32767;
        end else if (average_next < -17'sd32768) begin
          lock_average <= -16'sd32768;
        end else begin
          lock_average <= average_next[15:0];
        end
      end

      if (lock_step[9]) begin
        if (lock_average >= LOCK_ON) begin
          carrier_lock <= 1'b1;
        end else if (lock_average < LOCK_OFF) begin
          carrier_lock <= 1'b0;
        end
      end
    end
  end

  assign lock_level = lock_average;

endmodule
