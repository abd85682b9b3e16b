module vdec_tb_ahb
  import vdec_tb_pkg::*;
(
  input  logic        fabric_clk,
  input  int          fabric_cycle,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam int WAIT_LIMIT = 200;

  // outcome of the last transfer
  logic [31:0] read_data = '0;
  bit error = 0;
  bit timed_out = 0;
  int waits = 0;
  bit in_data_phase = 0;
  int transfers = 0;
  int address_edge = 0;
  int end_edge = 0;

  // when the last transfer's data phase ended, for the rules that a
  // register write sets in the core domain
  realtime end_time = 0;

  // interconnect
  // The design's hreadyout reaches hready only while the design owns the
  // data phase. Otherwise another slave or the default slave answers with
  // no wait state. The bus has no reset here, because fabric_rst_n resets
  // this slave alone.
  logic owner = 1'b0;

  always @(posedge fabric_clk)
    if (hready === 1'b1)
      owner <= hsel;

  assign hready = owner ? hreadyout : 1'b1;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = HTRANS_IDLE;
    hwrite = 0;
    hsize = HSIZE_WORD;
    hburst = '0;
    hprot = 4'b0011;
    hmastlock = 0;
    hwdata = '0;
  end

  task automatic release_bus();
    hsel = 0;
    htrans = HTRANS_IDLE;
    hwrite = 0;
    haddr = '0;
    in_data_phase = 0;
  endtask

  // One transfer, driven on falling edges. The address phase completes at
  // the first rising edge with hready at 1, whatever the state of the slave.
  task automatic transfer(input bit writing, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] size = HSIZE_WORD, input logic [1:0] trans = HTRANS_NONSEQ,
                          input bit select = 1, input bit aligned = 0);
    bit error_first;
    bit taken;
    error = 0;
    timed_out = 0;
    waits = 0;
    read_data = 'x;
    error_first = 0;

    // address phase, from the current falling edge when aligned
    if (!aligned)
      @(negedge fabric_clk);
    hsel = select;
    haddr = address;
    htrans = trans;
    hwrite = writing;
    hsize = size;
    hwdata = '0;
    while (hready !== 1'b1) begin
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail($sformatf("AHB: address phase at 0x%03h never completed", address));
        release_bus();
        timed_out = 1;
        return;
      end
      @(negedge fabric_clk);
    end
    address_edge = fabric_cycle + 1;
    taken = select && trans[1];
    waits = 0;

    // data phase
    @(negedge fabric_clk);
    release_bus();
    hwdata = writing ? data : '0;
    if (!taken) begin
      hwdata = '0;
      return;
    end
    in_data_phase = 1;
    while (hready !== 1'b1) begin
      if (hresp === 1'b1)
        error_first = 1;
      else if (error_first)
        fail($sformatf("AHB: hresp fell before the end of an ERROR response at 0x%03h", address));
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail($sformatf("AHB: data phase at 0x%03h never ended", address));
        timed_out = 1;
        in_data_phase = 0;
        return;
      end
      @(negedge fabric_clk);
    end

    // the data phase ends at the next rising edge
    end_edge = fabric_cycle + 1;
    error = hresp === 1'b1;
    if (hresp !== 1'b0 && hresp !== 1'b1)
      fail($sformatf("AHB: hresp unknown at 0x%03h", address));
    if (error && !error_first)
      fail($sformatf("AHB: one-cycle ERROR response at 0x%03h", address));
    if (!error && error_first)
      fail($sformatf("AHB: ERROR response at 0x%03h ended as OKAY", address));
    read_data = hrdata;
    transfers++;

    // hwdata stays until the next falling edge, so that no write races the
    // rising edge that ends the data phase
    @(posedge fabric_clk);
    end_time = $realtime;
    in_data_phase = 0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    transfer(1, address, data);
    if (timed_out || error)
      fail($sformatf("AHB: write of 0x%08h to 0x%03h ended with %s", data, address,
                     timed_out ? "no response" : "ERROR"));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    transfer(0, address, '0);
    data = read_data;
    if (timed_out || error)
      fail($sformatf("AHB: read of 0x%03h ended with %s", address, timed_out ? "no response" : "ERROR"));
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    read(address, data);
    if (!timed_out && !error && (data & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%03h read 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, data, expected, mask));
  endtask

  task automatic expect_error(input bit writing, input logic [11:0] address, input logic [2:0] size,
                              input string what);
    transfer(writing, address, 32'hA5A5_5A5A, size);
    if (timed_out || !error)
      fail($sformatf("%s: %s of 0x%03h with hsize %0d ended %s, expected ERROR", what,
                     writing ? "write" : "read", address, size, timed_out ? "with no response" : "OKAY"));
  endtask

endmodule
