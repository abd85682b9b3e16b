module vdec_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};
  end

  assign rst_n = scan_mode ? async_rst_n : stage[1];

endmodule
