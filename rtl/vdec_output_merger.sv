module vdec_output_merger (
  input  logic            core_clk,
  input  logic            rst_n,

  input  logic [3:0]      word_valid,
  output logic [3:0]      word_ready,
  input  logic [3:0][31:0] word_data,
  input  logic [3:0][5:0] word_count,
  input  logic [3:0]      word_last,
  input  logic [3:0]      byte_order,

  output logic            dec_valid,
  input  logic            dec_ready,
  output logic [31:0]     dec_data,
  output logic [1:0]      dec_chan,
  output logic [5:0]      dec_count,
  output logic            dec_last,

  output logic [3:0]      frame_done
);

  // word_ready is the grant for the next cycle, so a granted word always moves
  logic [3:0]  taken;
  logic [3:0]  waiting;
  logic [3:0]  arrival;
  logic [3:0]  eligible;
  logic [3:0]  older_stored [4];
  logic [3:0]  older [4];
  logic [3:0]  oldest;
  logic [1:0]  last_served;
  logic [3:0]  grant;
  logic [1:0]  grant_chan;
  logic        grant_any;

  assign taken    = word_valid & word_ready;
  assign arrival  = word_valid & ~waiting;
  assign eligible = word_valid & ~taken;

  // older[i][j]: the word at input i came before the word at input j
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (arrival[i] || arrival[j]) begin
          older[i][j] = !arrival[i] && arrival[j] && word_valid[i];
        end else begin
          older[i][j] = older_stored[i][j];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      oldest[i] = eligible[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i && eligible[j] && older[j][i]) begin
          oldest[i] = 1'b0;
        end
      end
    end
  end

  // round robin among the oldest, starting after the last channel served
  logic [1:0] candidate;

  always_comb begin
    grant      = 4'b0000;
    grant_chan = 2'd0;
    grant_any  = 1'b0;
    candidate  = last_served;
    for (int n = 0; n < 4; n++) begin
      candidate = candidate + 2'd1;
      if (!grant_any && oldest[candidate]) begin
        grant_chan = candidate;
        grant_any  = 1'b1;
      end
    end
    grant[grant_chan] = grant_any;
  end

  // pin register and its skid entry; a granted word always finds the skid entry empty, so the
  // skid entry loads without looking at dec_ready
  logic        skid_valid;
  logic [40:0] skid_word;
  logic [38:0] in_word;
  logic [1:0]  in_chan;
  logic        in_valid;
  logic        pin_free;
  logic        space;

  always_comb begin
    in_word = '0;
    for (int i = 0; i < 4; i++) begin
      if (word_ready[i]) begin
        in_word = {word_data[i], word_count[i], word_last[i]};
      end
    end
  end

  always_comb begin
    in_chan = 2'd0;
    for (int i = 1; i < 4; i++) begin
      if (word_ready[i]) begin
        in_chan = in_chan | i[1:0];
      end
    end
  end

  assign in_valid = |taken;
  assign pin_free = !dec_valid || dec_ready;

  // the grant made now moves a word next cycle, so one entry must stay free behind this cycle's word
  assign space = pin_free || !(skid_valid || in_valid);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      dec_valid    <= 1'b0;
      skid_valid   <= 1'b0;
      word_ready   <= 4'b0000;
      waiting      <= 4'b0000;
      last_served  <= 2'd3;
      frame_done   <= 4'b0000;
    end else begin
      if (pin_free) begin
        dec_valid <= skid_valid || in_valid;
      end
      skid_valid <= !pin_free && (skid_valid || in_valid);

      word_ready <= space ? grant : 4'b0000;
      if (space && grant_any) begin
        last_served <= grant_chan;
      end
      waiting <= eligible;

      for (int c = 0; c < 4; c++) begin
        frame_done[c] <= dec_valid && dec_ready && dec_last && dec_chan == c[1:0];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 4; i++) begin
      older_stored[i] <= older[i];
    end
  end

  // byte order is applied as a word enters the pin register, so a word never changes while offered
  logic [40:0] pin_word;
  logic [31:0] pin_data;
  logic        pin_reversed;

  assign pin_word     = skid_valid ? skid_word : {in_chan, in_word};
  assign pin_reversed = byte_order[pin_word[40:39]];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      pin_data[i] = pin_reversed ? pin_word[7 + 8 * (i / 8) + 7 - i % 8] : pin_word[7 + i];
    end
  end

  always_ff @(posedge core_clk) begin
    if (pin_free) begin
      {dec_chan, dec_data, dec_count, dec_last} <= {pin_word[40:39], pin_data, pin_word[6:0]};
    end
    if (in_valid) begin
      skid_word <= {in_chan, in_word};
    end
  end

endmodule
