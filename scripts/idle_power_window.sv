// Activity window around the testbench's workload run
`timescale 1ns / 1ps

module idle_power_window;

  muriqui_crx_tb bench ();

  string window = "none";
  string saif = "";
  real start_ns = 0.0;

  // search: reset release to carrier lock
  // sustained: first byte of the first frame to the end of the run
  initial begin
    void'($value$plusargs("window=%s", window));
    void'($value$plusargs("saif=%s", saif));
    if (window == "search") begin
      @(negedge bench.rst_n);
      @(posedge bench.rst_n);
      start_ns = $realtime;
      $dumpfile(saif);
      $dumpvars(0, bench.dut);
      @(posedge bench.stat_lock);
      $display("IDLE WINDOW %0.3f %0.3f", start_ns, $realtime);
      $finish;
    end else if (window == "sustained") begin
      @(posedge bench.bp_strobe iff (bench.bp_valid && bench.bp_ready && bench.bp_sof));
      start_ns = $realtime;
      $dumpfile(saif);
      $dumpvars(0, bench.dut);
    end
  end

  final begin
    if (window == "sustained") begin
      $display("IDLE WINDOW %0.3f %0.3f", start_ns, $realtime);
    end
  end

endmodule
