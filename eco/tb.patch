--- a/tb/vdec_tb.sv
+++ b/tb/vdec_tb.sv
@@ -2528,6 +2528,515 @@
     repeat (2) @(negedge fabric_clk);
   endtask
 
+  // irq as seen after each fabric edge: a change is booked on the edge
+  // whose count it follows
+  logic irq_seen = 1'b0;
+  int irq_rises = 0;
+  int irq_falls = 0;
+  int irq_rise_edge = -1;
+  int irq_fall_edge = -1;
+
+  always @(negedge fabric_clk) begin
+    if (irq === 1'b1 && irq_seen !== 1'b1) begin
+      irq_rises++;
+      irq_rise_edge = fabric_cycle;
+    end else if (irq !== 1'b1 && irq_seen === 1'b1) begin
+      irq_falls++;
+      irq_fall_edge = fabric_cycle;
+    end
+    irq_seen = irq;
+  end
+
+  // core ready
+  localparam int READY_EDGE = FLAG_EDGE + 1;
+  // four fabric periods, so that the rise keeps the phase of the fall
+  localparam real READY_PULSE = 4.0 * FABRIC_PERIOD;
+  localparam real CLOSE_PULSE = 0.5;
+  localparam real CLOSE_SPACING = 2.2;
+  localparam int QUIET_EDGES = 32;
+  localparam int MEET_KINDS = 3;
+
+  int ready_rise_eighths = 0;
+
+  function automatic string meet_name(int kind);
+    case (kind)
+      0: return "IRQ_STATUS write of bit 8";
+      1: return "IRQ_ENABLE write that sets bit 8";
+      default: return "IRQ_ENABLE write that clears bit 8";
+    endcase
+  endfunction
+
+  task automatic wait_fabric_edge(int edge_count);
+    while (fabric_cycle < edge_count)
+      @(negedge fabric_clk);
+  endtask
+
+  task automatic clear_ready(logic [31:0] enable);
+    u_ahb.write(ADDR_IRQ_STATUS, CORE_READY);
+    u_ahb.write(ADDR_IRQ_ENABLE, enable);
+    u_ahb.read_check(ADDR_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after clearing CORE_READY");
+    repeat (2) @(negedge fabric_clk);
+    if (irq !== 1'b0)
+      fail("irq set with IRQ_STATUS clear");
+  endtask
+
+  task automatic ready_pulse(int eighths, real length);
+    int mark;
+    @(negedge fabric_clk);
+    mark = fabric_cycle + 1;
+    reset_pulse_at(mark, (real'(eighths) + 0.5) * fabric_period / 8.0, length, 0.0);
+    ready_rise_eighths |= 1 << rise_fabric_eighth;
+  endtask
+
+  // irq must have risen once, at the given edge, or not at all (-1)
+  task automatic check_irq_rise(int rises_before, int expected_edge, string what);
+    int rises;
+    rises = irq_rises - rises_before;
+    if (expected_edge < 0 && rises != 0)
+      fail($sformatf("%s: irq rose at fabric edge %0d after core_rst_n rose, expected no rise", what,
+                     irq_rise_edge - core_rise_fabric_edge));
+    if (expected_edge >= 0 && rises == 0)
+      fail($sformatf("%s: irq did not rise, expected at fabric edge %0d after core_rst_n rose", what,
+                     expected_edge - core_rise_fabric_edge));
+    else if (expected_edge >= 0 && (rises != 1 || irq_rise_edge != expected_edge))
+      fail($sformatf("%s: irq rose %0d times, last at fabric edge %0d after core_rst_n rose, expected once at edge %0d",
+                     what, rises, irq_rise_edge - core_rise_fabric_edge, expected_edge - core_rise_fabric_edge));
+  endtask
+
+  // A core reset with the bus idle, then one transfer at the third or
+  // fourth fabric edge after the rise: IRQ_STATUS, STATUS or CHAN_CFG.
+  task automatic ready_after_reset(int kind, int eighths);
+    logic [31:0] enable;
+    int rises;
+    int count;
+    int ready_edge;
+    int clear_edge;
+    bit expected;
+    string what;
+
+    enable = kind == 1 ? 32'h0FF : 32'h1FF;
+    clear_ready(enable);
+    rises = irq_rises;
+    ready_pulse(eighths, READY_PULSE);
+    ready_edge = core_rise_fabric_edge + READY_EDGE;
+    count = kind == 0 || kind == 3 ? FLAG_EDGE : READY_EDGE;
+    what = $sformatf("core reset, rise at %0d/8 of a fabric cycle", rise_fabric_eighth);
+    case (kind)
+      0, 1: begin
+        probe(0, ADDR_IRQ_STATUS, '0, core_rise_fabric_edge, count);
+        if (u_ahb.error || u_ahb.timed_out || u_ahb.read_data !== (count >= READY_EDGE ? CORE_READY : 32'h0))
+          fail($sformatf("%s: IRQ_STATUS read at fabric edge %0d after the rise: %s, 0x%08h", what, count,
+                         u_ahb.error ? "ERROR" : "OKAY", u_ahb.read_data));
+      end
+      2, 3: begin
+        probe(0, ADDR_STATUS, '0, core_rise_fabric_edge, count);
+        expected = count < READY_EDGE;
+        if (u_ahb.error || u_ahb.timed_out || u_ahb.read_data[0] !== expected)
+          fail($sformatf("%s: STATUS read at fabric edge %0d after the rise: CORE_RESET %b, expected %b", what, count,
+                         u_ahb.read_data[0], expected));
+      end
+      default: begin
+        probe(0, chan_reg(eighths % CHANNELS, CHAN_CFG), '0, core_rise_fabric_edge, READY_EDGE);
+        if (u_ahb.error || u_ahb.timed_out || u_ahb.read_data[8:0] !== 9'h0)
+          fail($sformatf("%s: CHAN_CFG read at fabric edge %0d after the rise, the edge that sets CORE_READY: %s, 0x%08h",
+                         what, READY_EDGE, u_ahb.error ? "ERROR" : "OKAY", u_ahb.read_data));
+      end
+    endcase
+    wait_fabric_edge(ready_edge + 2);
+    check_irq_rise(rises, enable[8] ? ready_edge : -1, what);
+    if (irq !== enable[8])
+      fail($sformatf("%s: irq is %b with CORE_READY set and IRQ_ENABLE 0x%03h", what, irq, enable));
+
+    // write 1 to clear, 0 to leave
+    u_ahb.read_check(ADDR_IRQ_STATUS, CORE_READY, '1, {what, ", IRQ_STATUS"});
+    u_ahb.write(ADDR_IRQ_STATUS, 32'hFFFF_FEFF);
+    u_ahb.read_check(ADDR_IRQ_STATUS, CORE_READY, '1, {what, ", IRQ_STATUS after writing 0 to bit 8"});
+    if (irq !== enable[8])
+      fail($sformatf("%s: irq changed on a write of 0 to bit 8", what));
+    u_ahb.write(ADDR_IRQ_STATUS, CORE_READY);
+    clear_edge = u_ahb.end_edge;
+    u_ahb.read_check(ADDR_IRQ_STATUS, 32'h0, '1, {what, ", IRQ_STATUS after writing 1 to bit 8"});
+    if (enable[8] && irq_fall_edge != clear_edge)
+      fail($sformatf("%s: irq fell at fabric edge %0d, not at the edge %0d that ended the write of 1 to bit 8", what,
+                     irq_fall_edge, clear_edge));
+    if (irq !== 1'b0)
+      fail($sformatf("%s: irq still set after CORE_READY was cleared", what));
+  endtask
+
+  // A fabric reset alone, then an IRQ_STATUS read in the first transfer that
+  // the fabric domain serves. Nothing may set CORE_READY afterwards.
+  task automatic ready_fabric_reset(int eighths, real length, bit ready_before);
+    int mark;
+    int rises;
+    int falls;
+    string what;
+
+    what = $sformatf("fabric reset of %0.1f ns at %0d/8 of a fabric cycle, CORE_READY %0s before", length, eighths,
+                     ready_before ? "set" : "clear");
+    clear_ready(32'h1FF);
+    if (ready_before) begin
+      ready_pulse(eighths, READY_PULSE);
+      wait_core_ready();
+      u_ahb.read_check(ADDR_IRQ_STATUS, CORE_READY, '1, {what, ", IRQ_STATUS before"});
+    end
+    falls = irq_falls;
+    @(negedge fabric_clk);
+    mark = fabric_cycle + 1;
+    reset_pulse_at(mark, (real'(eighths) + 0.5) * fabric_period / 8.0, 0.0, length);
+    probe(0, ADDR_IRQ_STATUS, '0, fabric_rise_edge, READY_EDGE);
+    if (u_ahb.error || u_ahb.timed_out || u_ahb.read_data !== 32'h0)
+      fail($sformatf("%s: IRQ_STATUS read at the fourth fabric edge after the rise: %s, 0x%08h", what,
+                     u_ahb.error ? "ERROR" : "OKAY", u_ahb.read_data));
+
+    // irq falls where the reset clears the registers
+    if (ready_before && (irq_falls != falls + 1 || irq_fall_edge != fabric_fall_edge + FLAG_EDGE))
+      fail($sformatf("%s: irq fell %0d times, last at fabric edge %0d after fabric_rst_n fell, expected once at edge 3",
+                     what, irq_falls - falls, irq_fall_edge - fabric_fall_edge));
+    u_ahb.read_check(ADDR_IRQ_ENABLE, 32'h0, '1, {what, ", IRQ_ENABLE"});
+    u_ahb.write(ADDR_IRQ_ENABLE, 32'h1FF);
+    rises = irq_rises;
+    repeat (QUIET_EDGES) @(negedge fabric_clk);
+    if (irq_rises != rises || irq !== 1'b0)
+      fail($sformatf("%s: irq rose with no core reset", what));
+    u_ahb.read_check(ADDR_IRQ_STATUS, 32'h0, '1, {what, ", IRQ_STATUS later"});
+    u_ahb.read_check(ADDR_STATUS, 32'h0, '1, {what, ", STATUS"});
+  endtask
+
+  // A core reset inside a fabric reset. The core pin falls delay_edges
+  // fabric edges after the fabric pin. CORE_READY is set only when
+  // STATUS.CORE_RESET still reads 1 at the edge at which the fabric domain
+  // runs again, and then at the edge at which it reads 0.
+  int nested_set = 0;
+  int nested_clear = 0;
+  int nested_core_first = 0;
+  int nested_fabric_first = 0;
+  int nested_together = 0;
+
+  task automatic ready_nested(int eighths, int delay_edges, real core_length, real fabric_length);
+    real offset;
+    int mark;
+    int ready_edge;
+    int rises;
+    logic [31:0] first_read;
+    bit first_error;
+    bit expect_set;
+    bit exact;
+    string what;
+
+    clear_ready(32'h0);
+    offset = (real'(eighths) + 0.5) * fabric_period / 8.0;
+    @(negedge fabric_clk);
+    mark = fabric_cycle + 1;
+    rises = irq_rises;
+    fork
+      begin
+        reset_pulse_at(mark, offset, 0.0, fabric_length);
+        probe(0, ADDR_IRQ_STATUS, '0, fabric_rise_edge, READY_EDGE);
+        first_read = u_ahb.read_data;
+        first_error = u_ahb.error || u_ahb.timed_out;
+      end
+      reset_pulse_at(mark + delay_edges, offset, core_length, 0.0);
+    join
+    expect_set = core_rise_fabric_edge + FLAG_EDGE >= fabric_rise_edge + READY_EDGE;
+    ready_edge = core_rise_fabric_edge + READY_EDGE;
+    what = $sformatf("core reset of %0.1f ns from fabric edge %0d of a fabric reset of %0.1f ns, core pin rising %0d fabric edges after the fabric pin",
+                     core_length, core_fall_fabric_edge - fabric_fall_edge, fabric_length,
+                     core_rise_fabric_edge - fabric_rise_edge);
+    if (core_rise_fabric_edge < fabric_rise_edge)
+      nested_core_first++;
+    else if (core_rise_fabric_edge > fabric_rise_edge)
+      nested_fabric_first++;
+    else
+      nested_together++;
+    if (expect_set)
+      nested_set++;
+    else
+      nested_clear++;
+
+    // the first transfer out of the fabric reset, then one at the set edge
+    // or the edge before it
+    if (first_error || first_read !== 32'h0)
+      fail($sformatf("%s: IRQ_STATUS read at the fourth fabric edge after fabric_rst_n rose: %s, 0x%08h", what,
+                     first_error ? "ERROR" : "OKAY", first_read));
+    read_from_edge(ADDR_IRQ_STATUS, core_rise_fabric_edge, READY_EDGE - eighths % 2, exact);
+    if (u_ahb.error || u_ahb.timed_out
+        || u_ahb.read_data !== (expect_set && u_ahb.address_edge >= ready_edge ? CORE_READY : 32'h0))
+      fail($sformatf("%s: IRQ_STATUS read at fabric edge %0d after core_rst_n rose: 0x%08h, CORE_READY expected %0s",
+                     what, u_ahb.address_edge - core_rise_fabric_edge, u_ahb.read_data,
+                     expect_set ? "from edge 4" : "never"));
+    u_ahb.write(ADDR_IRQ_ENABLE, 32'h1FF);
+    repeat (QUIET_EDGES) @(negedge fabric_clk);
+    u_ahb.read_check(ADDR_IRQ_STATUS, expect_set ? CORE_READY : 32'h0, '1, {what, ", IRQ_STATUS later"});
+    if (irq !== expect_set || irq_rises - rises != int'(expect_set))
+      fail($sformatf("%s: irq %b after %0d rises, expected %b", what, irq, irq_rises - rises, expect_set));
+  endtask
+
+  // Two short core pulses whose flag periods overlap set CORE_READY once,
+  // at the fourth fabric edge after the second rise. With IRQ_ENABLE bit 8
+  // set, irq shows every edge at which the bit is set.
+  task automatic ready_close_pulses(int eighths);
+    real when;
+    real first_fall;
+    int mark;
+    int rises;
+    int first_rise_edge;
+    int second_fall_edge;
+    string what;
+
+    clear_ready(32'h100);
+    rises = irq_rises;
+    @(negedge fabric_clk);
+    mark = fabric_cycle + 1;
+    reset_pulse_at(mark, (real'(eighths) + 0.5) * fabric_period / 8.0, CLOSE_PULSE, 0.0);
+    first_fall = $realtime - CLOSE_PULSE;
+    first_rise_edge = core_rise_fabric_edge;
+    when = first_fall + CLOSE_SPACING;
+    while (!(clear_at(when) && clear_at(when + CLOSE_PULSE)))
+      when += 0.01;
+    #(when - $realtime);
+    set_core_reset(0);
+    second_fall_edge = core_fall_fabric_edge;
+
+    // the first pulse's core reset may still be on, so the check that
+    // sym_ready stays up until the third core edge does not apply
+    ready_at_core_fall = 0;
+    #(CLOSE_PULSE);
+    set_core_reset(1);
+    what = $sformatf("two core pulses of %0.1f ns %0.2f ns apart, first at %0d/8 of a fabric cycle", CLOSE_PULSE,
+                     when - first_fall, eighths);
+    if (second_fall_edge > first_rise_edge + 1)
+      fail($sformatf("bench: %s, the flag periods do not overlap", what));
+    if (core_rise_fabric_edge == first_rise_edge)
+      fail($sformatf("bench: %s, both rises lie between the same fabric edges", what));
+    wait_fabric_edge(core_rise_fabric_edge + READY_EDGE + 2);
+    check_irq_rise(rises, core_rise_fabric_edge + READY_EDGE, what);
+    u_ahb.read_check(ADDR_IRQ_STATUS, CORE_READY, '1, {what, ", IRQ_STATUS"});
+    u_ahb.write(ADDR_IRQ_STATUS, CORE_READY);
+    rises = irq_rises;
+    repeat (QUIET_EDGES) @(negedge fabric_clk);
+    if (irq_rises != rises)
+      fail($sformatf("%s: CORE_READY set again after it was cleared", what));
+    u_ahb.read_check(ADDR_IRQ_STATUS, 32'h0, '1, {what, ", IRQ_STATUS after clearing"});
+  endtask
+
+  // A write of IRQ_STATUS or IRQ_ENABLE whose data phase ends at the edge
+  // before, at or after the edge at which CORE_READY is set. That edge is the
+  // fourth after the rise, where STATUS.CORE_RESET first reads 0; a write
+  // takes effect at the edge that ends its data phase.
+  int meet_hits [MEET_KINDS];
+  int meet_rise_eighths [MEET_KINDS];
+
+  task automatic ready_meets_write(int kind, int eighths, int shift);
+    logic [11:0] address;
+    logic [31:0] data;
+    logic [31:0] enable;
+    int rises;
+    int falls;
+    int ready_edge;
+    int write_edge;
+    int rise_edge;
+    int fall_edge;
+    string what;
+
+    address = kind == 0 ? ADDR_IRQ_STATUS : ADDR_IRQ_ENABLE;
+    data = kind == 2 ? 32'h0 : CORE_READY;
+    enable = kind == 1 ? 32'h0 : CORE_READY;
+    clear_ready(enable);
+    rises = irq_rises;
+    falls = irq_falls;
+    ready_pulse(eighths, READY_PULSE);
+    ready_edge = core_rise_fabric_edge + READY_EDGE;
+    probe(1, address, data, core_rise_fabric_edge, READY_EDGE - 1 + shift);
+    write_edge = u_ahb.end_edge;
+    what = $sformatf("%s ending at fabric edge %0d after core_rst_n rose, rise at %0d/8 of a fabric cycle",
+                     meet_name(kind), write_edge - core_rise_fabric_edge, rise_fabric_eighth);
+    if (u_ahb.error || u_ahb.timed_out)
+      fail($sformatf("%s: the write was not served", what));
+    if (write_edge == ready_edge) begin
+      meet_hits[kind]++;
+      meet_rise_eighths[kind] |= 1 << rise_fabric_eighth;
+    end
+    wait_fabric_edge(ready_edge + 4);
+
+    // irq: rises at the set edge unless the enable is still or already off,
+    // and falls at the write that clears what it needs
+    rise_edge = -1;
+    fall_edge = -1;
+    case (kind)
+      0: begin
+        rise_edge = ready_edge;
+        if (write_edge > ready_edge)
+          fall_edge = write_edge;
+      end
+      1: rise_edge = write_edge > ready_edge ? write_edge : ready_edge;
+      default: if (write_edge > ready_edge) begin
+        rise_edge = ready_edge;
+        fall_edge = write_edge;
+      end
+    endcase
+    check_irq_rise(rises, rise_edge, what);
+    if (fall_edge < 0 && irq_falls != falls)
+      fail($sformatf("%s: irq fell at fabric edge %0d after core_rst_n rose", what, irq_fall_edge - core_rise_fabric_edge));
+    if (fall_edge >= 0 && (irq_falls - falls != 1 || irq_fall_edge != fall_edge))
+      fail($sformatf("%s: irq fell %0d times, last at fabric edge %0d after core_rst_n rose, expected once at edge %0d",
+                     what, irq_falls - falls, irq_fall_edge - core_rise_fabric_edge, fall_edge - core_rise_fabric_edge));
+    u_ahb.read_check(ADDR_IRQ_STATUS, kind == 0 && write_edge > ready_edge ? 32'h0 : CORE_READY, '1,
+                     {what, ", IRQ_STATUS"});
+    u_ahb.read_check(ADDR_IRQ_ENABLE, kind == 0 ? enable : data, '1, {what, ", IRQ_ENABLE"});
+  endtask
+
+  // Every bit of IRQ_STATUS set at once, by a FRAME_DONE and a PROTOCOL
+  // event on each channel and a core reset, then cleared one bit at a time.
+  task automatic ready_all_bits();
+    int cycles;
+    logic [31:0] left;
+
+    core_reset_pulse(cycles);
+    wait_core_ready();
+    u_sink.collecting = 1;
+    u_sink.clear_collected();
+    for (int c = 0; c < CHANNELS; c++) begin
+      u_ahb.write(chan_reg(c, PUNCT_SEGS), 32'd1);
+      u_ahb.write(seg_pattern(c, 0), 32'h0000_0003);
+      u_ahb.write(seg_ctrl(c, 0), 32'h0);
+      u_ahb.write(chan_reg(c, CHAN_CFG), 32'h1 | 32'h2 | (32'd7 << 2) | (32'd2 << 5));
+    end
+    for (int c = 0; c < CHANNELS; c++) begin
+      send_extra(2'(c), 1, 0, 5'd0, 64'h0);
+      send_extra(2'(c), 0, 1, 5'd0, 64'h0);
+    end
+    for (int i = 0; i < 3000 && !(u_sink.collected_lasts[0] > 0 && u_sink.collected_lasts[1] > 0
+                                   && u_sink.collected_lasts[2] > 0 && u_sink.collected_lasts[3] > 0); i++)
+      @(negedge core_clk);
+    for (int c = 0; c < CHANNELS; c++) begin
+      if (u_sink.collected_lasts[c] != 1)
+        fail($sformatf("all IRQ_STATUS bits: channel %0d delivered %0d last words, expected 1", c,
+                       u_sink.collected_lasts[c]));
+      send_extra(2'(c), 0, 0, 5'd0, 64'h0);
+    end
+    u_sink.collecting = 0;
+    u_ahb.read_check(ADDR_IRQ_STATUS, 32'h0000_01FF, '1, "IRQ_STATUS with every event");
+    u_ahb.write(ADDR_IRQ_STATUS, 32'hFFFF_FE00);
+    u_ahb.read_check(ADDR_IRQ_STATUS, 32'h0000_01FF, '1, "IRQ_STATUS after writing 0 to bits 8:0");
+
+    // each bit drives irq alone and clears alone
+    left = 32'h0000_01FF;
+    for (int k = 0; k < 9; k++) begin
+      u_ahb.write(ADDR_IRQ_ENABLE, 32'h1 << k);
+      @(negedge fabric_clk);
+      if (irq !== 1'b1)
+        fail($sformatf("irq not set for IRQ_STATUS bit %0d with its enable", k));
+      u_ahb.write(ADDR_IRQ_STATUS, 32'h1 << k);
+      left &= ~(32'h1 << k);
+      u_ahb.read_check(ADDR_IRQ_STATUS, left, '1, $sformatf("IRQ_STATUS after writing 1 to bit %0d", k));
+      @(negedge fabric_clk);
+      if (irq !== 1'b0)
+        fail($sformatf("irq still set after IRQ_STATUS bit %0d was cleared", k));
+    end
+    for (int c = 0; c < CHANNELS; c++)
+      u_ahb.write(chan_reg(c, CHAN_CFG), 32'h0);
+    u_ahb.write(ADDR_IRQ_ENABLE, 32'h0);
+  endtask
+
+  task automatic test_core_ready();
+    int rises;
+    int address_edge;
+    int start;
+
+    start = cycle;
+
+    // the core reset that started this part set the bit
+    u_ahb.write(ADDR_IRQ_ENABLE, 32'h0);
+    u_ahb.read_check(ADDR_IRQ_STATUS, CORE_READY, '1, "IRQ_STATUS after the core reset of the second part");
+    u_ahb.read_check(ADDR_REVISION, REVISION_VALUE, '1, "REVISION");
+    repeat (2) @(negedge fabric_clk);
+    if (irq !== 1'b0)
+      fail("irq set with IRQ_ENABLE clear");
+
+    // unlisted bits read as 0
+    u_ahb.write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
+    u_ahb.read_check(ADDR_IRQ_ENABLE, 32'h0000_01FF, '1, "IRQ_ENABLE after writing all ones");
+    u_ahb.write(ADDR_IRQ_ENABLE, 32'h0FF);
+    u_ahb.read_check(ADDR_IRQ_ENABLE, 32'h0000_00FF, '1, "IRQ_ENABLE read back");
+    u_ahb.write(ADDR_IRQ_STATUS, 32'hFFFF_FE00);
+    u_ahb.read_check(ADDR_IRQ_STATUS, CORE_READY, '1, "IRQ_STATUS after writing 1 to bits 31:9");
+
+    // the edges at which a write of IRQ_ENABLE and one of IRQ_STATUS take
+    // effect, as irq shows them
+    rises = irq_rises;
+    @(negedge fabric_clk);
+    u_ahb.transfer(1, ADDR_IRQ_ENABLE, 32'h1FF, HSIZE_WORD, HTRANS_NONSEQ, 1, 1);
+    address_edge = u_ahb.address_edge;
+    repeat (2) @(negedge fabric_clk);
+    if (irq_rises != rises + 1)
+      fail("irq did not rise on an IRQ_ENABLE write of bit 8 with CORE_READY set");
+    else if (irq_rise_edge != address_edge + 1)
+      fail($sformatf("irq rose %0d fabric edges after the address phase of the IRQ_ENABLE write, expected 1",
+                     irq_rise_edge - address_edge));
+    @(negedge fabric_clk);
+    u_ahb.transfer(1, ADDR_IRQ_STATUS, CORE_READY, HSIZE_WORD, HTRANS_NONSEQ, 1, 1);
+    address_edge = u_ahb.address_edge;
+    repeat (2) @(negedge fabric_clk);
+    if (irq !== 1'b0)
+      fail("irq still set after CORE_READY was cleared");
+    else if (irq_fall_edge != address_edge + 1)
+      fail($sformatf("irq fell %0d fabric edges after the address phase of the IRQ_STATUS write, expected 1",
+                     irq_fall_edge - address_edge));
+
+    ready_all_bits();
+
+    // a plain core reset, with a transfer at the third or fourth edge after
+    // the rise
+    ready_rise_eighths = 0;
+    for (int kind = 0; kind < 5; kind++)
+      for (int eighths = 0; eighths < 8; eighths++)
+        ready_after_reset(kind, eighths);
+    $display("core ready: 40 core resets, rises at %0d of 8 fabric phases", $countones(ready_rise_eighths));
+
+    // fabric reset alone
+    foreach (FABRIC_PULSES[length])
+      for (int eighths = 0; eighths < 8; eighths++)
+        ready_fabric_reset(eighths, FABRIC_PULSES[length], eighths % 2 == 1);
+    $display("core ready: 16 fabric resets alone, CORE_READY clear after each");
+
+    // both resets, the core pin inside the fabric pulse
+    for (int eighths = 0; eighths < 8; eighths++) begin
+      ready_nested(eighths, 0, 2.0 * fabric_period, 6.0 * fabric_period);
+      ready_nested(eighths, 0, 10.0 * fabric_period, 6.0 * fabric_period);
+      ready_nested(eighths, 2, 2.0 * fabric_period, 6.0 * fabric_period);
+      ready_nested(eighths, 2, 6.0 * fabric_period, 6.0 * fabric_period);
+      ready_nested(eighths, 0, 6.0 * fabric_period, 6.0 * fabric_period);
+      ready_nested(eighths, 0, 7.0 * fabric_period, 6.0 * fabric_period);
+    end
+    $display("core ready: core resets inside fabric resets, core pin rising first %0d, together %0d, last %0d; CORE_READY set %0d, clear %0d",
+             nested_core_first, nested_together, nested_fabric_first, nested_set, nested_clear);
+    if (nested_core_first == 0 || nested_fabric_first == 0 || nested_set == 0 || nested_clear == 0)
+      fail("bench: the nested resets did not give both orders of release and both outcomes");
+
+    // two short pulses close together
+    for (int eighths = 0; eighths < 8; eighths++)
+      ready_close_pulses(eighths);
+    $display("core ready: 8 pairs of %0.1f ns core pulses, each set CORE_READY once", CLOSE_PULSE);
+
+    // a set meeting a write
+    for (int kind = 0; kind < MEET_KINDS; kind++) begin
+      meet_hits[kind] = 0;
+      meet_rise_eighths[kind] = 0;
+      for (int eighths = 0; eighths < 8; eighths++)
+        for (int shift = -1; shift <= 1; shift++)
+          ready_meets_write(kind, eighths, shift);
+      $display("core ready: %s at the set edge in %0d of 24 trials, rises at %0d of 8 fabric phases", meet_name(kind),
+               meet_hits[kind], $countones(meet_rise_eighths[kind]));
+      if (meet_hits[kind] == 0)
+        fail($sformatf("bench: no %s took effect at the edge that set CORE_READY", meet_name(kind)));
+    end
+    if ($countones(ready_rise_eighths) != 8)
+      fail("bench: the core resets missed phases of the fabric clock");
+    u_ahb.write(ADDR_IRQ_ENABLE, 32'h0);
+    u_ahb.write(ADDR_IRQ_STATUS, CORE_READY);
+    $display("core ready: %0d core cycles", cycle - start);
+  endtask
+
   // A second part of a run, after a core reset, so that the runs of
   // release 1.0 go on as they were within the twelve runs that sign-off
   // allows.
@@ -2542,6 +3051,7 @@
       "byte_order": test_byte_order();
       "byte_order_reset": test_byte_order_reset();
       "bridge_resets": test_bridge_resets();
+      "core_ready": test_core_ready();
       default: fail($sformatf("unknown second part %s", name));
     endcase
   endtask
--- a/tb/vdec_tb_pkg.sv
+++ b/tb/vdec_tb_pkg.sv
@@ -7,7 +7,7 @@
   localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00C;
   localparam logic [11:0] ADDR_REVISION = 12'h010;
   localparam logic [31:0] ID_VALUE = 32'h5644_4543;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0102;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0103;
 
   localparam int CHAN_CFG = 'h00;
   localparam int PUNCT_SEGS = 'h04;
@@ -15,6 +15,7 @@
   localparam int FRAMES_OUT = 'h34;
   localparam int CHAN_STATUS = 'h38;
   localparam logic [31:0] BYTE_ORDER = 32'h100;
+  localparam logic [31:0] CORE_READY = 32'h100;
 
   localparam logic [31:0] STATUS_FRAME_OPEN = 32'h1;
   localparam logic [31:0] STATUS_ENGINE_IDLE = 32'h2;
