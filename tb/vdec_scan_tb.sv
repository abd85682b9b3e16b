`timescale 1ns/1ps

module vdec_scan_tb;

  localparam int CHAINS = 19;
  localparam int CHECKED_BITS = 256;
  localparam int MAX_LENGTH = 2000;
  localparam realtime HALF_PERIOD = 5.0;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // shift mode: both clocks at 10 ns, the reset synchronizers bypassed
  vdec_top dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(1'b1),
    .sym_valid(1'b0),
    .sym_ready(),
    .sym_data(64'd0),
    .sym_chan(2'd0),
    .sym_first(1'b0),
    .sym_last(1'b0),
    .sym_count(5'd0),
    .dec_valid(),
    .dec_ready(1'b0),
    .dec_data(),
    .dec_chan(),
    .dec_last(),
    .dec_count(),
    .hsel(1'b0),
    .haddr(12'd0),
    .htrans(2'd0),
    .hwrite(1'b0),
    .hsize(3'd0),
    .hburst(3'd0),
    .hprot(4'd0),
    .hmastlock(1'b0),
    .hwdata(32'd0),
    .hready(1'b1),
    .hrdata(),
    .hreadyout(),
    .hresp(),
    .irq(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #HALF_PERIOD core_clk = ~core_clk;
  always #HALF_PERIOD fabric_clk = ~fabric_clk;

  int length [CHAINS];
  bit sent [CHAINS][$];
  logic seen [CHAINS][$];
  int longest;
  int cycles;
  int failed;

  // Every flop drives the next one from QN, so a chain of odd length
  // returns its input inverted.
  function automatic bit expected(int chain, int cycle, int delay);
    return sent[chain][cycle - delay] ^ delay[0];
  endfunction

  function automatic bit window_matches(int chain, int delay, bit inverted);
    for (int cycle = cycles - CHECKED_BITS; cycle < cycles; cycle++) begin
      if (cycle < delay) begin
        return 1'b0;
      end
      if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // on a miss, look for the delay and polarity that the chain really has
  function automatic string diagnose(int chain);
    for (int delay = 1; delay <= cycles - CHECKED_BITS; delay++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        if (window_matches(chain, delay, inverted[0])) begin
          return $sformatf("comes out after %0d cycles%s", delay, inverted[0] == delay[0] ? "" : " with the wrong polarity");
        end
      end
    end
    return "never gives the pattern back";
  endfunction

  initial begin
    failed = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])) begin
        $display("scan shift FAIL: no +length_%0d given", chain);
        $display("BENCH FAIL");
        $finish;
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("scan shift FAIL: chain %0d has length %0d", chain, length[chain]);
        $display("BENCH FAIL");
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + CHECKED_BITS;

    // shift
    // scan_in changes and scan_out is sampled on the falling edge, half a
    // period away from the capturing rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        sent[chain].push_back(1'($urandom));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // compare
    for (int chain = 0; chain < CHAINS; chain++) begin
      int misses;
      int first_miss;
      misses = 0;
      first_miss = -1;
      for (int cycle = length[chain]; cycle < length[chain] + CHECKED_BITS; cycle++) begin
        if (seen[chain][cycle] !== expected(chain, cycle, length[chain])) begin
          misses++;
          if (first_miss < 0) begin
            first_miss = cycle;
          end
        end
      end
      if (misses == 0) begin
        $display("chain %0d: %0d flops, %0d bits out as shifted in", chain, length[chain], CHECKED_BITS);
      end else begin
        failed++;
        $display("chain %0d: %0d flops expected, %0d of %0d bits wrong from cycle %0d, the chain %s",
                 chain, length[chain], misses, CHECKED_BITS, first_miss, diagnose(chain));
      end
    end

    if (failed == 0) begin
      $display("scan shift PASS: %0d chains, each gives its pattern back after exactly its length", CHAINS);
      $display("BENCH PASS");
    end else begin
      $display("scan shift FAIL: %0d of %0d chains", failed, CHAINS);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
