module vdec_depuncturer (
  input  logic            core_clk,
  input  logic            rst_n,

  input  logic            terminated,
  input  logic [2:0]      constraint_length,
  input  logic [2:0]      outputs,
  input  logic [2:0]      punct_segs,
  input  logic [4:0][31:0] seg_pattern,
  input  logic [4:0][18:0] seg_ctrl,

  input  logic [63:0]     window_data,
  input  logic [1:0]      window_valid,
  input  logic [1:0]      window_last,
  input  logic [5:0]      window_end,
  output logic [1:0]      consume,

  output logic            step_valid,
  input  logic            step_ready,
  output logic [15:0]     step_sym,
  output logic [3:0]      step_erase,
  output logic            step_first,
  output logic            step_last,

  output logic            idle
);

  // channel settings
  logic [3:0] output_mask;
  logic [2:0] appended_steps;
  logic [2:0] segment_final;

  always_comb begin
    case (outputs)
      3'd2:    output_mask = 4'b0011;
      3'd3:    output_mask = 4'b0111;
      default: output_mask = 4'b1111;
    endcase
    // An unterminated frame gets six erased steps, so that the pointers,
    // which load state 0 at a frame's last step, trace back into its best
    // end state.
    appended_steps = 3'd6;
    if (terminated) begin
      case (constraint_length)
        3'd5:    appended_steps = 3'd2;
        3'd6:    appended_steps = 3'd1;
        default: appended_steps = 3'd0;
      endcase
    end
    if (punct_segs == 3'd0) begin
      segment_final = 3'd0;
    end else if (punct_segs > 3'd5) begin
      segment_final = 3'd4;
    end else begin
      segment_final = punct_segs - 3'd1;
    end
  end

  // values sent before output 1, 2 and 3, and in the whole step
  function automatic logic [8:0] mask_counts(input logic [3:0] mask);
    logic [1:0] before1;
    logic [1:0] before2;
    logic [1:0] before3;
    logic [2:0] total;
    before1 = {1'b0, mask[0]};
    before2 = before1 + {1'b0, mask[1]};
    before3 = before2 + {1'b0, mask[2]};
    total   = {1'b0, before3} + {2'b00, mask[3]};
    return {total, before3, before2, before1};
  endfunction

  // program position
  logic        frame_start;
  logic [2:0]  segment;
  logic [31:0] pattern;
  logic [2:0]  period_end;
  logic [2:0]  period_step;
  logic [15:0] remaining;
  logic        counted;
  logic        segment_ends;
  logic [3:0]  step_mask;
  logic [1:0]  prefix1;
  logic [1:0]  prefix2;
  logic [1:0]  prefix3;
  logic [2:0]  value_total;
  logic [2:0]  append_left;
  logic [2:0]  position;

  // next program position, for a step that leaves the frame open
  logic [2:0]  next_segment;
  logic [31:0] next_pattern;
  logic [2:0]  next_period_end;
  logic [2:0]  next_period_step;
  logic [15:0] next_remaining;
  logic        next_counted;
  logic        next_segment_ends;

  // program start, for the first step of a frame
  logic [15:0] start_length;
  logic        start_counted;

  assign start_length  = seg_ctrl[0][15:0];
  assign start_counted = (segment_final != 3'd0) && (start_length != 16'd0);

  // program of the following segment
  logic [31:0] following_pattern;
  logic [18:0] following_ctrl;

  always_comb begin
    following_pattern = seg_pattern[0];
    following_ctrl    = seg_ctrl[0];
    for (int i = 1; i < 5; i++) begin
      if (int'(segment) + 1 == i) begin
        following_pattern = seg_pattern[i];
        following_ctrl    = seg_ctrl[i];
      end
    end
  end

  always_comb begin
    if (segment_ends) begin
      next_segment      = segment + 3'd1;
      next_pattern      = following_pattern;
      next_period_end   = following_ctrl[18:16];
      next_period_step  = 3'd0;
      next_remaining    = following_ctrl[15:0];
      next_counted      = (next_segment != segment_final) && (next_remaining != 16'd0);
      next_segment_ends = next_counted && (next_remaining == 16'd1);
    end else begin
      next_segment      = segment;
      next_pattern      = pattern;
      next_period_end   = period_end;
      next_period_step  = (period_step == period_end) ? 3'd0 : period_step + 3'd1;
      next_remaining    = remaining - 16'd1;
      next_counted      = counted;
      next_segment_ends = counted && (remaining == 16'd2);
    end
  end

  // window
  logic [3:0]  window_value [16];
  logic [3:0]  reach;
  logic        end_in_first;
  logic        end_in_second;
  logic [3:0]  end_place;
  logic        frame_ends;
  logic        straddle;
  logic        data_ready;
  logic        produce;
  logic        take;
  logic        appending;
  logic        stage_ready;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      window_value[i] = window_data[4 * i +: 4];
    end
  end

  assign appending     = append_left != 3'd0;
  assign reach         = {1'b0, position} + {1'b0, value_total};
  assign end_in_first  = window_valid[0] && window_last[0];
  assign end_in_second = window_valid[1] && window_last[1] && !end_in_first;
  assign end_place     = end_in_first ? {1'b0, window_end[2:0]} : {1'b1, window_end[5:3]};
  assign frame_ends    = (end_in_first || end_in_second) && (reach > end_place);
  assign straddle      = reach > 4'd8;
  assign data_ready    = window_valid[0] && (!straddle || window_valid[1] || end_in_first);
  assign produce       = appending || data_ready;
  assign take          = produce && stage_ready;

  always_comb begin
    consume = 2'd0;
    if (take && !appending) begin
      if (frame_ends) begin
        consume = end_in_second ? 2'd2 : 2'd1;
      end else if (reach[3]) begin
        consume = 2'd1;
      end
    end
  end

  // values of the step
  logic [3:0]  place [4];
  logic [15:0] take_sym;
  logic [3:0]  take_erase;

  assign place[0] = {1'b0, position};
  assign place[1] = {1'b0, position} + {2'b00, prefix1};
  assign place[2] = {1'b0, position} + {2'b00, prefix2};
  assign place[3] = {1'b0, position} + {2'b00, prefix3};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      take_erase[k] = appending || !step_mask[k]
                      || ((end_in_first || end_in_second) && (place[k] > end_place));
      take_sym[4 * k +: 4] = take_erase[k] ? 4'd0 : window_value[place[k]];
    end
  end

  // program position after this cycle
  logic        advance;
  logic        reload;
  logic        frame_done;
  logic [3:0]  advance_mask;
  logic [3:0]  reload_mask;
  logic [8:0]  advance_counts;
  logic [8:0]  reload_counts;

  assign advance    = take && !appending && !frame_ends;
  assign frame_done = take && (appending ? (append_left == 3'd1) : (frame_ends && appended_steps == 3'd0));

  // outside a frame segment 0 is reloaded every cycle, so register writes between frames take effect
  assign reload = !advance && (frame_start || appending || (take && frame_ends));

  // both candidate masks are counted before take is known
  assign advance_mask   = next_pattern[4 * next_period_step +: 4] & output_mask;
  assign reload_mask    = seg_pattern[0][3:0] & output_mask;
  assign advance_counts = mask_counts(advance_mask);
  assign reload_counts  = mask_counts(reload_mask);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      frame_start <= 1'b1;
      append_left <= 3'd0;
      position    <= 3'd0;
    end else begin
      if (take && !appending) begin
        position <= frame_ends ? 3'd0 : reach[2:0];
      end

      if (take && !appending && frame_ends) begin
        append_left <= appended_steps;
      end else if (take && appending) begin
        append_left <= append_left - 3'd1;
      end

      if (frame_done) begin
        frame_start <= 1'b1;
      end else if (take) begin
        frame_start <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      segment      <= next_segment;
      pattern      <= next_pattern;
      period_end   <= next_period_end;
      period_step  <= next_period_step;
      remaining    <= next_remaining;
      counted      <= next_counted;
      segment_ends <= next_segment_ends;
    end else if (reload) begin
      segment      <= 3'd0;
      pattern      <= seg_pattern[0];
      period_end   <= seg_ctrl[0][18:16];
      period_step  <= 3'd0;
      remaining    <= start_length;
      counted      <= start_counted;
      segment_ends <= start_counted && (start_length == 16'd1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      step_mask <= advance_mask;
      {value_total, prefix3, prefix2, prefix1} <= advance_counts;
    end else if (reload) begin
      step_mask <= reload_mask;
      {value_total, prefix3, prefix2, prefix1} <= reload_counts;
    end
  end

  // step register with a skid entry, so that step_ready reaches no more than a mux select
  logic        next_first;
  logic        next_last;

  assign next_first = frame_start && !appending;
  assign next_last  = appending ? (append_left == 3'd1) : (frame_ends && appended_steps == 3'd0);

  vdec_spine_step u_output_stage (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .in_valid (take),
    .in_ready (stage_ready),
    .in_sym   (take_sym),
    .in_erase (take_erase),
    .in_first (next_first),
    .in_last  (next_last),
    .out_valid(step_valid),
    .out_ready(step_ready),
    .out_sym  (step_sym),
    .out_erase(step_erase),
    .out_first(step_first),
    .out_last (step_last)
  );

  assign idle = !step_valid && stage_ready && !appending;

endmodule
