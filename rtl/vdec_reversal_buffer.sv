module vdec_reversal_buffer #(
  parameter int BLOCK_BITS = 8
) (
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  code_valid,
  input  logic [1:0]            code,
  input  logic [BLOCK_BITS-1:0] code_offset,
  input  logic                  code_block_end,
  input  logic                  code_start,
  output logic [1:0]            buffer_busy,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [31:0]           out_data,
  output logic [5:0]            out_count,
  output logic                  out_last,

  output logic                  idle
);

  localparam int SLOTS = 2 ** (BLOCK_BITS - 5);
  localparam int SLOT_BITS = BLOCK_BITS - 5;

  logic [1:0][SLOTS-1:0][31:0][1:0] codes;
  logic                             fill_select;
  logic                             block_done;
  logic [BLOCK_BITS-1:0]            fill_top;
  logic [1:0][BLOCK_BITS-1:0]       range_low;
  logic [1:0][BLOCK_BITS-1:0]       range_high;
  logic [SLOT_BITS-1:0]             low_slot;
  logic [SLOT_BITS-1:0]             high_slot;
  logic [4:0]                       low_position;
  logic [4:0]                       high_position;
  logic [31:0]                      in_range;

  logic                             emit_select;
  logic [SLOT_BITS-1:0]             slot;
  logic [SLOT_BITS-1:0]             slot_next;
  logic                             emit_select_next;
  logic [3:0][1:0][SLOTS-1:0]       slot_pick;
  logic [31:0]                      remaining;
  logic [31:0][1:0]                 slot_codes;
  logic [31:0]                      frame_step;
  logic [31:0]                      last_step;
  logic [31:0]                      step_bit;
  logic [31:0]                      available;
  logic [31:0]                      started;
  logic [31:0]                      stop;
  logic [31:0]                      ended;
  logic [31:0]                      in_run;
  logic [31:0]                      start_mark;
  logic [4:0]                       run_start;
  logic                             emitting;
  logic                             slot_empty;

  logic                             run_valid;
  logic [31:0]                      run_bits;
  logic [31:0]                      run_steps;
  logic [4:0]                       run_shift;
  logic [31:0]                      run_last_steps;
  logic                             run_last;
  logic                             run_push;
  logic                             run_load;
  logic [31:0]                      word_data;
  logic [5:0]                       word_count;

  logic                             skid_valid;
  logic [38:0]                      skid_word;
  logic [38:0]                      main_word;
  logic                             main_free;

  // buffers, one clock gate per slot
  assign block_done = code_valid && code_block_end;

  for (genvar b = 0; b < 2; b++) begin : buffer
    for (genvar q = 0; q < SLOTS; q++) begin : slot_store
      logic             slot_write;
      logic             slot_clk;
      logic [31:0][1:0] store;

      assign slot_write = code_valid && fill_select == b && code_offset[BLOCK_BITS-1:5] == q;

      vdec_clock_gate u_gate (
        .clk        (core_clk),
        .enable     (slot_write),
        .test_enable(scan_en),
        .gated_clk  (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        for (int i = 0; i < 32; i++) begin
          if (slot_write && code_offset[4:0] == 5'(i)) begin
            store[i] <= code;
          end
        end
      end

      assign codes[b][q] = store;
    end
  end

  // Steps that each decode gave. A decode in part starts at a frame's last
  // step, and the full decode after it ends above the steps the part gave,
  // so the codes outside the range are the buffer's last block and are not
  // read.
  always_ff @(posedge core_clk) begin
    if (code_valid && code_start) begin
      fill_top <= code_offset;
    end
  end

  always_ff @(posedge core_clk) begin
    if (block_done) begin
      range_low[fill_select] <= code_offset;
      range_high[fill_select] <= code_start ? code_offset : fill_top;
    end
  end

  // a block fills one buffer while the other empties
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fill_select <= 1'b0;
    end else if (block_done) begin
      fill_select <= !fill_select;
    end
  end

  // current slot
  // The one-hot select is kept in four copies, one for every eight
  // positions, to keep its load off the run search.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        slot_pick[c] <= '0;
        slot_pick[c][0][0] <= 1'b1;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        slot_pick[c] <= '0;
        slot_pick[c][emit_select_next][slot_next] <= 1'b1;
      end
    end
  end

  always_comb begin
    slot_codes = '0;
    for (int i = 0; i < 32; i++) begin
      for (int b = 0; b < 2; b++) begin
        for (int q = 0; q < SLOTS; q++) begin
          slot_codes[i] = slot_codes[i] | (codes[b][q][i] & {2{slot_pick[i / 8][b][q]}});
        end
      end
    end
  end

  assign {low_slot, low_position} = range_low[emit_select];
  assign {high_slot, high_position} = range_high[emit_select];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      in_range[i] = (slot > low_slot || (slot == low_slot && 5'(i) >= low_position))
                    && (slot < high_slot || (slot == high_slot && 5'(i) <= high_position));
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      frame_step[i] = slot_codes[i] != 2'b00 && in_range[i];
      last_step[i] = slot_codes[i] == 2'b01;
      step_bit[i] = slot_codes[i] == 2'b11;
    end
  end

  // A run ends at a frame step that is a frame's last or is followed by
  // padding. Only frame steps end runs, so the start and the end of the next
  // run come from two independent scans over the remaining positions.
  assign available = frame_step & remaining;
  assign stop = frame_step & (last_step | ~{1'b0, frame_step[31:1]});

  always_comb begin
    started = available;
    ended = stop & remaining;
    for (int k = 1; k < 32; k = 2 * k) begin
      started = started | (started << k);
      ended = ended | (ended << k);
    end
  end

  assign in_run = started & ~(ended << 1);

  assign start_mark = available & ~(started << 1);

  always_comb begin
    run_start = '0;
    for (int i = 0; i < 32; i++) begin
      run_start = run_start | (start_mark[i] ? 5'(i) : 5'd0);
    end
  end

  assign emitting = buffer_busy[emit_select];
  assign slot_next = run_load && slot_empty ? slot + 1'b1 : slot;
  assign emit_select_next = run_load && slot_empty && &slot ? !emit_select : emit_select;
  assign slot_empty = available == '0;
  assign run_push = run_valid && !skid_valid;
  assign run_load = emitting && (!run_valid || run_push);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      buffer_busy <= '0;
      emit_select <= 1'b0;
      slot <= '0;
      remaining <= '1;
      run_valid <= 1'b0;
    end else begin
      if (block_done) begin
        buffer_busy[fill_select] <= 1'b1;
      end
      slot <= slot_next;
      emit_select <= emit_select_next;
      if (run_load && slot_empty) begin
        remaining <= '1;
        if (&slot) begin
          buffer_busy[emit_select] <= 1'b0;
        end
      end else if (run_load) begin
        remaining <= ended << 1;
      end
      if (run_load) begin
        run_valid <= !slot_empty;
      end else if (run_push) begin
        run_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (run_load && !slot_empty) begin
      run_bits <= step_bit & in_run;
      run_steps <= in_run;
      run_shift <= run_start;
      run_last_steps <= last_step;
    end
  end

  // word aligned to bit 0
  assign word_data = run_bits >> run_shift;
  assign run_last = |(run_last_steps & run_steps);

  always_comb begin
    word_count = '0;
    for (int i = 0; i < 32; i++) begin
      word_count = word_count + 6'(run_steps[i]);
    end
  end

  // output register and skid entry
  assign main_free = !out_valid || out_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_free) begin
      out_valid <= skid_valid || run_valid;
      skid_valid <= 1'b0;
    end else if (run_push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (main_free) begin
      main_word <= skid_valid ? skid_word : {word_data, word_count, run_last};
    end
  end

  // the skid entry copies every word pushed, so that out_ready only selects the output register
  always_ff @(posedge core_clk) begin
    if (run_push) begin
      skid_word <= {word_data, word_count, run_last};
    end
  end

  assign {out_data, out_count, out_last} = main_word;

  assign idle = buffer_busy == '0 && !run_valid && !skid_valid && !out_valid;

  // checked from the first reset on, since a netlist simulation starts from
  // random states; only the assertion reads this flag
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the decode pointer never fills a buffer that still holds words
  fill_free: assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen)
    block_done |-> !buffer_busy[fill_select]);

endmodule
