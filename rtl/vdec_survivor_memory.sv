module vdec_survivor_memory #(
  parameter int BLOCK_BITS = 8,
  parameter int STEP_CYCLES = 1
) (
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  write_valid,
  input  logic [63:0]           write_word,
  input  logic                  write_first,
  input  logic                  write_last,
  input  logic                  write_padding,

  input  logic [1:0]            take_block,
  input  logic                  take_wait,
  output logic                  take_clear,

  output logic                  merge_valid,
  output logic [63:0]           merge_word,
  output logic                  merge_last,
  output logic                  merge_start,
  output logic                  merge_end,
  output logic                  merge_parity,

  output logic                  decode_valid,
  output logic [63:0]           decode_word,
  output logic                  decode_first,
  output logic                  decode_last,
  output logic                  decode_top_frame,
  output logic                  decode_mute,
  output logic                  decode_start,
  output logic                  decode_parity,
  output logic                  block_end,
  output logic [BLOCK_BITS-1:0] decode_offset,

  input  logic [1:0]            buffer_busy,
  output logic                  busy
);

  localparam int STEP_BITS = 11;
  localparam int BLOCK_ID_BITS = STEP_BITS - BLOCK_BITS;
  localparam int ADDRESS_BITS = BLOCK_BITS - 1;
  localparam logic [BLOCK_BITS-1:0] BLOCK_TOP = '1;

  logic [STEP_BITS-1:0]     write_step;
  logic [BLOCK_ID_BITS-1:0] write_block;
  logic [BLOCK_BITS-1:0]    write_offset;
  logic [2:0]               write_macro;
  logic [6:0]               write_address;
  logic                     write_block_end;

  logic [3:0]               frame_in_block;
  logic                     end_in_block;
  logic [BLOCK_BITS-1:0]    end_offset;
  logic [3:0]               block_end_valid;
  logic [3:0]               block_stalled;
  logic [3:0][BLOCK_BITS-1:0] block_end_offset;
  logic [3:0][BLOCK_BITS-1:0] block_stall_offset;
  logic [BLOCK_BITS-1:0]    part_offset;
  logic                     part_pending;

  logic                     merge_active;
  logic [BLOCK_ID_BITS-1:0] merge_next;
  logic [BLOCK_BITS-1:0]    merge_offset;
  logic [STEP_BITS-1:0]     merge_step;
  logic [2:0]               merge_macro;
  logic [BLOCK_ID_BITS-1:0] merge_target;
  logic [BLOCK_ID_BITS-1:0] merge_lead;
  logic                     merge_complete;
  logic                     merge_open;
  logic                     merge_go;
  logic                     merge_skip;
  logic                     merge_allowed;
  logic                     merge_conflict;
  logic                     merge_issue;
  logic                     merge_done;
  logic                     merge_first_read;

  logic                     decode_active;
  logic                     decode_partial;
  logic [BLOCK_ID_BITS-1:0] decode_next;
  logic [BLOCK_BITS-1:0]    decode_position;
  logic [BLOCK_BITS-1:0]    decode_end;
  logic [BLOCK_BITS-1:0]    start_end;
  logic                     next_done_valid;
  logic [BLOCK_BITS-1:0]    next_done_offset;
  logic [BLOCK_BITS-1:0]    decode_limit;
  logic [STEP_BITS-1:0]     decode_step;
  logic [2:0]               decode_macro;
  logic                     decode_first_read;
  logic                     slot_mute;
  logic                     decode_read;
  logic                     decode_conflict;
  logic                     decode_issue;
  logic                     decode_done;
  logic                     decode_free;
  logic [BLOCK_ID_BITS-1:0] full_target;
  logic [BLOCK_ID_BITS-1:0] full_lead;
  logic                     full_ready;
  logic                     partial_ready;
  logic [1:0]               take_lead;
  logic                     full_go;
  logic                     full_skip;
  logic                     partial_go;
  logic                     fill_parity;
  logic                     done_valid;
  logic [BLOCK_BITS-1:0]    done_offset;

  logic [7:0]               macro_enable;
  logic [7:0]               macro_write;
  logic [7:0][6:0]          macro_address;
  logic [7:0][63:0]         macro_data;

  logic                     mark_merge_last;
  logic                     mark_decode_first;
  logic                     mark_decode_last;
  logic                     mark_top_frame;

  logic                     merge_issue_valid;
  logic                     decode_issue_valid;
  logic                     word_clk;
  logic [2:0]               issue_merge_macro;
  logic [2:0]               issue_decode_macro;
  logic                     issue_merge_last;
  logic                     issue_merge_start;
  logic                     issue_merge_end;
  logic                     issue_merge_parity;
  logic                     issue_decode_first;
  logic                     issue_decode_last;
  logic                     issue_top_frame;
  logic                     issue_decode_mute;
  logic                     issue_decode_start;
  logic                     issue_decode_parity;
  logic                     issue_block_end;
  logic [BLOCK_BITS-1:0]    issue_offset;

  function automatic logic [2:0] macro_of(input logic [STEP_BITS-1:0] step);
    return {step[BLOCK_BITS+1:BLOCK_BITS], step[BLOCK_BITS-1] ^ step[BLOCK_BITS+2]};
  endfunction

  // writes
  assign write_block = write_step[STEP_BITS-1:BLOCK_BITS];
  assign write_offset = write_step[BLOCK_BITS-1:0];
  assign write_address = 7'(write_offset[ADDRESS_BITS-1:0]);
  assign write_block_end = write_offset == BLOCK_TOP;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_step <= '0;
      write_macro <= macro_of('0);
    end else if (write_valid) begin
      write_step <= write_step + 1'b1;
      write_macro <= macro_of(write_step + 1'b1);
    end
  end

  // Blocks that hold a frame step. A block of padding alone is neither
  // merged nor decoded, so the pointers stop with the last frame's words.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      frame_in_block <= '0;
    end else if (write_valid && write_offset == '0) begin
      frame_in_block[write_block[1:0]] <= !write_padding;
    end else if (write_valid && !write_padding) begin
      frame_in_block[write_block[1:0]] <= 1'b1;
    end
  end

  // Frame ends written. The last one in the block being written lets the
  // merge pointer trace that block before it is complete. In each block the
  // last one after which an open frame has waited for a step lets the decode
  // pointer decode that block in part. A frame end that no wait follows
  // leaves on the normal schedule, as after padding.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      end_in_block <= 1'b0;
    end else if (write_valid && write_block_end) begin
      end_in_block <= 1'b0;
    end else if (write_valid && write_last) begin
      end_in_block <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_valid && write_last) begin
      end_offset <= write_offset;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      block_end_valid <= '0;
      block_stalled <= '0;
    end else begin
      if (take_wait) begin
        block_stalled <= block_stalled | block_end_valid;
      end
      if (write_valid && write_offset == '0) begin
        block_end_valid[write_block[1:0]] <= write_last;
        block_stalled[write_block[1:0]] <= 1'b0;
      end else if (write_valid && write_last) begin
        block_end_valid[write_block[1:0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_valid && write_last) begin
      block_end_offset[write_block[1:0]] <= write_offset;
    end
    for (int b = 0; b < 4; b++) begin
      if (take_wait && block_end_valid[b]) begin
        block_stall_offset[b] <= block_end_offset[b];
      end
    end
  end

  // Merge pointer. It traces each block from its last step, in state 0, once
  // the block is complete, or from the last frame end written in it while it
  // is still being written, since the pointer loads state 0 there anyway.
  assign merge_step = {merge_next, merge_offset};
  assign merge_macro = macro_of(merge_step);
  assign merge_done = merge_issue && merge_offset == '0;
  assign merge_target = merge_active ? merge_next + 1'b1 : merge_next;
  assign merge_lead = write_block - merge_target;
  assign merge_complete = (merge_lead != '0 && merge_lead < BLOCK_ID_BITS'(2 ** (BLOCK_ID_BITS - 1)))
                          || (write_valid && write_block_end && merge_lead == '0);
  assign merge_open = merge_lead == '0 && end_in_block;
  // The merge of block m keeps its end state for the decode of block m-1,
  // in one of two registers, so it waits until the decode of block m-3 has
  // taken the state that it would overwrite. A skipped merge waits as well,
  // so the merge pointer is never more than three blocks ahead.
  assign merge_allowed = merge_target - full_target <= BLOCK_ID_BITS'(2);
  assign merge_go = (!merge_active || merge_done) && (merge_complete || merge_open) && frame_in_block[2'(merge_target - 1'b1)]
                    && merge_allowed;
  assign merge_skip = (!merge_active || merge_done) && (merge_complete || merge_open) && !frame_in_block[2'(merge_target - 1'b1)]
                      && merge_allowed;

  // a step of the block being written shares its macro with the write
  assign merge_conflict = write_valid && write_block == merge_next && write_macro == merge_macro;
  assign merge_issue = merge_active && !merge_conflict;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      merge_active <= 1'b0;
      merge_next <= '0;
      merge_offset <= '0;
      merge_first_read <= 1'b0;
    end else begin
      if (merge_skip) begin
        merge_next <= merge_target + 1'b1;
      end else if (merge_done) begin
        merge_next <= merge_next + 1'b1;
      end
      if (merge_go) begin
        merge_active <= 1'b1;
        merge_offset <= merge_complete ? BLOCK_TOP : end_offset;
        merge_first_read <= 1'b1;
      end else if (merge_done) begin
        merge_active <= 1'b0;
      end else if (merge_issue) begin
        merge_offset <= merge_offset - 1'b1;
        merge_first_read <= 1'b0;
      end
    end
  end

  // Decode pointer. A full decode of block b starts from the state in which
  // the merge of block b+1 ended. While that merge has not ended, and an open
  // frame has waited for a step since the last frame end written in block b,
  // that block is decoded in part, from the frame end down. The full decode
  // then ends above the steps already given, so the two together take no
  // longer than one full decode, and the pointer is never later than without
  // the part. The reversal buffer reads only the steps that each decode
  // gave. After a frame the engine pads instead, and the words leave on the
  // normal schedule.
  assign decode_step = {decode_next, decode_position};
  assign decode_macro = macro_of(decode_step);
  assign full_target = decode_active && !decode_partial ? decode_next + 1'b1 : decode_next;
  assign full_lead = merge_next - full_target;
  assign full_ready = (full_lead >= BLOCK_ID_BITS'(2) && full_lead < BLOCK_ID_BITS'(2 ** (BLOCK_ID_BITS - 1)))
                      || (merge_done && full_lead == BLOCK_ID_BITS'(1));
  assign decode_free = !decode_active || decode_done;
  assign full_go = decode_free && full_ready && frame_in_block[2'(full_target)] && !buffer_busy[fill_parity];
  assign full_skip = decode_free && full_ready && !frame_in_block[2'(full_target)];

  assign partial_ready = !full_ready;
  assign part_offset = block_stall_offset[2'(decode_next)];
  assign part_pending = block_end_valid[2'(decode_next)] && block_stalled[2'(decode_next)]
                        && (!done_valid || part_offset > done_offset);
  assign partial_go = !decode_active && partial_ready && part_pending && !buffer_busy[fill_parity];

  assign slot_mute = done_valid && decode_position <= done_offset;
  assign decode_read = !slot_mute;
  assign decode_conflict = write_valid && decode_read && write_block == decode_next && write_macro == decode_macro;
  assign decode_issue = decode_active && !decode_conflict;
  assign decode_done = decode_issue && decode_position == decode_end;

  // where the next decode ends: above the steps a decode in part gave
  assign next_done_valid = decode_done ? decode_partial : done_valid;
  assign next_done_offset = decode_done && decode_partial ? decode_limit : done_offset;
  assign start_end = !next_done_valid ? '0 : next_done_offset == BLOCK_TOP ? BLOCK_TOP : next_done_offset + 1'b1;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      decode_active <= 1'b0;
      decode_partial <= 1'b0;
      decode_next <= '1;
      decode_position <= '0;
      decode_first_read <= 1'b0;
      fill_parity <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      if (full_skip) begin
        decode_next <= full_target + 1'b1;
      end else if (decode_done && !decode_partial) begin
        decode_next <= decode_next + 1'b1;
      end
      if (decode_done && decode_partial) begin
        done_valid <= 1'b1;
        done_offset <= decode_limit;
      end else if (decode_done) begin
        done_valid <= 1'b0;
      end
      if (full_go || partial_go) begin
        decode_active <= 1'b1;
        decode_partial <= partial_go;
        decode_position <= partial_go ? part_offset : BLOCK_TOP;
        decode_end <= start_end;
        decode_first_read <= 1'b1;
        fill_parity <= !fill_parity;
      end else if (decode_done) begin
        decode_active <= 1'b0;
      end else if (decode_issue) begin
        decode_position <= decode_position - 1'b1;
        decode_first_read <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (partial_go) begin
      decode_limit <= part_offset;
    end
  end

  // The step control may start block p only once the full decode of block
  // p-4 ends within the three cycles before its first write, because block p
  // is written into the macros of block p-4 and new frames take the marks
  // that block p-4 frees.
  assign take_lead = 2'(full_target) - (take_block - 2'd3);

  if (STEP_CYCLES == 1) begin : write_gate_full
    assign take_clear = take_lead == 2'd1 || take_lead == 2'd2
                        || (take_lead == 2'd0 && (!decode_active || decode_partial || decode_position - decode_end < BLOCK_BITS'(3)));
  end else begin : write_gate_half
    assign take_clear = take_lead == 2'd1 || take_lead == 2'd2;
  end

  // macros
  for (genvar m = 0; m < 8; m++) begin : bank
    logic merge_here;
    logic decode_here;

    assign merge_here = merge_issue && merge_macro == 3'(m);
    assign decode_here = decode_issue && decode_read && decode_macro == 3'(m);
    assign macro_write[m] = write_valid && write_macro == 3'(m);
    assign macro_enable[m] = macro_write[m] || merge_here || decode_here;
    assign macro_address[m] = macro_write[m] ? write_address
                              : merge_here ? 7'(merge_offset[ADDRESS_BITS-1:0])
                              : 7'(decode_position[ADDRESS_BITS-1:0]);

    vdec_sram_128x64 u_sram (
      .clk        (core_clk),
      .test_enable(scan_en),
      .ce_in      (macro_enable[m]),
      .we_in      (macro_write[m]),
      .addr_in    (macro_address[m]),
      .wd_in      (write_word),
      .rd_out     (macro_data[m])
    );
  end

  // frame marks beside the memory
  vdec_frame_marks #(
    .BLOCK_BITS(BLOCK_BITS)
  ) u_frame_marks (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .write_valid     (write_valid),
    .write_step      (write_step),
    .write_first     (write_first),
    .write_last      (write_last),
    .write_padding   (write_padding),
    .release_valid   (decode_done && !decode_partial),
    .release_block   (decode_next),
    .merge_step      (merge_step),
    .decode_step     (decode_step),
    .merge_last      (mark_merge_last),
    .decode_first    (mark_decode_first),
    .decode_last     (mark_decode_last),
    .decode_top_frame(mark_top_frame)
  );

  // read issued, macro output in the next cycle
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      merge_issue_valid <= 1'b0;
      decode_issue_valid <= 1'b0;
    end else begin
      merge_issue_valid <= merge_issue;
      decode_issue_valid <= decode_issue;
    end
  end

  always_ff @(posedge core_clk) begin
    if (merge_issue) begin
      issue_merge_macro <= merge_macro;
      issue_merge_last <= mark_merge_last;
      issue_merge_start <= merge_first_read;
      issue_merge_end <= merge_offset == '0;
      issue_merge_parity <= merge_next[0];
    end
    if (decode_issue) begin
      issue_decode_macro <= decode_macro;
      issue_decode_first <= mark_decode_first;
      issue_decode_last <= mark_decode_last;
      issue_top_frame <= mark_top_frame;
      issue_decode_mute <= slot_mute;
      issue_decode_start <= decode_first_read;
      issue_decode_parity <= decode_next[0] ^ 1'b1;
      issue_block_end <= decode_position == decode_end;
      issue_offset <= decode_position;
    end
  end

  // bank select into the word registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      decode_valid <= 1'b0;
    end else begin
      merge_valid <= merge_issue_valid;
      decode_valid <= decode_issue_valid;
    end
  end

  vdec_clock_gate u_word_gate (
    .clk        (core_clk),
    .enable     (merge_issue_valid || decode_issue_valid),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (merge_issue_valid) begin
      merge_word <= macro_data[issue_merge_macro];
      merge_last <= issue_merge_last;
      merge_start <= issue_merge_start;
      merge_end <= issue_merge_end;
      merge_parity <= issue_merge_parity;
    end
    if (decode_issue_valid) begin
      decode_word <= macro_data[issue_decode_macro];
      decode_first <= issue_decode_first;
      decode_last <= issue_decode_last;
      decode_top_frame <= issue_top_frame;
      decode_mute <= issue_decode_mute;
      decode_start <= issue_decode_start;
      decode_parity <= issue_decode_parity;
      block_end <= issue_block_end;
      decode_offset <= issue_offset;
    end
  end

  assign busy = merge_active || decode_active || merge_issue_valid || decode_issue_valid || merge_valid || decode_valid;

  // hazards
  // The checks start at the first reset, since a netlist simulation starts
  // from random states. Only the assertions read this flag.
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Frame steps written and not yet passed by the decode pointer. Only the
  // assertions read these flags, so synthesis removes them.
  logic [7:0][127:0] unread;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      unread <= '0;
    end else begin
      if (decode_issue) begin
        unread[decode_macro][decode_position[ADDRESS_BITS-1:0]] <= 1'b0;
      end
      if (write_valid && !write_padding) begin
        unread[write_macro][write_address] <= 1'b1;
      end
    end
  end

  // memory map in whole numbers, as the specification gives it
  localparam int MAP_BLOCK = 1 << BLOCK_BITS;
  localparam int MAP_STEPS = 1 << STEP_BITS;

  function automatic int map_macro(input int step);
    return 2 * ((step / MAP_BLOCK) % 4) + (((step / (MAP_BLOCK / 2)) % 2) ^ ((step / (4 * MAP_BLOCK)) % 2));
  endfunction

  function automatic logic [7:0] map_enable(input int step);
    return 8'(1) << map_macro(step);
  endfunction

  function automatic logic [6:0] map_address(input int step);
    return 7'(step % (MAP_BLOCK / 2));
  endfunction

  // bank enables and addresses at the macro pins follow the map
  write_map: assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen)
    write_valid |-> (macro_write == map_enable(int'(write_step)))
                    && macro_address[map_macro(int'(write_step))] == map_address(int'(write_step)));

  merge_map: assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen)
    merge_issue |-> (macro_enable & map_enable(int'(merge_step))) != '0
                    && macro_address[map_macro(int'(merge_step))] == map_address(int'(merge_step)));

  decode_map: assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen)
    decode_issue && decode_read |-> (macro_enable & map_enable(int'(decode_step))) != '0
                                    && macro_address[map_macro(int'(decode_step))] == map_address(int'(decode_step)));

  // one access to a macro in a cycle
  single_access: assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen)
    merge_issue && decode_issue && decode_read |-> merge_macro != decode_macro);

  // the merge pointer traces only written steps of the block being written
  merge_written: assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen)
    merge_issue && write_block == merge_next |-> merge_offset < write_offset);

  decode_before_write: assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen)
    write_valid |-> !unread[write_macro][write_address]);

endmodule
