// Demodulator group
//
// Samples pass through the NCO and mixer, the matched filter, the digital
// gain and the Farrow interpolator. The timing loop picks the interpolation
// instants, and on every on-time pair the carrier loop, the AGC and the soft
// quantizer act. All units run on one clock that stops a little after a
// burst ends, long enough to let the last samples leave the pipeline.

module demod #(
  parameter int MF_MULTS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        test_enable,
  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        search_mode,
  input  logic        burst_active,
  input  logic        sweep_next,
  input  logic [7:0]  sweep_step,
  input  logic [3:0]  sweep_bins,
  output logic        soft_valid,
  output logic [2:0]  soft_i,
  output logic [2:0]  soft_q,
  output logic        carrier_lock,
  output logic [4:0]  agc_code,
  output logic [15:0] agc_gain,
  output logic [15:0] freq_word,
  output logic [15:0] lock_level
);

  // longer than the path from a sample to the lock detector's last step
  localparam logic [5:0] DRAIN_CYCLES = 6'd63;

  logic clk_unit;
  logic [5:0] drain_count;
  logic sample_accept;

  logic        mixed_valid;
  logic [11:0] mixed_i;
  logic [11:0] mixed_q;
  logic        mixed_search;

  logic               filter_valid;
  logic signed [26:0] filter_i;
  logic signed [26:0] filter_q;
  logic [1:0]         filter_group;

  logic               gained_valid;
  logic signed [11:0] gained_i;
  logic signed [11:0] gained_q;
  logic [1:0]         gained_group;

  logic       do_first;
  logic       do_second;
  logic [9:0] mu_first;
  logic [9:0] mu_second;

  logic               interp_valid;
  logic signed [11:0] interp_i;
  logic signed [11:0] interp_q;
  logic [1:0]         interp_group;

  logic               symbol_valid;
  logic signed [11:0] symbol_i;
  logic signed [11:0] symbol_q;
  logic [1:0]         symbol_group;

  logic [31:0] freq_pending;
  logic [1:0]  freq_due;
  logic        freq_load;

  // unit clock, kept running while samples are in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (burst_active | sweep_next | clear) begin
      drain_count <= DRAIN_CYCLES;
    end else if (drain_count != 6'd0) begin
      drain_count <= drain_count - 6'd1;
    end
  end

  clock_gate u_gate_unit (
    .clk         (clk),
    .enable      (burst_active | (drain_count != 6'd0) | sweep_next | clear),
    .test_enable (test_enable),
    .gclk        (clk_unit)
  );

  assign sample_accept = smp_valid & burst_active;

  nco_mixer u_nco_mixer (
    .clk           (clk_unit),
    .rst_n         (rst_n),
    .clear         (clear),
    .test_enable   (test_enable),
    .sample_valid  (sample_accept),
    .sample_i      (smp_i),
    .sample_q      (smp_q),
    .sample_search (search_mode),
    .freq_pending  (freq_pending),
    .freq_due      (freq_due),
    .freq_load     (freq_load),
    .mixed_valid   (mixed_valid),
    .mixed_i       (mixed_i),
    .mixed_q       (mixed_q),
    .mixed_search  (mixed_search),
    .freq_word     (freq_word)
  );

  mf_decim #(
    .MF_MULTS (MF_MULTS)
  ) u_mf_decim (
    .clk          (clk_unit),
    .rst_n        (rst_n),
    .clear        (clear),
    .test_enable  (test_enable),
    .mixed_valid  (mixed_valid),
    .mixed_i      (mixed_i),
    .mixed_q      (mixed_q),
    .mixed_search (mixed_search),
    .filter_valid (filter_valid),
    .filter_i     (filter_i),
    .filter_q     (filter_q),
    .filter_group (filter_group)
  );

  agc u_agc (
    .clk          (clk_unit),
    .rst_n        (rst_n),
    .clear        (clear),
    .test_enable  (test_enable),
    .filter_valid (filter_valid),
    .filter_i     (filter_i),
    .filter_q     (filter_q),
    .filter_group (filter_group),
    .gained_valid (gained_valid),
    .gained_i     (gained_i),
    .gained_q     (gained_q),
    .gained_group (gained_group),
    .symbol_valid (symbol_valid),
    .symbol_i     (symbol_i),
    .symbol_q     (symbol_q),
    .soft_valid   (soft_valid),
    .soft_i       (soft_i),
    .soft_q       (soft_q),
    .agc_code     (agc_code),
    .agc_gain     (agc_gain)
  );

  farrow_interp u_farrow_interp (
    .clk          (clk_unit),
    .rst_n        (rst_n),
    .clear        (clear),
    .test_enable  (test_enable),
    .gained_valid (gained_valid),
    .gained_i     (gained_i),
    .gained_q     (gained_q),
    .gained_group (gained_group),
    .do_first     (do_first),
    .do_second    (do_second),
    .mu_first     (mu_first),
    .mu_second    (mu_second),
    .interp_valid (interp_valid),
    .interp_i     (interp_i),
    .interp_q     (interp_q),
    .interp_group (interp_group)
  );

  timing_loop u_timing_loop (
    .clk          (clk_unit),
    .rst_n        (rst_n),
    .clear        (clear),
    .test_enable  (test_enable),
    .gained_valid (gained_valid),
    .do_first     (do_first),
    .do_second    (do_second),
    .mu_first     (mu_first),
    .mu_second    (mu_second),
    .interp_valid (interp_valid),
    .interp_i     (interp_i),
    .interp_q     (interp_q),
    .interp_group (interp_group),
    .symbol_valid (symbol_valid),
    .symbol_i     (symbol_i),
    .symbol_q     (symbol_q),
    .symbol_group (symbol_group)
  );

  carrier_loop u_carrier_loop (
    .clk          (clk_unit),
    .rst_n        (rst_n),
    .clear        (clear),
    .test_enable  (test_enable),
    .symbol_valid (symbol_valid),
    .symbol_i     (symbol_i),
    .symbol_q     (symbol_q),
    .symbol_group (symbol_group),
    .sweep_next   (sweep_next),
    .sweep_step   (sweep_step),
    .sweep_bins   (sweep_bins),
    .freq_pending (freq_pending),
    .freq_due     (freq_due),
    .freq_load    (freq_load),
    .carrier_lock (carrier_lock),
    .lock_level   (lock_level)
  );

endmodule
