module vdec_acs (
  input  logic [9:0] metric_zero,
  input  logic [9:0] metric_one,
  input  logic [5:0] branch_zero,
  input  logic [5:0] branch_one,
  input  logic [6:0] branch_difference,
  input  logic       first,
  input  logic       start_zero,
  input  logic       start_one,
  output logic [9:0] metric_next,
  output logic       decision
);

  logic [9:0] sum_zero;
  logic [9:0] sum_one;
  logic [9:0] spread;
  logic       take_one;
  logic       start_take_one;
  logic [9:0] start_metric;
  logic [9:0] candidate_zero;
  logic [9:0] candidate_one;

  // add
  assign sum_zero = metric_zero + {4'd0, branch_zero};
  assign sum_one = metric_one + {4'd0, branch_one};

  // compare, beside the adds
  assign spread = metric_one - metric_zero + {{3{branch_difference[6]}}, branch_difference};
  assign take_one = spread >= 10'd512;

  // first step of a frame
  // a start metric is 0 or 128 and a branch metric stays below 64, so their sum is a concatenation.
  // p1 is odd and never starts below p0, so unequal start metrics always keep p0.
  assign start_take_one = (start_zero == start_one) & branch_difference[6];
  assign start_metric = start_take_one ? {2'b00, start_one, 1'b0, branch_one} : {2'b00, start_zero, 1'b0, branch_zero};

  // select
  // the start metric is chosen on each candidate, so the compare result drives only the last mux.
  assign candidate_zero = first ? start_metric : sum_zero;
  assign candidate_one = first ? start_metric : sum_one;
  assign metric_next = take_one ? candidate_one : candidate_zero;
  assign decision = first ? start_take_one : take_one;

endmodule
