module vdec_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic [63:0] sym_data,
  input  logic [1:0]  sym_chan,
  input  logic        sym_first,
  input  logic        sym_last,
  input  logic [4:0]  sym_count,

  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [31:0] dec_data,
  output logic [1:0]  dec_chan,
  output logic [5:0]  dec_count,
  output logic        dec_last,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [18:0] scan_in,
  output logic [18:0] scan_out
);

  logic rst_n;

  // register block
  logic                  creg_valid;
  logic                  creg_write;
  logic [11:0]           creg_addr;
  logic [31:0]           creg_wdata;
  logic                  creg_done;
  logic [31:0]           creg_rdata;
  logic [3:0]            frame_done;
  logic [3:0]            protocol_event;

  vdec_register_block u_register_block (
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hburst          (hburst),
    .hprot           (hprot),
    .hmastlock       (hmastlock),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .irq             (irq),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_mode       (scan_mode),
    .core_rst_sync_n (rst_n),
    .creg_valid      (creg_valid),
    .creg_write      (creg_write),
    .creg_addr       (creg_addr),
    .creg_wdata      (creg_wdata),
    .creg_done       (creg_done),
    .creg_rdata      (creg_rdata),
    .event_frame_done(frame_done),
    .event_protocol  (protocol_event)
  );

  // channel registers
  logic [3:0][7:0]       chan_cfg;
  logic [3:0]            byte_order;
  logic [3:0][2:0]       punct_segs;
  logic [3:0]            program_write;
  logic [2:0]            program_segment;
  logic                  program_ctrl;
  logic [31:0]           program_wdata;
  logic [3:0][31:0]      program_rdata;
  logic [3:0]            frame_open;
  logic [3:0]            frame_started;
  logic [3:0]            fifo_empty;
  logic [3:0]            path_idle;
  logic [3:0]            engine_idle;
  logic [3:0]            regs_cfg_valid;
  logic                  regs_cfg_write;
  logic [4:0]            regs_cfg_addr;
  logic [31:0]           regs_cfg_wdata;
  logic [3:0][31:0]      regs_cfg_rdata;

  vdec_channel_regs u_channel_regs (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .creg_valid   (creg_valid),
    .creg_write   (creg_write),
    .creg_addr    (creg_addr),
    .creg_wdata   (creg_wdata),
    .creg_done    (creg_done),
    .creg_rdata   (creg_rdata),
    .chan_cfg     (chan_cfg),
    .byte_order   (byte_order),
    .punct_segs   (punct_segs),
    .program_write  (program_write),
    .program_segment(program_segment),
    .program_ctrl   (program_ctrl),
    .program_wdata  (program_wdata),
    .program_rdata  (program_rdata),
    .frame_open   (frame_open),
    .frame_started(frame_started),
    .frame_done   (frame_done),
    .fifo_empty   (fifo_empty),
    .path_idle    (path_idle),
    .engine_idle  (engine_idle),
    .cfg_valid    (regs_cfg_valid),
    .cfg_write    (regs_cfg_write),
    .cfg_addr     (regs_cfg_addr),
    .cfg_wdata    (regs_cfg_wdata),
    .cfg_rdata    (regs_cfg_rdata)
  );

  // input stage
  logic [3:0]  chan_enable;
  logic [3:0]  fifo_room;
  logic [3:0]  fifo_end_room;
  logic [3:0]  beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic [4:0]  beat_count;
  logic [3:0]  beat_held;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      chan_enable[c] = chan_cfg[c][0];
    end
  end

  vdec_input_stage u_input_stage (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .sym_valid     (sym_valid),
    .sym_ready     (sym_ready),
    .sym_data      (sym_data),
    .sym_chan      (sym_chan),
    .sym_first     (sym_first),
    .sym_last      (sym_last),
    .sym_count     (sym_count),
    .chan_enable   (chan_enable),
    .fifo_room     (fifo_room),
    .fifo_end_room (fifo_end_room),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_count    (beat_count),
    .beat_held     (beat_held),
    .frame_open    (frame_open),
    .frame_started (frame_started),
    .protocol_event(protocol_event)
  );

  // FIFO and depuncturer per channel
  logic [3:0]        step_valid;
  logic [3:0]        step_ready;
  logic [3:0][15:0]  step_sym;
  logic [3:0][3:0]   step_erase;
  logic [3:0]        step_first;
  logic [3:0]        step_last;
  logic [3:0]        depuncturer_idle;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic [63:0]      window_data;
    logic [1:0]       window_valid;
    logic [1:0]       window_last;
    logic [5:0]       window_end;
    logic [1:0]       consume;
    logic [4:0][31:0] seg_pattern;
    logic [4:0][18:0] seg_ctrl;

    vdec_symbol_fifo u_fifo (
      .core_clk    (core_clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .beat_valid  (beat_valid[c]),
      .beat_data   (beat_data),
      .beat_last   (beat_last),
      .beat_count  (beat_count),
      .room        (fifo_room[c]),
      .end_room    (fifo_end_room[c]),
      .window_data (window_data),
      .window_valid(window_valid),
      .window_last (window_last),
      .window_end  (window_end),
      .consume     (consume),
      .empty       (fifo_empty[c])
    );

    vdec_puncture_program u_program (
      .core_clk (core_clk),
      .scan_en  (scan_en),
      .write    (program_write[c]),
      .segment  (program_segment),
      .ctrl_word(program_ctrl),
      .wdata    (program_wdata),
      .rdata    (program_rdata[c]),
      .pattern  (seg_pattern),
      .control  (seg_ctrl)
    );

    vdec_depuncturer u_depuncturer (
      .core_clk    (core_clk),
      .rst_n       (rst_n),
      .terminated       (chan_cfg[c][1]),
      .constraint_length(chan_cfg[c][4:2]),
      .outputs          (chan_cfg[c][7:5]),
      .punct_segs  (punct_segs[c]),
      .seg_pattern (seg_pattern),
      .seg_ctrl    (seg_ctrl),
      .window_data (window_data),
      .window_valid(window_valid),
      .window_last (window_last),
      .window_end  (window_end),
      .consume     (consume),
      .step_valid  (step_valid[c]),
      .step_ready  (step_ready[c]),
      .step_sym    (step_sym[c]),
      .step_erase  (step_erase[c]),
      .step_first  (step_first[c]),
      .step_last   (step_last[c]),
      .idle        (depuncturer_idle[c])
    );
  end

  // spine: east engines take their steps through a register stage
  logic [3:2]        east_step_valid;
  logic [3:2]        east_step_ready;
  logic [3:2][15:0]  east_step_sym;
  logic [3:2][3:0]   east_step_erase;
  logic [3:2]        east_step_first;
  logic [3:2]        east_step_last;

  for (genvar e = 2; e < 4; e++) begin : g_east_step
    vdec_spine_step u_spine_step (
      .core_clk (core_clk),
      .rst_n    (rst_n),
      .in_valid (step_valid[e]),
      .in_ready (step_ready[e]),
      .in_sym   (step_sym[e]),
      .in_erase (step_erase[e]),
      .in_first (step_first[e]),
      .in_last  (step_last[e]),
      .out_valid(east_step_valid[e]),
      .out_ready(east_step_ready[e]),
      .out_sym  (east_step_sym[e]),
      .out_erase(east_step_erase[e]),
      .out_first(east_step_first[e]),
      .out_last (east_step_last[e])
    );
  end

  // spine: west engines send their words through a register stage
  logic [1:0]        west_out_valid;
  logic [1:0]        west_out_ready;
  logic [1:0][31:0]  west_out_data;
  logic [1:0][5:0]   west_out_count;
  logic [1:0]        west_out_last;

  logic [3:0]        word_valid;
  logic [3:0]        word_ready;
  logic [3:0][31:0]  word_data;
  logic [3:0][5:0]   word_count;
  logic [3:0]        word_last;

  for (genvar e = 0; e < 2; e++) begin : g_west_word
    vdec_spine_word u_spine_word (
      .core_clk (core_clk),
      .rst_n    (rst_n),
      .in_valid (west_out_valid[e]),
      .in_ready (west_out_ready[e]),
      .in_data  (west_out_data[e]),
      .in_count (west_out_count[e]),
      .in_last  (west_out_last[e]),
      .out_valid(word_valid[e]),
      .out_ready(word_ready[e]),
      .out_data (word_data[e]),
      .out_count(word_count[e]),
      .out_last (word_last[e])
    );
  end

  // spine: configuration bus and status of every engine
  logic [3:0]        engine_cfg_valid;
  logic [3:0]        engine_cfg_write;
  logic [3:0][4:0]   engine_cfg_addr;
  logic [3:0][31:0]  engine_cfg_wdata;
  logic [3:0][31:0]  engine_cfg_rdata;
  logic [3:0]        engine_stat_idle;

  for (genvar e = 0; e < 4; e++) begin : g_spine_config
    vdec_spine_config u_spine_config (
      .core_clk    (core_clk),
      .rst_n       (rst_n),
      .in_cfg_valid(regs_cfg_valid[e]),
      .in_cfg_write(regs_cfg_write),
      .in_cfg_addr (regs_cfg_addr),
      .in_cfg_wdata(regs_cfg_wdata),
      .in_cfg_rdata(regs_cfg_rdata[e]),
      .in_idle     (engine_idle[e]),
      .cfg_valid   (engine_cfg_valid[e]),
      .cfg_write   (engine_cfg_write[e]),
      .cfg_addr    (engine_cfg_addr[e]),
      .cfg_wdata   (engine_cfg_wdata[e]),
      .cfg_rdata   (engine_cfg_rdata[e]),
      .stat_idle   (engine_stat_idle[e])
    );
  end

  // a beat that waits in the input entries keeps its channel busy
  assign path_idle[0] = depuncturer_idle[0] && !beat_held[0];
  assign path_idle[1] = depuncturer_idle[1] && !beat_held[1];
  assign path_idle[2] = depuncturer_idle[2] && !east_step_valid[2] && !beat_held[2];
  assign path_idle[3] = depuncturer_idle[3] && !east_step_valid[3] && !beat_held[3];

  // engines: 0 north-west, 1 south-west, 2 north-east, 3 south-east
  vdec_engine u_engine0 (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .step_valid     (step_valid[0]),
    .step_ready     (step_ready[0]),
    .step_sym       (step_sym[0]),
    .step_erase     (step_erase[0]),
    .step_first     (step_first[0]),
    .step_last      (step_last[0]),
    .out_valid      (west_out_valid[0]),
    .out_ready      (west_out_ready[0]),
    .out_data       (west_out_data[0]),
    .out_count      (west_out_count[0]),
    .out_last       (west_out_last[0]),
    .cfg_valid      (engine_cfg_valid[0]),
    .cfg_write      (engine_cfg_write[0]),
    .cfg_addr       (engine_cfg_addr[0]),
    .cfg_wdata      (engine_cfg_wdata[0]),
    .cfg_rdata      (engine_cfg_rdata[0]),
    .stat_idle      (engine_stat_idle[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  vdec_engine u_engine1 (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .step_valid     (step_valid[1]),
    .step_ready     (step_ready[1]),
    .step_sym       (step_sym[1]),
    .step_erase     (step_erase[1]),
    .step_first     (step_first[1]),
    .step_last      (step_last[1]),
    .out_valid      (west_out_valid[1]),
    .out_ready      (west_out_ready[1]),
    .out_data       (west_out_data[1]),
    .out_count      (west_out_count[1]),
    .out_last       (west_out_last[1]),
    .cfg_valid      (engine_cfg_valid[1]),
    .cfg_write      (engine_cfg_write[1]),
    .cfg_addr       (engine_cfg_addr[1]),
    .cfg_wdata      (engine_cfg_wdata[1]),
    .cfg_rdata      (engine_cfg_rdata[1]),
    .stat_idle      (engine_stat_idle[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  vdec_engine u_engine2 (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .step_valid     (east_step_valid[2]),
    .step_ready     (east_step_ready[2]),
    .step_sym       (east_step_sym[2]),
    .step_erase     (east_step_erase[2]),
    .step_first     (east_step_first[2]),
    .step_last      (east_step_last[2]),
    .out_valid      (word_valid[2]),
    .out_ready      (word_ready[2]),
    .out_data       (word_data[2]),
    .out_count      (word_count[2]),
    .out_last       (word_last[2]),
    .cfg_valid      (engine_cfg_valid[2]),
    .cfg_write      (engine_cfg_write[2]),
    .cfg_addr       (engine_cfg_addr[2]),
    .cfg_wdata      (engine_cfg_wdata[2]),
    .cfg_rdata      (engine_cfg_rdata[2]),
    .stat_idle      (engine_stat_idle[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  vdec_engine u_engine3 (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .step_valid     (east_step_valid[3]),
    .step_ready     (east_step_ready[3]),
    .step_sym       (east_step_sym[3]),
    .step_erase     (east_step_erase[3]),
    .step_first     (east_step_first[3]),
    .step_last      (east_step_last[3]),
    .out_valid      (word_valid[3]),
    .out_ready      (word_ready[3]),
    .out_data       (word_data[3]),
    .out_count      (word_count[3]),
    .out_last       (word_last[3]),
    .cfg_valid      (engine_cfg_valid[3]),
    .cfg_write      (engine_cfg_write[3]),
    .cfg_addr       (engine_cfg_addr[3]),
    .cfg_wdata      (engine_cfg_wdata[3]),
    .cfg_rdata      (engine_cfg_rdata[3]),
    .stat_idle      (engine_stat_idle[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // top chains are stitched after synthesis
  assign scan_out[18:16] = 3'b000;

  // output merger and east pins
  vdec_output_merger u_output_merger (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .word_valid(word_valid),
    .word_ready(word_ready),
    .word_data (word_data),
    .word_count(word_count),
    .word_last (word_last),
    .byte_order(byte_order),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .dec_data  (dec_data),
    .dec_chan  (dec_chan),
    .dec_count (dec_count),
    .dec_last  (dec_last),
    .frame_done(frame_done)
  );

endmodule
