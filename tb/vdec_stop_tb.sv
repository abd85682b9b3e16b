`timescale 1ns/1ps

module vdec_stop_tb;
  import vdec_tb_pkg::*;

  localparam real CORE_PERIOD = 1.111;
  localparam real FABRIC_PERIOD = 2.222;
  localparam int MAX_REG_WORDS = 512;
  localparam int MAX_BEATS = 256;
  localparam int MAX_EXPECTED = 64;
  localparam int MAX_OUT = 4096;
  localparam int MAX_CYCLES = 40000;
  localparam logic [31:0] END_MARK = 32'hFFFF_FFFF;
  localparam logic [31:0] CFG_DISABLED = 32'h0000_005E;

  // a complete frame while another channel holds the bus
  localparam int TRAFFIC_LIMIT = 30000;
  localparam int TAIL_CYCLES = 300;
  localparam int HOLD_START_LIMIT = 16;
  localparam int HOLD_SPAN = 3 * BOUND_LATENCY / 2;
  localparam int FREE_RUN_LIMIT = 16;

  // output held back after a stop
  localparam int OUTPUT_BLOCK = 256;
  localparam int OUTPUT_FIFO_BEATS = 128;
  localparam int OUTPUT_HOLD_BUS = 256;
  localparam int LONG_HOLD = 16;

  // beat held behind another channel's full FIFO
  localparam int HELD_CHANNEL = 0;
  localparam int FULL_CHANNEL = 2;
  localparam int MARK_ENTRIES = 16;
  localparam int HOLD_CYCLES = 200;
  localparam int HOLD_LIMIT = 4000;
  localparam int HELD_MIN_CYCLES = 100;
  localparam int STATUS_READ_AFTER = 15;
  localparam int POLL_LIMIT = 400;
  localparam int HELD_WORD_LIMIT = 4000;

  logic core_clk = 0;
  logic fabric_clk = 0;
  logic core_rst_n = 0;
  logic fabric_rst_n = 0;
  int cycle = 0;
  int fabric_cycle = 0;

  logic        sym_valid = 0;
  logic        sym_ready;
  logic [63:0] sym_data = '0;
  logic [1:0]  sym_chan = '0;
  logic        sym_first = 0;
  logic        sym_last = 0;
  logic [4:0]  sym_count = '0;
  logic        dec_valid;
  logic [31:0] dec_data;
  logic [1:0]  dec_chan;
  logic        dec_last;
  logic [5:0]  dec_count;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic        hmastlock;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic [18:0] scan_out;

  string test_name = "bus_hold";
  string case_name = "stop_bus_wlan";
  string break_name = "";
  string cases_dir = "tests/cases";
  int bound = BOUND_LATENCY;

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #0.377;
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  always @(posedge fabric_clk)
    fabric_cycle <= fabric_cycle + 1;

  // beats from the case source, or from the held_beat test's own driver
  bit          from_source = 0;
  logic        source_valid;
  logic [63:0] source_data;
  logic [1:0]  source_chan;
  logic        source_first;
  logic        source_last;
  logic [4:0]  source_count;
  logic        dec_ready;

  vdec_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .sym_valid    (from_source ? source_valid : sym_valid),
    .sym_ready    (sym_ready),
    .sym_data     (from_source ? source_data : sym_data),
    .sym_chan     (from_source ? source_chan : sym_chan),
    .sym_first    (from_source ? source_first : sym_first),
    .sym_last     (from_source ? source_last : sym_last),
    .sym_count    (from_source ? source_count : sym_count),
    .dec_valid    (dec_valid),
    .dec_ready    (dec_ready),
    .dec_data     (dec_data),
    .dec_chan     (dec_chan),
    .dec_last     (dec_last),
    .dec_count    (dec_count),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hmastlock    (hmastlock),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .irq          (irq),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (19'd0),
    .scan_out     (scan_out)
  );

  vdec_tb_ahb u_ahb (
    .fabric_clk   (fabric_clk),
    .fabric_cycle (fabric_cycle),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hmastlock    (hmastlock),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp)
  );

  vdec_tb_source u_source (
    .core_clk  (core_clk),
    .cycle     (cycle),
    .sym_ready (sym_ready),
    .sym_valid (source_valid),
    .sym_data  (source_data),
    .sym_chan  (source_chan),
    .sym_first (source_first),
    .sym_last  (source_last),
    .sym_count (source_count)
  );

  vdec_tb_sink u_sink (
    .core_clk  (core_clk),
    .cycle     (cycle),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .dec_data  (dec_data),
    .dec_chan  (dec_chan),
    .dec_last  (dec_last),
    .dec_count (dec_count)
  );

  always @(posedge core_clk)
    if (cycle > MAX_CYCLES) begin
      fail($sformatf("watchdog: run longer than %0d cycles", MAX_CYCLES));
      finish_run();
    end

  task automatic finish_run();
    if (errors == 0) begin
      $display("%s: PASS", test_name);
      $display("BENCH PASS");
    end else
      $display("%s: FAIL, %0d errors", test_name, errors);
    $finish;
  endtask

  // case files
  logic [31:0] reg_words [MAX_REG_WORDS];
  logic [127:0] beats [MAX_BEATS];
  logic [127:0] expected [MAX_EXPECTED];
  int beat_total = 0;
  int expected_total = 0;

  task automatic load_case(string name);
    string path;
    path = {cases_dir, "/", name, "/"};
    for (int i = 0; i < MAX_REG_WORDS; i++)
      reg_words[i] = END_MARK;
    for (int i = 0; i < MAX_BEATS; i++)
      beats[i] = {END_MARK, 96'd0};
    for (int i = 0; i < MAX_EXPECTED; i++)
      expected[i] = {END_MARK, 96'd0};
    $readmemh({path, "regs.hex"}, reg_words);
    $readmemh({path, "beats.hex"}, beats);
    $readmemh({path, "words.hex"}, expected);
    while (beat_total < MAX_BEATS && beats[beat_total][127:96] !== END_MARK)
      beat_total++;
    while (expected_total < MAX_EXPECTED && expected[expected_total][127:96] !== END_MARK)
      expected_total++;
    if (reg_words[0] === END_MARK || beat_total == 0 || expected_total == 0)
      fail($sformatf("%s: case files missing or empty (%0d beats, %0d words)", path, beat_total, expected_total));
  endtask

  task automatic program_registers();
    for (int i = 0; reg_words[2 * i] !== END_MARK && 2 * i + 1 < MAX_REG_WORDS; i++)
      u_ahb.write(reg_words[2 * i][11:0], reg_words[2 * i + 1]);
  endtask

  task automatic power_on_reset();
    repeat (8) @(negedge fabric_clk);
    fabric_rst_n = 1;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1;
    repeat (4) @(negedge fabric_clk);
    for (int i = 0; i < 20; i++) begin
      logic [31:0] status;
      u_ahb.read(ADDR_STATUS, status);
      if (status[0] === 1'b0)
        return;
    end
    fail("STATUS.CORE_RESET stays set after the core reset ended");
  endtask

  // words at the east pins, booked at the falling edge before the rising
  // edge that takes them, as beats are
  logic [31:0] out_data [MAX_OUT];
  logic [5:0]  out_count [MAX_OUT];
  logic        out_last [MAX_OUT];
  logic [1:0]  out_chan [MAX_OUT];
  int          out_cycle [MAX_OUT];
  int          out_total = 0;

  always @(negedge core_clk)
    if (core_rst_n && dec_valid === 1'b1) begin
      if (out_total < MAX_OUT) begin
        out_data[out_total] = dec_data;
        out_count[out_total] = dec_count;
        out_last[out_total] = dec_last;
        out_chan[out_total] = dec_chan;
        out_cycle[out_total] = cycle;
      end
      out_total++;
    end

  function automatic int channel_words(int target);
    int count;
    count = 0;
    for (int i = 0; i < out_total && i < MAX_OUT; i++)
      if (out_chan[i] == target)
        count++;
    return count;
  endfunction

  // index of the k-th word of a channel, or -1
  function automatic int channel_word(int target, int k);
    for (int i = 0; i < out_total && i < MAX_OUT; i++)
      if (out_chan[i] == target) begin
        if (k == 0)
          return i;
        k--;
      end
    return -1;
  endfunction

  function automatic bit word_matches(int index, logic [127:0] want);
    return out_data[index] === want[31:0] && out_count[index] === want[69:64] && out_last[index] === want[72];
  endfunction

  // words first to last of the expected list against the channel's words
  // from its word skip on
  task automatic check_words(int target, int skip, int first, int last, string what);
    int index;
    for (int k = first; k <= last; k++) begin
      index = channel_word(target, skip + k - first);
      if (index < 0) begin
        fail($sformatf("%s: word %0d of %0d did not leave (%0d words of channel %0d in all)",
                       what, k - first + 1, last - first + 1, channel_words(target), target));
        return;
      end
      if (!word_matches(index, expected[k])) begin
        fail($sformatf("%s: word %0d is 0x%08h count %0d last %0d, model 0x%08h count %0d last %0d",
                       what, k - first + 1, out_data[index], out_count[index], out_last[index],
                       expected[k][31:0], expected[k][69:64], expected[k][72]));
        return;
      end
    end
    $display("%s: %0d %s equal to the model", what, last - first + 1, last == first ? "word" : "words");
  endtask

  // beats, driven at a falling edge: a beat offered while sym_ready is 1 is
  // taken at the next rising edge
  int beat_cycle [MAX_BEATS];

  task automatic drive_beat(int index, int target);
    logic [127:0] beat;
    beat = beats[index];
    sym_valid = 1;
    sym_chan = 2'(target);
    sym_first = beat[73];
    sym_last = beat[72];
    sym_count = beat[68:64];
    sym_data = beat[63:0];
  endtask

  task automatic send_beat(int index, int target);
    drive_beat(index, target);
    while (sym_ready !== 1'b1)
      @(negedge core_clk);
    beat_cycle[index] = cycle;
    @(negedge core_clk);
    sym_valid = 0;
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] want, logic [31:0] mask, string what);
    logic [31:0] data;
    u_ahb.read(address, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("%s: read 0x%08h, expected 0x%08h under mask 0x%08h", what, data, want, mask));
    else
      $display("%s: 0x%08h", what, data & mask);
  endtask

  // channel a ends a frame at the line rate and sends the first beat of its
  // next frame, and channel b's waiting beat then holds the bus. channel a
  // is the case's channel with more than one frame
  task automatic bus_hold();
    string path;
    logic [127:0] entry;
    int frames [CHANNELS];
    int lasts [CHANNELS];
    int chan_a;
    int chan_b;
    int traffic_start;
    int limit;
    int next_beat;
    int next_cycle;
    int hold_first;
    int hold_last;
    int held_before;
    int free_run;
    int longest_free;
    int word;
    int beat;
    int latency;
    int worst;
    int frame_words;
    logic [31:0] done;

    power_on_reset();
    path = {cases_dir, "/", case_name, "/"};
    for (int i = 0; i < MAX_REG_WORDS; i++)
      reg_words[i] = END_MARK;
    $readmemh({path, "regs.hex"}, reg_words);
    if (reg_words[0] === END_MARK)
      fail({path, "regs.hex: no register writes"});
    u_source.load({path, "beats.hex"});
    u_sink.load({path, "expect.hex"});

    // channels a and b, and the first beat of channel a's second frame
    for (int c = 0; c < CHANNELS; c++) begin
      frames[c] = 0;
      lasts[c] = 0;
    end
    chan_a = -1;
    chan_b = -1;
    next_beat = -1;
    for (int i = 0; i < u_source.total; i++) begin
      entry = u_source.beats[i];
      if (entry[73]) begin
        frames[entry[75:74]]++;
        if (frames[entry[75:74]] == 2 && chan_a < 0) begin
          chan_a = int'(entry[75:74]);
          next_beat = i;
        end
      end
    end
    for (int i = 0; i < u_sink.total; i++)
      if (u_sink.words[i][72])
        lasts[u_sink.words[i][75:74]]++;
    for (int c = 0; c < CHANNELS; c++)
      if (frames[c] > 0 && c != chan_a)
        chan_b = c;
    if (chan_a < 0 || chan_b < 0) begin
      fail($sformatf("%s: no channel with two frames beside another channel", case_name));
      return;
    end
    frame_words = 0;
    while (frame_words < u_sink.expected[chan_a] && !u_sink.words[u_sink.order[chan_a][frame_words]][72])
      frame_words++;
    frame_words++;
    if (break_name == "word")
      u_sink.words[u_sink.order[chan_a][frame_words - 1]][0] ^= 1'b1;
    $display("case %s: channel a is %0d (%0d words in its first frame), channel b is %0d", case_name, chan_a,
             frame_words, chan_b);

    program_registers();
    u_sink.armed = 1;

    // traffic to the last word
    from_source = 1;
    @(negedge core_clk);
    traffic_start = cycle + 1;
    u_sink.start();
    u_source.start(traffic_start);
    limit = cycle + TRAFFIC_LIMIT;
    while (!(u_source.done() && u_sink.all_received()) && cycle < limit)
      @(negedge core_clk);
    repeat (TAIL_CYCLES) @(negedge core_clk);
    for (int c = 0; c < CHANNELS; c++)
      if (u_sink.got[c] != u_sink.expected[c])
        fail($sformatf("channel %0d: %0d of %0d words left", c, u_sink.got[c], u_sink.expected[c]));
    if (u_source.next != u_source.total) begin
      fail($sformatf("%0d of %0d beats taken", u_source.next, u_source.total));
      return;
    end

    // The bus must be held from within 16 cycles of channel a's next beat
    // and never be free for 16 cycles in a row until channel b's traffic
    // ends, so that channel a's frame waits behind the held bus alone.
    next_cycle = u_source.accept_cycle[next_beat];
    held_before = 0;
    for (int t = traffic_start; t <= next_cycle; t++)
      held_before += int'(u_source.held[t]);
    hold_first = -1;
    hold_last = -1;
    for (int t = next_cycle + 1; t < cycle; t++)
      if (u_source.held[t]) begin
        if (hold_first < 0)
          hold_first = t;
        hold_last = t;
      end
    free_run = 0;
    longest_free = 0;
    for (int t = next_cycle + 1; t <= hold_last; t++) begin
      free_run = u_source.held[t] ? 0 : free_run + 1;
      if (free_run > longest_free)
        longest_free = free_run;
    end
    $display("channel a's next beat taken in cycle %0d of the traffic, %0d cycles held before it", next_cycle -
             traffic_start, held_before);
    $display("bus held from T+%0d to T+%0d, never free for more than %0d cycles in a row", hold_first - next_cycle,
             hold_last - next_cycle, longest_free);
    if (held_before >= HOLD_START_LIMIT)
      fail($sformatf("the bus was held for %0d cycles before channel a's next beat", held_before));
    if (hold_first < 0 || hold_first - next_cycle > HOLD_START_LIMIT)
      fail($sformatf("the bus was not held within %0d cycles of channel a's next beat", HOLD_START_LIMIT));
    else if (hold_last - hold_first < (break_name == "hold" ? 2 * HOLD_SPAN : HOLD_SPAN))
      fail($sformatf("the bus was held for a span of only %0d cycles", hold_last - hold_first));
    if (longest_free >= FREE_RUN_LIMIT)
      fail($sformatf("the bus was free for %0d cycles in a row while channel b held it", longest_free));

    // latency of channel a's complete frame, word by word
    worst = 0;
    word = 0;
    for (int k = 0; k < frame_words && k < u_sink.got[chan_a]; k++) begin
      entry = u_sink.words[u_sink.order[chan_a][k]];
      beat = int'(entry[127:96]);
      latency = u_sink.word_cycle[chan_a][k] - u_source.accept_cycle[beat];
      if (latency > worst) begin
        worst = latency;
        word = k;
      end
    end
    if (worst > bound)
      fail($sformatf("latency: word %0d of channel %0d's complete frame left %0d cycles after its beat, bound %0d",
                     word, chan_a, worst, bound));
    else
      $display("latency: channel %0d's complete frame at most %0d cycles (word %0d), bound %0d", chan_a, worst, word,
               bound);

    // every frame ends complete
    done = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (frames[c] == 0)
        continue;
      done[c] = 1'b1;
      if (lasts[c] != frames[c])
        fail($sformatf("%s: channel %0d has %0d frames but %0d last words", case_name, c, frames[c], lasts[c]));
      check_register(chan_reg(c, FRAMES_IN), frames[c], 32'hFFFF, $sformatf("FRAMES_IN of channel %0d", c));
      check_register(chan_reg(c, FRAMES_OUT), frames[c] + int'(break_name == "frames" && c == chan_a), 32'hFFFF,
                     $sformatf("FRAMES_OUT of channel %0d", c));
      check_register(chan_reg(c, CHAN_STATUS), STATUS_ENGINE_IDLE | STATUS_FIFO_EMPTY, 32'h7,
                     $sformatf("CHAN_STATUS of channel %0d", c));
    end
    check_register(ADDR_IRQ_STATUS, done, 32'hFF, "IRQ_STATUS FRAME_DONE and PROTOCOL");
  endtask

  // Channel 0 ends a frame in block b, and the first beat of its next frame
  // stops until the decode pointer has reached block b. dec_ready falls
  // once the last word of block b-3 has left, so the words of block b-2
  // stay in their buffer. The next frame then comes at the line rate. The
  // decode of block b-2 has ended, so the engine must take blocks b+1 and
  // b+2 and stop only at block b+3, and the FIFO fills behind that step.
  // dec_ready returns once the bus has been held for a while, and every
  // word must then leave equal to the model.
  task automatic backpressure_hold();
    string path;
    logic [127:0] entry;
    int frames;
    int steps;
    int last_step;
    int end_block;
    int hold_after;
    int stop_beat;
    int stop_step;
    int threshold;
    int traffic_start;
    int limit;
    int hold_start;
    int hold_end;
    int run;
    int held_beat;

    power_on_reset();
    path = {cases_dir, "/", case_name, "/"};
    for (int i = 0; i < MAX_REG_WORDS; i++)
      reg_words[i] = END_MARK;
    $readmemh({path, "regs.hex"}, reg_words);
    if (reg_words[0] === END_MARK)
      fail({path, "regs.hex: no register writes"});
    u_source.load({path, "beats.hex"});
    u_sink.load({path, "expect.hex"});
    frames = 0;
    for (int i = 0; i < u_source.total; i++) begin
      entry = u_source.beats[i];
      if (entry[75:74] != 2'd0) begin
        fail($sformatf("%s: beat %0d is not on channel 0", case_name, i));
        return;
      end
      frames += int'(entry[73]);
    end

    // The frames follow each other with no padding, so the words' counts
    // give the step numbers: the complete frame's last step, the last word
    // of block b-3, and the beat of step B(b+3).
    steps = 0;
    last_step = -1;
    hold_after = -1;
    stop_beat = -1;
    for (int k = 0; k < u_sink.expected[0]; k++) begin
      entry = u_sink.words[u_sink.order[0][k]];
      if (last_step >= 0 && steps == OUTPUT_BLOCK * (last_step / OUTPUT_BLOCK + 3))
        stop_beat = int'(entry[127:96]);
      steps += int'(entry[69:64]);
      if (entry[72] && last_step < 0)
        last_step = steps - 1;
    end
    end_block = last_step / OUTPUT_BLOCK;
    if (last_step < 0 || frames != 2 || stop_beat < 0 || end_block < 3) begin
      fail($sformatf("%s: needs two frames of channel 0, the first ending in block 3 or later", case_name));
      return;
    end
    hold_after = -1;
    steps = 0;
    for (int k = 0; k < u_sink.expected[0] && steps < OUTPUT_BLOCK * (end_block - 2); k++) begin
      steps += int'(u_sink.words[u_sink.order[0][k]][69:64]);
      hold_after = k;
    end
    stop_step = OUTPUT_BLOCK * (end_block + 3);
    threshold = stop_beat + OUTPUT_FIFO_BEATS * (break_name == "fifo" ? 2 : 1);
    $display("case %s: first frame ends at step %0d in block %0d; dec_ready falls after word %0d", case_name,
             last_step, end_block, hold_after);
    if (break_name == "word")
      u_sink.words[u_sink.order[0][u_sink.expected[0] - 4]][0] ^= 1'b1;

    program_registers();
    u_sink.armed = 1;
    from_source = 1;
    @(negedge core_clk);
    traffic_start = cycle + 1;
    u_sink.start();
    u_source.start(traffic_start);

    // dec_ready low from the last word of block b-3 until the bus has been
    // held for OUTPUT_HOLD_BUS cycles in a row
    limit = cycle + TRAFFIC_LIMIT;
    while (u_sink.got[0] <= hold_after && cycle < limit)
      @(negedge core_clk);
    u_sink.hold_ready = 1;
    hold_start = cycle;
    run = 0;
    held_beat = -1;
    while (run < OUTPUT_HOLD_BUS && cycle < limit) begin
      @(negedge core_clk);
      run = u_source.held[cycle - 1] ? run + 1 : 0;
      if (run == LONG_HOLD && held_beat < 0)
        held_beat = u_source.next;
    end
    u_sink.hold_ready = 0;
    hold_end = cycle;
    $display("dec_ready 0 from T+%0d to T+%0d after %0d words; the bus first held for %0d cycles at beat %0d",
             hold_start - traffic_start, hold_end - traffic_start, hold_after + 1, LONG_HOLD, held_beat);
    if (run < OUTPUT_HOLD_BUS)
      fail($sformatf("the bus was not held for %0d cycles in a row while dec_ready was 0", OUTPUT_HOLD_BUS));
    else if (held_beat < threshold)
      fail($sformatf("the bus held beat %0d, so the engine stopped before step %0d (beat %0d) with its output held back",
                     held_beat, stop_step, stop_beat));
    else
      $display("the engine took every step up to step %0d (beat %0d) with its output held back", stop_step, stop_beat);

    // every word after the release, and none beyond
    limit = cycle + TRAFFIC_LIMIT;
    while (!(u_source.done() && u_sink.all_received()) && cycle < limit)
      @(negedge core_clk);
    repeat (TAIL_CYCLES) @(negedge core_clk);
    if (u_source.next != u_source.total)
      fail($sformatf("%0d of %0d beats taken", u_source.next, u_source.total));
    if (u_sink.got[0] != u_sink.expected[0])
      fail($sformatf("channel 0: %0d of %0d words left", u_sink.got[0], u_sink.expected[0]));
    else
      $display("channel 0: %0d words taken, the last at T+%0d", u_sink.got[0], u_sink.last_taken_cycle - traffic_start);
    check_register(chan_reg(0, FRAMES_IN), frames, 32'hFFFF, "FRAMES_IN of channel 0");
    check_register(chan_reg(0, FRAMES_OUT), frames, 32'hFFFF, "FRAMES_OUT of channel 0");
    check_register(chan_reg(0, CHAN_STATUS), STATUS_ENGINE_IDLE | STATUS_FIFO_EMPTY, 32'h7, "CHAN_STATUS of channel 0");
  endtask

  // channel 2 sends one-beat frames until its FIFO holds the bus. the first
  // long hold tells how many beats the bus takes before it holds, so that in
  // the next burst the beat of channel 0 is the last one taken, into the
  // second input entry behind a waiting beat of channel 2
  int held_cycle = -1;
  bit held_released = 0;

  task automatic held_beat();
    int start;
    int taken;
    int low_run;
    int hold_taken;
    int target;
    int status_channel;
    int read_cycle;
    int polls;
    int word;
    logic [31:0] status;

    load_case("stop_held_beat");
    power_on_reset();
    program_registers();

    taken = 0;
    low_run = 0;
    hold_taken = -1;
    target = -1;
    @(negedge core_clk);
    start = cycle;
    drive_beat(0, FULL_CHANNEL);
    while (held_cycle < 0) begin
      if (sym_ready === 1'b1) begin
        taken++;
        low_run = 0;
        if (taken == target)
          held_cycle = cycle;
      end else begin
        low_run++;
        if (hold_taken < 0 && low_run == HOLD_CYCLES) begin
          hold_taken = taken;
          target = hold_taken + MARK_ENTRIES - int'(break_name == "early_beat");
          $display("channel 2 held the bus after %0d beats, from cycle %0d", hold_taken, cycle - HOLD_CYCLES);
        end
      end
      if (hold_taken < 0 && cycle > start + HOLD_LIMIT) begin
        fail($sformatf("channel 2 did not hold the bus for %0d cycles within %0d cycles", HOLD_CYCLES, HOLD_LIMIT));
        return;
      end
      @(negedge core_clk);
      if (held_cycle >= 0)
        sym_valid = 0;
      else if (taken == target - 1)
        drive_beat(1, HELD_CHANNEL);
      else
        drive_beat(0, FULL_CHANNEL);
    end
    $display("beat of channel 0 taken in cycle %0d as beat %0d", held_cycle, taken);

    // the beat must wait behind channel 2's beat for the reads below
    fork
      begin
        int held_until;
        held_until = held_cycle;
        while (sym_ready !== 1'b1 && held_until < held_cycle + 2 * HOLD_LIMIT) begin
          @(negedge core_clk);
          held_until = cycle;
        end
        held_released = 1;
        $display("sym_ready 0 from cycle %0d to %0d", held_cycle + 1, held_until);
        if (held_until - held_cycle < HELD_MIN_CYCLES)
          fail($sformatf("the bus was held for only %0d cycles after the beat of channel 0", held_until - held_cycle));
      end
    join_none

    // read CHAN_STATUS while the beat waits, and disable the channel once it
    // reads an idle engine with no open frame, as a driver may
    while (cycle < held_cycle + STATUS_READ_AFTER)
      @(negedge core_clk);
    status_channel = break_name == "status" ? 1 : HELD_CHANNEL;
    u_ahb.read(chan_reg(status_channel, CHAN_STATUS), status);
    read_cycle = cycle;
    $display("CHAN_STATUS of channel %0d read 0x%0h (FRAME_OPEN %0d, ENGINE_IDLE %0d, FIFO_EMPTY %0d) by T+%0d, beat %s",
             status_channel, status[2:0], status[0], status[1], status[2], read_cycle - held_cycle,
             held_released ? "no longer held" : "still held");
    if (held_released)
      fail("the beat of channel 0 left the input entries before CHAN_STATUS was read");
    if (status[1] !== 1'b0)
      fail($sformatf("CHAN_STATUS of channel 0 read ENGINE_IDLE 1 (0x%0h) at T+%0d while its beat waits in the input entries",
                     status[2:0], read_cycle - held_cycle));

    polls = 1;
    while (break_name != "disable" && !(status[1] === 1'b1 && status[0] === 1'b0)) begin
      if (polls == POLL_LIMIT) begin
        fail($sformatf("CHAN_STATUS of channel 0 never read idle in %0d reads", POLL_LIMIT));
        break;
      end
      u_ahb.read(chan_reg(HELD_CHANNEL, CHAN_STATUS), status);
      polls++;
    end
    u_ahb.write(chan_reg(HELD_CHANNEL, CHAN_CFG), CFG_DISABLED);
    $display("CHAN_CFG 0x%03h written by T+%0d after %0d reads of CHAN_STATUS", CFG_DISABLED, cycle - held_cycle, polls);

    // the frame of channel 0 is decoded and counted whatever the write
    while (channel_words(HELD_CHANNEL) == 0 && cycle < held_cycle + HELD_WORD_LIMIT)
      @(negedge core_clk);
    repeat (64) @(negedge core_clk);
    if (break_name == "word")
      expected[1][0] ^= 1'b1;
    check_words(HELD_CHANNEL, 0, 1, 1, "frame of channel 0");
    if (channel_words(HELD_CHANNEL) != 1)
      fail($sformatf("%0d words of channel 0, expected 1", channel_words(HELD_CHANNEL)));
    word = channel_word(HELD_CHANNEL, 0);
    if (word >= 0)
      $display("word of channel 0 left at T+%0d", out_cycle[word] - held_cycle);
    word = -1;
    for (int k = 0; k < channel_words(FULL_CHANNEL) && word < 0; k++)
      if (!word_matches(channel_word(FULL_CHANNEL, k), expected[0]))
        word = k;
    if (word >= 0)
      fail($sformatf("word %0d of channel 2 differs from the model", word + 1));
    else
      $display("%0d words of channel 2, each equal to the model", channel_words(FULL_CHANNEL));
    check_register(chan_reg(HELD_CHANNEL, FRAMES_IN), 1, 32'hFFFF, "FRAMES_IN of channel 0");
    check_register(chan_reg(HELD_CHANNEL, FRAMES_OUT), 1, 32'hFFFF, "FRAMES_OUT of channel 0");
    check_register(ADDR_IRQ_STATUS, 32'h5, 32'h55, "IRQ_STATUS FRAME_DONE and PROTOCOL of channels 0 and 2");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("break=%s", break_name));
    void'($value$plusargs("bound=%d", bound));
    void'($value$plusargs("cases=%s", cases_dir));
    if (break_name != "")
      $display("expectation broken on purpose: %s", break_name);
    if (bound != BOUND_LATENCY)
      $display("latency bound lowered on purpose to %0d cycles", bound);
    case (test_name)
      "bus_hold": bus_hold();
      "held_beat": held_beat();
      "backpressure_hold": backpressure_hold();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
