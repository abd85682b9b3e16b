diff -ruN a/tb/vdec_tb.sv b/tb/vdec_tb.sv
--- a/tb/vdec_tb.sv
+++ b/tb/vdec_tb.sv
@@ -10,7 +10,8 @@
   localparam int NOISE_STEPS = 240;
   localparam int NOISE_FRAMES = 4;
   localparam int NOISE_SHORT = 20;
-  localparam logic [11:0] UNMAPPED [8] = '{12'h010, 12'h0FC, 12'h13C, 12'h1FC, 12'h200, 12'h7FC, 12'h900, 12'hFFC};
+  localparam logic [11:0] UNMAPPED [10] = '{12'h014, 12'h018, 12'h020, 12'h0FC, 12'h13C, 12'h1FC, 12'h200, 12'h7FC,
+                                             12'h900, 12'hFFC};
   localparam int FRAME_GAPS [CHANNELS] = '{8, 13, 90, 1400};
   localparam int STREAM_BITS = 4096;
   localparam real FABRIC_PERIOD = 2.222;
@@ -379,6 +380,9 @@
       shadow[address[11:2]] = reg_words[2 * i + 1];
       shadow_valid[address[11:2]] = 1;
     end
+    u_sink.clear_orders();
+    for (int c = 0; c < CHANNELS; c++)
+      u_sink.case_order[c] = (shadow_value(chan_reg(c, CHAN_CFG)) & BYTE_ORDER) != 0;
   endtask
 
   // reset and bring-up
@@ -576,7 +580,9 @@
     return 1;
   endfunction
 
-  task automatic measure_throughput();
+  real throughput = 0.0;
+
+  task automatic measure_throughput(string label = "");
     int first_all;
     int last_any;
     int window_start;
@@ -614,9 +620,13 @@
       if (u_sink.taken_cycle[i] >= window_start && u_sink.taken_cycle[i] < window_start + periods * BLOCK_CYCLES)
         bits += u_sink.taken_count[i];
     bits_per_cycle = real'(bits) / real'(periods * BLOCK_CYCLES);
+    throughput = bits_per_cycle;
     $display("steady state: cycles %0d to %0d after traffic start, %0d bits", window_start - traffic_start,
              window_start + periods * BLOCK_CYCLES - traffic_start, bits);
-    $display("FIGURE bits_per_cycle %0.3f", bits_per_cycle);
+    if (label == "")
+      $display("FIGURE bits_per_cycle %0.3f", bits_per_cycle);
+    else
+      $display("%s: bits_per_cycle %0.3f", label, bits_per_cycle);
     if (bits_per_cycle < 4.0)
       fail($sformatf("workload: %0.3f bits per cycle, below 4.0", bits_per_cycle));
   endtask
@@ -630,11 +640,51 @@
     check_drained(1);
   endtask
 
+  bit workload_measured = 0;
+  real workload_throughput = 0.0;
+  int workload_latency = 0;
+  int workload_cycles = 0;
+
   task automatic test_workload();
     test_case(case_name, 1, 0);
     measure_throughput();
     $display("FIGURE max_latency_cycles %0d", max_latency);
     $display("FIGURE cycles %0d", u_sink.last_taken_cycle - traffic_start);
