`timescale 1ns/1ps

module vdec_reset_tb;

  localparam int WAIT_LIMIT = 200;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n;
  logic fabric_rst_n;

  logic        sym_valid = 1'b0;
  logic [63:0] sym_data = '0;
  logic [1:0]  sym_chan = '0;
  logic        sym_first = 1'b0;
  logic        sym_last = 1'b0;
  logic [4:0]  sym_count = '0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hsize_word = 1'b0;

  wire        sym_ready;
  wire        dec_valid;
  wire [31:0] hrdata;
  wire        hready;
  wire        hreadyout;
  wire        hresp;
  wire        irq;

  vdec_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .sym_valid(sym_valid),
    .sym_ready(sym_ready),
    .sym_data(sym_data),
    .sym_chan(sym_chan),
    .sym_first(sym_first),
    .sym_last(sym_last),
    .sym_count(sym_count),
    .dec_valid(dec_valid),
    .dec_ready(1'b1),
    .dec_data(),
    .dec_chan(),
    .dec_count(),
    .dec_last(),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(1'b0),
    .hsize(hsize_word ? 3'd2 : 3'd0),
    .hburst(3'd0),
    .hprot(4'd0),
    .hmastlock(1'b0),
    .hwdata(32'd0),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(19'd0),
    .scan_out()
  );

  // fabric clock started away from the core edges, as asynchronous clocks are
  initial begin
    forever #0.5555 core_clk = ~core_clk;
  end

  initial begin
    #0.377;
    forever #1.111 fabric_clk = ~fabric_clk;
  end

  // interconnect
  // The slave's hreadyout reaches hready only while the slave owns the data
  // phase; otherwise the default slave answers. The bus is not reset with
  // the slave, so the owner flop starts at 0.
  logic owner = 1'b0;

  always @(posedge fabric_clk)
    if (hready === 1'b1)
      owner <= hsel;

  assign hready = owner ? hreadyout : 1'b1;

  // X watch
  // Both resets fall at time 0 and each domain enters reset at the third
  // rising edge of its clock, so every control output must be known from
  // that edge on.
  int core_edges = 0;
  int fabric_edges = 0;
  bit core_watch = 1'b0;
  bit fabric_watch = 1'b0;
  int core_samples = 0;
  int fabric_samples = 0;
  int unknown_samples = 0;
  string first_unknown = "";

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
    core_watch <= core_edges >= 2;
  end

  always @(posedge fabric_clk) begin
    fabric_edges <= fabric_edges + 1;
    fabric_watch <= fabric_edges >= 2;
  end

  task automatic note_unknown(string text);
    unknown_samples++;
    if (first_unknown == "") begin
      first_unknown = $sformatf("%s at %0t ps", text, $time);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_watch) begin
      core_samples++;
      if ($isunknown(sym_ready)) note_unknown("sym_ready unknown");
      if ($isunknown(dec_valid)) note_unknown("dec_valid unknown");
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_watch) begin
      fabric_samples++;
      if ($isunknown(hreadyout)) note_unknown("hreadyout unknown");
      if ($isunknown(hresp)) note_unknown("hresp unknown");
      if ($isunknown(irq)) note_unknown("irq unknown");
    end
  end

  int waits_exceeded = 0;

  task automatic ahb_read(logic [11:0] address);
    int waited;
    @(negedge fabric_clk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hsize_word = 1'b1;
    waited = 0;
    while (hready !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge fabric_clk);
      waited++;
    end
    @(negedge fabric_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    while (hready !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge fabric_clk);
      waited++;
    end
    if (waited == WAIT_LIMIT) begin
      waits_exceeded++;
    end
  endtask

  task automatic offer_beat();
    int waited;
    @(negedge core_clk);
    sym_valid = 1'b1;
    sym_first = 1'b1;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (sym_ready !== 1'b1 && waited < WAIT_LIMIT);
    if (waited == WAIT_LIMIT) begin
      waits_exceeded++;
    end
    @(negedge core_clk);
    sym_valid = 1'b0;
    sym_first = 1'b0;
  endtask

  // a test of this bench leaves out one reset
  string skipped = "";

  // The resets start unknown and fall at time 0, as they do at power-up, so
  // that the synchronizers see a falling edge.
  initial begin
    void'($value$plusargs("skip_reset=%s", skipped));
    core_rst_n = skipped != "core" ? 1'b0 : 1'b1;
    fabric_rst_n = skipped != "fabric" ? 1'b0 : 1'b1;

    // power-up
    repeat (8) @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (64) @(negedge core_clk);

    // traffic
    ahb_read(12'h000);
    ahb_read(12'h138);
    offer_beat();
    repeat (32) @(negedge core_clk);

    // core reset alone
    if (skipped != "core") begin
      core_rst_n = 1'b0;
      repeat (4) @(negedge core_clk);
      core_rst_n = 1'b1;
    end
    repeat (64) @(negedge core_clk);
    ahb_read(12'h138);

    // fabric reset alone
    if (skipped != "fabric") begin
      @(negedge fabric_clk);
      fabric_rst_n = 1'b0;
      repeat (3) @(negedge fabric_clk);
      fabric_rst_n = 1'b1;
    end
    repeat (32) @(negedge fabric_clk);
    ahb_read(12'h000);
    offer_beat();
    repeat (32) @(negedge core_clk);

    if (unknown_samples == 0 && waits_exceeded == 0) begin
      $display("reset X check PASS: sym_ready, dec_valid, hreadyout, hresp and irq known in %0d core and %0d fabric samples from the third edge of reset on",
               core_samples, fabric_samples);
      $display("BENCH PASS");
    end else begin
      if (unknown_samples > 0) begin
        $display("reset X check FAIL: %0d unknown samples, the first %s", unknown_samples, first_unknown);
      end else begin
        $display("reset X check FAIL: %0d transfers or beats not taken within %0d cycles", waits_exceeded, WAIT_LIMIT);
      end
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
