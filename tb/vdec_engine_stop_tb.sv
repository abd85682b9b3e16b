`timescale 1ns/1ps

module vdec_engine_stop_tb;

  localparam real CORE_PERIOD = 1.111;
  localparam int MAX_STEPS = 2048;
  localparam int MAX_EXPECTED = 128;
  localparam int MAX_OUT = 256;
  localparam int MAX_CYCLES = 30000;
  localparam int CFG_WORDS = 17;
  localparam int WORD_WAIT = 4000;
  localparam int STEP_WAIT = 2000;
  localparam int SETTLE_CYCLES = 300;
  localparam int REPORTED = 8;
  localparam logic [31:0] END_MARK = 32'hFFFF_FFFF;

  // the second frame's steps stop after these steps of it
  localparam int NOISY_STOPS = 2;
  localparam int NOISY_STOP_AFTER [NOISY_STOPS] = '{64, 87};
  localparam int NOISY_STOP_CYCLES [NOISY_STOPS] = '{211, 317};
  localparam int STALL_AFTER = 60;
  localparam int STALL_CYCLES = 3000;

  // the next frame stops after its first beat, one beat being eight steps
  // at rate 1/2
  localparam int RESUME_AFTER = 8;
  localparam int RESUME_STOPS = 5;
  localparam int RESUME_CASES = 3;
  localparam int RESUME_THIRD_STOP = 20;

`ifdef VDEC_EIGHT_CELL
  localparam int CELLS = 8;
  localparam string WORDS_FILE = "words_eight_cell.hex";
  localparam string RESUME_CASE [RESUME_CASES] = '{"eight_cell_end_0", "eight_cell_end_95", "eight_cell_end_50_short"};
  localparam int RESUME_STOP_CYCLES [RESUME_STOPS] = '{60, 150, 250, 280, 350};
