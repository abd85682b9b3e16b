module vdec_traceback (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        merge_valid,
  input  logic        decode_valid,
  input  logic [63:0] merge_word,
  input  logic [63:0] decode_word,
  input  logic        merge_last,
  input  logic        decode_first,
  input  logic        decode_last,
  input  logic        decode_paused,
  input  logic        decode_top_frame,
  input  logic        block_start,

  output logic [1:0]  code
);

  logic [5:0] merge_state;
  logic [5:0] merge_from;
  logic       merge_bit;
  logic [5:0] decode_state;
  logic [5:0] decode_from;
  logic       decode_bit;
  logic       frame_below;
  logic       frame_step;
  logic       frame_end;

  // a frame's last step is traced from state zero
  assign merge_from = merge_last || block_start ? 6'd0 : merge_state;
  assign merge_bit = merge_word[merge_from];

  // the decode pointer starts from the merge state in the cycle it uses its first word;
  // the step before a pause is traced on through the erased steps above it
  assign frame_end = decode_last && !decode_paused;
  assign decode_from = frame_end ? 6'd0 : block_start ? merge_state : decode_state;
  assign decode_bit = decode_word[decode_from];

  // state loops
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      merge_state <= '0;
      decode_state <= '0;
    end else begin
      if (merge_valid) begin
        merge_state <= {merge_from[4:0], merge_bit};
      end
      if (decode_valid) begin
        decode_state <= {decode_from[4:0], decode_bit};
      end
    end
  end

  // frame steps, walking down from the block's last step
  assign frame_step = block_start ? decode_top_frame : decode_last || frame_below;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      frame_below <= 1'b0;
    end else if (decode_valid) begin
      frame_below <= frame_step && !decode_first;
    end
  end

  // Codes: 00 padding, 01 last step of a frame, 1x other frame step and its
  // bit. A frame's last step always decodes to 0, so its code needs no bit.
  assign code = !frame_step ? 2'b00 : frame_end ? 2'b01 : {1'b1, decode_from[5]};

endmodule
