`timescale 1ns/1ps

module vdec_engine_pause_tb;

  localparam real CORE_PERIOD = 1.111;
  localparam int MAX_STEPS = 512;
  localparam int MAX_EXPECTED = 64;
  localparam int MAX_OUT = 256;
  localparam int MAX_CYCLES = 20000;
  localparam int CFG_WORDS = 17;
  localparam int FIRST_FRAME_STEPS = 300;
  localparam int STALL_CYCLES = 4000;
  localparam int SETTLE_CYCLES = 1200;
  localparam logic [31:0] END_MARK = 32'hFFFF_FFFF;

  // the first frame's last step lies in block b, and with eight cells its
  // words leave at the start of period b + 3, at most three periods of 256
  // cycles after the step. the bound adds the input side (9), traceback
  // reads (3) and output side (3) of the eight-cell budget, and 16 cycles
  // for the stall before the pause starts
`ifdef VDEC_EIGHT_CELL
  localparam int CELLS = 8;
  localparam int WORD_BOUND = 3 * 256 + 9 + 3 + 3 + 16;
  localparam string WORDS_FILE = "words_eight_cell.hex";
`else
  localparam int CELLS = 16;
  localparam int WORD_BOUND = 1660;
  localparam string WORDS_FILE = "words.hex";
`endif

  logic core_clk = 0;
  logic rst_n = 0;
  int cycle = 0;
  int errors = 0;

  logic        step_valid = 0;
  logic        step_ready;
  logic [15:0] step_sym = '0;
  logic [3:0]  step_erase = '0;
  logic        step_first = 0;
  logic        step_last = 0;
  logic        step_idle = 0;
  logic        out_valid;
  logic [31:0] out_data;
  logic [5:0]  out_count;
  logic        out_last;
  logic        cfg_valid = 0;
  logic        cfg_write = 0;
  logic [4:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;
  logic        stat_idle;
  logic [3:0]  scan_out;

  string test_name = "pause";
  string break_name = "";
  string cases_dir = "tests/cases";

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  vdec_engine #(.TRELLIS_CELLS(CELLS)) dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .step_valid (step_valid),
    .step_ready (step_ready),
    .step_sym   (step_sym),
    .step_erase (step_erase),
    .step_first (step_first),
    .step_last  (step_last),
    .step_idle  (step_idle),
    .out_valid  (out_valid),
    .out_ready  (1'b1),
    .out_data   (out_data),
    .out_count  (out_count),
    .out_last   (out_last),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .stat_idle  (stat_idle),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      $display("BENCH FAIL");
    $error("%s", message);
  endfunction

  always @(posedge core_clk)
    if (cycle > MAX_CYCLES) begin
      fail($sformatf("watchdog: run longer than %0d cycles", MAX_CYCLES));
      finish_run();
    end

  task automatic finish_run();
    if (errors == 0) begin
      $display("%s, %0d cells: PASS", test_name, CELLS);
      $display("BENCH PASS");
    end else
      $display("%s, %0d cells: FAIL, %0d errors", test_name, CELLS, errors);
    $finish;
  endtask

  // case files
  logic [31:0] cfg_words [2 * CFG_WORDS + 2];
  logic [31:0] steps [MAX_STEPS];
  logic [127:0] expected [MAX_EXPECTED];
  int step_total = 0;
  int expected_total = 0;

  task automatic load_case();
    string path;
    path = {cases_dir, "/pause_engine/"};
    for (int i = 0; i < 2 * CFG_WORDS + 2; i++)
      cfg_words[i] = END_MARK;
    for (int i = 0; i < MAX_STEPS; i++)
      steps[i] = END_MARK;
    for (int i = 0; i < MAX_EXPECTED; i++)
      expected[i] = {END_MARK, 96'd0};
    $readmemh({path, "regs.hex"}, cfg_words);
    $readmemh({path, "steps.hex"}, steps);
    $readmemh({path, WORDS_FILE}, expected);
    while (step_total < MAX_STEPS && steps[step_total] !== END_MARK)
      step_total++;
    while (expected_total < MAX_EXPECTED && expected[expected_total][127:96] !== END_MARK)
      expected_total++;
    if (cfg_words[2 * CFG_WORDS - 2] !== 32'd16 || step_total <= FIRST_FRAME_STEPS || expected_total < 2)
      fail($sformatf("%s: case files missing or short (%0d steps, %0d words)", path, step_total, expected_total));
  endtask

  // one-cycle register access, whose read data follows in the second cycle
  task automatic cfg_access(bit writing, logic [4:0] address, logic [31:0] data);
    @(negedge core_clk);
    cfg_valid = 1;
    cfg_write = writing;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge core_clk);
    cfg_valid = 0;
    cfg_write = 0;
    repeat (3) @(negedge core_clk);
  endtask

  task automatic configure();
    for (int i = 0; i < CFG_WORDS; i++)
      cfg_access(1, cfg_words[2 * i][4:0], cfg_words[2 * i + 1]);
    for (int i = 0; i < CFG_WORDS - 1; i++) begin
      cfg_access(0, cfg_words[2 * i][4:0], '0);
      if (cfg_rdata !== cfg_words[2 * i + 1])
        fail($sformatf("microcode word %0d read 0x%08h, written 0x%08h", i, cfg_rdata, cfg_words[2 * i + 1]));
    end
    $display("microcode and CHAN_CFG 0x%03h loaded", cfg_words[2 * CFG_WORDS - 1]);
  endtask

  // words, booked at the falling edge before the rising edge that takes them
  logic [31:0] got_data [MAX_OUT];
  logic [5:0]  got_count [MAX_OUT];
  logic        got_last [MAX_OUT];
  int          got_cycle [MAX_OUT];
  int          got_total = 0;

  always @(negedge core_clk)
    if (rst_n && out_valid === 1'b1) begin
      if (got_total < MAX_OUT) begin
        got_data[got_total] = out_data;
        got_count[got_total] = out_count;
        got_last[got_total] = out_last;
        got_cycle[got_total] = cycle;
      end
      got_total++;
    end

  // steps, driven at a falling edge: a step offered while step_ready is 1
  // is taken at the next rising edge
  int step_cycle [MAX_STEPS];

  task automatic send_steps();
    for (int i = 0; i < step_total; i++) begin
      step_valid = 1;
      step_sym = steps[i][15:0];
      step_erase = steps[i][19:16];
      step_first = steps[i][20];
      step_last = steps[i][21];
      while (step_ready !== 1'b1)
        @(negedge core_clk);
      step_cycle[i] = cycle;
      @(negedge core_clk);
    end
    step_valid = 0;
    step_first = 0;
    step_last = 0;
  endtask

  // a terminated frame of 300 steps and four steps of the next frame, then
  // step_idle at 1, at once or with stall set after STALL_CYCLES
  task automatic run(bit stall);
    int reference;
    int last_word;
    int bound;
    int wait_end;
    int frame_words;
    int mismatch;

    load_case();
    repeat (8) @(negedge core_clk);
    rst_n = 1;
    repeat (8) @(negedge core_clk);
    configure();

    frame_words = expected_total - 1;
    if (break_name == "word")
      expected[frame_words - 1][0] ^= 1'b1;
    bound = break_name == "bound" ? WORD_BOUND / 2 : WORD_BOUND;

    send_steps();
    $display("steps 0 to %0d taken in cycles %0d to %0d, the first frame's last step in cycle %0d", step_total - 1,
             step_cycle[0], step_cycle[step_total - 1], step_cycle[FIRST_FRAME_STEPS - 1]);
    reference = step_cycle[FIRST_FRAME_STEPS - 1];

    if (stall) begin
      step_idle = break_name == "stall";
      repeat (STALL_CYCLES) @(negedge core_clk);
      if (got_total != 0)
        fail($sformatf("%0d words left in the %0d cycles of the stall, the first at cycle %0d", got_total, STALL_CYCLES,
                       got_cycle[0]));
      else
        $display("no word left in %0d cycles with step_idle at 0 and the second frame open", STALL_CYCLES);
      reference = cycle;
    end
    step_idle = 1;
    $display("step_idle at 1 from cycle %0d", cycle);

    wait_end = cycle + 2 * WORD_BOUND;
    while (got_total < expected_total && cycle < wait_end)
      @(negedge core_clk);
    repeat (SETTLE_CYCLES) @(negedge core_clk);

    // the first frame's words, then the paused part of the second
    mismatch = -1;
    for (int k = 0; k < expected_total && k < got_total && mismatch < 0; k++)
      if (got_data[k] !== expected[k][31:0] || got_count[k] !== expected[k][69:64] || got_last[k] !== expected[k][72])
        mismatch = k;
    if (mismatch >= 0)
      fail($sformatf("word %0d is 0x%08h count %0d last %0d, model 0x%08h count %0d last %0d", mismatch + 1,
                     got_data[mismatch], got_count[mismatch], got_last[mismatch], expected[mismatch][31:0],
                     expected[mismatch][69:64], expected[mismatch][72]));
    if (got_total != expected_total)
      fail($sformatf("%0d words left, expected %0d", got_total, expected_total));
    else if (mismatch < 0)
      $display("%0d words of the first frame and %0d of the paused part equal to the model", frame_words,
               expected_total - frame_words);

    last_word = frame_words - 1;
    if (last_word >= got_total)
      fail("latency: the first frame's last word did not leave");
    else if (got_cycle[last_word] - reference > bound)
      fail($sformatf("latency: the first frame's last word left %0d cycles after %s, bound %0d",
                     got_cycle[last_word] - reference, stall ? "step_idle rose" : "its last step", bound));
    else
      $display("latency: the first frame's last word left %0d cycles after %s, bound %0d",
               got_cycle[last_word] - reference, stall ? "step_idle rose" : "its last step", bound);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("break=%s", break_name));
    void'($value$plusargs("cases=%s", cases_dir));
    if (break_name != "")
      $display("expectation broken on purpose: %s", break_name);
    case (test_name)
      "pause": run(0);
      "stall": run(1);
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
