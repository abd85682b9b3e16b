module vdec_tb_sink
  import vdec_tb_pkg::*;
#(
  parameter int MAX_WORDS = 16384,
  parameter int MAX_CHANNEL_WORDS = 8192,
  parameter int MAX_STREAM_BITS = 4096
) (
  input  logic        core_clk,
  input  int          cycle,
  input  logic        dec_valid,
  output logic        dec_ready,
  input  logic [31:0] dec_data,
  input  logic [1:0]  dec_chan,
  input  logic        dec_last,
  input  logic [5:0]  dec_count
);

  logic [127:0] words [MAX_WORDS];
  int total = 0;
  int expected [CHANNELS];
  int order [CHANNELS][MAX_CHANNEL_WORDS];
  int got [CHANNELS];
  int word_cycle [CHANNELS][MAX_CHANNEL_WORDS];

  // words in the order they left, all channels
  int taken = 0;
  int taken_cycle [MAX_WORDS];
  int taken_count [MAX_WORDS];
  int last_taken_cycle = 0;

  // compare with the case, or only count
  bit checking = 0;
  bit collecting = 0;
  int collected_words [CHANNELS];
  int collected_bits [CHANNELS];
  int collected_lasts [CHANNELS];
  int collected_ones [CHANNELS];
  bit collected_after_last [CHANNELS];
  bit collected_stream [CHANNELS][MAX_STREAM_BITS];

  // words count only once the first reset has acted
  bit armed = 0;

  bit random_ready = 0;
  bit hold_ready = 0;
  int ready_left = 0;
  bit stalled = 0;
  logic [40:0] stalled_word = '0;

  // Byte order. Expected words are in the order that the case programs.
  // A write that changes the order is booked from the time its address is
  // driven to the time its transfer ends, and a word first offered in
  // between may be in either order.
  localparam int MAX_ORDER_WRITES = 16;
  bit case_order [CHANNELS];
  int order_writes [CHANNELS];
  realtime order_from [CHANNELS][MAX_ORDER_WRITES];
  realtime order_until [CHANNELS][MAX_ORDER_WRITES];
  bit order_value [CHANNELS][MAX_ORDER_WRITES];
  int order_words [CHANNELS][2];
  int either_words [CHANNELS];
  bit last_counts [2][33];
  realtime edge_time = 0;
  realtime offer_time = 0;

  initial begin
    dec_ready = 1;
    for (int c = 0; c < CHANNELS; c++) begin
      expected[c] = 0;
      got[c] = 0;
      case_order[c] = 0;
    end
    clear_collected();
    clear_orders();
  end

  always @(posedge core_clk)
    edge_time = $realtime;

  task automatic clear_orders();
    for (int c = 0; c < CHANNELS; c++) begin
      order_writes[c] = 0;
      order_words[c][0] = 0;
      order_words[c][1] = 0;
      either_words[c] = 0;
    end
    for (int n = 0; n <= 32; n++) begin
      last_counts[0][n] = 0;
      last_counts[1][n] = 0;
    end
  endtask

  // a write that is about to change the order of a channel, and its end
  task automatic order_write_begin(int channel, bit value, realtime started);
    int k;
    k = order_writes[channel];
    if (k >= MAX_ORDER_WRITES) begin
      fail($sformatf("bench: more than %0d byte order writes on channel %0d", MAX_ORDER_WRITES, channel));
      return;
    end
    order_from[channel][k] = started;
    order_until[channel][k] = 1.0e12;
    order_value[channel][k] = value;
    order_writes[channel]++;
  endtask

  task automatic order_write_end(int channel, realtime ended);
    if (order_writes[channel] > 0)
      order_until[channel][order_writes[channel] - 1] = ended;
  endtask

  // orders that a word first offered at a given time may take
  function automatic logic [1:0] allowed_orders(int channel, realtime when);
    bit current;
    logic [1:0] allowed;
    current = case_order[channel];
    allowed = '0;
    for (int k = 0; k < order_writes[channel]; k++) begin
      if (when > order_until[channel][k])
        current = order_value[channel][k];
      else if (when >= order_from[channel][k])
        allowed[order_value[channel][k]] = 1'b1;
    end
    allowed[current] = 1'b1;
    return allowed;
  endfunction

  task automatic clear_collected();
    for (int c = 0; c < CHANNELS; c++) begin
      collected_words[c] = 0;
      collected_bits[c] = 0;
      collected_lasts[c] = 0;
      collected_ones[c] = 0;
      collected_after_last[c] = 0;
    end
  endtask

  task automatic load(string path);
    int channel;
    for (int i = 0; i < MAX_WORDS; i++)
      words[i] = {32'hFFFF_FFFF, 96'h0};
    $readmemh(path, words);
    total = 0;
    while (total < MAX_WORDS && words[total][127:96] !== 32'hFFFF_FFFF)
      total++;
    if (total == 0)
      fail($sformatf("%s: no words", path));
    for (int c = 0; c < CHANNELS; c++)
      expected[c] = 0;
    for (int i = 0; i < total; i++) begin
      channel = int'(words[i][75:74]);
      if (expected[channel] < MAX_CHANNEL_WORDS)
        order[channel][expected[channel]] = i;
      expected[channel]++;
    end
  endtask

  task automatic start();
    for (int c = 0; c < CHANNELS; c++)
      got[c] = 0;
    taken = 0;
    checking = 1;
  endtask

  function automatic bit all_received();
    for (int c = 0; c < CHANNELS; c++)
      if (got[c] < expected[c])
        return 0;
    return 1;
  endfunction

  function automatic int outstanding();
    int left;
    left = 0;
    for (int c = 0; c < CHANNELS; c++)
      left += expected[c] - got[c];
    return left;
  endfunction

  // Mostly short random stretches, with a rare long stall that fills the
  // engines' output buffers and backs up the input.
  function automatic void next_ready();
    if (hold_ready) begin
      dec_ready = 0;
      return;
    end
    if (!random_ready) begin
      dec_ready = 1;
      return;
    end
    if (ready_left > 0) begin
      ready_left--;
      return;
    end
    if ($urandom_range(63) == 0) begin
      dec_ready = 0;
      ready_left = $urandom_range(600, 200);
    end else begin
      dec_ready = $urandom_range(1) != 0;
      ready_left = $urandom_range(6);
    end
  endfunction

  function automatic void take_word(int when);
    logic [127:0] entry;
    logic [31:0] step_data;
    logic [31:0] wanted;
    logic [1:0] allowed;
    logic [1:0] matched;
    bit clean;
    int channel;
    int position;
    channel = int'(dec_chan);
    allowed = allowed_orders(channel, offer_time);

    // bits beyond the count are 0 in the word's own order
    clean = 0;
    for (int o = 0; o < 2; o++)
      if (allowed[o] && (dec_count >= 32 || ((o ? byte_reverse(dec_data) : dec_data) >> dec_count) == 0))
        clean = 1;
    step_data = allowed == 2'b10 ? byte_reverse(dec_data) : dec_data;
    if (dec_count < 1 || dec_count > 32)
      fail($sformatf("channel %0d: dec_count %0d out of range", channel, dec_count));
    else if (!clean)
      fail($sformatf("channel %0d: bits beyond count %0d are not 0 in 0x%08h (byte order %s)", channel, dec_count,
                     dec_data, allowed == 2'b11 ? "0 or 1" : allowed[1] ? "1" : "0"));
    if (taken < MAX_WORDS) begin
      taken_cycle[taken] = when;
      taken_count[taken] = int'(dec_count);
    end
    taken++;
    last_taken_cycle = when;

    if (collecting) begin
      if (collected_lasts[channel] > 0)
        collected_after_last[channel] = 1;
      collected_words[channel]++;
      for (int i = 0; i < int'(dec_count) && i < 32; i++)
        if (collected_bits[channel] + i < MAX_STREAM_BITS)
          collected_stream[channel][collected_bits[channel] + i] = step_data[i];
      collected_bits[channel] += int'(dec_count);
      collected_ones[channel] += $countones(dec_data);
      if (dec_last)
        collected_lasts[channel]++;
      return;
    end
    if (!checking) begin
      fail($sformatf("channel %0d: word 0x%08h count %0d while none is expected", channel, dec_data, dec_count));
      return;
    end

    position = got[channel];
    if (position >= expected[channel]) begin
      fail($sformatf("channel %0d: word %0d (0x%08h, count %0d, last %0d) beyond the %0d expected",
                     channel, position, dec_data, dec_count, dec_last, expected[channel]));
      return;
    end
    entry = words[order[channel][position]];
    matched = '0;
    for (int o = 0; o < 2; o++) begin
      wanted = o == int'(case_order[channel]) ? entry[31:0] : byte_reverse(entry[31:0]);
      if (allowed[o] && dec_data === wanted)
        matched[o] = 1'b1;
    end
    if (matched == '0 || dec_count !== entry[69:64] || dec_last !== entry[72])
      fail($sformatf("channel %0d word %0d: got data 0x%08h count %0d last %0d, expected 0x%08h count %0d last %0d in byte order %0d%s",
                     channel, position, dec_data, dec_count, dec_last,
                     allowed[case_order[channel]] ? entry[31:0] : byte_reverse(entry[31:0]), entry[69:64], entry[72],
                     allowed[case_order[channel]] ? case_order[channel] : !case_order[channel],
                     allowed == 2'b11 ? " or the other" : ""));
    if (entry[31:0] == byte_reverse(entry[31:0]))
      either_words[channel]++;
    else if (matched == 2'b01 || matched == 2'b10)
      order_words[channel][matched[1]]++;
    if (dec_last === 1'b1 && (allowed == 2'b01 || allowed == 2'b10) && dec_count <= 32)
      last_counts[allowed[1]][dec_count] = 1;
    word_cycle[channel][position] = when;
    got[channel]++;
  endfunction

  always @(negedge core_clk) begin
    if (armed) begin
      if (stalled && (dec_valid !== 1'b1 || {dec_chan, dec_last, dec_count, dec_data} !== stalled_word))
        fail($sformatf("output word changed while dec_ready was 0 (cycle %0d)", cycle));

      // a word not held from the cycle before was first offered at the last
      // rising edge
      if (dec_valid === 1'b1 && !stalled)
        offer_time = edge_time;
      stalled = 0;

      next_ready();

      if (dec_valid === 1'b1) begin
        if (dec_ready) begin
          take_word(cycle + 1);
        end else begin
          stalled = 1;
          stalled_word = {dec_chan, dec_last, dec_count, dec_data};
        end
      end
    end
  end

endmodule
