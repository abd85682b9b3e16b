module vdec_branch_metric (
  input  logic             core_clk,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [15:0]      in_sym,
  input  logic [3:0]       in_erase,
  output logic [15:0][5:0] metric
);

  logic [3:0][3:0] distance_zero;
  logic [3:0][3:0] distance_one;
  logic [3:0][4:0] low_pair;
  logic [3:0][4:0] high_pair;
  logic [15:0][5:0] metric_next;
  logic            metric_clk;

  // distance of each value to a 0 and to a 1
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      distance_zero[j] = in_erase[j] ? 4'd0 : in_sym[4*j +: 4];
      distance_one[j] = in_erase[j] ? 4'd0 : ~in_sym[4*j +: 4];
    end
  end

  // partial sums over label bits 1:0 and 3:2
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      low_pair[b] = {1'b0, b[0] ? distance_one[0] : distance_zero[0]} + {1'b0, b[1] ? distance_one[1] : distance_zero[1]};
      high_pair[b] = {1'b0, b[0] ? distance_one[2] : distance_zero[2]} + {1'b0, b[1] ? distance_one[3] : distance_zero[3]};
    end
  end

  always_comb begin
    for (int label = 0; label < 16; label++) begin
      metric_next[label] = {1'b0, low_pair[label % 4]} + {1'b0, high_pair[label / 4]};
    end
  end

  vdec_clock_gate u_metric_gate (
    .clk(core_clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    metric <= metric_next;
  end

endmodule
