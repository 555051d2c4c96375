// Matched filter and decimation by four
//
// Mixed samples wait in a staging register until four are there and the
// multipliers are free, then all four shift into the 64-tap delay line at
// once, so the line stays still while the multipliers work through it.
// MF_MULTS multipliers a rail take the taps in ceil(64 / MF_MULTS) cycles, or
// multiplier 0 alone takes the 14 central taps in 14 cycles in search mode
// while the other multipliers stay gated.

module mf_decim #(
  parameter int MF_MULTS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        test_enable,
  input  logic        mixed_valid,
  input  logic [11:0] mixed_i,
  input  logic [11:0] mixed_q,
  input  logic        mixed_search,
  output logic        filter_valid,
  output logic signed [26:0] filter_i,
  output logic signed [26:0] filter_q,
  output logic [1:0]  filter_group
);

  localparam int TAPS          = 64;
  localparam int FULL_CYCLES   = (TAPS + MF_MULTS - 1) / MF_MULTS;
  localparam int SEARCH_FIRST  = 25;
  localparam int SEARCH_CYCLES = 14;
  localparam int PAIRS         = (MF_MULTS + 1) / 2;
  localparam int COUNT_MAX     = (FULL_CYCLES > SEARCH_CYCLES) ? FULL_CYCLES : SEARCH_CYCLES;
  localparam int WAIT_CYCLES   = SEARCH_CYCLES - FULL_CYCLES;
  localparam logic [COUNT_MAX - 1:0] STEP_FIRST = 1;
  localparam int STAGES        = 5;

  logic clk_stage;
  logic clk_line;
  logic clk_first;
  logic clk_group;
  logic clk_sum;

  logic signed [11:0] stage_i [STAGES];
  logic signed [11:0] stage_q [STAGES];
  logic               stage_search [STAGES];
  logic [2:0]         staged;
  logic [2:0]         total;
  logic [1:0]         group_count;
  logic               mac_free;
  logic               shift;

  logic signed [11:0] queue_i [STAGES + 1];
  logic signed [11:0] queue_q [STAGES + 1];
  logic               queue_search [STAGES + 1];
  logic signed [11:0] group_i [4];
  logic signed [11:0] group_q [4];
  logic               group_search;
  logic signed [11:0] line_i [TAPS];
  logic signed [11:0] line_q [TAPS];

  logic       run_active;
  logic [COUNT_MAX - 1:0] run_step;
  logic       run_search;
  logic [1:0] run_group;
  logic       run_first;
  logic       run_last;

  logic       operand_valid;
  logic       operand_search;
  logic       operand_first;
  logic       operand_last;
  logic       product_valid;
  logic       product_search;
  logic       product_first;
  logic       product_last;
  logic       pair_valid;
  logic       pair_search;
  logic       pair_first;
  logic       pair_last;
  logic [WAIT_CYCLES:1] result_wait;
  logic [1:0] operand_group;
  logic [1:0] product_group;
  logic [1:0] pair_group;

  logic signed [11:0] coefficient [MF_MULTS];
  logic signed [11:0] data_i [MF_MULTS];
  logic signed [11:0] data_q [MF_MULTS];

  logic signed [24:0] product_i [MF_MULTS];
  logic signed [24:0] product_q [MF_MULTS];
  logic signed [24:0] pair_i [PAIRS];
  logic signed [24:0] pair_q [PAIRS];
  logic signed [26:0] acc_i;
  logic signed [26:0] acc_q;
  logic signed [26:0] total_i;
  logic signed [26:0] total_q;

  // clock gates
  clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (mixed_valid | clear),
    .test_enable (test_enable),
    .gclk        (clk_stage)
  );

  clock_gate u_gate_line (
    .clk         (clk),
    .enable      (shift | clear),
    .test_enable (test_enable),
    .gclk        (clk_line)
  );

  clock_gate u_gate_first (
    .clk         (clk),
    .enable      (run_active | operand_valid | clear),
    .test_enable (test_enable),
    .gclk        (clk_first)
  );

  // multipliers 1 and up stay stopped in search mode
  clock_gate u_gate_group (
    .clk         (clk),
    .enable      ((run_active & ~run_search) | (operand_valid & ~operand_search) | clear),
    .test_enable (test_enable),
    .gclk        (clk_group)
  );

  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (product_valid | pair_valid | clear),
    .test_enable (test_enable),
    .gclk        (clk_sum)
  );

  // Staging. In the regular sample pattern the fourth sample goes straight
  // into the line. A group that arrives while the search-mode filter is
  // still busy waits here for a cycle or two, so an early sample never
  // overwrites taps that are still to be read.
  always_comb begin
    for (int k = 0; k <= STAGES; k++) begin
      if (mixed_valid && k == 0) begin
        queue_i[k]      = mixed_i;
        queue_q[k]      = mixed_q;
        queue_search[k] = mixed_search;
      end else if (mixed_valid) begin
        queue_i[k]      = stage_i[k - 1];
        queue_q[k]      = stage_q[k - 1];
        queue_search[k] = stage_search[k - 1];
      end else if (k < STAGES) begin
        queue_i[k]      = stage_i[k];
        queue_q[k]      = stage_q[k];
        queue_search[k] = stage_search[k];
      end else begin
        queue_i[k]      = '0;
        queue_q[k]      = '0;
        queue_search[k] = 1'b0;
      end
    end
  end

  assign total    = staged + {2'b00, mixed_valid};
  assign mac_free = ~run_active | run_last;
  assign shift    = (total >= 3'd4) & mac_free;

  // oldest four of the queue, newest of them first
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      group_i[j] = queue_i[j];
      group_q[j] = queue_q[j];
      if (total == 3'd5) begin
        group_i[j] = queue_i[j + 1];
        group_q[j] = queue_q[j + 1];
      end else if (total == 3'd6) begin
        group_i[j] = queue_i[j + 2];
        group_q[j] = queue_q[j + 2];
      end
    end
    group_search = queue_search[0];
    if (total == 3'd5) begin
      group_search = queue_search[1];
    end else if (total == 3'd6) begin
      group_search = queue_search[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged      <= '0;
      group_count <= '0;
    end else if (clear) begin
      staged      <= '0;
      group_count <= '0;
    end else if (shift) begin
      staged      <= total - 3'd4;
      group_count <= group_count + 2'd1;
    end else begin
      staged      <= total;
    end
  end

  always_ff @(posedge clk_stage or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < STAGES; k++) begin
        stage_i[k]      <= '0;
        stage_q[k]      <= '0;
        stage_search[k] <= 1'b0;
      end
    end else if (clear) begin
      for (int k = 0; k < STAGES; k++) begin
        stage_i[k]      <= '0;
        stage_q[k]      <= '0;
        stage_search[k] <= 1'b0;
      end
    end else begin
      for (int k = 0; k < STAGES; k++) begin
        stage_i[k]      <= queue_i[k];
        stage_q[k]      <= queue_q[k];
        stage_search[k] <= queue_search[k];
      end
    end
  end

  // delay line, four samples a shift
  always_ff @(posedge clk_line or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS; k++) begin
        line_i[k] <= '0;
        line_q[k] <= '0;
      end
    end else if (clear) begin
      for (int k = 0; k < TAPS; k++) begin
        line_i[k] <= '0;
        line_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        line_i[k] <= group_i[k];
        line_q[k] <= group_q[k];
      end
      for (int k = 4; k < TAPS; k++) begin
        line_i[k] <= line_i[k - 4];
        line_q[k] <= line_q[k - 4];
      end
    end
  end

  // tap sequencer, one-hot so that every tap select is a single flop
  assign run_first = run_step[0];
  assign run_last  = run_search ? run_step[SEARCH_CYCLES - 1] : run_step[FULL_CYCLES - 1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_active     <= 1'b0;
      run_step       <= '0;
      run_search     <= 1'b0;
      run_group      <= '0;
      operand_valid  <= 1'b0;
      operand_search <= 1'b0;
      operand_first  <= 1'b0;
      operand_last   <= 1'b0;
      operand_group  <= '0;
      product_valid  <= 1'b0;
      product_search <= 1'b0;
      product_first  <= 1'b0;
      product_last   <= 1'b0;
      product_group  <= '0;
      pair_valid     <= 1'b0;
      pair_search    <= 1'b0;
      pair_first     <= 1'b0;
      pair_last      <= 1'b0;
      pair_group     <= '0;
    end else if (clear) begin
      run_active     <= 1'b0;
      run_step       <= '0;
      run_search     <= 1'b0;
      run_group      <= '0;
      operand_valid  <= 1'b0;
      operand_search <= 1'b0;
      operand_first  <= 1'b0;
      operand_last   <= 1'b0;
      operand_group  <= '0;
      product_valid  <= 1'b0;
      product_search <= 1'b0;
      product_first  <= 1'b0;
      product_last   <= 1'b0;
      product_group  <= '0;
      pair_valid     <= 1'b0;
      pair_search    <= 1'b0;
      pair_first     <= 1'b0;
      pair_last      <= 1'b0;
      pair_group     <= '0;
    end else begin
      if (shift) begin
        run_active <= 1'b1;
        run_step   <= STEP_FIRST;
        run_search <= group_search;
        run_group  <= group_count;
      end else if (run_active) begin
        run_active <= ~run_last;
        run_step   <= run_last ? '0 : run_step << 1;
      end

      operand_valid  <= run_active;
      operand_search <= run_search;
      operand_first  <= run_first;
      operand_last   <= run_last;
      operand_group  <= run_group;
      product_valid  <= operand_valid;
      product_search <= operand_search;
      product_first  <= operand_first;
      product_last   <= operand_last;
      product_group  <= operand_group;
      pair_valid     <= product_valid;
      pair_search    <= product_search;
      pair_first     <= product_first;
      pair_last      <= product_last;
      pair_group     <= product_group;
    end
  end

  // tap selection and coefficient tables
  for (genvar m = 0; m < MF_MULTS; m++) begin : g_select
    logic signed [11:0] full_i [COUNT_MAX];
    logic signed [11:0] full_q [COUNT_MAX];
    logic signed [11:0] central_i [SEARCH_CYCLES];
    logic signed [11:0] central_q [SEARCH_CYCLES];

    for (genvar c = 0; c < COUNT_MAX; c++) begin : g_full
      if (c * MF_MULTS + m < TAPS) begin : g_tap
        assign full_i[c] = line_i[c * MF_MULTS + m];
        assign full_q[c] = line_q[c * MF_MULTS + m];
      end else begin : g_none
        assign full_i[c] = '0;
        assign full_q[c] = '0;
      end
    end

    // only multiplier 0 runs in search mode
    for (genvar c = 0; c < SEARCH_CYCLES; c++) begin : g_central
      if (m == 0) begin : g_tap
        assign central_i[c] = line_i[SEARCH_FIRST + c];
        assign central_q[c] = line_q[SEARCH_FIRST + c];
      end else begin : g_none
        assign central_i[c] = '0;
        assign central_q[c] = '0;
      end
    end

    always_comb begin
      data_i[m] = '0;
      data_q[m] = '0;
      for (int c = 0; c < COUNT_MAX; c++) begin
        if (run_step[c] && run_search) begin
          data_i[m] = data_i[m] | central_i[c];
          data_q[m] = data_q[m] | central_q[c];
        end else if (run_step[c]) begin
          data_i[m] = data_i[m] | full_i[c];
          data_q[m] = data_q[m] | full_q[c];
        end
      end
    end

    demod_coef_rom #(
      .MULTS (MF_MULTS),
      .INDEX (m)
    ) u_coef_rom (
      .step        (run_step),
      .search      (run_search),
      .coefficient (coefficient[m])
    );
  end

  // Multipliers, number 0 on its own clock gate. Each product is kept as
  // two 12 x 6 halves of the coefficient, which the pair sums add up.
  for (genvar m = 0; m < MF_MULTS; m++) begin : g_multiplier
    logic               clk_multiplier;
    logic signed [11:0] operand_coef;
    logic signed [11:0] operand_i;
    logic signed [11:0] operand_q;
    logic signed [17:0] high_i;
    logic signed [17:0] low_i;
    logic signed [17:0] high_q;
    logic signed [17:0] low_q;

    if (m == 0) begin : g_first
      assign clk_multiplier = clk_first;
    end else begin : g_group
      assign clk_multiplier = clk_group;
    end

    always_ff @(posedge clk_multiplier or negedge rst_n) begin
      if (!rst_n) begin
        operand_coef <= '0;
        operand_i    <= '0;
        operand_q    <= '0;
        high_i       <= '0;
        low_i        <= '0;
        high_q       <= '0;
        low_q        <= '0;
      end else if (clear) begin
        operand_coef <= '0;
        operand_i    <= '0;
        operand_q    <= '0;
        high_i       <= '0;
        low_i        <= '0;
        high_q       <= '0;
        low_q        <= '0;
      end else begin
        operand_coef <= coefficient[m];
        operand_i    <= data_i[m];
        operand_q    <= data_q[m];
        high_i       <= operand_i * $signed(operand_coef[11:6]);
        low_i        <= operand_i * $signed({1'b0, operand_coef[5:0]});
        high_q       <= operand_q * $signed(operand_coef[11:6]);
        low_q        <= operand_q * $signed({1'b0, operand_coef[5:0]});
      end
    end

    assign product_i[m] = (25'(high_i) <<< 6) + 25'(low_i);
    assign product_q[m] = (25'(high_q) <<< 6) + 25'(low_q);
  end

  // pair sums, with the stopped multipliers left out in search mode
  for (genvar j = 0; j < PAIRS; j++) begin : g_pair
    logic signed [24:0] sum_i;
    logic signed [24:0] sum_q;

    if (j == 0) begin : g_first
      assign sum_i = product_i[0] + (product_search ? 25'sd0 : product_i[1]);
      assign sum_q = product_q[0] + (product_search ? 25'sd0 : product_q[1]);
    end else if (2 * j + 1 < MF_MULTS) begin : g_both
      assign sum_i = product_search ? 25'sd0 : product_i[2 * j] + product_i[2 * j + 1];
      assign sum_q = product_search ? 25'sd0 : product_q[2 * j] + product_q[2 * j + 1];
    end else begin : g_single
      assign sum_i = product_search ? 25'sd0 : product_i[2 * j];
      assign sum_q = product_search ? 25'sd0 : product_q[2 * j];
    end

    always_ff @(posedge clk_sum or negedge rst_n) begin
      if (!rst_n) begin
        pair_i[j] <= '0;
        pair_q[j] <= '0;
      end else if (clear) begin
        pair_i[j] <= '0;
        pair_q[j] <= '0;
      end else if (product_valid) begin
        pair_i[j] <= sum_i;
        pair_q[j] <= sum_q;
      end
    end
  end

  // accumulate
  always_comb begin
    total_i = pair_first ? 27'sd0 : acc_i;
    total_q = pair_first ? 27'sd0 : acc_q;
    for (int j = 0; j < PAIRS; j++) begin
      total_i = total_i + 27'(pair_i[j]);
      total_q = total_q + 27'(pair_q[j]);
    end
  end

  always_ff @(posedge clk_sum or negedge rst_n) begin
    if (!rst_n) begin
      acc_i        <= '0;
      acc_q        <= '0;
      filter_i     <= '0;
      filter_q     <= '0;
      filter_group <= '0;
    end else if (clear) begin
      acc_i        <= '0;
      acc_q        <= '0;
      filter_i     <= '0;
      filter_q     <= '0;
      filter_group <= '0;
    end else if (pair_valid) begin
      acc_i <= total_i;
      acc_q <= total_q;
      if (pair_last) begin
        filter_i     <= total_i;
        filter_q     <= total_q;
        filter_group <= pair_group;
      end
    end
  end

  // A full-filter result waits until a search result would have been ready.
  // The loops downstream then see the same event timing in both modes, also
  // across the switch from search to the full filter.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_wait  <= '0;
      filter_valid <= 1'b0;
    end else if (clear) begin
      result_wait  <= '0;
      filter_valid <= 1'b0;
    end else begin
      result_wait  <= WAIT_CYCLES'({result_wait, pair_valid & pair_last & ~pair_search});
      filter_valid <= (pair_valid & pair_last & pair_search) | result_wait[WAIT_CYCLES];
    end
  end

endmodule
