module vdec_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage;
  logic first_stage;
  logic second_stage;

  // asynchronous capture
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n)
      stage <= 1'b0;
    else
      stage <= 1'b1;
  end

  // The capture flop falls at any time, so both edges pass two more flops
  // before any synchronous logic sees them.
  always_ff @(posedge clk) begin
    first_stage <= stage;
    second_stage <= first_stage;
  end

  assign rst_n = scan_mode ? async_rst_n : second_stage;

endmodule
