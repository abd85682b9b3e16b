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
  input  logic                  write_pause,
  input  logic                  write_padding,

  output logic                  merge_valid,
  output logic                  decode_valid,
  output logic [63:0]           merge_word,
  output logic [63:0]           decode_word,
  output logic                  merge_last,
  output logic                  decode_first,
  output logic                  decode_last,
  output logic                  decode_paused,
  output logic                  decode_top_frame,
  output logic                  block_start,
  output logic                  block_end,
  output logic [BLOCK_BITS-1:0] decode_offset,
  output logic                  busy
);

  localparam int STEP_BITS = 11;
  localparam int BLOCK_ID_BITS = STEP_BITS - BLOCK_BITS;
  localparam int ADDRESS_BITS = BLOCK_BITS - 1;

  logic [STEP_BITS-1:0]     write_step;
  logic [STEP_BITS-1:0]     next_step;
  logic [7:0]               macro_used;
  logic [7:0]               macro_written;
  logic [STEP_BITS-1:0]     merge_step;
  logic [STEP_BITS-1:0]     decode_step;
  logic [BLOCK_BITS-1:0]    offset;
  logic [BLOCK_BITS-1:0]    read_offset;
  logic [2:0]               write_macro;
  logic [2:0]               merge_macro;
  logic [2:0]               decode_macro;
  logic [6:0]               write_address;
  logic [6:0]               read_address;
  logic [7:0]               macro_enable;
  logic [7:0]               macro_write;
  logic [7:0][6:0]          macro_address;
  logic [7:0][63:0]         macro_data;
  logic                     mark_merge_last;
  logic                     mark_decode_first;
  logic                     mark_decode_last;
  logic                     mark_decode_paused;
  logic                     mark_top_frame;
  logic                     read_issue;
  logic                     read_start;
  logic                     read_end;
  logic [BLOCK_BITS-1:0]    read_step_offset;

  logic                     issue_valid;
  logic                     word_clk;
  logic [2:0]               issue_merge_macro;
  logic [2:0]               issue_decode_macro;
  logic                     issue_merge_last;
  logic                     issue_decode_first;
  logic                     issue_decode_last;
  logic                     issue_decode_paused;
  logic                     issue_top_frame;
  logic                     issue_block_start;
  logic                     issue_block_end;
  logic [BLOCK_BITS-1:0]    issue_offset;
  logic                     read_valid;

  function automatic logic [2:0] macro_of(input logic [STEP_BITS-1:0] step);
    return {step[BLOCK_BITS+1:BLOCK_BITS], step[BLOCK_BITS-1] ^ step[BLOCK_BITS+2]};
  endfunction

  // On each write the merge pointer reads one block back and the decode
  // pointer three, at the mirror position counted from the block's end.
  function automatic logic [STEP_BITS-1:0] read_step_of(input logic [STEP_BITS-1:0] step, input logic [1:0] blocks_back);
    logic [BLOCK_ID_BITS-1:0] read_block;
    logic [BLOCK_BITS-1:0]    read_position;
    read_block = step[STEP_BITS-1:BLOCK_BITS] - BLOCK_ID_BITS'(blocks_back);
    read_position = ~step[BLOCK_BITS-1:0];
    return {read_block, read_position};
  endfunction

  function automatic logic [7:0] macros_of(input logic [STEP_BITS-1:0] step);
    logic [7:0] used;
    used = '0;
    used[macro_of(step)] = 1'b1;
    used[macro_of(read_step_of(step, 2'd1))] = 1'b1;
    used[macro_of(read_step_of(step, 2'd3))] = 1'b1;
    return used;
  endfunction

  function automatic logic [7:0] written_of(input logic [STEP_BITS-1:0] step);
    logic [7:0] written;
    written = '0;
    written[macro_of(step)] = 1'b1;
    return written;
  endfunction

  // With two cycles per step, write i of a block period issues reads 2i and
  // 2i + 1, counted down from the last step of the block before.
  function automatic logic [STEP_BITS-1:0] sweep_step_of(input logic [STEP_BITS-1:0] step, input logic second);
    return {step[STEP_BITS-1:BLOCK_BITS], BLOCK_BITS'(0)} - STEP_BITS'({step[BLOCK_BITS-1:0], second}) - 1'b1;
  endfunction

  assign next_step = write_step + 1'b1;
  assign offset = write_step[BLOCK_BITS-1:0];
  assign read_offset = ~offset;
  assign write_address = 7'(offset[ADDRESS_BITS-1:0]);

  // Steps and macros of the next write and reads, kept in registers so that
  // the macro pins and the mark lookups start from flops.
  if (STEP_CYCLES == 1) begin : lockstep
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        write_step <= '0;
        merge_step <= read_step_of('0, 2'd1);
        decode_step <= read_step_of('0, 2'd3);
        write_macro <= macro_of('0);
        merge_macro <= macro_of(read_step_of('0, 2'd1));
        decode_macro <= macro_of(read_step_of('0, 2'd3));
        macro_used <= macros_of('0);
        macro_written <= written_of('0);
      end else if (write_valid) begin
        write_step <= next_step;
        merge_step <= read_step_of(next_step, 2'd1);
        decode_step <= read_step_of(next_step, 2'd3);
        write_macro <= macro_of(next_step);
        merge_macro <= macro_of(read_step_of(next_step, 2'd1));
        decode_macro <= macro_of(read_step_of(next_step, 2'd3));
        macro_used <= macros_of(next_step);
        macro_written <= written_of(next_step);
      end
    end

    assign read_address = 7'(read_offset[ADDRESS_BITS-1:0]);
    assign read_issue = write_valid;
    assign read_start = offset == '0;
    assign read_end = &offset;
    assign read_step_offset = read_offset;
    assign merge_valid = read_valid;
    assign decode_valid = read_valid;
    assign busy = issue_valid || read_valid;

    for (genvar m = 0; m < 8; m++) begin : bank_enable
      assign macro_enable[m] = write_valid && macro_used[m];
    end
  end else begin : sweep
    logic read_decode;
    logic second_read;
    logic issue_decode;
    logic word_decode;

    // One read pointer sweeps down two blocks in each block period, at one
    // step per cycle: block P-1 from state 0 as the merge, then block P-2 on
    // from the state reached as the decode, which saves a block period of
    // latency.
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        second_read <= 1'b0;
        write_step <= '0;
        write_macro <= macro_of('0);
        macro_written <= written_of('0);
        decode_step <= sweep_step_of('0, 1'b0);
        decode_macro <= macro_of(sweep_step_of('0, 1'b0));
        read_decode <= 1'b0;
      end else begin
        second_read <= write_valid;
        if (write_valid) begin
          write_step <= next_step;
          write_macro <= macro_of(next_step);
          macro_written <= written_of(next_step);
          decode_step <= sweep_step_of(write_step, 1'b1);
          decode_macro <= macro_of(sweep_step_of(write_step, 1'b1));
          read_decode <= write_step[BLOCK_BITS-1];
        end else if (second_read) begin
          decode_step <= sweep_step_of(write_step, 1'b0);
          decode_macro <= macro_of(sweep_step_of(write_step, 1'b0));
          read_decode <= write_step[BLOCK_BITS-1];
        end
      end
    end

    assign merge_step = decode_step;
    assign merge_macro = decode_macro;
    assign read_address = 7'(decode_step[ADDRESS_BITS-1:0]);
    assign read_issue = write_valid || second_read;
    assign read_start = &decode_step[BLOCK_BITS-1:0];
    assign read_end = decode_step[BLOCK_BITS-1:0] == '0;
    assign read_step_offset = decode_step[BLOCK_BITS-1:0];

    always_ff @(posedge core_clk) begin
      if (read_issue) begin
        issue_decode <= read_decode;
      end
      if (issue_valid) begin
        word_decode <= issue_decode;
      end
    end

    assign merge_valid = read_valid && !word_decode;
    assign decode_valid = read_valid && word_decode;
    assign busy = second_read || issue_valid || read_valid;

    for (genvar m = 0; m < 8; m++) begin : bank_enable
      assign macro_enable[m] = (write_valid && macro_written[m]) || (read_issue && decode_macro == 3'(m));
    end
  end

  // macros
  for (genvar m = 0; m < 8; m++) begin : bank
    assign macro_write[m] = write_valid && macro_written[m];
    assign macro_address[m] = macro_written[m] ? write_address : read_address;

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
    .BLOCK_BITS (BLOCK_BITS),
    .STEP_CYCLES(STEP_CYCLES)
  ) u_frame_marks (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .write_valid     (write_valid),
    .write_step      (write_step),
    .write_first     (write_first),
    .write_last      (write_last),
    .write_pause     (write_pause),
    .write_padding   (write_padding),
    .merge_step      (merge_step),
    .decode_step     (decode_step),
    .merge_last      (mark_merge_last),
    .decode_first    (mark_decode_first),
    .decode_last     (mark_decode_last),
    .decode_paused   (mark_decode_paused),
    .decode_top_frame(mark_top_frame)
  );

  // read issued, macro output in the next cycle
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= read_issue;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_issue) begin
      issue_merge_macro <= merge_macro;
      issue_decode_macro <= decode_macro;
      issue_merge_last <= mark_merge_last;
      issue_decode_first <= mark_decode_first;
      issue_decode_last <= mark_decode_last;
      issue_decode_paused <= mark_decode_paused;
      issue_top_frame <= mark_top_frame;
      issue_block_start <= read_start;
      issue_block_end <= read_end;
      issue_offset <= read_step_offset;
    end
  end

  // bank select into the word registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  vdec_clock_gate u_word_gate (
    .clk        (core_clk),
    .enable     (issue_valid),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (issue_valid) begin
      merge_word <= macro_data[issue_merge_macro];
      decode_word <= macro_data[issue_decode_macro];
      merge_last <= issue_merge_last;
      decode_first <= issue_decode_first;
      decode_last <= issue_decode_last;
      decode_paused <= issue_decode_paused;
      decode_top_frame <= issue_top_frame;
      block_start <= issue_block_start;
      block_end <= issue_block_end;
      decode_offset <= issue_offset;
    end
  end

  // hazards
  // The checks start at the first reset, since a netlist simulation starts
  // from random states. Only the assertions read this flag.
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Words written and not yet read by the decode pointer. Only the
  // assertions read these flags, so synthesis removes them.
  logic [7:0][127:0] unread;

  // memory map in whole numbers, as the specification gives it
  localparam int MAP_BLOCK = 1 << BLOCK_BITS;
  localparam int MAP_STEPS = 1 << STEP_BITS;

  function automatic int map_step(input int step);
    return (step + 2 * MAP_STEPS) % MAP_STEPS;
  endfunction

  function automatic int map_macro(input int step);
    return 2 * ((step / MAP_BLOCK) % 4) + (((step / (MAP_BLOCK / 2)) % 2) ^ ((step / (4 * MAP_BLOCK)) % 2));
  endfunction

  function automatic logic [7:0] map_enable(input int step);
    return 8'(1) << map_macro(step);
  endfunction

  function automatic logic [6:0] map_address(input int step);
    return 7'(step % (MAP_BLOCK / 2));
  endfunction

  // Write i of block period P at step PB + i reads step PB - 1 - i - back
  // with one read a write, or PB - 1 - 2i - back with two.
  function automatic int map_read(input int write, input int back, input int reads);
    return map_step(write - (write % MAP_BLOCK) * (reads + 1) - 1 - back);
  endfunction

  // Bank enables and addresses at the macro pins follow the map in every
  // write, so a slip in the map that still decodes correctly is caught.
  write_map: assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen)
    write_valid |-> macro_write == map_enable(int'(write_step))
                    && macro_address[map_macro(int'(write_step))] == map_address(int'(write_step)));

  if (STEP_CYCLES == 1) begin : lockstep_checks
    read_map: assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen)
      write_valid |-> macro_enable == (map_enable(int'(write_step))
                                       | map_enable(map_read(int'(write_step), 0, 1))
                                       | map_enable(map_read(int'(write_step), 2 * MAP_BLOCK, 1)))
                      && macro_address[map_macro(map_read(int'(write_step), 0, 1))] == map_address(map_read(int'(write_step), 0, 1))
                      && macro_address[map_macro(map_read(int'(write_step), 2 * MAP_BLOCK, 1))]
                         == map_address(map_read(int'(write_step), 2 * MAP_BLOCK, 1)));

    single_access: assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen)
      write_valid |-> write_macro != merge_macro && write_macro != decode_macro && merge_macro != decode_macro);

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        unread <= '0;
      end else if (write_valid) begin
        unread[decode_macro][read_address] <= 1'b0;
        unread[write_macro][write_address] <= 1'b1;
      end
    end
  end else begin : sweep_checks
    // the second read comes in the cycle after the write, when the step
    // count has already moved on
    read_map: assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen)
      write_valid |-> macro_enable == (map_enable(int'(write_step)) | map_enable(map_read(int'(write_step), 0, 2)))
                      && macro_address[map_macro(map_read(int'(write_step), 0, 2))] == map_address(map_read(int'(write_step), 0, 2)));

    second_read_map: assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen)
      sweep.second_read |-> macro_enable == map_enable(map_read(map_step(int'(write_step) - 1), 1, 2))
                            && macro_address[map_macro(map_read(map_step(int'(write_step) - 1), 1, 2))]
                               == map_address(map_read(map_step(int'(write_step) - 1), 1, 2)));

    write_spacing: assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen)
      write_valid |=> !write_valid);

    single_access: assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen)
      write_valid |-> write_macro != decode_macro);

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        unread <= '0;
      end else begin
        if (read_issue && sweep.read_decode) begin
          unread[decode_macro][read_address] <= 1'b0;
        end
        if (write_valid) begin
          unread[write_macro][write_address] <= 1'b1;
        end
      end
    end
  end

  decode_before_write: assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen)
    write_valid |-> !unread[write_macro][write_address]);

endmodule
