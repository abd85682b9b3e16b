module vdec_traceback (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        merge_valid,
  input  logic [63:0] merge_word,
  input  logic        merge_last,
  input  logic        merge_start,
  input  logic        merge_end,
  input  logic        merge_parity,

  input  logic        decode_valid,
  input  logic [63:0] decode_word,
  input  logic        decode_first,
  input  logic        decode_last,
  input  logic        decode_top_frame,
  input  logic        decode_mute,
  input  logic        decode_start,
  input  logic        decode_parity,

  output logic [1:0]  code
);

  logic [5:0]      merge_state;
  logic [5:0]      merge_from;
  logic            merge_bit;
  logic [1:0][5:0] merge_result;
  logic [5:0]      decode_state;
  logic [5:0]      decode_from;
  logic            decode_bit;
  logic            frame_below;
  logic            frame_step;

  // a merge starts in state zero, and so does a frame's last step
  assign merge_from = merge_last || merge_start ? 6'd0 : merge_state;
  assign merge_bit = merge_word[merge_from];

  // A full decode starts from the state in which the merge of the block
  // above it ended. A decode in part starts at a frame's last step, so its
  // start state is never used.
  assign decode_from = decode_last ? 6'd0 : decode_start ? merge_result[decode_parity] : decode_state;
  assign decode_bit = decode_word[decode_from];

  // state loops
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      merge_state <= '0;
      merge_result <= '0;
      decode_state <= '0;
    end else begin
      if (merge_valid) begin
        merge_state <= {merge_from[4:0], merge_bit};
      end
      if (merge_valid && merge_end) begin
        merge_result[merge_parity] <= {merge_from[4:0], merge_bit};
      end
      if (decode_valid) begin
        decode_state <= {decode_from[4:0], decode_bit};
      end
    end
  end

  // frame steps, walking down from the block's last step
  assign frame_step = decode_last || (decode_start ? decode_top_frame : frame_below);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      frame_below <= 1'b0;
    end else if (decode_valid) begin
      frame_below <= frame_step && !decode_first;
    end
  end

  // Codes: 00 padding or a step already given, 01 last step of a frame, 1x
  // other frame step and its bit. A frame's last step always decodes to 0,
  // so its code needs no bit.
  assign code = decode_mute || !frame_step ? 2'b00 : decode_last ? 2'b01 : {1'b1, decode_from[5]};

endmodule
