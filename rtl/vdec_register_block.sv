module vdec_register_block (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  output logic        core_rst_sync_n,
  output logic        creg_valid,
  output logic        creg_write,
  output logic [11:0] creg_addr,
  output logic [31:0] creg_wdata,
  input  logic        creg_done,
  input  logic [31:0] creg_rdata,
  input  logic [3:0]  event_frame_done,
  input  logic [3:0]  event_protocol
);

  logic        fabric_rst_sync_n;
  logic        core_active;
  logic        fabric_active;
  logic        core_event_rst_n;
  logic        fabric_event_rst_n;
  logic [7:0]  core_event;
  logic [7:0]  event_pulse;
  logic        request;
  logic        bridge_closed;
  logic [11:0] held_address;
  logic        held_write;
  logic [31:0] held_wdata;
  logic        acknowledge;
  logic [31:0] response_data;

  // reset synchronizers
  vdec_reset_sync u_fabric_reset (
    .clk(fabric_clk),
    .async_rst_n(fabric_rst_n),
    .scan_mode(scan_mode),
    .rst_n(fabric_rst_sync_n)
  );

  vdec_reset_sync u_core_reset (
    .clk(core_clk),
    .async_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n(core_rst_sync_n)
  );

  // reset flags across the domains
  vdec_reset_sync u_core_reset_flag (
    .clk(fabric_clk),
    .async_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n(core_active)
  );

  vdec_reset_sync u_fabric_reset_flag (
    .clk(core_clk),
    .async_rst_n(fabric_rst_n),
    .scan_mode(scan_mode),
    .rst_n(fabric_active)
  );

  // fabric half
  vdec_ahb_slave u_ahb_slave (
    .clk(fabric_clk),
    .rst_n(fabric_rst_sync_n),
    .core_active(core_active),
    .hsel(hsel),
    .haddr(haddr),
    .htrans_active(htrans[1]),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .event_pulse(event_pulse),
    .request(request),
    .bridge_closed(bridge_closed),
    .held_address(held_address),
    .held_write(held_write),
    .held_wdata(held_wdata),
    .acknowledge(acknowledge),
    .response_data(response_data)
  );

  // core half
  vdec_cfg_bridge u_cfg_bridge (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .fabric_active(fabric_active),
    .request(request),
    .bridge_closed(bridge_closed),
    .held_address(held_address),
    .held_write(held_write),
    .held_wdata(held_wdata),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .creg_valid(creg_valid),
    .creg_write(creg_write),
    .creg_addr(creg_addr),
    .creg_wdata(creg_wdata),
    .creg_done(creg_done),
    .creg_rdata(creg_rdata)
  );

  // events, in IRQ_STATUS bit order
  // Both sides clear while either domain is in reset, so a toggle left over
  // from before a reset never reads as a new event.
  assign core_event = {event_protocol, event_frame_done};
  assign core_event_rst_n = core_rst_sync_n && fabric_active;
  assign fabric_event_rst_n = fabric_rst_sync_n && core_active;

  for (genvar i = 0; i < 8; i++) begin : g_event
    vdec_event_sync u_event_sync (
      .source_clk(core_clk),
      .source_rst_n(core_event_rst_n),
      .source_pulse(core_event[i]),
      .destination_clk(fabric_clk),
      .destination_rst_n(fabric_event_rst_n),
      .destination_pulse(event_pulse[i])
    );
  end

endmodule
