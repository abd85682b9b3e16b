module vdec_cfg_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fabric_active,
  input  logic        request,
  input  logic        bridge_closed,
  input  logic [11:0] held_address,
  input  logic        held_write,
  input  logic [31:0] held_wdata,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        creg_valid,
  output logic        creg_write,
  output logic [11:0] creg_addr,
  output logic [31:0] creg_wdata,
  input  logic        creg_done,
  input  logic [31:0] creg_rdata
);

  logic handshake_rst_n;
  logic request_sync;
  logic closed_sync;
  logic closed_seen;
  logic armed;
  logic busy;
  logic busy_next;
  logic abandoned;
  logic start;
  logic finish;

  // request from the fabric half
  // Holding the synchronizer clear while the fabric half is in reset keeps a
  // request that the reset killed from being seen after the reset ends.
  assign handshake_rst_n = rst_n && fabric_active;

  vdec_sync_bit u_request_sync (
    .clk(clk),
    .rst_n(handshake_rst_n),
    .d(request),
    .q(request_sync)
  );

  vdec_sync_bit u_closed_sync (
    .clk(clk),
    .rst_n(handshake_rst_n),
    .d(bridge_closed),
    .q(closed_sync)
  );

  // arming
  // After a reset of either domain a request is taken only once the fabric
  // half has been seen closed and the request low after that. A request
  // raised before the fabric half knew of the reset is down by then, and the
  // synchronizers' reset values count for nothing.
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      closed_seen <= 1'b0;
      armed <= 1'b0;
    end else begin
      closed_seen <= closed_seen || closed_sync;
      armed <= closed_seen && !start && (armed || !request_sync);
    end
  end

  // A fabric reset clears the held request at its next fabric edge, so no
  // access may start once the flag is down, even from a request already seen.
  assign start = request_sync && armed && !busy && !acknowledge && fabric_active;
  assign finish = busy && creg_done;
  assign busy_next = start || (busy && !creg_done);

  // access state
  // An access abandoned by a fabric reset still waits for its creg_done,
  // because the data path finishes it, and then ends without an acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      abandoned <= 1'b0;
      acknowledge <= 1'b0;
      creg_valid <= 1'b0;
    end else begin
      busy <= busy_next;
      abandoned <= busy_next && (abandoned || !fabric_active);
      acknowledge <= (finish && !abandoned && fabric_active) || (acknowledge && request_sync);
      creg_valid <= start;
    end
  end

  // held request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      creg_write <= 1'b0;
      creg_addr <= 12'd0;
      creg_wdata <= 32'd0;
    end else if (start) begin
      creg_write <= held_write;
      creg_addr <= held_address;
      creg_wdata <= held_wdata;
    end
  end

  // response data
  // No reset, because an acknowledge raised before a core reset can still
  // cross after it, and its read must then find its data.
  always_ff @(posedge clk) begin
    if (finish)
      response_data <= creg_rdata;
  end

endmodule
