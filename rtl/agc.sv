// Digital gain, AGC loop and soft-decision quantizer
//
// The gain register holds a 4-bit exponent and a 12-bit mantissa fraction.
// The exponent picks 12 bits of the filter sum, and one multiplier scales I
// and then Q by 1 + mantissa. Once a symbol the on-time level |I| + |Q| moves
// the gain towards the target, and the symbol leaves as two 3-bit soft values.

module agc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        test_enable,
  input  logic        filter_valid,
  input  logic signed [26:0] filter_i,
  input  logic signed [26:0] filter_q,
  input  logic [1:0]  filter_group,
  output logic        gained_valid,
  output logic signed [11:0] gained_i,
  output logic signed [11:0] gained_q,
  output logic [1:0]  gained_group,
  input  logic        symbol_valid,
  input  logic signed [11:0] symbol_i,
  input  logic signed [11:0] symbol_q,
  output logic        soft_valid,
  output logic [2:0]  soft_i,
  output logic [2:0]  soft_q,
  output logic [4:0]  agc_code,
  output logic [15:0] agc_gain
);

  localparam int          SHIFT_BASE = 22;
  localparam logic [15:0] GAIN_RESET = 16'h8800;
  localparam int          TARGET     = 640;

  logic clk_scale;
  logic clk_level;

  logic stage1;
  logic stage2;
  logic stage3;
  logic level_valid;

  logic [15:0] gain;
  logic [15:2] gain_used;

  logic [4:0]         shift_amount;
  logic signed [26:0] shifted_i;
  logic signed [26:0] shifted_q;
  logic signed [11:0] scaled_q;
  logic signed [11:0] operand;
  logic signed [11:0] mantissa;
  logic signed [18:0] high;
  logic signed [18:0] low;
  logic signed [23:0] product;
  logic signed [13:0] rounded;
  logic signed [11:0] rounded_sat;
  logic signed [11:0] first_i;
  logic [1:0]         scale_group;

  logic [12:0]        level;
  logic signed [14:0] level_error;
  logic signed [17:0] gain_next;

  function automatic logic signed [11:0] saturate12(input logic signed [26:0] value);
    if (value > 27'sd2047) begin
      return 12'sd2047;
    end else if (value < -27'sd2048) begin
      return -12'sd2048;
    end else begin
      return value[11:0];
    end
  endfunction

  function automatic logic [2:0] quantize(input logic signed [11:0] value);
    logic signed [4:0] steps;
    logic signed [5:0] code;
    steps = value[11:7];
    code  = 6'sd3 - steps;
    if (code < 6'sd0) begin
      return 3'd0;
    end else if (code > 6'sd7) begin
      return 3'd7;
    end else begin
      return code[2:0];
    end
  endfunction

  function automatic logic [11:0] magnitude(input logic signed [11:0] value);
    return value[11] ? 12'(-value) : 12'(value);
  endfunction

  // clock gates
  clock_gate u_gate_scale (
    .clk         (clk),
    .enable      (filter_valid | stage1 | stage2 | stage3 | clear),
    .test_enable (test_enable),
    .gclk        (clk_scale)
  );

  clock_gate u_gate_level (
    .clk         (clk),
    .enable      (symbol_valid | level_valid | clear),
    .test_enable (test_enable),
    .gclk        (clk_level)
  );

  // stage flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1       <= 1'b0;
      stage2       <= 1'b0;
      stage3       <= 1'b0;
      gained_valid <= 1'b0;
      level_valid  <= 1'b0;
      soft_valid   <= 1'b0;
    end else if (clear) begin
      stage1       <= 1'b0;
      stage2       <= 1'b0;
      stage3       <= 1'b0;
      gained_valid <= 1'b0;
      level_valid  <= 1'b0;
      soft_valid   <= 1'b0;
    end else begin
      stage1       <= filter_valid;
      stage2       <= stage1;
      stage3       <= stage2;
      gained_valid <= stage3;
      level_valid  <= symbol_valid;
      soft_valid   <= symbol_valid;
    end
  end

  // exponent shift
  assign shift_amount = 5'(SHIFT_BASE) - {1'b0, gain_used[15:12]};
  assign shifted_i    = filter_i >>> shift_amount;
  assign shifted_q    = filter_q >>> shift_amount;
  assign mantissa     = {2'b01, gain_used[11:2]};

  // mantissa multiply, I then Q, in two halves of the mantissa
  assign product     = (24'(high) <<< 6) + 24'(low);
  assign rounded     = 14'((product + 24'sd512) >>> 10);
  assign rounded_sat = saturate12(27'(rounded));

  always_ff @(posedge clk_scale or negedge rst_n) begin
    if (!rst_n) begin
      scaled_q     <= '0;
      scale_group  <= '0;
      operand      <= '0;
      high         <= '0;
      low          <= '0;
      first_i      <= '0;
      gained_i     <= '0;
      gained_q     <= '0;
      gained_group <= '0;
      gain_used    <= GAIN_RESET[15:2];
    end else if (clear) begin
      scaled_q     <= '0;
      scale_group  <= '0;
      operand      <= '0;
      high         <= '0;
      low          <= '0;
      first_i      <= '0;
      gained_i     <= '0;
      gained_q     <= '0;
      gained_group <= '0;
      gain_used    <= GAIN_RESET[15:2];
    end else begin
      if (filter_valid) begin
        operand     <= saturate12(shifted_i);
        scaled_q    <= saturate12(shifted_q);
        scale_group <= filter_group;
      end

      if (stage1) begin
        operand <= scaled_q;
      end

      high <= operand * $signed({1'b0, mantissa[11:6]});
      low  <= operand * $signed({1'b0, mantissa[5:0]});

      if (stage2) begin
        first_i <= rounded_sat;
      end

      // the next gain is taken only after this event's last multiply
      if (stage3) begin
        gained_i     <= first_i;
        gained_q     <= rounded_sat;
        gained_group <= scale_group;
        gain_used    <= gain[15:2];
      end
    end
  end

  // AGC loop and soft decisions
  assign level_error = 15'(TARGET) - $signed({2'b00, level});
  assign gain_next   = $signed({2'b00, gain}) + 18'(level_error >>> 4);

  always_ff @(posedge clk_level or negedge rst_n) begin
    if (!rst_n) begin
      level  <= '0;
      gain   <= GAIN_RESET;
      soft_i <= '0;
      soft_q <= '0;
    end else if (clear) begin
      level  <= '0;
      gain   <= GAIN_RESET;
      soft_i <= '0;
      soft_q <= '0;
    end else begin
      if (symbol_valid) begin
        level  <= 13'(magnitude(symbol_i)) + 13'(magnitude(symbol_q));
        soft_i <= quantize(symbol_i);
        soft_q <= quantize(symbol_q);
      end

      if (level_valid) begin
        if (gain_next < 18'sd0) begin
          gain <= 16'h0000;
        end else if (gain_next > 18'sd65535) begin
          gain <= 16'hFFFF;
        end else begin
          gain <= gain_next[15:0];
        end
      end
    end
  end

  assign agc_code = gain[15:11];
  assign agc_gain = gain;

endmodule
