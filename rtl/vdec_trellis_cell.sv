module vdec_trellis_cell #(
  parameter  int TRELLIS_CELLS = 16,
  localparam int STATES = 64 / TRELLIS_CELLS,
  localparam int HALF = STATES / 2,
  localparam int PHASES = STATES / 4
) (
  input  logic                   core_clk,
  input  logic                   scan_en,
  input  logic                   terminated,
  input  logic                   holds_state_zero,
  input  logic                   label_write_low,
  input  logic                   label_write_high,
  input  logic [8*HALF-1:0]      label_wdata,
  output logic [8*HALF-1:0]      label_low,
  output logic [8*HALF-1:0]      label_high,
  input  logic [PHASES-1:0]      select_enable,
  input  logic                   select_first,
  input  logic [15:0][5:0]       metric,
  input  logic [PHASES-1:0]      acs_enable,
  input  logic [STATES-1:0][9:0] metric_in,
  output logic [HALF-1:0][9:0]   next_low,
  output logic [HALF-1:0][9:0]   next_high,
  output logic [HALF-1:0]        decision_low,
  output logic [HALF-1:0]        decision_high
);

  logic             label_low_clk;
  logic             label_high_clk;
  logic             select_clk;
  logic             metric_clk;
  logic [STATES-1:0][7:0] label_byte;
  logic [3:0][5:0]  pick_zero;
  logic [3:0][5:0]  pick_one;
  logic [3:0][6:0]  pick_difference;
  logic [3:0][5:0]  branch_zero;
  logic [3:0][5:0]  branch_one;
  logic [3:0][6:0]  branch_difference;
  logic             first;
  logic             phase;
  logic [STATES-1:0][9:0] held;
  logic [3:0][9:0]  acs_metric;
  logic [3:0]       acs_decision;
  logic [3:0]       late_decision;

  // branch labels
  vdec_clock_gate u_label_low_gate (
    .clk(core_clk),
    .enable(label_write_low),
    .test_enable(scan_en),
    .gated_clk(label_low_clk)
  );

  vdec_clock_gate u_label_high_gate (
    .clk(core_clk),
    .enable(label_write_high),
    .test_enable(scan_en),
    .gated_clk(label_high_clk)
  );

  always_ff @(posedge label_low_clk) begin
    label_low <= label_wdata;
  end

  always_ff @(posedge label_high_clk) begin
    label_high <= label_wdata;
  end

  // branch metric select
  assign label_byte = {label_high, label_low};

  for (genvar u = 0; u < 4; u++) begin : pick
    localparam int BYTE = HALF * (u / 2) + u % 2;
    logic [7:0] pair;

    if (PHASES == 2) begin : two_phase
      assign pair = select_enable[1] ? label_byte[BYTE+2] : label_byte[BYTE];
    end else begin : one_phase
      assign pair = label_byte[BYTE];
    end

    assign pick_zero[u] = metric[pair[3:0]];
    assign pick_one[u] = metric[pair[7:4]];
    assign pick_difference[u] = {1'b0, pick_one[u]} - {1'b0, pick_zero[u]};
  end

  vdec_clock_gate u_select_gate (
    .clk(core_clk),
    .enable(|select_enable),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    branch_zero <= pick_zero;
    branch_one <= pick_one;
    branch_difference <= pick_difference;
    first <= select_first;
  end

  // each cell keeps its own copy of the phase, so the metric read mux has a local select.
  if (PHASES == 2) begin : phase_register
    always_ff @(posedge select_clk) begin
      phase <= select_enable[1];
    end
  end else begin : no_phase
    assign phase = 1'b0;
  end

  // add compare select, two butterflies
  for (genvar u = 0; u < 4; u++) begin : acs
    localparam int J = u % 2;
    logic [9:0] metric_zero;
    logic [9:0] metric_one;
    logic       start_zero;

    if (PHASES == 2) begin : two_phase
      assign metric_zero = phase ? held[2*J+4] : held[2*J];
      assign metric_one = phase ? held[2*J+5] : held[2*J+1];
    end else begin : one_phase
      assign metric_zero = held[2*J];
      assign metric_one = held[2*J+1];
    end

    // start metrics
    if (J == 0) begin : may_hold_zero
      assign start_zero = terminated & ~(holds_state_zero & ~phase);
    end else begin : never_zero
      assign start_zero = terminated;
    end

    vdec_acs u_acs (
      .metric_zero(metric_zero),
      .metric_one(metric_one),
      .branch_zero(branch_zero[u]),
      .branch_one(branch_one[u]),
      .branch_difference(branch_difference[u]),
      .first(first),
      .start_zero(start_zero),
      .start_one(terminated),
      .metric_next(acs_metric[u]),
      .decision(acs_decision[u])
    );
  end

  // path metrics and decisions of the last phase
  vdec_clock_gate u_metric_gate (
    .clk(core_clk),
    .enable(acs_enable[PHASES-1]),
    .test_enable(scan_en),
    .gated_clk(metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    held <= metric_in;
    late_decision <= acs_decision;
  end

  // the first phase's metrics wait here, because their holders still serve the second phase.
  if (PHASES == 2) begin : staging
    logic            staging_clk;
    logic [3:0][9:0] staged_metric;
    logic [3:0]      early_decision;

    vdec_clock_gate u_staging_gate (
      .clk(core_clk),
      .enable(acs_enable[0]),
      .test_enable(scan_en),
      .gated_clk(staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      staged_metric <= acs_metric;
      early_decision <= acs_decision;
    end

    assign next_low = {acs_metric[1:0], staged_metric[1:0]};
    assign next_high = {acs_metric[3:2], staged_metric[3:2]};
    assign decision_low = {late_decision[1:0], early_decision[1:0]};
    assign decision_high = {late_decision[3:2], early_decision[3:2]};
  end else begin : direct
    assign next_low = acs_metric[1:0];
    assign next_high = acs_metric[3:2];
    assign decision_low = late_decision[1:0];
    assign decision_high = late_decision[3:2];
  end

endmodule
