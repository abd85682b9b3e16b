module vdec_tb_source
  import vdec_tb_pkg::*;
#(
  parameter int MAX_BEATS = 16384,
  parameter int MAX_CYCLES = 262144
) (
  input  logic        core_clk,
  input  int          cycle,
  input  logic        sym_ready,
  output logic        sym_valid,
  output logic [63:0] sym_data,
  output logic [1:0]  sym_chan,
  output logic        sym_first,
  output logic        sym_last,
  output logic [4:0]  sym_count
);

  logic [127:0] beats [MAX_BEATS];
  int total = 0;
  int accept_cycle [MAX_BEATS];
  int next = 0;
  int base = 0;
  bit running = 0;
  bit offering = 0;
  bit taking = 0;

  // a beat outside the list, for the protocol and reset checks
  logic [127:0] extra_beat = '0;
  bit extra_pending = 0;
  bit extra_taken = 0;
  int extra_cycle = 0;

  // cycles in which a beat was offered and not taken
  bit held [MAX_CYCLES];
  int held_cycles = 0;
  int first_held_cycle = -1;
  int first_held_beat = -1;
  int accepted [CHANNELS];
  int accepted_before_hold [CHANNELS];

  initial begin
    sym_valid = 0;
    sym_data = '0;
    sym_chan = '0;
    sym_first = 0;
    sym_last = 0;
    sym_count = '0;
    for (int i = 0; i < MAX_BEATS; i++)
      accept_cycle[i] = -1;
    for (int c = 0; c < CHANNELS; c++) begin
      accepted[c] = 0;
      accepted_before_hold[c] = 0;
    end
  end

  function automatic int earliest(int index);
    return int'(beats[index][127:96]);
  endfunction

  function automatic bit done();
    return next >= total;
  endfunction

  // A list that replaces a longer one must not be offered from the old
  // position before start.
  task automatic load(string path);
    running = 0;
    next = 0;
    for (int i = 0; i < MAX_BEATS; i++)
      beats[i] = {32'hFFFF_FFFF, 96'h0};
    $readmemh(path, beats);
    total = -1;
    for (int i = 0; i < MAX_BEATS; i++) begin
      if (beats[i][127:96] === 32'hFFFF_FFFF) begin
        total = i;
        break;
      end
    end
    if (total <= 0)
      fail($sformatf("%s: no beats", path));
  endtask

  task automatic start(int first_cycle);
    base = first_cycle;
    next = 0;
    held_cycles = 0;
    first_held_cycle = -1;
    first_held_beat = -1;
    for (int i = 0; i < MAX_BEATS; i++)
      accept_cycle[i] = -1;
    for (int c = 0; c < CHANNELS; c++) begin
      accepted[c] = 0;
      accepted_before_hold[c] = 0;
    end
    for (int i = 0; i < MAX_CYCLES; i++)
      held[i] = 0;
    running = 1;
  endtask

  task automatic abandon();
    running = 0;
    offering = 0;
    taking = 0;
    extra_pending = 0;
    sym_valid = 0;
  endtask

  task automatic offer_extra(input logic [1:0] channel, input bit first, input bit last,
                             input logic [4:0] count, input logic [63:0] data);
    extra_beat = '0;
    extra_beat[75:74] = channel;
    extra_beat[73] = first;
    extra_beat[72] = last;
    extra_beat[68:64] = count;
    extra_beat[63:0] = data;
    extra_taken = 0;
    extra_pending = 1;
  endtask

  task automatic drive(input logic [127:0] beat);
    sym_valid = 1;
    sym_chan = beat[75:74];
    sym_first = beat[73];
    sym_last = beat[72];
    sym_count = beat[68:64];
    sym_data = beat[63:0];
  endtask

  // Drive on falling edges. A beat offered here is taken at the next rising
  // edge when sym_ready is 1 now, and it is booked at the falling edge after.
  always @(negedge core_clk) begin
    if (taking) begin
      if (offering) begin
        accept_cycle[next] = cycle;
        accepted[beats[next][75:74]]++;
        next++;
        offering = 0;
      end else if (extra_pending) begin
        extra_taken = 1;
        extra_cycle = cycle;
        extra_pending = 0;
      end
      sym_valid = 0;
    end
    taking = 0;

    if (!sym_valid) begin
      if (extra_pending) begin
        drive(extra_beat);
      end else if (running && next < total && cycle + 1 - base >= earliest(next)) begin
        drive(beats[next]);
        offering = 1;
      end
    end

    if (sym_valid) begin
      if (sym_ready === 1'b1) begin
        taking = 1;
      end else if (running) begin
        if (cycle + 1 < MAX_CYCLES)
          held[cycle + 1] = 1;
        held_cycles++;
        if (first_held_cycle < 0) begin
          first_held_cycle = cycle + 1;
          first_held_beat = next;
          accepted_before_hold = accepted;
        end
      end
    end
  end

endmodule
