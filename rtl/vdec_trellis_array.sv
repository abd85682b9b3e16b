module vdec_trellis_array #(
  parameter int TRELLIS_CELLS = 16
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] in_sym,
  input  logic [3:0]  in_erase,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_padding,
  input  logic        terminated,
  input  logic        mcode_write,
  input  logic [3:0]  mcode_addr,
  input  logic [31:0] mcode_wdata,
  output logic [31:0] mcode_rdata,
  output logic        dec_valid,
  output logic [63:0] dec_word,
  output logic        dec_first,
  output logic        dec_last,
  output logic        dec_padding
);

  localparam int STATES = 64 / TRELLIS_CELLS;
  localparam int HALF = STATES / 2;
  localparam int PHASES = STATES / 4;

  logic [15:0][5:0]    metric;
  logic                bm_valid;
  logic                bm_first;
  logic                bm_last;
  logic                bm_padding;
  logic [PHASES-1:0]   select_enable;
  logic [PHASES-1:0]   acs_enable;
  logic                acs_first;
  logic                acs_last;
  logic                acs_padding;
  logic                step_done;
  logic [63:0][9:0]    next_metric;
  logic [63:0][7:0]    label;
  logic [15:0][31:0]   mcode_word;

  // branch metrics
  vdec_branch_metric u_branch_metric (
    .core_clk(core_clk),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_sym(in_sym),
    .in_erase(in_erase),
    .metric(metric)
  );

  // step control
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bm_valid <= 1'b0;
      bm_first <= 1'b0;
      bm_last <= 1'b0;
      bm_padding <= 1'b0;
    end else begin
      bm_valid <= in_valid;
      if (in_valid) begin
        bm_first <= in_first;
        bm_last <= in_last;
        bm_padding <= in_padding;
      end
    end
  end

  // two select cycles per step with eight cells
  if (PHASES == 2) begin : two_phase
    logic bm_repeat;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        bm_repeat <= 1'b0;
      end else begin
        bm_repeat <= bm_valid;
      end
    end

    assign select_enable = {bm_repeat, bm_valid};

    // checked from the first reset on, since a netlist simulation starts from
    // random states; only the assertion reads this flag
    logic reset_seen = 1'b0;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        reset_seen <= 1'b1;
      end
    end

    step_spacing: assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen) in_valid |=> !in_valid)
      else $error("a step follows the previous one in the next cycle");
  end else begin : one_phase
    assign select_enable = bm_valid;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      acs_enable <= '0;
      acs_first <= 1'b0;
      acs_last <= 1'b0;
      acs_padding <= 1'b0;
    end else begin
      acs_enable <= select_enable;
      if (bm_valid) begin
        acs_first <= bm_first;
        acs_last <= bm_last;
        acs_padding <= bm_padding;
      end
    end
  end

  assign step_done = acs_enable[PHASES-1];

  // decision word flags
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_first <= 1'b0;
      dec_last <= 1'b0;
      dec_padding <= 1'b0;
    end else begin
      dec_valid <= step_done;
      dec_first <= step_done & acs_first;
      dec_last <= step_done & acs_last;
      dec_padding <= step_done & acs_padding;
    end
  end

  // cells and shuffle-exchange links
  for (genvar i = 0; i < TRELLIS_CELLS; i++) begin : trellis_cell
    localparam int LOW_STATE = HALF * i;
    localparam logic [3:0] LOW_WORD = 4'(LOW_STATE / 4);
    localparam logic [3:0] HIGH_WORD = 4'(LOW_STATE / 4 + 8);

    vdec_trellis_cell #(
      .TRELLIS_CELLS(TRELLIS_CELLS)
    ) u_cell (
      .core_clk(core_clk),
      .scan_en(scan_en),
      .terminated(terminated),
      .holds_state_zero(i == 0),
      .label_write_low(mcode_write && mcode_addr == LOW_WORD),
      .label_write_high(mcode_write && mcode_addr == HIGH_WORD),
      .label_wdata(mcode_wdata[8*(LOW_STATE%4) +: 8*HALF]),
      .label_low(label[LOW_STATE +: HALF]),
      .label_high(label[LOW_STATE+32 +: HALF]),
      .select_enable(select_enable),
      .select_first(bm_first),
      .metric(metric),
      .acs_enable(acs_enable),
      .metric_in(next_metric[STATES*i +: STATES]),
      .next_low(next_metric[LOW_STATE +: HALF]),
      .next_high(next_metric[LOW_STATE+32 +: HALF]),
      .decision_low(dec_word[LOW_STATE +: HALF]),
      .decision_high(dec_word[LOW_STATE+32 +: HALF])
    );
  end

  // microcode read back
  assign mcode_word = label;
  assign mcode_rdata = mcode_word[mcode_addr];

endmodule
