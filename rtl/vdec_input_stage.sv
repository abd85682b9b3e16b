module vdec_input_stage (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic [63:0] sym_data,
  input  logic [1:0]  sym_chan,
  input  logic        sym_first,
  input  logic        sym_last,
  input  logic [4:0]  sym_count,

  input  logic [3:0]  chan_enable,
  input  logic [3:0]  fifo_room,
  input  logic [3:0]  fifo_end_room,

  output logic [3:0]  beat_valid,
  output logic [63:0] beat_data,
  output logic        beat_last,
  output logic [4:0]  beat_count,

  output logic [3:0]  beat_held,
  output logic [3:0]  frame_open,
  output logic [3:0]  frame_started,
  output logic [3:0]  protocol_event
);

  // skid entries, loaded straight from the pins
  logic [63:0] entry_data  [2];
  logic [1:0]  entry_chan  [2];
  logic        entry_first [2];
  logic        entry_last  [2];
  logic [4:0]  entry_count [2];

  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] entry_total;

  logic       accept;
  logic       head_valid;
  logic [1:0] head_chan;
  logic       head_first;
  logic       head_last;
  logic       discard;
  logic       has_room;
  logic       pop;
  logic       forward;
  logic [1:0] entry_total_next;

  assign accept = sym_valid && sym_ready;

  // an entry captures whenever ready is up, so sym_valid reaches only the pointers and the count
  always_ff @(posedge core_clk) begin
    if (sym_ready) begin
      entry_data[write_pointer]  <= sym_data;
      entry_chan[write_pointer]  <= sym_chan;
      entry_first[write_pointer] <= sym_first;
      entry_last[write_pointer]  <= sym_last;
      entry_count[write_pointer] <= sym_count;
    end
  end

  // parser
  assign head_valid = entry_total != 2'd0;
  assign head_chan  = entry_chan[read_pointer];
  assign head_first = entry_first[read_pointer];
  assign head_last  = entry_last[read_pointer];

  assign discard  = !chan_enable[head_chan] || (head_first == frame_open[head_chan]);
  assign has_room = fifo_room[head_chan] && (!head_last || fifo_end_room[head_chan]);
  assign forward  = head_valid && !discard && has_room;
  assign pop      = head_valid && (discard || has_room);

  always_comb begin
    beat_valid = 4'b0000;
    beat_valid[head_chan] = forward;
  end

  // channels with a taken beat still in the entries, judged or not
  always_comb begin
    beat_held = 4'b0000;
    if (entry_total != 2'd0) begin
      beat_held[head_chan] = 1'b1;
    end
    if (entry_total == 2'd2) begin
      beat_held[entry_chan[!read_pointer]] = 1'b1;
    end
  end

  assign beat_data  = entry_data[read_pointer];
  assign beat_last  = head_last;
  assign beat_count = entry_count[read_pointer];

  // ready from a flop: falls once both entries would be full
  assign entry_total_next = entry_total + {1'b0, accept} - {1'b0, pop};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      entry_total   <= 2'd0;
      sym_ready     <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      entry_total <= entry_total_next;
      sym_ready   <= entry_total_next != 2'd2;
    end
  end

  // frame state and events
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      frame_open     <= 4'b0000;
      frame_started  <= 4'b0000;
      protocol_event <= 4'b0000;
    end else begin
      frame_started  <= 4'b0000;
      protocol_event <= 4'b0000;
      if (head_valid && discard) begin
        protocol_event[head_chan] <= 1'b1;
      end
      if (forward) begin
        frame_open[head_chan]    <= !head_last;
        frame_started[head_chan] <= head_first;
      end
    end
  end

endmodule
