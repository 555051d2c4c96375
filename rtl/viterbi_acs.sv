// Add-compare-select over the 64 states of the K=7 code, eight states a cycle.
// A pair starts eight cycles in which four butterflies take the predecessors
// 8c+2b and 8c+2b+1 (cycle c, butterfly b) and produce the states 4c+b and
// 32+4c+b. The low results overwrite their own metric in place. The high
// results are held in a four-deep delay line until their old metric has been
// read, and the 64 decisions leave as one word with dec_valid.

module viterbi_acs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        test_enable,
  input  logic        pair_valid,
  input  logic [2:0]  soft_a,
  input  logic [2:0]  soft_b,
  input  logic        metric_clear,
  output logic        step_valid,
  output logic [7:0]  metric_step,
  output logic        dec_valid,
  output logic [63:0] dec_word
);

  logic             busy;
  logic [2:0]       cycle;
  logic             last;
  logic             clear_pending;
  logic             clear_request;
  logic             restart;
  logic             wipe;

  logic             datapath_clk;
  logic [7:0]       low_clk;
  logic [3:0]       high_clk;
  logic [7:0]       low_enable;
  logic [3:0]       high_enable;

  logic [3:0][3:0]  branch_fresh;
  logic [3:0][3:0]  branch_table;
  logic [3:0][3:0]  branch_source;
  logic [2:0]       next_cycle;
  logic [3:0][3:0]  branch_match;
  logic [3:0][3:0]  branch_cross;
  logic [3:0][4:0]  branch_delta;

  logic [7:0]       operand_select;
  logic [63:0][7:0] metric;
  logic [3:0][7:0]  metric_even;
  logic [3:0][7:0]  metric_odd;
  logic [3:0][7:0]  new_low;
  logic [3:0][7:0]  new_high;
  logic [3:0]       decision_low;
  logic [3:0]       decision_high;
  logic [3:0][3:0][7:0] high_delay;
  logic [4:0][3:0][7:0] high_tap;

  logic [63:0]      decision_shift;
  logic [7:0]       last_metric0;

  // Sequencer
  // A metric_clear comes in the middle of a bit. We hold it and wipe the
  // metrics at the end of that bit, so the bit that closed the window still
  // completes with the old metrics.
  assign last          = busy & (cycle == 3'd7);
  assign clear_request = metric_clear | clear_pending;
  assign restart       = clear_request & (~busy | last);
  assign wipe          = clear | restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      cycle         <= '0;
      clear_pending <= 1'b0;
      dec_valid     <= 1'b0;
      step_valid    <= 1'b0;
    end else if (clear) begin
      busy          <= 1'b0;
      cycle         <= '0;
      clear_pending <= 1'b0;
      dec_valid     <= 1'b0;
      step_valid    <= 1'b0;
    end else begin
      if (pair_valid) begin
        busy  <= 1'b1;
        cycle <= '0;
      end else if (busy) begin
        busy  <= ~last;
        cycle <= cycle + 3'd1;
      end
      clear_pending <= clear_request & ~restart;
      dec_valid     <= last;
      step_valid    <= busy & (cycle == 3'd1);
    end
  end

  // Clock gates
  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (pair_valid | busy),
    .test_enable (test_enable),
    .gclk        (datapath_clk)
  );

  for (genvar c = 0; c < 8; c++) begin : g_low_gate
    assign low_enable[c] = wipe | (busy & (cycle == c));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (low_enable[c]),
      .test_enable (test_enable),
      .gclk        (low_clk[c])
    );
  end

  for (genvar k = 0; k < 4; k++) begin : g_high_gate
    assign high_enable[k] = wipe | (busy & (cycle == k + 4));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (high_enable[k]),
      .test_enable (test_enable),
      .gclk        (high_clk[k])
    );
  end

  // Branch metrics
  // The table is indexed by the expected code bits {G1, G2}. Each butterfly's
  // metric for the coming cycle is selected and registered one cycle early, so
  // the recurrence sees plain register outputs.
  assign branch_fresh[0] = {1'b0, soft_a} + {1'b0, soft_b};
  assign branch_fresh[1] = {1'b0, soft_a} + {1'b0, ~soft_b};
  assign branch_fresh[2] = {1'b0, ~soft_a} + {1'b0, soft_b};
  assign branch_fresh[3] = {1'b0, ~soft_a} + {1'b0, ~soft_b};

  assign next_cycle    = pair_valid ? 3'd0 : cycle + 3'd1;
  assign branch_source = pair_valid ? branch_fresh : branch_table;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_table   <= '0;
      branch_match   <= '0;
      branch_cross   <= '0;
      branch_delta   <= '0;
      operand_select <= '0;
    end else begin
      operand_select <= 8'd1 << next_cycle;
      if (pair_valid) begin
        branch_table <= branch_fresh;
      end
      for (int b = 0; b < 4; b++) begin
        branch_match[b] <= branch_source[code_index(next_cycle, b[0])];
        branch_cross[b] <= branch_source[~code_index(next_cycle, b[0])];
        branch_delta[b] <= {1'b0, branch_source[~code_index(next_cycle, b[0])]} - {1'b0, branch_source[code_index(next_cycle, b[0])]};
      end
    end
  end

  // Expected code bits of the even branch into state 4c+b
  function automatic logic [1:0] code_index(input logic [2:0] group, input logic odd);
    code_index = {^group, group[1] ^ group[0] ^ odd};
  endfunction

  // Butterflies
  // The operand select is a one-hot copy of the cycle count in AND-OR form,
  // because the binary count fans out to all 512 operand bits and its buffer
  // tree alone took a third of the cycle.
  for (genvar b = 0; b < 4; b++) begin : g_butterfly
    logic [7:0] even_selected;
    logic [7:0] odd_selected;

    always_comb begin
      even_selected = '0;
      odd_selected  = '0;
      for (int c = 0; c < 8; c++) begin
        even_selected = even_selected | ({8{operand_select[c]}} & metric[8 * c + 2 * b]);
        odd_selected  = odd_selected | ({8{operand_select[c]}} & metric[8 * c + 2 * b + 1]);
      end
    end

    assign metric_even[b] = even_selected;
    assign metric_odd[b]  = odd_selected;

    viterbi_butterfly u_butterfly (
      .metric_even   (metric_even[b]),
      .metric_odd    (metric_odd[b]),
      .branch_match  (branch_match[b]),
      .branch_cross  (branch_cross[b]),
      .branch_delta  (branch_delta[b]),
      .metric_low    (new_low[b]),
      .metric_high   (new_high[b]),
      .decision_low  (decision_low[b]),
      .decision_high (decision_high[b])
    );
  end

  assign high_tap = {high_delay, new_high};

  // Low states in place
  for (genvar c = 0; c < 8; c++) begin : g_low_metric
    logic [3:0][7:0] value;

    always_ff @(posedge low_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (wipe) begin
        value <= '0;
      end else begin
        value <= new_low;
      end
    end

    assign metric[4 * c +: 4] = value;
  end

  // High states after their old metrics are read
  // The state 32+4c+b computed in cycle c may only be written in cycle
  // 4+c/2, when its old metric is read for the last time, so it waits in the
  // delay line for up to four cycles.
  for (genvar k = 0; k < 4; k++) begin : g_high_metric
    logic [7:0][7:0] value;

    always_ff @(posedge high_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (wipe) begin
        value <= '0;
      end else begin
        value <= {high_tap[3 - k], high_tap[4 - k]};
      end
    end

    assign metric[32 + 8 * k +: 8] = value;
  end

  // Delay line, decisions and state 0 step
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_delay     <= '0;
      decision_shift <= '0;
      last_metric0   <= '0;
      metric_step    <= '0;
    end else begin
      high_delay     <= {high_delay[2:0], new_high};
      decision_shift <= {decision_high, decision_low, decision_shift[63:8]};
      last_metric0   <= metric[0];
      metric_step    <= metric[0] - last_metric0;
    end
  end

  // Decision word in state order
  // At the minimum pair spacing the bank write at the end of the dec_valid
  // cycle meets the first shift of the next bit. The macro samples the word
  // before that edge, so the word needs no holding register.
  for (genvar c = 0; c < 8; c++) begin : g_word
    assign dec_word[4 * c +: 4]      = decision_shift[8 * c +: 4];
    assign dec_word[32 + 4 * c +: 4] = decision_shift[8 * c + 4 +: 4];
  end

endmodule
