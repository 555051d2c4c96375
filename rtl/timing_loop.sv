// Symbol timing loop
//
// The interval counter holds the time of the next interpolation in filter
// samples (16 fraction bits). At each filter sample it decides on zero, one
// or two interpolations and their fractional intervals. Interpolations
// alternate between mid-symbol and on-time; each on-time pair feeds a
// Gardner detector on both rails and a proportional-integral loop filter
// that sets the counter step five cycles after the interpolator output.

module timing_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        test_enable,
  input  logic        gained_valid,
  output logic        do_first,
  output logic        do_second,
  output logic [9:0]  mu_first,
  output logic [9:0]  mu_second,
  input  logic        interp_valid,
  input  logic signed [11:0] interp_i,
  input  logic signed [11:0] interp_q,
  input  logic [1:0]  interp_group,
  output logic        symbol_valid,
  output logic signed [11:0] symbol_i,
  output logic signed [11:0] symbol_q,
  output logic [1:0]  symbol_group
);

  localparam logic [17:0]  INTERVAL_ONE = 18'h10000;
  localparam int           KP_SHIFT     = 7;
  localparam int           KI_SHIFT     = 6;
  localparam logic signed [17:0] LIMIT  = 18'sd16384;

  // The integral is held to +-32,767 (a control of +-128), four times what a
  // symbol clock 500 ppm off needs. A wider range lets the clipped samples at
  // the return of a carrier park it at a rate the loop never pulls back from.
  localparam logic signed [19:0] INTEGRAL_MAX = 20'sd32767;
  localparam logic signed [19:0] INTEGRAL_MIN = -20'sd32768;

  logic clk_counter;
  logic clk_detector;

  logic [17:0] offset;
  logic [17:0] step;
  logic [17:0] first;
  logic [17:0] second;
  logic [17:0] third;
  logic        first_inside;
  logic        second_inside;

  logic               on_time;
  logic signed [11:0] mid_i;
  logic signed [11:0] mid_q;
  logic signed [11:0] last_i;
  logic signed [11:0] last_q;
  logic signed [11:0] diff_i;
  logic signed [11:0] diff_q;
  logic signed [12:0] delta_i;
  logic signed [12:0] delta_q;
  logic signed [17:0] high_i;
  logic signed [17:0] low_i;
  logic signed [17:0] high_q;
  logic signed [17:0] low_q;
  logic signed [17:0] scaled_i;
  logic signed [17:0] scaled_q;
  logic signed [18:0] integral_step;
  logic signed [15:0] integral;
  logic signed [19:0] integral_next;
  logic signed [17:0] proportional;
  logic signed [17:0] control;

  logic symbol_strobe;
  logic detector_1;
  logic detector_2;
  logic detector_3;
  logic detector_4;

  // clock gates
  clock_gate u_gate_counter (
    .clk         (clk),
    .enable      (gained_valid | detector_4 | clear),
    .test_enable (test_enable),
    .gclk        (clk_counter)
  );

  clock_gate u_gate_detector (
    .clk         (clk),
    .enable      (interp_valid | detector_1 | detector_2 | detector_3 | clear),
    .test_enable (test_enable),
    .gclk        (clk_detector)
  );

  // interpolation rule
  assign first         = offset - INTERVAL_ONE;
  assign second        = first + step;
  assign third         = second + step;
  assign first_inside  = first < INTERVAL_ONE;
  assign second_inside = second < INTERVAL_ONE;

  always_ff @(posedge clk_counter or negedge rst_n) begin
    if (!rst_n) begin
      offset    <= INTERVAL_ONE;
      step      <= INTERVAL_ONE;
      do_first  <= 1'b0;
      do_second <= 1'b0;
      mu_first  <= '0;
      mu_second <= '0;
    end else if (clear) begin
      offset    <= INTERVAL_ONE;
      step      <= INTERVAL_ONE;
      do_first  <= 1'b0;
      do_second <= 1'b0;
      mu_first  <= '0;
      mu_second <= '0;
    end else begin
      if (gained_valid) begin
        do_first  <= first_inside;
        do_second <= first_inside & second_inside;
        mu_first  <= first[15:6];
        mu_second <= second[15:6];
        if (!first_inside) begin
          offset <= first;
        end else if (!second_inside) begin
          offset <= second;
        end else begin
          offset <= third;
        end
      end

      if (detector_4) begin
        step <= INTERVAL_ONE + 18'(control);
      end
    end
  end

  // Gardner detector and loop filter
  assign symbol_strobe = interp_valid & on_time;
  assign delta_i       = 13'(last_i) - 13'(interp_i);
  assign delta_q       = 13'(last_q) - 13'(interp_q);

  // Each product comes as two halves, split at bit KI_SHIFT of the
  // difference. Shifting the low half alone is exact because the high half
  // carries the factor 2^KI_SHIFT, so the loop filter needs no full product.
  assign scaled_i      = high_i + (low_i >>> KI_SHIFT);
  assign scaled_q      = high_q + (low_q >>> KI_SHIFT);
  assign integral_next = 20'(integral) + 20'(integral_step);

  always_comb begin
    control = 18'(integral >>> 8) + proportional;
    if (control > LIMIT) begin
      control = LIMIT;
    end else if (control < -LIMIT) begin
      control = -LIMIT;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detector_1   <= 1'b0;
      detector_2   <= 1'b0;
      detector_3   <= 1'b0;
      detector_4   <= 1'b0;
      symbol_valid <= 1'b0;
    end else if (clear) begin
      detector_1   <= 1'b0;
      detector_2   <= 1'b0;
      detector_3   <= 1'b0;
      detector_4   <= 1'b0;
      symbol_valid <= 1'b0;
    end else begin
      detector_1   <= symbol_strobe;
      detector_2   <= detector_1;
      detector_3   <= detector_2;
      detector_4   <= detector_3;
      symbol_valid <= symbol_strobe;
    end
  end

  always_ff @(posedge clk_detector or negedge rst_n) begin
    if (!rst_n) begin
      on_time      <= 1'b0;
      mid_i        <= '0;
      mid_q        <= '0;
      last_i       <= '0;
      last_q       <= '0;
      diff_i       <= '0;
      diff_q       <= '0;
      high_i       <= '0;
      low_i        <= '0;
      high_q       <= '0;
      low_q        <= '0;
      integral_step <= '0;
      integral     <= '0;
      proportional <= '0;
      symbol_i     <= '0;
      symbol_q     <= '0;
      symbol_group <= '0;
    end else if (clear) begin
      on_time      <= 1'b0;
      mid_i        <= '0;
      mid_q        <= '0;
      last_i       <= '0;
      last_q       <= '0;
      diff_i       <= '0;
      diff_q       <= '0;
      high_i       <= '0;
      low_i        <= '0;
      high_q       <= '0;
      low_q        <= '0;
      integral_step <= '0;
      integral     <= '0;
      proportional <= '0;
      symbol_i     <= '0;
      symbol_q     <= '0;
      symbol_group <= '0;
    end else begin
      if (interp_valid) begin
        on_time <= ~on_time;
        if (on_time) begin
          diff_i       <= 12'(delta_i >>> 1);
          diff_q       <= 12'(delta_q >>> 1);
          last_i       <= interp_i;
          last_q       <= interp_q;
          symbol_i     <= interp_i;
          symbol_q     <= interp_q;
          symbol_group <= interp_group;
        end else begin
          mid_i <= interp_i;
          mid_q <= interp_q;
        end
      end

      if (detector_1) begin
        high_i <= mid_i * $signed(diff_i[11:KI_SHIFT]);
        low_i  <= mid_i * $signed({1'b0, diff_i[KI_SHIFT - 1:0]});
        high_q <= mid_q * $signed(diff_q[11:KI_SHIFT]);
        low_q  <= mid_q * $signed({1'b0, diff_q[KI_SHIFT - 1:0]});
      end

      if (detector_2) begin
        integral_step <= 19'(scaled_i) + 19'(scaled_q);
        proportional  <= 18'(scaled_i >>> (KP_SHIFT - KI_SHIFT)) + 18'(scaled_q >>> (KP_SHIFT - KI_SHIFT));
      end

      if (detector_3) begin
        if (integral_next > INTEGRAL_MAX) begin
          integral <= 16'(INTEGRAL_MAX);
        end else if (integral_next < INTEGRAL_MIN) begin
          integral <= 16'(INTEGRAL_MIN);
        end else begin
          integral <= integral_next[15:0];
        end
      end
    end
  end

endmodule
