module vdec_tb_ahb
  import vdec_tb_pkg::*;
(
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam int WAIT_LIMIT = 200;

  // outcome of the last transfer
  logic [31:0] read_data = '0;
  bit error = 0;
  bit abandoned = 0;
  int waits = 0;
  bit in_data_phase = 0;
  int transfers = 0;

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

  // One transfer, driven on falling edges. A fabric reset abandons it.
  task automatic transfer(input bit writing, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] size = HSIZE_WORD, input logic [1:0] trans = HTRANS_NONSEQ,
                          input bit select = 1, input bit aligned = 0);
    bit error_first;
    bit taken;
    error = 0;
    abandoned = 0;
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
    while (hreadyout !== 1'b1 || fabric_rst_n !== 1'b1) begin
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail($sformatf("AHB: address phase at 0x%03h never accepted", address));
        release_bus();
        abandoned = 1;
        return;
      end
      @(negedge fabric_clk);
    end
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
    while (hreadyout !== 1'b1) begin
      if (fabric_rst_n !== 1'b1) begin
        abandoned = 1;
        in_data_phase = 0;
        hwdata = '0;
        return;
      end
      if (hresp === 1'b1)
        error_first = 1;
      else if (error_first)
        fail($sformatf("AHB: hresp fell before the end of an ERROR response at 0x%03h", address));
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail($sformatf("AHB: data phase at 0x%03h never ended", address));
        abandoned = 1;
        in_data_phase = 0;
        return;
      end
      @(negedge fabric_clk);
    end
    if (fabric_rst_n !== 1'b1) begin
      abandoned = 1;
      in_data_phase = 0;
      hwdata = '0;
      return;
    end

    // the data phase ends at the next rising edge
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
    in_data_phase = 0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    transfer(1, address, data);
    if (abandoned || error)
      fail($sformatf("AHB: write of 0x%08h to 0x%03h ended with %s", data, address,
                     abandoned ? "no response" : "ERROR"));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    transfer(0, address, '0);
    data = read_data;
    if (abandoned || error)
      fail($sformatf("AHB: read of 0x%03h ended with %s", address, abandoned ? "no response" : "ERROR"));
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    read(address, data);
    if (!abandoned && !error && (data & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%03h read 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, data, expected, mask));
  endtask

  task automatic expect_error(input bit writing, input logic [11:0] address, input logic [2:0] size,
                              input string what);
    transfer(writing, address, 32'hA5A5_5A5A, size);
    if (abandoned || !error)
      fail($sformatf("%s: %s of 0x%03h with hsize %0d ended %s, expected ERROR", what,
                     writing ? "write" : "read", address, size, abandoned ? "with no response" : "OKAY"));
  endtask

endmodule
