// The sample FIFO carries I/Q pairs from adc_clk into clk in eight entries,
// written from an input register on every adc_clk edge. Both pointers cross
// in Gray code through one sync_2ff a bit, and the read side pops as soon as
// the synchronized write pointer shows data. A write into a full FIFO is
// dropped and toggles a flag that the read side turns into an overflow pulse.
// Each entry has its own clock gate, opened only when it is written, and the
// read pointer and output sample are clocked only on a pop.

module fe_fifo (
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        test_enable,
  output logic        smp_valid,
  output logic [11:0] smp_i,
  output logic [11:0] smp_q,
  output logic        overflow
);

  logic [7:0][23:0] entry;

  // write side
  logic [23:0] sample;
  logic        sample_loaded;
  logic [3:0]  write_binary;
  logic [3:0]  write_gray;
  logic [3:0]  write_binary_next;
  logic [3:0]  read_gray_synced;
  logic        full;
  logic        overflow_toggle;
  logic [7:0]  entry_write;
  logic [7:0]  clk_entry;

  // read side
  logic [3:0]  read_binary;
  logic [3:0]  read_gray;
  logic [3:0]  read_binary_next;
  logic [3:0]  write_gray_synced;
  logic        overflow_synced;
  logic        overflow_seen;
  logic        pop;
  logic        popped;
  logic        clk_pop;

  // input register
  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      sample        <= '0;
      sample_loaded <= 1'b0;
    end else begin
      sample        <= {adc_i, adc_q};
      sample_loaded <= 1'b1;
    end
  end

  // write pointer
  assign write_binary_next = write_binary + 4'd1;
  assign full = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      write_binary    <= '0;
      write_gray      <= '0;
      overflow_toggle <= 1'b0;
    end else if (sample_loaded) begin
      if (full) begin
        overflow_toggle <= ~overflow_toggle;
      end else begin
        write_binary <= write_binary_next;
        write_gray   <= write_binary_next ^ (write_binary_next >> 1);
      end
    end
  end

  // entries
  for (genvar index = 0; index < 8; index++) begin : g_entry
    assign entry_write[index] = sample_loaded && !full && (write_binary[2:0] == 3'(index));

    clock_gate u_gate_entry (
      .clk         (adc_clk),
      .enable      (entry_write[index]),
      .test_enable (test_enable),
      .gclk        (clk_entry[index])
    );

    always_ff @(posedge clk_entry[index]) begin
      if (entry_write[index]) begin
        entry[index] <= sample;
      end
    end
  end

  // pointer crossings
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_pointer_sync
    sync_2ff u_write_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_synced[bit_index])
    );

    sync_2ff u_read_sync (
      .clk   (adc_clk),
      .rst_n (adc_rst_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_synced[bit_index])
    );
  end

  sync_2ff u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow_toggle),
    .q     (overflow_synced)
  );

  // Pop at most every other cycle, so two samples never reach the mixer in
  // back-to-back cycles after a stall of the read side.
  assign pop = (read_gray != write_gray_synced) && !popped;
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      popped        <= 1'b0;
      smp_valid     <= 1'b0;
      overflow_seen <= 1'b0;
      overflow      <= 1'b0;
    end else begin
      popped        <= pop;
      smp_valid     <= pop && !clear;
      overflow_seen <= overflow_synced;
      overflow      <= overflow_synced ^ overflow_seen;
    end
  end

  // The read pointer and the output sample are clocked only on a pop. The
  // clear, set during the chip reset, also opens their gate, so that a
  // simulation whose core reset never falls still loads the reset values.
  clock_gate u_gate_pop (
    .clk         (clk),
    .enable      (pop || clear),
    .test_enable (test_enable),
    .gclk        (clk_pop)
  );

  always_ff @(posedge clk_pop or negedge rst_n) begin
    if (!rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
      smp_i       <= '0;
      smp_q       <= '0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
      smp_i       <= entry[read_binary[2:0]][23:12];
      smp_q       <= entry[read_binary[2:0]][11:0];
    end
  end

endmodule
