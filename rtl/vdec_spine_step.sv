module vdec_spine_step (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [15:0] in_sym,
  input  logic [3:0]  in_erase,
  input  logic        in_first,
  input  logic        in_last,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [15:0] out_sym,
  output logic [3:0]  out_erase,
  output logic        out_first,
  output logic        out_last
);

  logic [21:0] main_step;
  logic [21:0] skid_step;
  logic        skid_valid;
  logic        main_free;

  assign in_ready  = !skid_valid;
  assign main_free = !out_valid || out_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_free) begin
      out_valid  <= skid_valid || in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid && !skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (main_free) begin
      main_step <= skid_valid ? skid_step : {in_sym, in_erase, in_first, in_last};
    end
    if (!main_free && in_valid && !skid_valid) begin
      skid_step <= {in_sym, in_erase, in_first, in_last};
    end
  end

  assign {out_sym, out_erase, out_first, out_last} = main_step;

endmodule
