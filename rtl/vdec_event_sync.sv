module vdec_event_sync (
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic source_pulse,
  input  logic destination_clk,
  input  logic destination_rst_n,
  output logic destination_pulse
);

  logic source_toggle;
  logic source_pending;
  logic returned_toggle;
  logic arrived_toggle;
  logic seen_toggle;
  logic source_idle;

  // source side
  // A pulse that comes while the previous toggle is unacknowledged is kept
  // pending and merged, because the fabric side only sets a sticky bit.
  assign source_idle = (source_toggle == returned_toggle);

  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      source_toggle <= 1'b0;
      source_pending <= 1'b0;
    end else if (source_idle && (source_pulse || source_pending)) begin
      source_toggle <= !source_toggle;
      source_pending <= 1'b0;
    end else if (source_pulse) begin
      source_pending <= 1'b1;
    end
  end

  vdec_sync_bit u_forward (
    .clk(destination_clk),
    .rst_n(destination_rst_n),
    .d(source_toggle),
    .q(arrived_toggle)
  );

  // destination side
  always_ff @(posedge destination_clk) begin
    if (!destination_rst_n)
      seen_toggle <= 1'b0;
    else
      seen_toggle <= arrived_toggle;
  end

  // In the cycle in which the reset is asserted the two flops still hold
  // values from before it, so the pulse is masked with the reset.
  assign destination_pulse = destination_rst_n && (arrived_toggle != seen_toggle);

  vdec_sync_bit u_return (
    .clk(source_clk),
    .rst_n(source_rst_n),
    .d(seen_toggle),
    .q(returned_toggle)
  );

endmodule
