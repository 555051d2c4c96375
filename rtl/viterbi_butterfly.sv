// One radix-2 butterfly: two ACS units sharing a pair of predecessors

module viterbi_butterfly (
  input  logic [7:0] metric_even,
  input  logic [7:0] metric_odd,
  input  logic [3:0] branch_match,
  input  logic [3:0] branch_cross,
  input  logic [4:0] branch_delta,
  output logic [7:0] metric_low,
  output logic [7:0] metric_high,
  output logic       decision_low,
  output logic       decision_high
);

  logic [7:0] spread;
  logic [7:0] delta_extended;
  logic [7:0] difference_low;
  logic [7:0] difference_high;
  logic [7:0] even_match;
  logic [7:0] even_cross;
  logic [7:0] odd_match;
  logic [7:0] odd_cross;

  // Compare
  // We compare the odd and even metrics first and add the precomputed branch
  // difference (cross minus match) afterwards, so the compare runs beside the
  // adders instead of after them. The sign of the modulo-256 difference picks
  // the odd predecessor, and a tie keeps the even one.
  assign spread          = metric_odd - metric_even;
  assign delta_extended  = {{3{branch_delta[4]}}, branch_delta};
  assign difference_low  = spread + delta_extended;
  assign difference_high = spread - delta_extended;
  assign decision_low    = difference_low[7];
  assign decision_high   = difference_high[7];

  // Add
  assign even_match = metric_even + {4'd0, branch_match};
  assign even_cross = metric_even + {4'd0, branch_cross};
  assign odd_match  = metric_odd + {4'd0, branch_match};
  assign odd_cross  = metric_odd + {4'd0, branch_cross};

  // Select
  assign metric_low  = decision_low ? odd_cross : even_match;
  assign metric_high = decision_high ? odd_match : even_cross;

endmodule
