// Node synchronization ahead of the branch metrics.
// Every soft decision pair from the demodulator leaves as one decoder pair in
// the present node setting, either as it came, with Q inverted, or shifted by
// one decision onto (Q(k), I(k+1)) with or without inverting I. The signed
// growth of state 0's path metric is summed over windows of 1,024 decoded bits,
// and a window whose sum exceeds node_limit steps the setting and restarts the
// decoder's metrics.

module node_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        soft_valid,
  input  logic [2:0]  soft_i,
  input  logic [2:0]  soft_q,
  input  logic        node_hold,
  input  logic [15:0] node_limit,
  input  logic        step_valid,
  input  logic [7:0]  metric_step,
  output logic        pair_valid,
  output logic [2:0]  soft_a,
  output logic [2:0]  soft_b,
  output logic        metric_clear,
  output logic [1:0]  node_setting,
  output logic [15:0] node_growth
);

  logic [2:0]  last_q;
  logic [2:0]  first;
  logic [2:0]  second;
  logic [9:0]  window_count;
  logic        window_done;
  logic [15:0] window_sum;
  logic [15:0] step_extended;
  logic        exceeded;
  logic [15:0] growth;

  // Pairing
  assign first  = node_setting[1] ? last_q : soft_i;
  assign second = node_setting[1] ? soft_i : soft_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      soft_a     <= '0;
      soft_b     <= '0;
      last_q     <= '0;
    end else if (clear) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= soft_valid;
      if (soft_valid) begin
        soft_a <= first;
        soft_b <= node_setting[0] ? ~second : second;
        last_q <= soft_q;
      end
    end
  end

  // Window sum
  // A step lies between -98 (the metric spread) and +14 (one branch), so a
  // window sums to between -98 and 14 x 1,024 + 98 and 16 bits never wrap.
  assign step_extended = {{8{metric_step[7]}}, metric_step};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
      window_sum   <= '0;
      window_done  <= 1'b0;
    end else if (clear) begin
      window_count <= '0;
      window_sum   <= '0;
      window_done  <= 1'b0;
    end else begin
      window_done <= step_valid & (&window_count);
      if (step_valid) begin
        window_count <= window_count + 10'd1;
        window_sum   <= window_sum + step_extended;
      end else if (window_done) begin
        window_sum <= '0;
      end
    end
  end

  // Setting decision
  assign exceeded = ~window_sum[15] & (window_sum > node_limit);
  assign growth   = window_sum[15] ? 16'd0 : window_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      node_setting <= '0;
      node_growth  <= '0;
      metric_clear <= 1'b0;
    end else if (clear) begin
      node_setting <= '0;
      node_growth  <= '0;
      metric_clear <= 1'b0;
    end else begin
      metric_clear <= window_done & exceeded & ~node_hold;
      if (window_done) begin
        node_growth <= growth;
      end
      if (window_done & exceeded & ~node_hold) begin
        node_setting <= node_setting + 2'd1;
      end
    end
  end

endmodule
