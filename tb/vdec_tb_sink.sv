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
  int ready_left = 0;
  bit stalled = 0;
  logic [40:0] stalled_word = '0;

  initial begin
    dec_ready = 1;
    for (int c = 0; c < CHANNELS; c++) begin
      expected[c] = 0;
      got[c] = 0;
    end
    clear_collected();
  end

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
    int channel;
    int position;
    channel = int'(dec_chan);
    if (dec_count < 1 || dec_count > 32)
      fail($sformatf("channel %0d: dec_count %0d out of range", channel, dec_count));
    else if (dec_count < 32 && (dec_data >> dec_count) != 0)
      fail($sformatf("channel %0d: bits above count %0d are not 0 in 0x%08h", channel, dec_count, dec_data));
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
          collected_stream[channel][collected_bits[channel] + i] = dec_data[i];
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
    if (dec_data !== entry[31:0] || dec_count !== entry[69:64] || dec_last !== entry[72])
      fail($sformatf("channel %0d word %0d: got data 0x%08h count %0d last %0d, expected 0x%08h count %0d last %0d",
                     channel, position, dec_data, dec_count, dec_last, entry[31:0], entry[69:64], entry[72]));
    word_cycle[channel][position] = when;
    got[channel]++;
  endfunction

  always @(negedge core_clk) begin
    if (armed) begin
      if (stalled && (dec_valid !== 1'b1 || {dec_chan, dec_last, dec_count, dec_data} !== stalled_word))
        fail($sformatf("output word changed while dec_ready was 0 (cycle %0d)", cycle));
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
