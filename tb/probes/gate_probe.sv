// Clock gate probes for the top-level bench, compiled only by scripts/gate_probes.sh
// (make gate-probes). They reach inside the design, which sign-off's bench may not do, so
// design.json does not list this file.
//
// Probe on every clock gate cell of the chip. The RTL keeps each cell as an instance of its own,
// so the bind reaches every one. A clock
// gate passes whole pulses of its clock and adds no edge of its own, so its output rises only with a
// rising edge of clk or, for the FIFO write side, of adc_clk. The probe on the demodulator's gate
// also counts the edges of the demodulator clock, which the specification stops in a search pause.
module muriqui_crx_gate_probe (
  input wire GCLK
);

  string path;
  bit demodulator = 1'b0;

  function automatic bit contains(string text, string part);
    for (int index = 0; index + part.len() <= text.len(); index++) begin
      if (text.substr(index, index + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    path = $sformatf("%m");
    demodulator = contains(path, "u_demod.u_gate_unit");
    muriqui_crx_tb.gate_probes++;
    if (demodulator) begin
      muriqui_crx_tb.demod_gates_seen++;
    end
  end

  always @(posedge GCLK) begin
    if (muriqui_crx_tb.checks_armed && $realtime != muriqui_crx_tb.clk_rise_ns && $realtime != muriqui_crx_tb.adc_rise_ns) begin
      muriqui_crx_tb.gate_fault(path);
    end
    if (demodulator) begin
      muriqui_crx_tb.demod_clock_edges++;
    end
  end

endmodule

bind sg13g2_slgcp_1 muriqui_crx_gate_probe u_gate_probe (.GCLK(GCLK));
