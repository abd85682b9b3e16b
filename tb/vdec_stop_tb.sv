`timescale 1ns/1ps

module vdec_pause_tb;
  import vdec_tb_pkg::*;

  localparam real CORE_PERIOD = 1.111;
  localparam real FABRIC_PERIOD = 2.222;
  localparam int MAX_REG_WORDS = 512;
  localparam int MAX_BEATS = 256;
  localparam int MAX_EXPECTED = 64;
  localparam int MAX_OUT = 4096;
  localparam int MAX_CYCLES = 40000;
  localparam logic [31:0] END_MARK = 32'hFFFF_FFFF;
  localparam logic [31:0] CFG_ENABLED = 32'h0000_005F;
  localparam logic [31:0] CFG_DISABLED = 32'h0000_005E;

  // open frame after a complete one
  localparam int FIRST_FRAME_BEATS = 75;
  localparam int FIRST_FRAME_WORDS = 19;
  localparam int QUIET_CYCLES = 20000;
  localparam int WORD_BOUND = 1660;
  localparam int RESUME_LIMIT = 4000;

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

  string test_name = "pause";
  string break_name = "";
  string cases_dir = "tests/cases";
  int channel = 0;

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #0.377;
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  always @(posedge fabric_clk)
    fabric_cycle <= fabric_cycle + 1;

  vdec_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .sym_valid    (sym_valid),
    .sym_ready    (sym_ready),
    .sym_data     (sym_data),
    .sym_chan     (sym_chan),
    .sym_first    (sym_first),
    .sym_last     (sym_last),
    .sym_count    (sym_count),
    .dec_valid    (dec_valid),
    .dec_ready    (1'b1),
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

  // the case programs channel 0, and another channel gets the same words
  task automatic program_channel(int target);
    logic [11:0] address;
    for (int i = 0; reg_words[2 * i] !== END_MARK && 2 * i + 1 < MAX_REG_WORDS; i++) begin
      address = reg_words[2 * i][11:0];
      if (address[11:6] == 6'h04 || address[11:6] == 6'h20)
        address = address + 12'(32'h40 * target);
      u_ahb.write(address, reg_words[2 * i + 1]);
    end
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

  // a frame of 600 steps and the first beat of a frame of 300 steps, whose
  // input then stops. with disabling set the channel is disabled after that
  // beat and enabled again once the first frame has left, and the second
  // frame is completed
  task automatic open_frame(bit disabling);
    int first_words;
    int all_words;
    int paused_words;
    int bound;
    int done_wait;
    int last_word;
    int counted_out;
    logic [31:0] done_mask;

    load_case("pause_open_frame");
    power_on_reset();
    program_channel(channel);
    $display("channel %0d programmed, CHAN_CFG 0x%03h", channel, CFG_ENABLED);

    // paused part of the second frame: the words of its first beat
    first_words = FIRST_FRAME_WORDS;
    all_words = expected_total;
    paused_words = 0;
    while (first_words + paused_words < all_words && expected[first_words + paused_words][127:96] == FIRST_FRAME_BEATS)
      paused_words++;
    if (paused_words == 0 || expected[first_words - 1][72] !== 1'b1)
      fail("case pause_open_frame: the first frame's words or the paused part are not where expected");
    if (break_name == "word")
      expected[disabling ? all_words - 1 : first_words - 1][0] ^= 1'b1;
    bound = break_name == "bound" ? WORD_BOUND / 2 : WORD_BOUND;
    counted_out = break_name == "frames_out" ? 2 : 1;
    done_mask = 32'(1) << (break_name == "frame_done" ? (channel + 1) % CHANNELS : channel);

    // beats 0 to 74, then the next frame's first beat, each offered until taken
    @(negedge core_clk);
    for (int i = 0; i <= FIRST_FRAME_BEATS; i++) begin
      drive_beat(i, channel);
      while (sym_ready !== 1'b1)
        @(negedge core_clk);
      beat_cycle[i] = cycle;
      @(negedge core_clk);
    end
    sym_valid = 0;
    $display("beats 0 to %0d taken in cycles %0d to %0d, the first frame's last in cycle %0d", FIRST_FRAME_BEATS,
             beat_cycle[0], beat_cycle[FIRST_FRAME_BEATS], beat_cycle[FIRST_FRAME_BEATS - 1]);

    if (disabling) begin
      u_ahb.write(chan_reg(channel, CHAN_CFG), CFG_DISABLED);
      $display("CHAN_CFG 0x%03h written at cycle %0d, the second frame open", CFG_DISABLED, cycle);
    end

    while (cycle < beat_cycle[FIRST_FRAME_BEATS] + QUIET_CYCLES)
      @(negedge core_clk);

    // the first frame alone, and the words of the paused part
    check_words(channel, 0, 0, first_words - 1, "first frame");
    check_words(channel, first_words, first_words, first_words + paused_words - 1, "paused part of the second frame");
    if (channel_words(channel) != first_words + paused_words)
      fail($sformatf("%0d words of channel %0d left in %0d quiet cycles, expected %0d", channel_words(channel),
                     channel, QUIET_CYCLES, first_words + paused_words));
    if (channel_words(channel) != out_total)
      fail($sformatf("%0d words of other channels", out_total - channel_words(channel)));
    last_word = channel_word(channel, first_words - 1);
    if (last_word < 0)
      fail("latency: the first frame's last word did not leave");
    else if (out_cycle[last_word] - beat_cycle[FIRST_FRAME_BEATS - 1] > bound)
      fail($sformatf("latency: the first frame's last word left %0d cycles after its last beat, bound %0d",
                     out_cycle[last_word] - beat_cycle[FIRST_FRAME_BEATS - 1], bound));
    else
      $display("latency: the first frame's last word left %0d cycles after its last beat, bound %0d",
               out_cycle[last_word] - beat_cycle[FIRST_FRAME_BEATS - 1], bound);

    check_register(ADDR_IRQ_STATUS, done_mask, done_mask | 32'(1) << (4 + channel), "IRQ_STATUS FRAME_DONE and PROTOCOL");
    check_register(chan_reg(channel, FRAMES_OUT), counted_out, 32'hFFFF, "FRAMES_OUT");
    check_register(chan_reg(channel, FRAMES_IN), 2, 32'hFFFF, "FRAMES_IN");
    check_register(chan_reg(channel, CHAN_STATUS), STATUS_FRAME_OPEN, STATUS_FRAME_OPEN, "CHAN_STATUS FRAME_OPEN");
    if (!disabling)
      return;

    // rest of the second frame
    u_ahb.write(chan_reg(channel, CHAN_CFG), CFG_ENABLED);
    $display("CHAN_CFG 0x%03h written at cycle %0d", CFG_ENABLED, cycle);
    for (int i = FIRST_FRAME_BEATS + 1; i < beat_total; i++)
      send_beat(i, channel);
    $display("beats %0d to %0d taken in cycles %0d to %0d", FIRST_FRAME_BEATS + 1, beat_total - 1,
             beat_cycle[FIRST_FRAME_BEATS + 1], beat_cycle[beat_total - 1]);
    done_wait = cycle + RESUME_LIMIT;
    while (channel_words(channel) < all_words && cycle < done_wait)
      @(negedge core_clk);
    repeat (64) @(negedge core_clk);
    check_words(channel, first_words + paused_words, first_words + paused_words, all_words - 1,
                "second frame after the pause");
    if (channel_words(channel) != all_words)
      fail($sformatf("%0d words of channel %0d in all, expected %0d", channel_words(channel), channel, all_words));
    check_register(ADDR_IRQ_STATUS, 32'(1) << channel, 32'h11 << channel, "IRQ_STATUS FRAME_DONE and PROTOCOL");
    check_register(chan_reg(channel, FRAMES_OUT), 2, 32'hFFFF, "FRAMES_OUT");
    check_register(chan_reg(channel, FRAMES_IN), 2, 32'hFFFF, "FRAMES_IN");
    check_register(chan_reg(channel, CHAN_STATUS), 0, STATUS_FRAME_OPEN, "CHAN_STATUS FRAME_OPEN");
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

    load_case("pause_held_beat");
    power_on_reset();
    program_channel(0);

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
    void'($value$plusargs("chan=%d", channel));
    void'($value$plusargs("break=%s", break_name));
    void'($value$plusargs("cases=%s", cases_dir));
    if (break_name != "")
      $display("expectation broken on purpose: %s", break_name);
    case (test_name)
      "pause": open_frame(0);
      "pause_disable": open_frame(1);
      "held_beat": held_beat();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
