// Decoder group: node synchronization, ACS and traceback

module decoder (
  input  logic             clk_acs,
  input  logic             clk_tb,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             test_enable,
  input  logic             soft_valid,
  input  logic [2:0]       soft_i,
  input  logic [2:0]       soft_q,
  input  logic             node_hold,
  input  logic [15:0]      node_limit,
  output logic             bit_valid,
  output logic             bit_value,
  output logic [1:0]       node_setting,
  output logic [15:0]      node_growth,
  output logic [3:0]       surv_mem_enable,
  output logic [3:0]       surv_write_enable,
  output logic [3:0]       surv_read_enable,
  output logic [3:0][5:0]  surv_address,
  output logic [63:0]      surv_write_data,
  input  logic [3:0][63:0] surv_read_data
);

  logic        pair_valid;
  logic [2:0]  soft_a;
  logic [2:0]  soft_b;
  logic        metric_clear;
  logic        step_valid;
  logic [7:0]  metric_step;
  logic        dec_valid;
  logic [63:0] dec_word;

  node_sync u_node_sync (
    .clk          (clk_acs),
    .rst_n        (rst_n),
    .clear        (clear),
    .soft_valid   (soft_valid),
    .soft_i       (soft_i),
    .soft_q       (soft_q),
    .node_hold    (node_hold),
    .node_limit   (node_limit),
    .step_valid   (step_valid),
    .metric_step  (metric_step),
    .pair_valid   (pair_valid),
    .soft_a       (soft_a),
    .soft_b       (soft_b),
    .metric_clear (metric_clear),
    .node_setting (node_setting),
    .node_growth  (node_growth)
  );

  viterbi_acs u_viterbi_acs (
    .clk          (clk_acs),
    .rst_n        (rst_n),
    .clear        (clear),
    .test_enable  (test_enable),
    .pair_valid   (pair_valid),
    .soft_a       (soft_a),
    .soft_b       (soft_b),
    .metric_clear (metric_clear),
    .step_valid   (step_valid),
    .metric_step  (metric_step),
    .dec_valid    (dec_valid),
    .dec_word     (dec_word)
  );

  viterbi_tb u_viterbi_tb (
    .clk               (clk_tb),
    .rst_n             (rst_n),
    .clear             (clear),
    .test_enable       (test_enable),
    .dec_valid         (dec_valid),
    .dec_word          (dec_word),
    .bit_valid         (bit_valid),
    .bit_value         (bit_value),
    .surv_mem_enable   (surv_mem_enable),
    .surv_write_enable (surv_write_enable),
    .surv_read_enable  (surv_read_enable),
    .surv_address      (surv_address),
    .surv_write_data   (surv_write_data),
    .surv_read_data    (surv_read_data)
  );

endmodule
