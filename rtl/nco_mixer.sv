// Carrier NCO and complex mixer
//
// Every accepted sample takes the phase of a 32-bit accumulator and is
// rotated by minus that phase on two 12 x 12 multipliers, which take the
// cosine products in one cycle and the sine products in the next. Samples are
// counted in groups of four, as the filter takes them, and a pending
// frequency word is loaded at the end of the group named by its due tag.

module nco_mixer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        test_enable,
  input  logic        sample_valid,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  input  logic        sample_search,
  input  logic [31:0] freq_pending,
  input  logic [1:0]  freq_due,
  input  logic        freq_load,
  output logic        mixed_valid,
  output logic [11:0] mixed_i,
  output logic [11:0] mixed_q,
  output logic        mixed_search,
  output logic [15:0] freq_word
);

  logic clk_input;
  logic clk_operand;
  logic clk_product;
  logic clk_output;

  logic stage1;
  logic stage2;
  logic stage3;
  logic stage4;

  logic [31:0] phase;
  logic [31:0] freq_active;
  logic [9:0]  address;
  logic [1:0]  sample_count;
  logic [1:0]  group_count;
  logic signed [11:0] input_i;
  logic signed [11:0] input_q;
  logic        input_search;

  logic [9:0]  rom_address;
  logic [7:0]  rom_index;
  logic [10:0] rom_magnitude;
  logic signed [11:0] sinusoid_value;

  logic signed [11:0] sinusoid;
  logic signed [11:0] operand_a;
  logic signed [11:0] operand_b;
  logic        side_search;

  logic signed [17:0] high_a;
  logic signed [17:0] low_a;
  logic signed [17:0] high_b;
  logic signed [17:0] low_b;
  logic signed [23:0] keep_a;
  logic signed [23:0] keep_b;
  logic        late_search;

  logic signed [24:0] product_a;
  logic signed [24:0] product_b;
  logic signed [24:0] sum_i;
  logic signed [24:0] sum_q;
  logic signed [13:0] round_i;
  logic signed [13:0] round_q;

  // clock gates
  clock_gate u_gate_input (
    .clk         (clk),
    .enable      (sample_valid | freq_load | clear),
    .test_enable (test_enable),
    .gclk        (clk_input)
  );

  clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (stage1 | stage2 | clear),
    .test_enable (test_enable),
    .gclk        (clk_operand)
  );

  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (stage2 | stage3 | clear),
    .test_enable (test_enable),
    .gclk        (clk_product)
  );

  clock_gate u_gate_output (
    .clk         (clk),
    .enable      (stage4 | clear),
    .test_enable (test_enable),
    .gclk        (clk_output)
  );

  // stage flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1      <= 1'b0;
      stage2      <= 1'b0;
      stage3      <= 1'b0;
      stage4      <= 1'b0;
      mixed_valid <= 1'b0;
    end else if (clear) begin
      stage1      <= 1'b0;
      stage2      <= 1'b0;
      stage3      <= 1'b0;
      stage4      <= 1'b0;
      mixed_valid <= 1'b0;
    end else begin
      stage1      <= sample_valid;
      stage2      <= stage1;
      stage3      <= stage2;
      stage4      <= stage3;
      mixed_valid <= stage4;
    end
  end

  // phase accumulator and sample capture
  always_ff @(posedge clk_input or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= '0;
      freq_active  <= '0;
      address      <= '0;
      sample_count <= '0;
      group_count  <= '0;
      input_i      <= '0;
      input_q      <= '0;
      input_search <= 1'b0;
    end else if (clear) begin
      phase        <= '0;
      freq_active  <= '0;
      address      <= '0;
      sample_count <= '0;
      group_count  <= '0;
      input_i      <= '0;
      input_q      <= '0;
      input_search <= 1'b0;
    end else begin
      if (sample_valid) begin
        phase        <= phase + freq_active;
        address      <= phase[31:22];
        sample_count <= sample_count + 2'd1;
        input_i      <= sample_i;
        input_q      <= sample_q;
        input_search <= sample_search;
        if (sample_count == 2'd3) begin
          group_count <= group_count + 2'd1;
        end
      end

      // the last sample of a group still advances with the old word
      if (freq_load) begin
        freq_active <= freq_pending;
      end else if (sample_valid && sample_count == 2'd3 && group_count == freq_due) begin
        freq_active <= freq_pending;
      end
    end
  end

  // sine table, cosine in stage 1 and sine in stage 2
  assign rom_address = {address[9:8] + {1'b0, stage1}, address[7:0]};
  assign rom_index   = rom_address[8] ? ~rom_address[7:0] : rom_address[7:0];

  demod_sine_rom u_sine_rom (
    .index     (rom_index),
    .magnitude (rom_magnitude)
  );

  assign sinusoid_value = rom_address[9] ? -$signed({1'b0, rom_magnitude}) : $signed({1'b0, rom_magnitude});

  // multiplier operands
  always_ff @(posedge clk_operand or negedge rst_n) begin
    if (!rst_n) begin
      sinusoid    <= '0;
      operand_a   <= '0;
      operand_b   <= '0;
      side_search <= 1'b0;
    end else if (clear) begin
      sinusoid    <= '0;
      operand_a   <= '0;
      operand_b   <= '0;
      side_search <= 1'b0;
    end else if (stage1) begin
      sinusoid    <= sinusoid_value;
      operand_a   <= input_i;
      operand_b   <= input_q;
      side_search <= input_search;
    end else begin
      sinusoid  <= sinusoid_value;
      operand_a <= input_q;
      operand_b <= input_i;
    end
  end

  // Each 12 x 12 product is taken as two 12 x 6 halves of the sinusoid,
  // registered apart and added in the next stage, to keep the stage short.
  always_ff @(posedge clk_product or negedge rst_n) begin
    if (!rst_n) begin
      high_a      <= '0;
      low_a       <= '0;
      high_b      <= '0;
      low_b       <= '0;
      keep_a      <= '0;
      keep_b      <= '0;
      late_search <= 1'b0;
    end else if (clear) begin
      high_a      <= '0;
      low_a       <= '0;
      high_b      <= '0;
      low_b       <= '0;
      keep_a      <= '0;
      keep_b      <= '0;
      late_search <= 1'b0;
    end else begin
      high_a <= operand_a * $signed(sinusoid[11:6]);
      low_a  <= operand_a * $signed({1'b0, sinusoid[5:0]});
      high_b <= operand_b * $signed(sinusoid[11:6]);
      low_b  <= operand_b * $signed({1'b0, sinusoid[5:0]});
      if (stage3) begin
        keep_a      <= 24'(product_a);
        keep_b      <= 24'(product_b);
        late_search <= side_search;
      end
    end
  end

  // sum, round and saturate
  assign product_a = (25'(high_a) <<< 6) + 25'(low_a);
  assign product_b = (25'(high_b) <<< 6) + 25'(low_b);
  assign sum_i     = 25'(keep_a) + product_a + 25'sd1024;
  assign sum_q     = 25'(keep_b) - product_b + 25'sd1024;
  assign round_i   = sum_i[24:11];
  assign round_q   = sum_q[24:11];

  always_ff @(posedge clk_output or negedge rst_n) begin
    if (!rst_n) begin
      mixed_i      <= '0;
      mixed_q      <= '0;
      mixed_search <= 1'b0;
    end else if (clear) begin
      mixed_i      <= '0;
      mixed_q      <= '0;
      mixed_search <= 1'b0;
    end else begin
      mixed_i      <= (round_i > 14'sd2047) ? 12'h7FF : (round_i < -14'sd2048) ? 12'h800 : round_i[11:0];
      mixed_q      <= (round_q > 14'sd2047) ? 12'h7FF : (round_q < -14'sd2048) ? 12'h800 : round_q[11:0];
      mixed_search <= late_search;
    end
  end

  assign freq_word = freq_active[31:16];

endmodule
