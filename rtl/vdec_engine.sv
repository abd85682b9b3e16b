module vdec_engine #(
  parameter int TRELLIS_CELLS = 16
) (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        step_valid,
  output logic        step_ready,
  input  logic [15:0] step_sym,
  input  logic [3:0]  step_erase,
  input  logic        step_first,
  input  logic        step_last,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic [5:0]  out_count,
  output logic        out_last,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [4:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  output logic        stat_idle,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int BLOCK_BITS = TRELLIS_CELLS == 8 ? 7 : 8;
  localparam int STEP_CYCLES = TRELLIS_CELLS == 8 ? 2 : 1;
  localparam int STEP_WIDTH = 22;

  logic                       reset_n;
  logic                       entry_valid;
  logic [STEP_WIDTH-1:0]      entry;
  logic [1:0]                 queue_count;
  logic [1:0]                 queue_place;
  logic                       queue_pop;
  logic                       queue_push;
  logic [2:0][STEP_WIDTH-1:0] queue;
  logic [STEP_WIDTH-1:0]      head;
  logic                       head_valid;
  logic [15:0]                head_sym;
  logic [3:0]                 head_erase;
  logic                       head_first;
  logic                       head_last;

  logic [BLOCK_BITS+1:0]      step_count;
  logic                       period_first;
  logic                       period_last;
  logic [1:0]                 block;
  logic                       in_frame;
  logic [4:0]                 frames;
  logic [3:0][4:0]            frame_ends;
  logic [4:0]                 released;
  logic [4:0]                 frames_after;
  logic                       cadence_hold;
  logic                       starts_frame;
  logic                       admit;
  logic                       step_allowed;
  logic                       take_step;
  logic                       take_padding;
  logic                       take;
  logic [2:0]                 in_flight;

  logic                       cfg_valid_reg;
  logic                       cfg_write_reg;
  logic [4:0]                 cfg_addr_reg;
  logic [31:0]                cfg_wdata_reg;
  logic                       cfg_clk;
  logic                       terminated;
  logic                       mcode_write;
  logic [31:0]                mcode_rdata;

  logic                       dec_valid;
  logic [63:0]                dec_word;
  logic                       dec_first;
  logic                       dec_last;
  logic                       dec_padding;

  logic                       take_clear;
  logic                       take_wait;
  logic                       merge_valid;
  logic [63:0]                merge_word;
  logic                       merge_last;
  logic                       merge_start;
  logic                       merge_end;
  logic                       merge_parity;
  logic                       decode_valid;
  logic [63:0]                decode_word;
  logic                       decode_first;
  logic                       decode_last;
  logic                       decode_top_frame;
  logic                       decode_mute;
  logic                       decode_start;
  logic                       decode_parity;
  logic                       block_end;
  logic [BLOCK_BITS-1:0]      decode_offset;
  logic                       memory_busy;
  logic [1:0]                 code;
  logic [1:0]                 buffer_busy;
  logic                       output_idle;

  // input register
  // reset register at the edge
  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= step_valid && step_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (step_valid && step_ready) begin
      entry <= {step_sym, step_erase, step_first, step_last};
    end
  end

  // queue behind the input register
  assign head = queue_count != 2'd0 ? queue[0] : entry;
  assign head_valid = queue_count != 2'd0 || entry_valid;
  assign {head_sym, head_erase, head_first, head_last} = head;
  assign queue_pop = take_step && queue_count != 2'd0;
  assign queue_push = entry_valid && !(take_step && queue_count == 2'd0);
  assign queue_place = queue_count - 2'(queue_pop);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_place + 2'(queue_push);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 3; k++) begin
      if (queue_push && queue_place == 2'(k)) begin
        queue[k] <= entry;
      end else if (queue_pop && k < 2) begin
        queue[k] <= queue[k + 1];
      end
    end
  end

  // Ready assumes that nothing leaves the queue, which keeps the step
  // acceptance off its path. Three entries still pass one step per cycle.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      step_ready <= 1'b0;
    end else begin
      step_ready <= (3'(queue_count) + 3'(entry_valid) + 3'(step_valid && step_ready)) <= 3'd2;
    end
  end

  // step acceptance
  assign period_first = step_count[BLOCK_BITS-1:0] == '0;
  assign period_last = &step_count[BLOCK_BITS-1:0];
  assign block = step_count[BLOCK_BITS+1:BLOCK_BITS];
  assign starts_frame = head_first || !in_frame;
  assign admit = head_valid && (!starts_frame || !frames[4]);

  // a new block waits until the decode pointer keeps up with it
  assign step_allowed = !cadence_hold && !(period_first && !take_clear);
  assign take_step = step_allowed && admit;
  // A first step waits while the mark store is full, and the engine pads
  // meanwhile, because only further steps let the decode pointer free marks.
  assign take_padding = step_allowed && !admit && !in_frame && frames != '0;
  assign take = take_step || take_padding;

  // Frames whose last step lies in block b leave the count with the last
  // step of block period b+3, when the decode pointer has traced them.
  assign released = period_last ? frame_ends[block + 2'd1] : 5'd0;
  assign frames_after = frames - released;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      step_count <= '0;
      in_frame <= 1'b0;
      frames <= '0;
      frame_ends <= '0;
    end else begin
      if (take) begin
        step_count <= step_count + 1'b1;
      end
      if (take_step) begin
        in_frame <= !head_last;
      end
      if (take_step && starts_frame) begin
        frames <= frames_after + 1'b1;
      end else if (take) begin
        frames <= frames_after;
      end
      if (take && period_last) begin
        frame_ends[block + 2'd1] <= '0;
      end
      if (take_step && head_last) begin
        frame_ends[block] <= frame_ends[block] + 1'b1;
      end
    end
  end

  // with eight cells a step takes two cycles
  if (TRELLIS_CELLS == 8) begin : half_rate
    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        cadence_hold <= 1'b0;
      end else begin
        cadence_hold <= take;
      end
    end
  end else begin : full_rate
    assign cadence_hold = 1'b0;
  end

  // an open frame waits for its next step
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      take_wait <= 1'b0;
    end else begin
      take_wait <= in_frame && !head_valid && !cadence_hold;
    end
  end

  // steps between acceptance and the survivor memory
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 3'(take) - 3'(dec_valid);
    end
  end

  // configuration
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      cfg_valid_reg <= 1'b0;
    end else begin
      cfg_valid_reg <= cfg_valid;
    end
  end

  vdec_clock_gate u_cfg_gate (
    .clk        (core_clk),
    .enable     (cfg_valid),
    .test_enable(scan_en),
    .gated_clk  (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_write_reg <= cfg_write;
    cfg_addr_reg <= cfg_addr;
    cfg_wdata_reg <= cfg_wdata;
  end

  assign mcode_write = cfg_valid_reg && cfg_write_reg && !cfg_addr_reg[4];

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      terminated <= 1'b0;
    end else if (cfg_valid_reg && cfg_write_reg && cfg_addr_reg == 5'd16) begin
      terminated <= cfg_wdata_reg[1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      cfg_rdata <= '0;
    end else if (cfg_valid_reg && !cfg_write_reg) begin
      if (!cfg_addr_reg[4]) begin
        cfg_rdata <= mcode_rdata;
      end else if (cfg_addr_reg == 5'd16) begin
        cfg_rdata <= {30'd0, terminated, 1'b0};
      end else begin
        cfg_rdata <= '0;
      end
    end
  end

  // branch metrics and trellis
  vdec_trellis_array #(
    .TRELLIS_CELLS(TRELLIS_CELLS)
  ) u_trellis_array (
    .core_clk   (core_clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .in_valid   (take),
    .in_sym     (take_step ? head_sym : 16'd0),
    .in_erase   (take_step ? head_erase : 4'hf),
    .in_first   (take_step && starts_frame),
    .in_last    (take_step && head_last),
    .in_padding (take_padding),
    .terminated (terminated),
    .mcode_write(mcode_write),
    .mcode_addr (cfg_addr_reg[3:0]),
    .mcode_wdata(cfg_wdata_reg),
    .mcode_rdata(mcode_rdata),
    .dec_valid  (dec_valid),
    .dec_word   (dec_word),
    .dec_first  (dec_first),
    .dec_last   (dec_last),
    .dec_padding(dec_padding)
  );

  // survivor memory and traceback
  vdec_survivor_memory #(
    .BLOCK_BITS (BLOCK_BITS),
    .STEP_CYCLES(STEP_CYCLES)
  ) u_survivor_memory (
    .core_clk        (core_clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .write_valid     (dec_valid),
    .write_word      (dec_word),
    .write_first     (dec_first),
    .write_last      (dec_last),
    .write_padding   (dec_padding),
    .take_block      (block),
    .take_wait       (take_wait),
    .take_clear      (take_clear),
    .merge_valid     (merge_valid),
    .merge_word      (merge_word),
    .merge_last      (merge_last),
    .merge_start     (merge_start),
    .merge_end       (merge_end),
    .merge_parity    (merge_parity),
    .decode_valid    (decode_valid),
    .decode_word     (decode_word),
    .decode_first    (decode_first),
    .decode_last     (decode_last),
    .decode_top_frame(decode_top_frame),
    .decode_mute     (decode_mute),
    .decode_start    (decode_start),
    .decode_parity   (decode_parity),
    .block_end       (block_end),
    .decode_offset   (decode_offset),
    .buffer_busy     (buffer_busy),
    .busy            (memory_busy)
  );

  vdec_traceback u_traceback (
    .core_clk        (core_clk),
    .rst_n           (reset_n),
    .merge_valid     (merge_valid),
    .merge_word      (merge_word),
    .merge_last      (merge_last),
    .merge_start     (merge_start),
    .merge_end       (merge_end),
    .merge_parity    (merge_parity),
    .decode_valid    (decode_valid),
    .decode_word     (decode_word),
    .decode_first    (decode_first),
    .decode_last     (decode_last),
    .decode_top_frame(decode_top_frame),
    .decode_mute     (decode_mute),
    .decode_start    (decode_start),
    .decode_parity   (decode_parity),
    .code            (code)
  );

  // bit reversal and output words
  vdec_reversal_buffer #(
    .BLOCK_BITS(BLOCK_BITS)
  ) u_reversal_buffer (
    .core_clk      (core_clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .code_valid    (decode_valid),
    .code          (code),
    .code_offset   (decode_offset),
    .code_block_end(block_end),
    .code_start    (decode_start),
    .buffer_busy   (buffer_busy),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_count     (out_count),
    .out_last      (out_last),
    .idle          (output_idle)
  );

  // status
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      stat_idle <= 1'b1;
    end else begin
      stat_idle <= !entry_valid && queue_count == 2'd0 && !in_frame && frames == '0 && in_flight == '0
                   && !memory_busy && output_idle;
    end
  end

  // chains are stitched after synthesis
  assign scan_out = '0;

  // checked from the first reset on, since a netlist simulation starts from
  // random states; only the assertion reads this flag
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  queue_room: assert property (@(posedge core_clk) disable iff (!reset_n || !reset_seen)
    queue_push |-> queue_place != 2'd3);

endmodule
