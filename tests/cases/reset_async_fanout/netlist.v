// a reset synchronizer whose capture flop reaches synchronous logic, as the
// register block had it before the reset synchronizers gained their two plain
// stages; reset-structure-negative must refuse it
module reset_async_fanout (clk, rst_n, scan_mode, d, q);
  input clk;
  input rst_n;
  input scan_mode;
  input d;
  output q;
  wire stage_n;
  wire stage;
  wire sync_rst_n;
  wire next;

  DFFASRHQNx1_ASAP7_75t_L \u_reset.stage  (
    .QN(stage_n),
    .CLK(clk),
    .D(1'h1),
    .RESETN(rst_n),
    .SETN(1'h1)
  );
  INVx1_ASAP7_75t_R _1_ (
    .A(stage_n),
    .Y(stage)
  );
  AO21x1_ASAP7_75t_R _2_ (
    .A1(scan_mode),
    .A2(rst_n),
    .B(stage),
    .Y(sync_rst_n)
  );
  AND2x2_ASAP7_75t_R _3_ (
    .A(sync_rst_n),
    .B(d),
    .Y(next)
  );
  DFFHQNx1_ASAP7_75t_R \q_reg  (
    .QN(q),
    .CLK(clk),
    .D(next)
  );
endmodule