`else
  localparam int CELLS = 16;
  localparam string WORDS_FILE = "words.hex";
  localparam string RESUME_CASE [RESUME_CASES] = '{"end_0", "end_191", "end_100_short"};
  localparam int RESUME_STOP_CYCLES [RESUME_STOPS] = '{100, 300, 550, 640, 690};
`endif

  logic core_clk = 0;
  logic rst_n = 0;
  int cycle = 0;
  int run_start = 0;
  int errors = 0;

  logic        step_valid = 0;
  logic        step_ready;
  logic [15:0] step_sym = '0;
  logic [3:0]  step_erase = '0;
  logic        step_first = 0;
  logic        step_last = 0;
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

  string test_name = "stop_noisy";
  string cases_dir = "tests/cases";
  int break_word = 0;
  int tighten = 0;

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // the sixteen-cell build keeps the default, so that sign-off can run it
`ifdef VDEC_EIGHT_CELL
  vdec_engine #(.TRELLIS_CELLS(CELLS)) dut (
`else
  vdec_engine dut (
`endif
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .step_valid (step_valid),
    .step_ready (step_ready),
    .step_sym   (step_sym),
    .step_erase (step_erase),
    .step_first (step_first),
    .step_last  (step_last),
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

  task automatic finish_run();
    if (errors == 0) begin
      $display("%s, %0d cells: PASS", test_name, CELLS);
      $display("BENCH PASS");
    end else
      $display("%s, %0d cells: FAIL, %0d errors", test_name, CELLS, errors);
    $finish;
  endtask

  always @(posedge core_clk)
    if (cycle - run_start > MAX_CYCLES) begin
      fail($sformatf("watchdog: engine run longer than %0d cycles", MAX_CYCLES));
      finish_run();
    end

  // case files
  logic [31:0] cfg_words [2 * CFG_WORDS + 2];
  logic [31:0] steps [MAX_STEPS];
  logic [127:0] expected [MAX_EXPECTED];
  int step_total = 0;
  int expected_total = 0;
  int first_steps = 0;
  int first_words = 0;

  task automatic load_case(string name);
    string path;
    path = {cases_dir, "/", name, "/"};
    step_total = 0;
    expected_total = 0;
    first_steps = 0;
    first_words = 0;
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

    while (first_steps < step_total && steps[first_steps][21] !== 1'b1)
      first_steps++;
    first_steps++;
    while (first_words < expected_total && expected[first_words][127:96] < first_steps)
      first_words++;

    if (cfg_words[2 * CFG_WORDS - 2] !== 32'd16 || first_steps + STALL_AFTER >= step_total
        || first_words < 2 || first_words >= expected_total)
      fail($sformatf("%s: case files missing or short (%0d steps, %0d words)", path, step_total, expected_total));
    $display("case %s: %0d steps in two frames, the first of %0d steps; %0d words, %0d of the first frame",
             name, step_total, first_steps, expected_total, first_words);

    if (break_word > 0 && break_word <= expected_total) begin
      expected[break_word - 1][0] ^= 1'b1;
      $display("expected word %0d changed on purpose", break_word);
    end
    if (tighten != 0)
      $display("latency bound tightened by %0d cycles on purpose", tighten);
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

  // words, booked at the falling edge before the rising edge that takes them
  logic [31:0] got_data [MAX_OUT];
  logic [5:0]  got_count [MAX_OUT];
  logic        got_last [MAX_OUT];
  int          got_cycle [MAX_OUT];
  int          got_total = 0;
  bit          unknown_seen = 0;

  always @(negedge core_clk)
    if (rst_n) begin
      if (out_valid === 1'b1) begin
        if (got_total < MAX_OUT) begin
          got_data[got_total] = out_data;
          got_count[got_total] = out_count;
          got_last[got_total] = out_last;
          got_cycle[got_total] = cycle;
        end
        got_total++;
      end else if (out_valid !== 1'b0 && !unknown_seen) begin
        unknown_seen = 1;
        fail($sformatf("out_valid is %b at cycle %0d", out_valid, cycle));
      end
    end

  task automatic start_engine();
    rst_n = 0;
    repeat (8) @(negedge core_clk);
    run_start = cycle;
    got_total = 0;
    rst_n = 1;
    repeat (8) @(negedge core_clk);
    for (int i = 0; i < CFG_WORDS; i++)
      cfg_access(1, cfg_words[2 * i][4:0], cfg_words[2 * i + 1]);
    for (int i = 0; i < CFG_WORDS - 1; i++) begin
      cfg_access(0, cfg_words[2 * i][4:0], '0);
      if (cfg_rdata !== cfg_words[2 * i + 1])
        fail($sformatf("microcode word %0d read 0x%08h, written 0x%08h", i, cfg_rdata, cfg_words[2 * i + 1]));
    end
  endtask

  // steps from..to-1, each offered at a falling edge and taken at the next
  // rising edge where step_ready is 1
  int step_cycle [MAX_STEPS];

  task automatic send_steps(int from, int to);
    int offered;
    for (int i = from; i < to; i++) begin
      step_valid = 1;
      step_sym = steps[i][15:0];
      step_erase = steps[i][19:16];
      step_first = steps[i][20];
      step_last = steps[i][21];
      offered = cycle;
      while (step_ready !== 1'b1) begin
        if (cycle - offered == STEP_WAIT) begin
          fail($sformatf("step %0d not taken in %0d cycles from cycle %0d, step_ready %b", i, STEP_WAIT, offered,
                         step_ready));
          finish_run();
        end
        @(negedge core_clk);
      end
      step_cycle[i] = cycle;
      @(negedge core_clk);
    end
    step_valid = 0;
    step_first = 0;
    step_last = 0;
  endtask

  task automatic stop_steps(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_words(int total);
    int wait_end;
    wait_end = cycle + WORD_WAIT;
    while (got_total < total && cycle < wait_end)
      @(negedge core_clk);
    repeat (SETTLE_CYCLES) @(negedge core_clk);
  endtask

  task automatic compare_words(string what, int total);
    int reported;
    reported = 0;
    for (int k = 0; k < total && k < got_total && k < MAX_OUT; k++)
      if (got_data[k] !== expected[k][31:0] || got_count[k] !== expected[k][69:64]
          || got_last[k] !== expected[k][72]) begin
        if (reported < REPORTED)
          fail($sformatf("%s: word %0d is 0x%08h count %0d last %0d, model 0x%08h count %0d last %0d", what, k + 1,
                         got_data[k], got_count[k], got_last[k], expected[k][31:0], expected[k][69:64],
                         expected[k][72]));
        reported++;
      end
    if (got_total != total)
      fail($sformatf("%s: %0d words left, expected %0d", what, got_total, total));
    else if (reported == 0)
      $display("%s: %0d words equal to the model", what, total);
    else
      fail($sformatf("%s: %0d of %0d words differ from the model", what, reported, total));
  endtask

  // the second frame follows the first at once and its steps stop twice.
  // only the first stop is held to come while the first frame is in the
  // engine, because an engine may trace that frame during a stop
  task automatic stop_noisy();
    int from;
    int to;

    start_engine();
    from = 0;
    for (int s = 0; s < NOISY_STOPS; s++) begin
      to = first_steps + NOISY_STOP_AFTER[s];
      send_steps(from, to);
      $display("stop %0d: %0d cycles from cycle %0d, after step %0d of the second frame, %0d of %0d words of the first frame left",
               s + 1, NOISY_STOP_CYCLES[s], cycle, NOISY_STOP_AFTER[s], got_total, first_words);
      if (s == 0 && got_total >= first_words)
        fail("the first frame had left before the first stop");
      stop_steps(NOISY_STOP_CYCLES[s]);
      from = to;
    end
    send_steps(from, step_total);
    wait_words(expected_total);
    compare_words("both frames", expected_total);
  endtask

  // the first frame alone, for the cycles after its last step at which its
  // words leave
  int alone [MAX_EXPECTED];

  task automatic first_frame_alone();
    int last_step;

    start_engine();
    send_steps(0, first_steps);
    last_step = step_cycle[first_steps - 1];
    wait_words(first_words);
    compare_words("first frame alone", first_words);
    for (int k = 0; k < first_words && k < got_total; k++)
      alone[k] = got_cycle[k] - last_step;
    if (got_total >= first_words)
      $display("first frame alone: its last word left %0d cycles after its last step", alone[first_words - 1]);
  endtask

  // every word of the first frame no later after its last step than alone
  function automatic int late_words(string what, int last_step);
    int late;
    late = 0;
    for (int k = 0; k < first_words && k < got_total; k++)
      if (got_cycle[k] - last_step > alone[k] - tighten) begin
        fail($sformatf("%s: word %0d left %0d cycles after the frame's last step, alone %0d, bound %0d", what,
                       k + 1, got_cycle[k] - last_step, alone[k], alone[k] - tighten));
        late++;
      end
    return late;
  endfunction

  // the first frame alone, then with the second frame's first steps behind
  // it and a long stall
  task automatic stall();
    int last_step;

    first_frame_alone();

    start_engine();
    send_steps(0, first_steps + STALL_AFTER);
    last_step = step_cycle[first_steps - 1];
    $display("stall: %0d cycles from cycle %0d, after step %0d of the second frame", STALL_CYCLES, cycle,
             STALL_AFTER);
    stop_steps(STALL_CYCLES);

    if (got_total < first_words)
      fail($sformatf("first frame: %0d of %0d words left during the stall", got_total, first_words));
    if (late_words("first frame", last_step) == 0 && got_total >= first_words)
      $display("first frame: every word left during the stall and no later than alone, the last %0d cycles after its last step",
               got_cycle[first_words - 1] - last_step);

    send_steps(first_steps + STALL_AFTER, step_total);
    wait_words(expected_total);
    compare_words("both frames", expected_total);
  endtask

  // for each case the first frame alone, then for each stop the first frame
  // and the second frame's first beat, the stop, and the rest of the second
  // frame at once
  task automatic resume();
    int last_step;
    int second_steps;
    string what;

    for (int c = 0; c < RESUME_CASES; c++) begin
      load_case({"stop_resume/", RESUME_CASE[c]});
      first_frame_alone();
      second_steps = first_steps;
      while (second_steps < step_total && steps[second_steps][21] !== 1'b1)
        second_steps++;
      second_steps++;

      for (int s = 0; s < RESUME_STOPS; s++) begin
        what = $sformatf("%s, stop %0d", RESUME_CASE[c], RESUME_STOP_CYCLES[s]);
        start_engine();
        send_steps(0, first_steps + RESUME_AFTER);
        last_step = step_cycle[first_steps - 1];
        stop_steps(RESUME_STOP_CYCLES[s]);

        // a third frame waits after its first beat
        if (second_steps < step_total) begin
          send_steps(first_steps + RESUME_AFTER, second_steps + RESUME_AFTER);
          stop_steps(RESUME_THIRD_STOP);
          send_steps(second_steps + RESUME_AFTER, step_total);
        end else begin
          send_steps(first_steps + RESUME_AFTER, step_total);
        end
        wait_words(expected_total);

        if (got_total < first_words)
          fail($sformatf("%s: %0d of %0d words of the first frame left", what, got_total, first_words));
        else if (late_words({what, ": first frame"}, last_step) == 0)
          $display("%s: first frame no later than alone, its last word %0d cycles after its last step, alone %0d",
                   what, got_cycle[first_words - 1] - last_step, alone[first_words - 1]);
        compare_words({what, ": both frames"}, expected_total);
      end
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("break_word=%d", break_word));
    void'($value$plusargs("tighten=%d", tighten));
    case (test_name)
      "stop_noisy": begin
        load_case("stop_engine");
        stop_noisy();
      end
      "stall": begin
        load_case("stop_engine");
        stall();
      end
      "resume": resume();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
