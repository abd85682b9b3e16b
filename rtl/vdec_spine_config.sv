module vdec_spine_config (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        in_cfg_valid,
  input  logic        in_cfg_write,
  input  logic [4:0]  in_cfg_addr,
  input  logic [31:0] in_cfg_wdata,
  output logic [31:0] in_cfg_rdata,
  output logic        in_idle,

  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [4:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [31:0] cfg_rdata,
  input  logic        stat_idle
);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      in_idle   <= 1'b1;
    end else begin
      cfg_valid <= in_cfg_valid;
      in_idle   <= stat_idle;
    end
  end

  // read data is held in the engine until its next read, so it returns without a register
  assign in_cfg_rdata = cfg_rdata;

  always_ff @(posedge core_clk) begin
    if (in_cfg_valid) begin
      cfg_write <= in_cfg_write;
      cfg_addr  <= in_cfg_addr;
      cfg_wdata <= in_cfg_wdata;
    end
  end

endmodule