+    workload_measured = 1;
+    workload_throughput = throughput;
+    workload_latency = max_latency;
+    workload_cycles = u_sink.last_taken_cycle - traffic_start;
+  endtask
+
+  // The workload's beats with two channels in byte order 1. The order has
+  // no effect on decoding or timing, so the figures must equal those of
+  // the workload in order 0.
+  task automatic test_mixed_workload(string name);
+    int reversed;
+    int cycles;
+    load_case(name);
+    program_case();
+    reversed = 0;
+    for (int c = 0; c < CHANNELS; c++) begin
+      u_ahb.read_check(chan_reg(c, CHAN_CFG), shadow_value(chan_reg(c, CHAN_CFG)), rw_mask(chan_reg(c, CHAN_CFG)),
+                       "CHAN_CFG of the mixed workload");
+      reversed += int'(u_sink.case_order[c]);
+    end
+    if (reversed != CHANNELS / 2)
+      fail($sformatf("%s: %0d channels in byte order 1, not half of them", name, reversed));
+    run_traffic();
+    check_latency(1, 0);
+    check_drained(1);
+    measure_throughput("byte orders mixed");
+    cycles = u_sink.last_taken_cycle - traffic_start;
+    $display("byte orders mixed: max_latency_cycles %0d, cycles %0d", max_latency, cycles);
+    for (int c = 0; c < CHANNELS; c++)
+      $display("channel %0d: %0d words in byte order %0d", c, u_sink.order_words[c][u_sink.case_order[c]],
+               u_sink.case_order[c]);
+    if (workload_measured && (throughput != workload_throughput || max_latency != workload_latency
+                              || cycles != workload_cycles))
+      fail($sformatf("byte orders mixed: %0.3f bits per cycle, latency %0d, %0d cycles, against %0.3f, %0d and %0d in order 0",
+                     throughput, max_latency, cycles, workload_throughput, workload_latency, workload_cycles));
   endtask
 
   // head-of-line blocking on a full FIFO
