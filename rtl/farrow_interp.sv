// Cubic Farrow interpolator
//
// Each rail keeps its last filter samples, and I is read one sample older
// than Q so that the two rails line up after the offset of OQPSK. The cubic
// (Catmull-Rom) polynomial is evaluated by Horner's rule on one multiplier a
// rail. A second interpolation from the same samples runs one cycle behind
// the first, so both share the multiplier in alternate cycles.

module farrow_interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        test_enable,
  input  logic        gained_valid,
  input  logic signed [11:0] gained_i,
  input  logic signed [11:0] gained_q,
  input  logic [1:0]  gained_group,
  input  logic        do_first,
  input  logic        do_second,
  input  logic [9:0]  mu_first,
  input  logic [9:0]  mu_second,
  output logic        interp_valid,
  output logic signed [11:0] interp_i,
  output logic signed [11:0] interp_q,
  output logic [1:0]  interp_group
);

  logic clk_window;
  logic clk_horner;

  logic signed [11:0] window_i [5];
  logic signed [11:0] window_q [4];
  logic [1:0]         window_group;
  logic               window_valid;

  logic [7:2] step_first;
  logic [8:2] step_second;
  logic       horner_active;

  logic signed [15:0] coef3_i;
  logic signed [15:0] coef2_i;
  logic signed [15:0] coef1_i;
  logic signed [15:0] coef3_q;
  logic signed [15:0] coef2_q;
  logic signed [15:0] coef1_q;

  logic signed [15:0] hold3_i;
  logic signed [15:0] hold2_i;
  logic signed [15:0] hold1_i;
  logic signed [11:0] base_i;
  logic signed [15:0] hold3_q;
  logic signed [15:0] hold2_q;
  logic signed [15:0] hold1_q;
  logic signed [11:0] base_q;

  logic signed [17:0] operand_i;
  logic signed [17:0] operand_q;
  logic signed [13:0] factor_i;
  logic signed [13:0] factor_q;
  logic        [9:0]  mu;
  logic signed [19:0] high_i;
  logic signed [19:0] low_i;
  logic signed [19:0] high_q;
  logic signed [19:0] low_q;
  logic signed [26:0] sum_next_i;
  logic signed [26:0] sum_next_q;
  logic signed [26:0] sum_final_i;
  logic signed [26:0] sum_final_q;

  logic signed [15:0] term_i;
  logic signed [15:0] term_q;
  logic signed [17:0] next_i;
  logic signed [17:0] next_q;
  logic signed [13:0] final_i;
  logic signed [13:0] final_q;

  function automatic logic signed [13:0] saturate14(input logic signed [17:0] value);
    if (value > 18'sd8191) begin
      return 14'sd8191;
    end else if (value < -18'sd8192) begin
      return -14'sd8192;
    end else begin
      return value[13:0];
    end
  endfunction

  function automatic logic signed [11:0] saturate12(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      return 12'sd2047;
    end else if (value < -14'sd2048) begin
      return -12'sd2048;
    end else begin
      return value[11:0];
    end
  endfunction

  // clock gates
  clock_gate u_gate_window (
    .clk         (clk),
    .enable      (gained_valid | clear),
    .test_enable (test_enable),
    .gclk        (clk_window)
  );

  assign horner_active = (window_valid & do_first) | (|step_first) | (|step_second);

  clock_gate u_gate_horner (
    .clk         (clk),
    .enable      (horner_active | clear),
    .test_enable (test_enable),
    .gclk        (clk_horner)
  );

  // sample window
  always_ff @(posedge clk_window or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 5; k++) begin
        window_i[k] <= '0;
      end
      for (int k = 0; k < 4; k++) begin
        window_q[k] <= '0;
      end
      window_group <= '0;
    end else if (clear) begin
      for (int k = 0; k < 5; k++) begin
        window_i[k] <= '0;
      end
      for (int k = 0; k < 4; k++) begin
        window_q[k] <= '0;
      end
      window_group <= '0;
    end else begin
      window_i[0] <= gained_i;
      window_q[0] <= gained_q;
      for (int k = 1; k < 5; k++) begin
        window_i[k] <= window_i[k - 1];
      end
      for (int k = 1; k < 4; k++) begin
        window_q[k] <= window_q[k - 1];
      end
      window_group <= gained_group;
    end
  end

  // Horner schedule, one flag a cycle: the first interpolation multiplies
  // after steps 1, 3 and 5, the second after steps 2, 4 and 6
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      step_first   <= '0;
      step_second  <= '0;
      interp_valid <= 1'b0;
    end else if (clear) begin
      window_valid <= 1'b0;
      step_first   <= '0;
      step_second  <= '0;
      interp_valid <= 1'b0;
    end else begin
      window_valid <= gained_valid;
      step_first   <= {step_first[6:2], window_valid & do_first};
      step_second  <= {step_second[7:2], window_valid & do_second};
      interp_valid <= step_first[7] | step_second[8];
    end
  end

  // polynomial coefficients, doubled to stay integer
  assign coef3_i = 16'(window_i[1]) - 16'(window_i[4]) + 16'sd3 * (16'(window_i[3]) - 16'(window_i[2]));
  assign coef2_i = 16'sd2 * 16'(window_i[4]) - 16'sd5 * 16'(window_i[3]) + 16'sd4 * 16'(window_i[2]) - 16'(window_i[1]);
  assign coef1_i = 16'(window_i[2]) - 16'(window_i[4]);
  assign coef3_q = 16'(window_q[0]) - 16'(window_q[3]) + 16'sd3 * (16'(window_q[2]) - 16'(window_q[1]));
  assign coef2_q = 16'sd2 * 16'(window_q[3]) - 16'sd5 * 16'(window_q[2]) + 16'sd4 * 16'(window_q[1]) - 16'(window_q[0]);
  assign coef1_q = 16'(window_q[1]) - 16'(window_q[3]);

  // Horner terms. Each product comes in two halves of mu, and the next term
  // is added before the shift (term x 1024 has no fraction bits), so every
  // step is a single three-input sum.
  assign term_i      = (step_first[3] | step_second[4]) ? hold2_i : hold1_i;
  assign term_q      = (step_first[3] | step_second[4]) ? hold2_q : hold1_q;
  assign sum_next_i  = (27'(high_i) <<< 5) + 27'(low_i) + (27'(term_i) <<< 10);
  assign sum_next_q  = (27'(high_q) <<< 5) + 27'(low_q) + (27'(term_q) <<< 10);
  assign sum_final_i = (27'(high_i) <<< 5) + 27'(low_i) + (27'(base_i) <<< 11) + 27'sd1024;
  assign sum_final_q = (27'(high_q) <<< 5) + 27'(low_q) + (27'(base_q) <<< 11) + 27'sd1024;
  assign next_i      = 18'(sum_next_i >>> 10);
  assign next_q      = 18'(sum_next_q >>> 10);
  assign final_i     = 14'(sum_final_i >>> 11);
  assign final_q     = 14'(sum_final_q >>> 11);

  // Each Horner operand is saturated to 14 bits on its way into the
  // multiplier rather than before its register, which keeps the sum stage
  // short. The coefficient a3 is saturated the same way.
  assign factor_i = saturate14(operand_i);
  assign factor_q = saturate14(operand_q);

  always_ff @(posedge clk_horner or negedge rst_n) begin
    if (!rst_n) begin
      hold3_i      <= '0;
      hold2_i      <= '0;
      hold1_i      <= '0;
      base_i       <= '0;
      hold3_q      <= '0;
      hold2_q      <= '0;
      hold1_q      <= '0;
      base_q       <= '0;
      operand_i    <= '0;
      operand_q    <= '0;
      mu           <= '0;
      high_i       <= '0;
      low_i        <= '0;
      high_q       <= '0;
      low_q        <= '0;
      interp_i     <= '0;
      interp_q     <= '0;
      interp_group <= '0;
    end else if (clear) begin
      hold3_i      <= '0;
      hold2_i      <= '0;
      hold1_i      <= '0;
      base_i       <= '0;
      hold3_q      <= '0;
      hold2_q      <= '0;
      hold1_q      <= '0;
      base_q       <= '0;
      operand_i    <= '0;
      operand_q    <= '0;
      mu           <= '0;
      high_i       <= '0;
      low_i        <= '0;
      high_q       <= '0;
      low_q        <= '0;
      interp_i     <= '0;
      interp_q     <= '0;
      interp_group <= '0;
    end else begin
      high_i <= factor_i * $signed({1'b0, mu[9:5]});
      low_i  <= factor_i * $signed({1'b0, mu[4:0]});
      high_q <= factor_q * $signed({1'b0, mu[9:5]});
      low_q  <= factor_q * $signed({1'b0, mu[4:0]});

      if (window_valid & do_first) begin
        hold3_i   <= coef3_i;
        hold2_i   <= coef2_i;
        hold1_i   <= coef1_i;
        base_i    <= window_i[3];
        hold3_q   <= coef3_q;
        hold2_q   <= coef2_q;
        hold1_q   <= coef1_q;
        base_q    <= window_q[2];
        operand_i <= 18'(coef3_i);
        operand_q <= 18'(coef3_q);
        mu        <= mu_first;
      end else if (step_second[2]) begin
        operand_i <= 18'(hold3_i);
        operand_q <= 18'(hold3_q);
        mu        <= mu_second;
      end else if (step_first[3] | step_first[5]) begin
        operand_i <= next_i;
        operand_q <= next_q;
        mu        <= mu_first;
      end else if (step_second[4] | step_second[6]) begin
        operand_i <= next_i;
        operand_q <= next_q;
        mu        <= mu_second;
      end

      if (step_first[7] | step_second[8]) begin
        interp_i     <= saturate12(final_i);
        interp_q     <= saturate12(final_q);
        interp_group <= window_group;
      end
    end
  end

endmodule
