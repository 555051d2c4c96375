// Byte-port phase counter and forwarded strobe

module clk_div4 (
  input  logic       clk,
  input  logic       rst_n,
  output logic [1:0] phase,
  output logic       bp_strobe
);

  // Phase resets to 3 so that the first edge after release enters phase 0
  // and raises the strobe.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= 2'd3;
      bp_strobe <= 1'b0;
    end else begin
      phase     <= phase + 2'd1;
      bp_strobe <= (phase == 2'd3) || (phase == 2'd0);
    end
  end

endmodule