@@ -1166,6 +1216,9 @@
     u_ahb.read_check(ADDR_ID, ID_VALUE, '1, "ID");
     if (u_ahb.waits != 0)
       fail($sformatf("ID read took %0d wait states", u_ahb.waits));
+    u_ahb.read_check(ADDR_REVISION, REVISION_VALUE, '1, "REVISION");
+    if (u_ahb.waits != 0)
+      fail($sformatf("REVISION read took %0d wait states", u_ahb.waits));
     u_ahb.read_check(ADDR_STATUS, 32'h0, 32'h1, "STATUS after reset");
     u_ahb.read_check(ADDR_IRQ_STATUS, 32'h0, 32'hFF, "IRQ_STATUS after reset");
     u_ahb.read_check(ADDR_IRQ_ENABLE, 32'h0, 32'hFF, "IRQ_ENABLE after reset");
@@ -1183,6 +1236,10 @@
     u_ahb.read_check(ADDR_ID, ID_VALUE, '1, "ID after a write");
     u_ahb.write(ADDR_STATUS, 32'hFFFF_FFFF);
     u_ahb.read_check(ADDR_STATUS, 32'h0, 32'h1, "STATUS after a write");
+    u_ahb.write(ADDR_REVISION, 32'hFFFF_FEFE);
+    if (u_ahb.waits != 0)
+      fail($sformatf("REVISION write took %0d wait states", u_ahb.waits));
+    u_ahb.read_check(ADDR_REVISION, REVISION_VALUE, '1, "REVISION after a write");
 
     // ERROR cases leave the registers alone
     u_ahb.expect_error(1, ADDR_IRQ_ENABLE, 3'd0, "byte write");
@@ -1192,6 +1249,8 @@
     u_ahb.expect_error(1, ADDR_IRQ_ENABLE + 12'd1, HSIZE_WORD, "unaligned write");
     u_ahb.expect_error(1, ADDR_IRQ_ENABLE + 12'd2, HSIZE_WORD, "unaligned write");
     u_ahb.expect_error(0, ADDR_ID + 12'd3, HSIZE_WORD, "unaligned read");
+    u_ahb.expect_error(0, ADDR_REVISION, 3'd1, "halfword read");
+    u_ahb.expect_error(1, ADDR_REVISION + 12'd2, HSIZE_WORD, "unaligned write");
     u_ahb.read_check(ADDR_IRQ_ENABLE, 32'hA5, 32'hFF, "IRQ_ENABLE after refused writes");
     u_ahb.expect_error(1, chan_reg(0, CHAN_CFG), 3'd1, "halfword core write");
     u_ahb.expect_error(0, chan_reg(2, PUNCT_SEGS) + 12'd2, HSIZE_WORD, "unaligned core read");
@@ -1329,6 +1388,7 @@
     if (u_ahb.error || u_ahb.timed_out || u_ahb.read_data !== ID_VALUE)
       fail($sformatf("ID read right after a fabric reset in test mode: %s, 0x%08h", u_ahb.error ? "ERROR" : "OKAY",
                      u_ahb.read_data));
+    u_ahb.read_check(ADDR_REVISION, REVISION_VALUE, '1, "REVISION after a fabric reset in test mode");
     u_ahb.read_check(ADDR_IRQ_ENABLE, 32'h0, 32'hFF, "IRQ_ENABLE after a fabric reset in test mode");
     u_ahb.write(seg_pattern(3, 4), 32'h0F1E_2D3C);
     u_ahb.read_check(seg_pattern(3, 4), 32'h0F1E_2D3C, '1, "core register in test mode");
@@ -1397,7 +1457,7 @@
     value = 32'h9E37_79B9 * (channel * 32 + index + 1);
     value = value ^ (value >> 13);
     case (index)
-      0: return {24'h0, 3'(2 + (channel % 3)), 3'(5 + (channel % 3)), value[1:0]};
+      0: return {23'h0, 1'(channel % 2), 3'(2 + (channel % 3)), 3'(5 + (channel % 3)), value[1:0]};
       1: return 32'(1 + (channel + 2) % 5);
       default: return value;
     endcase
@@ -1463,7 +1523,7 @@
                          u_ahb.error ? "ERROR" : "OKAY", u_ahb.read_data));
         u_ahb.read_check(ADDR_IRQ_ENABLE, 32'h0, 32'hFF, "IRQ_ENABLE after the fabric reset");
         u_ahb.read_check(ADDR_IRQ_STATUS, 32'h0, 32'hF0, "PROTOCOL events after the fabric reset");
-        u_ahb.read_check(chan_reg(0, CHAN_CFG), shadow_value(chan_reg(0, CHAN_CFG)), 32'hFF,
+        u_ahb.read_check(chan_reg(0, CHAN_CFG), shadow_value(chan_reg(0, CHAN_CFG)), 32'h1FF,
                          "CHAN_CFG after the fabric reset");
       end
     join
@@ -1557,6 +1617,7 @@
   task automatic core_reset_rise(int probe_edge);
     logic [11:0] address;
     u_ahb.read_check(ADDR_STATUS, 32'h1, 32'h1, "STATUS during a core reset");
+    u_ahb.read_check(ADDR_REVISION, REVISION_VALUE, '1, "REVISION during a core reset");
     u_ahb.expect_error(0, chan_reg(1, FRAMES_IN), HSIZE_WORD, "core register read during a core reset");
     repeat (30) @(negedge core_clk);
 
@@ -1567,7 +1628,7 @@
     if (probe_edge < 4 && (u_ahb.timed_out || !u_ahb.error))
       fail($sformatf("core register read at fabric edge %0d after core_rst_n rose ended OKAY, expected ERROR",
                      probe_edge));
-    if (probe_edge >= 4 && (u_ahb.timed_out || u_ahb.error || u_ahb.read_data[7:0] !== 8'h0))
+    if (probe_edge >= 4 && (u_ahb.timed_out || u_ahb.error || u_ahb.read_data[8:0] !== 9'h0))
       fail($sformatf("core register read at fabric edge %0d after core_rst_n rose: %s, CHAN_CFG 0x%08h", probe_edge,
                      u_ahb.error ? "ERROR" : "OKAY", u_ahb.read_data));
     wait_core_ready();
@@ -1585,7 +1646,7 @@
 
     // cleared and held registers
     for (int c = 0; c < CHANNELS; c++) begin
-      u_ahb.read_check(chan_reg(c, CHAN_CFG), 0, 32'hFF, "CHAN_CFG after a core reset");
+      u_ahb.read_check(chan_reg(c, CHAN_CFG), 0, 32'h1FF, "CHAN_CFG after a core reset");
       u_ahb.read_check(chan_reg(c, PUNCT_SEGS), 0, 32'h7, "PUNCT_SEGS after a core reset");
       u_ahb.read_check(chan_reg(c, FRAMES_IN), 0, 32'hFFFF, "FRAMES_IN after a core reset");
       u_ahb.read_check(chan_reg(c, FRAMES_OUT), 0, 32'hFFFF, "FRAMES_OUT after a core reset");
@@ -1662,6 +1723,14 @@
     u_ahb.read_check(ADDR_IRQ_ENABLE, 32'h0, 32'hFF, "IRQ_ENABLE after a write refused in a fabric reset");
     fabric_reset_probe(0, ADDR_ID, '0, 1, 3);
     expect_stranded("ID read at the third fabric edge after the rise");
+    fabric_reset_probe(0, ADDR_REVISION, '0, 1, 3);
+    expect_stranded("REVISION read at the third fabric edge after the rise");
+
+    // REVISION in the first transfer that the fabric domain serves
+    fabric_reset_probe(0, ADDR_REVISION, '0, 1, 4);
+    if (u_ahb.error || u_ahb.timed_out || u_ahb.read_data !== REVISION_VALUE || u_ahb.waits != 0)
+      fail($sformatf("REVISION read at the fourth fabric edge after the rise: %s, 0x%08h, %0d wait states",
+                     u_ahb.error ? "ERROR" : "OKAY", u_ahb.read_data, u_ahb.waits));
 
     // the first address phase out of reset is served
     fabric_reset_probe(1, ADDR_IRQ_ENABLE, 32'h3C, 1, 4);
@@ -1725,7 +1794,181 @@
       fail("core resets in a microcode write did not give both outcomes");
   endtask
 
+  // byte order
+  localparam int ORDER_WORDS_BEFORE_HOLD = 16;
+  localparam int ORDER_HOLD_TAIL = 8;
+  localparam int ORDER_SWITCH_GAP = 300;
+  localparam int QUIET_BEFORE_BURST = 16;
+  localparam int WORDS_BEFORE_RESET = 24;
+
+  // A CHAN_CFG write that changes BYTE_ORDER alone. The sink books it from
+  // the fabric edge that starts its address phase to the edge that ends
+  // its transfer.
+  task automatic change_order(int channel);
+    logic [11:0] address;
+    logic [31:0] value;
+    address = chan_reg(channel, CHAN_CFG);
+    value = shadow_value(address) ^ BYTE_ORDER;
+    @(negedge fabric_clk);
+    u_sink.order_write_begin(channel, (value & BYTE_ORDER) != 0, fabric_edge_time);
+    u_ahb.transfer(1, address, value, HSIZE_WORD, HTRANS_NONSEQ, 1, 1);
+    if (u_ahb.error || u_ahb.timed_out)
+      fail($sformatf("byte order write of 0x%08h to channel %0d ended with %s", value, channel,
+                     u_ahb.timed_out ? "no response" : "ERROR"));
+    u_sink.order_write_end(channel, u_ahb.end_time);
+    shadow[address[11:2]] = value;
+  endtask
+
+  // the first word after a quiet stretch of the output
+  task automatic wait_burst();
+    int quiet;
+    quiet = 0;
+    forever begin
+      @(negedge core_clk);
+      if (dec_valid === 1'b1 && quiet >= QUIET_BEFORE_BURST)
+        break;
+      quiet = dec_valid === 1'b1 ? 0 : quiet + 1;
+    end
+  endtask
+
+  // Last words of every count in each order, with dec_ready random so that
+  // words of both orders wait in the merger, then the long frames of the
+  // byte_order case with the order changed while they are open. First every
+  // channel changes while a word waits at the pins and others queue behind
+  // it, then channels 1 and 3 change back while words flow, and channels 0
+  // and 2 as a burst of words starts.
+  task automatic test_byte_order();
+    int missing;
+    int cycles;
+    int held_channel;
+
+    u_sink.random_ready = 1;
+    test_case("byte_order_lengths", 0, 1);
+    u_sink.random_ready = 0;
+    for (int o = 0; o < 2; o++) begin
+      missing = 0;
+      for (int n = 1; n <= 32; n++)
+        missing += int'(!u_sink.last_counts[o][n]);
+      $display("byte order %0d: last words of %0d of the 32 counts", o, 32 - missing);
+      if (missing > 0)
+        fail($sformatf("byte_order_lengths: %0d counts of last words missing in byte order %0d", missing, o));
+    end
+    core_reset_pulse(cycles);
+    wait_core_ready();
+    u_ahb.write(ADDR_IRQ_STATUS, 32'hFF);
+
+    load_case("byte_order");
+    program_case();
+    held_channel = -1;
+    fork
+      run_traffic();
+      begin
+        repeat (2) @(negedge core_clk);
+        while (u_sink.taken < ORDER_WORDS_BEFORE_HOLD)
+          @(negedge core_clk);
+        wait_burst();
+        @(posedge core_clk);
+        u_sink.hold_ready = 1;
+        @(negedge core_clk);
+        $display("byte order writes from cycle %0d of the case, words held", cycle - traffic_start);
+        for (int c = 0; c < CHANNELS; c++)
+          change_order(c);
+        repeat (ORDER_HOLD_TAIL) @(negedge core_clk);
+        if (dec_valid !== 1'b1)
+          fail("no word waited at the pins through the byte order writes");
+        else
+          held_channel = int'(dec_chan);
+        @(posedge core_clk);
+        u_sink.hold_ready = 0;
+        for (int c = 0; c < CHANNELS; c++)
+          u_ahb.read_check(chan_reg(c, CHAN_STATUS), STATUS_FRAME_OPEN, STATUS_FRAME_OPEN,
+                           $sformatf("CHAN_STATUS %0d after a byte order write", c));
+
+        repeat (ORDER_SWITCH_GAP) @(negedge core_clk);
+        $display("byte order writes from cycle %0d of the case, channels 1 and 3", cycle - traffic_start);
+        change_order(1);
+        change_order(3);
+
+        repeat (ORDER_SWITCH_GAP) @(negedge core_clk);
+        wait_burst();
+        $display("byte order writes from cycle %0d of the case, channels 0 and 2", cycle - traffic_start);
+        change_order(0);
+        change_order(2);
+      end
+    join
+    check_latency(0, 1);
+    check_drained(1);
+
+    $display("a word of channel %0d waited at the pins through the first writes", held_channel);
+    for (int c = 0; c < CHANNELS; c++) begin
+      $display("channel %0d: %0d words in byte order 0, %0d in order 1, %0d alike in both", c,
+               u_sink.order_words[c][0], u_sink.order_words[c][1], u_sink.either_words[c]);
+      if (u_sink.order_words[c][0] == 0 || u_sink.order_words[c][1] == 0)
+        fail($sformatf("byte_order: channel %0d left no word in one of the orders", c));
+      u_ahb.read_check(chan_reg(c, CHAN_CFG), shadow_value(chan_reg(c, CHAN_CFG)), 32'h1FF,
+                       "CHAN_CFG after the byte order writes");
+    end
+  endtask
+
+  // A core reset while words of both orders leave clears BYTE_ORDER with
+  // the rest of CHAN_CFG. core_reset_rise reads channel 0, which the case
+  // puts in order 1, at the fourth fabric edge after the rise.
+  task automatic test_byte_order_reset();
+    int earlier [2];
+    load_case("byte_order_lengths");
+    program_case();
+    for (int c = 0; c < CHANNELS; c++)
+      u_ahb.read_check(chan_reg(c, CHAN_CFG), shadow_value(chan_reg(c, CHAN_CFG)), 32'h1FF,
+                       "CHAN_CFG before the core reset");
+    if (!u_sink.case_order[0])
+      fail("byte_order_lengths: channel 0 is not in byte order 1");
+    @(negedge core_clk);
+    traffic_start = cycle + 1;
+    u_sink.start();
+    u_source.start(traffic_start);
+    while (u_sink.taken < WORDS_BEFORE_RESET)
+      @(negedge core_clk);
+    $display("core reset at cycle %0d of the case: %0d beats and %0d words had passed", cycle - traffic_start,
+             u_source.next, u_sink.taken);
+    core_reset_fall();
+    for (int o = 0; o < 2; o++) begin
+      earlier[o] = 0;
+      for (int c = 0; c < CHANNELS; c++)
+        earlier[o] += u_sink.order_words[c][o];
+    end
+    $display("before the core reset: %0d words in byte order 0 and %0d in order 1", earlier[0], earlier[1]);
+    if (earlier[0] == 0 || earlier[1] == 0)
+      fail("byte order reset: the words before the core reset were not in both orders");
+    core_reset_rise(4);
+
+    // the case decodes again once it is programmed
+    program_case();
+    run_traffic();
+    check_latency(1, 1);
+    check_drained(0);
+    $display("core reset: byte orders cleared, case decoded bit-exact after reprogramming");
+  endtask
+
+  // A second part of a run, after a core reset, so that the runs of
+  // release 1.0 go on as they were within the twelve runs that sign-off
+  // allows.
+  task automatic follow_on(string name);
+    int cycles;
+    $display("then %s", name);
+    core_reset_pulse(cycles);
+    wait_core_ready();
+    u_ahb.write(ADDR_IRQ_STATUS, 32'hFF);
+    case (name)
+      "workload_mixed_order": test_mixed_workload(name);
+      "byte_order": test_byte_order();
+      "byte_order_reset": test_byte_order_reset();
+      default: fail($sformatf("unknown second part %s", name));
+    endcase
+  endtask
+
   // test selection
+  string then_name = "";
+
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -1733,6 +1976,7 @@
       case_name = test_name;
     void'($value$plusargs("cases=%s", cases_dir));
     void'($value$plusargs("max_cycles=%d", max_cycles));
+    void'($value$plusargs("then=%s", then_name));
     $display("test %s, case %s, core period %0.3f ns", test_name, case_name, period_ns);
 
     power_on_reset();
@@ -1750,6 +1994,8 @@
       "noise": test_noise();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    if (then_name != "")
+      follow_on(then_name);
     finish_run();
   end
 
diff -ruN a/tb/vdec_tb_ahb.sv b/tb/vdec_tb_ahb.sv
--- a/tb/vdec_tb_ahb.sv
+++ b/tb/vdec_tb_ahb.sv
@@ -30,6 +30,10 @@
   int address_edge = 0;
   int end_edge = 0;
 
+  // when the last transfer's data phase ended, for the rules that a
+  // register write sets in the core domain
+  realtime end_time = 0;
+
   // interconnect
   // The design's hreadyout reaches hready only while the design owns the
   // data phase. Otherwise another slave or the default slave answers with
@@ -138,6 +142,7 @@
     // hwdata stays until the next falling edge, so that no write races the
     // rising edge that ends the data phase
     @(posedge fabric_clk);
+    end_time = $realtime;
     in_data_phase = 0;
   endtask
 
diff -ruN a/tb/vdec_tb_pkg.sv b/tb/vdec_tb_pkg.sv
--- a/tb/vdec_tb_pkg.sv
+++ b/tb/vdec_tb_pkg.sv
@@ -5,13 +5,16 @@
   localparam logic [11:0] ADDR_STATUS = 12'h004;
   localparam logic [11:0] ADDR_IRQ_STATUS = 12'h008;
   localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00C;
+  localparam logic [11:0] ADDR_REVISION = 12'h010;
   localparam logic [31:0] ID_VALUE = 32'h5644_4543;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0101;
 
   localparam int CHAN_CFG = 'h00;
   localparam int PUNCT_SEGS = 'h04;
   localparam int FRAMES_IN = 'h30;
   localparam int FRAMES_OUT = 'h34;
   localparam int CHAN_STATUS = 'h38;
+  localparam logic [31:0] BYTE_ORDER = 32'h100;
 
   localparam logic [31:0] STATUS_FRAME_OPEN = 32'h1;
   localparam logic [31:0] STATUS_ENGINE_IDLE = 32'h2;
@@ -63,7 +66,7 @@
     int offset;
     offset = int'(address[5:0]);
     if (address >= 12'h800) return 32'hFFFF_FFFF;
-    if (offset == CHAN_CFG) return 32'h0000_00FF;
+    if (offset == CHAN_CFG) return 32'h0000_01FF;
     if (offset == PUNCT_SEGS) return 32'h0000_0007;
     if (offset[2]) return 32'h0007_FFFF;
     return 32'hFFFF_FFFF;
@@ -94,6 +97,14 @@
     return value;
   endfunction
 
+  // each byte of a word reversed, which is also its own inverse
+  function automatic logic [31:0] byte_reverse(logic [31:0] data);
+    logic [31:0] reversed;
+    for (int i = 0; i < 32; i++)
+      reversed[8 * (i / 8) + 7 - i % 8] = data[i];
+    return reversed;
+  endfunction
+
   function automatic void fail(string message);
     errors++;
     if (errors == 1)
diff -ruN a/tb/vdec_tb_sink.sv b/tb/vdec_tb_sink.sv
--- a/tb/vdec_tb_sink.sv
+++ b/tb/vdec_tb_sink.sv
@@ -42,19 +42,89 @@
   bit armed = 0;
 
   bit random_ready = 0;
+  bit hold_ready = 0;
   int ready_left = 0;
   bit stalled = 0;
   logic [40:0] stalled_word = '0;
 
+  // Byte order. Expected words are in the order that the case programs.
+  // A write that changes the order is booked from the time its address is
+  // driven to the time its transfer ends, and a word first offered in
+  // between may be in either order.
+  localparam int MAX_ORDER_WRITES = 16;
+  bit case_order [CHANNELS];
+  int order_writes [CHANNELS];
+  realtime order_from [CHANNELS][MAX_ORDER_WRITES];
+  realtime order_until [CHANNELS][MAX_ORDER_WRITES];
+  bit order_value [CHANNELS][MAX_ORDER_WRITES];
+  int order_words [CHANNELS][2];
+  int either_words [CHANNELS];
+  bit last_counts [2][33];
+  realtime edge_time = 0;
+  realtime offer_time = 0;
+
   initial begin
     dec_ready = 1;
     for (int c = 0; c < CHANNELS; c++) begin
       expected[c] = 0;
       got[c] = 0;
+      case_order[c] = 0;
     end
     clear_collected();
+    clear_orders();
   end
 
+  always @(posedge core_clk)
+    edge_time = $realtime;
+
+  task automatic clear_orders();
+    for (int c = 0; c < CHANNELS; c++) begin
+      order_writes[c] = 0;
+      order_words[c][0] = 0;
+      order_words[c][1] = 0;
+      either_words[c] = 0;
+    end
+    for (int n = 0; n <= 32; n++) begin
+      last_counts[0][n] = 0;
+      last_counts[1][n] = 0;
+    end
+  endtask
+
+  // a write that is about to change the order of a channel, and its end
+  task automatic order_write_begin(int channel, bit value, realtime started);
+    int k;
+    k = order_writes[channel];
+    if (k >= MAX_ORDER_WRITES) begin
+      fail($sformatf("bench: more than %0d byte order writes on channel %0d", MAX_ORDER_WRITES, channel));
+      return;
+    end
+    order_from[channel][k] = started;
+    order_until[channel][k] = 1.0e12;
+    order_value[channel][k] = value;
+    order_writes[channel]++;
+  endtask
+
+  task automatic order_write_end(int channel, realtime ended);
+    if (order_writes[channel] > 0)
+      order_until[channel][order_writes[channel] - 1] = ended;
+  endtask
+
+  // orders that a word first offered at a given time may take
+  function automatic logic [1:0] allowed_orders(int channel, realtime when);
+    bit current;
+    logic [1:0] allowed;
+    current = case_order[channel];
+    allowed = '0;
+    for (int k = 0; k < order_writes[channel]; k++) begin
+      if (when > order_until[channel][k])
+        current = order_value[channel][k];
+      else if (when >= order_from[channel][k])
+        allowed[order_value[channel][k]] = 1'b1;
+    end
+    allowed[current] = 1'b1;
+    return allowed;
+  endfunction
+
   task automatic clear_collected();
     for (int c = 0; c < CHANNELS; c++) begin
       collected_words[c] = 0;
@@ -110,6 +180,10 @@
   // Mostly short random stretches, with a rare long stall that fills the
   // engines' output buffers and backs up the input.
   function automatic void next_ready();
+    if (hold_ready) begin
+      dec_ready = 0;
+      return;
+    end
     if (!random_ready) begin
       dec_ready = 1;
       return;
@@ -129,13 +203,27 @@
 
   function automatic void take_word(int when);
     logic [127:0] entry;
+    logic [31:0] step_data;
+    logic [31:0] wanted;
+    logic [1:0] allowed;
+    logic [1:0] matched;
+    bit clean;
     int channel;
     int position;
     channel = int'(dec_chan);
+    allowed = allowed_orders(channel, offer_time);
+
+    // bits beyond the count are 0 in the word's own order
+    clean = 0;
+    for (int o = 0; o < 2; o++)
+      if (allowed[o] && (dec_count >= 32 || ((o ? byte_reverse(dec_data) : dec_data) >> dec_count) == 0))
+        clean = 1;
+    step_data = allowed == 2'b10 ? byte_reverse(dec_data) : dec_data;
     if (dec_count < 1 || dec_count > 32)
       fail($sformatf("channel %0d: dec_count %0d out of range", channel, dec_count));
-    else if (dec_count < 32 && (dec_data >> dec_count) != 0)
-      fail($sformatf("channel %0d: bits above count %0d are not 0 in 0x%08h", channel, dec_count, dec_data));
+    else if (!clean)
+      fail($sformatf("channel %0d: bits beyond count %0d are not 0 in 0x%08h (byte order %s)", channel, dec_count,
+                     dec_data, allowed == 2'b11 ? "0 or 1" : allowed[1] ? "1" : "0"));
     if (taken < MAX_WORDS) begin
       taken_cycle[taken] = when;
       taken_count[taken] = int'(dec_count);
@@ -149,7 +237,7 @@
       collected_words[channel]++;
       for (int i = 0; i < int'(dec_count) && i < 32; i++)
         if (collected_bits[channel] + i < MAX_STREAM_BITS)
-          collected_stream[channel][collected_bits[channel] + i] = dec_data[i];
+          collected_stream[channel][collected_bits[channel] + i] = step_data[i];
       collected_bits[channel] += int'(dec_count);
       collected_ones[channel] += $countones(dec_data);
       if (dec_last)
@@ -168,9 +256,24 @@
       return;
     end
     entry = words[order[channel][position]];
-    if (dec_data !== entry[31:0] || dec_count !== entry[69:64] || dec_last !== entry[72])
-      fail($sformatf("channel %0d word %0d: got data 0x%08h count %0d last %0d, expected 0x%08h count %0d last %0d",
-                     channel, position, dec_data, dec_count, dec_last, entry[31:0], entry[69:64], entry[72]));
+    matched = '0;
+    for (int o = 0; o < 2; o++) begin
+      wanted = o == int'(case_order[channel]) ? entry[31:0] : byte_reverse(entry[31:0]);
+      if (allowed[o] && dec_data === wanted)
+        matched[o] = 1'b1;
+    end
+    if (matched == '0 || dec_count !== entry[69:64] || dec_last !== entry[72])
+      fail($sformatf("channel %0d word %0d: got data 0x%08h count %0d last %0d, expected 0x%08h count %0d last %0d in byte order %0d%s",
+                     channel, position, dec_data, dec_count, dec_last,
+                     allowed[case_order[channel]] ? entry[31:0] : byte_reverse(entry[31:0]), entry[69:64], entry[72],
+                     allowed[case_order[channel]] ? case_order[channel] : !case_order[channel],
+                     allowed == 2'b11 ? " or the other" : ""));
+    if (entry[31:0] == byte_reverse(entry[31:0]))
+      either_words[channel]++;
+    else if (matched == 2'b01 || matched == 2'b10)
+      order_words[channel][matched[1]]++;
+    if (dec_last === 1'b1 && (allowed == 2'b01 || allowed == 2'b10) && dec_count <= 32)
+      last_counts[allowed[1]][dec_count] = 1;
     word_cycle[channel][position] = when;
     got[channel]++;
   endfunction
@@ -179,6 +282,11 @@
     if (armed) begin
       if (stalled && (dec_valid !== 1'b1 || {dec_chan, dec_last, dec_count, dec_data} !== stalled_word))
         fail($sformatf("output word changed while dec_ready was 0 (cycle %0d)", cycle));
+
+      // a word not held from the cycle before was first offered at the last
+      // rising edge
+      if (dec_valid === 1'b1 && !stalled)
+        offer_time = edge_time;
       stalled = 0;
 
       next_ready();
