module vdec_spine_word (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic [5:0]  in_count,
  input  logic        in_last,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic [5:0]  out_count,
  output logic        out_last
);

  logic [38:0] main_word;
  logic [38:0] skid_word;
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
      main_word <= skid_valid ? skid_word : {in_data, in_count, in_last};
    end
    if (!main_free && in_valid && !skid_valid) begin
      skid_word <= {in_data, in_count, in_last};
    end
  end

  assign {out_data, out_count, out_last} = main_word;

endmodule
