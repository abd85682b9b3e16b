module vdec_frame_marks #(
  parameter int BLOCK_BITS = 8
) (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        write_valid,
  input  logic [10:0] write_step,
  input  logic        write_first,
  input  logic        write_last,
  input  logic        write_padding,

  input  logic        release_valid,
  input  logic [10-BLOCK_BITS:0] release_block,

  input  logic [10:0] merge_step,
  input  logic [10:0] decode_step,
  output logic        merge_last,
  output logic        decode_first,
  output logic        decode_last,
  output logic        decode_top_frame
);

  localparam int ENTRIES = 16;
  localparam int STEP_BITS = 11;
  localparam int BLOCK_ID_BITS = STEP_BITS - BLOCK_BITS;

  logic [ENTRIES-1:0]                entry_busy;
  logic [ENTRIES-1:0]                first_valid;
  logic [ENTRIES-1:0]                last_valid;
  logic [ENTRIES-1:0][STEP_BITS-1:0] first_step;
  logic [ENTRIES-1:0][STEP_BITS-1:0] last_step;
  logic [3:0]                        open_entry;
  logic [3:0]                        free_entry;
  logic                              block_end;
  logic [3:0]                        top_frame;
  logic [ENTRIES-1:0]                merge_last_hit;
  logic [ENTRIES-1:0]                decode_first_hit;
  logic [ENTRIES-1:0]                decode_last_hit;

  assign block_end = &write_step[BLOCK_BITS-1:0];

  // lowest free entry
  always_comb begin
    free_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_busy[e]) begin
        free_entry = 4'(e);
      end
    end
  end

  // entry flags
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      entry_busy <= '0;
      first_valid <= '0;
      last_valid <= '0;
      open_entry <= '0;
    end else begin
      // marks of a block are dropped when its full decode has read them
      if (release_valid) begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (last_valid[e] && last_step[e][STEP_BITS-1:BLOCK_BITS] == release_block) begin
            entry_busy[e] <= 1'b0;
            first_valid[e] <= 1'b0;
            last_valid[e] <= 1'b0;
          end else if (first_valid[e] && first_step[e][STEP_BITS-1:BLOCK_BITS] == release_block) begin
            first_valid[e] <= 1'b0;
          end
        end
      end
      if (write_valid && write_first) begin
        entry_busy[free_entry] <= 1'b1;
        first_valid[free_entry] <= 1'b1;
        last_valid[free_entry] <= write_last;
        open_entry <= free_entry;
      end else if (write_valid && write_last) begin
        last_valid[open_entry] <= 1'b1;
      end
    end
  end

  // step numbers
  always_ff @(posedge core_clk) begin
    if (write_valid && write_first) begin
      first_step[free_entry] <= write_step;
      last_step[free_entry] <= write_step;
    end else if (write_valid && write_last) begin
      last_step[open_entry] <= write_step;
    end
  end

  // frame state of each block's last step
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      top_frame <= '0;
    end else if (write_valid && block_end) begin
      top_frame[write_step[BLOCK_BITS+1:BLOCK_BITS]] <= !write_padding;
    end
  end

  assign decode_top_frame = top_frame[decode_step[BLOCK_BITS+1:BLOCK_BITS]];

  // lookups
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      merge_last_hit[e] = last_valid[e] && last_step[e] == merge_step;
      decode_first_hit[e] = first_valid[e] && first_step[e] == decode_step;
      decode_last_hit[e] = last_valid[e] && last_step[e] == decode_step;
    end
  end

  assign merge_last = |merge_last_hit;
  assign decode_first = |decode_first_hit;
  assign decode_last = |decode_last_hit;

  // checked from the first reset on, since a netlist simulation starts from
  // random states; only the assertion reads this flag
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the step control admits no more frames than there are entries
  mark_room: assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen)
    write_valid && write_first |-> !(&entry_busy));

endmodule
