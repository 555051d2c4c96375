// Block traceback over four 64-word survivor banks.
// Decision words are written in turn into the four banks. When a bank fills,
// the traceback starts from state 0 at its last word, merges through its 64
// words and then decodes the 64 words of the bank before. The decoded bits
// come out newest first, so they go into a 64-bit LIFO that sends them on in
// their original order, one a cycle.

module viterbi_tb (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic            test_enable,
  input  logic            dec_valid,
  input  logic [63:0]     dec_word,
  output logic            bit_valid,
  output logic            bit_value,
  output logic [3:0]      surv_mem_enable,
  output logic [3:0]      surv_write_enable,
  output logic [3:0]      surv_read_enable,
  output logic [3:0][5:0] surv_address,
  output logic [63:0]     surv_write_data,
  input  logic [3:0][63:0] surv_read_data
);

  logic [1:0]  write_bank;
  logic [5:0]  write_address;
  logic        primed;
  logic        bank_full;

  logic        trace_active;
  logic        issue_phase;
  logic [6:0]  trace_step;
  logic [1:0]  newest_bank;
  logic        read_issue;
  logic [1:0]  read_bank;
  logic [5:0]  read_address;

  logic        fetch_valid;
  logic [1:0]  fetch_bank;
  logic        fetch_decode;
  logic        fetch_last;
  logic        select_valid;
  logic [1:0]  select_bank;
  logic        select_decode;
  logic        select_last;
  logic [5:0]  trace_state;
  logic [63:0] selected_word;
  logic        decision;

  logic        lifo_clk;
  logic        lifo_push;
  logic        lifo_pop;
  logic [63:0] lifo;
  logic [6:0]  pop_count;

  // Bank writes
  assign bank_full = dec_valid & (&write_address);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank    <= '0;
      write_address <= '0;
      primed        <= 1'b0;
    end else if (clear) begin
      write_bank    <= '0;
      write_address <= '0;
      primed        <= 1'b0;
    end else if (dec_valid) begin
      write_address <= write_address + 6'd1;
      if (bank_full) begin
        write_bank <= write_bank + 2'd1;
        primed     <= 1'b1;
      end
    end
  end

  // Read issue
  // A read goes out every second cycle, 128 in all: 64 to merge through the
  // newest bank and 64 to decode the bank before it.
  assign read_issue   = trace_active & ~issue_phase;
  assign read_bank    = trace_step[6] ? newest_bank - 2'd1 : newest_bank;
  assign read_address = ~trace_step[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_active <= 1'b0;
      issue_phase  <= 1'b0;
      trace_step   <= '0;
      newest_bank  <= '0;
    end else if (clear) begin
      trace_active <= 1'b0;
    end else if (bank_full & primed) begin
      trace_active <= 1'b1;
      issue_phase  <= 1'b0;
      trace_step   <= '0;
      newest_bank  <= write_bank;
    end else if (trace_active) begin
      issue_phase <= ~issue_phase;
      if (read_issue) begin
        trace_step <= trace_step + 7'd1;
        if (&trace_step) begin
          trace_active <= 1'b0;
        end
      end
    end
  end

  // Survivor bank ports
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign surv_write_enable[b] = dec_valid & (write_bank == b);
    assign surv_read_enable[b]  = read_issue & (read_bank == b);
    assign surv_mem_enable[b]   = surv_write_enable[b] | surv_read_enable[b];
    assign surv_address[b]      = (write_bank == b) ? write_address : read_address;
  end

  assign surv_write_data = dec_word;

  // Read pipeline
  // The word is in the wrapper's register two cycles after the issue, so the
  // bank and step flags follow it through two stages.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid  <= 1'b0;
      select_valid <= 1'b0;
    end else if (clear) begin
      fetch_valid  <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      fetch_valid  <= read_issue;
      select_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_bank    <= '0;
      fetch_decode  <= 1'b0;
      fetch_last    <= 1'b0;
      select_bank   <= '0;
      select_decode <= 1'b0;
      select_last   <= 1'b0;
    end else begin
      fetch_bank    <= read_bank;
      fetch_decode  <= trace_step[6];
      fetch_last    <= &trace_step;
      select_bank   <= fetch_bank;
      select_decode <= fetch_decode;
      select_last   <= fetch_last;
    end
  end

  // Decision select and state update
  assign selected_word = surv_read_data[select_bank];
  assign decision      = selected_word[trace_state];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_state <= '0;
    end else if (bank_full & primed) begin
      trace_state <= '0;
    end else if (select_valid) begin
      trace_state <= {trace_state[4:0], decision};
    end
  end

  // Output LIFO
  // Only the pop count is cleared. The 64 pushes of a block overwrite every
  // entry before the first pop.
  assign lifo_push = select_valid & select_decode;
  assign lifo_pop  = |pop_count;

  clock_gate u_lifo_gate (
    .clk         (clk),
    .enable      (lifo_push | lifo_pop),
    .test_enable (test_enable),
    .gclk        (lifo_clk)
  );

  always_ff @(posedge lifo_clk or negedge rst_n) begin
    if (!rst_n) begin
      lifo <= '0;
    end else if (lifo_push) begin
      lifo <= {lifo[62:0], trace_state[5]};
    end else begin
      lifo <= {1'b0, lifo[63:1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_count <= '0;
      bit_valid <= 1'b0;
      bit_value <= 1'b0;
    end else if (clear) begin
      pop_count <= '0;
      bit_valid <= 1'b0;
    end else begin
      bit_valid <= lifo_pop;
      bit_value <= lifo[0];
      if (select_valid & select_last) begin
        pop_count <= 7'd64;
      end else if (lifo_pop) begin
        pop_count <= pop_count - 7'd1;
      end
    end
  end

endmodule
