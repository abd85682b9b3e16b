First sign-off of the routed engine
===================================

Two whole sign-off runs of ``vdec_engine`` were made with
``signoff run -j 4 signoff/vdec_engine.toml --out build/signoff/vdec_engine``,
both modes and all corners. Run 10 read the layout of run 6 in
:doc:`first_route`, run 11 that of run 8.

Run 10
------

Nineteen checks passed, among them slack, corners, clocks, routing, lvs and
drc. The failures, and what followed:

::

  FAIL  equiv        5 of 6 items passed
        fail macros: 7 of 592 macro inputs differ from the synthesised netlist:
        u_survivor_memory.bank[7].u_sram.u_macro/clk, ... bank[6] ..., bank[4] ...
  ERROR power        the workload test=workload fails on the final netlist
        channel 0 word 7: got data 0x02890736 count 32 last 0, expected 0xedb90736
  FAIL  electrical   slew/func/SS: 10 pins over; worst rebuffer16/A 0.3219 ns (at most 0.32)
  FAIL  sdc          input_delay/func: cfg_addr[0] ... and 61 more: no [[timing.port]] gives input_ns

* Seven SRAM clock pins were on the outputs of buffers copied from leaf
  buffers behind clock gates, so those SRAMs were clocked only when the gate was
  open. This is the workload's wrong word as well. The clock tree script now
  joins an SRAM only to a leaf buffer that reaches the SRAM's own clock net
  through buffers alone.
* Ten nets, long ones driven by single repair buffers, were 1.9 ps over the
  slew limit of 320 ps. The repairs after the tree and on global routes keep
  a slew margin of 10% in the engine.
* The engine's configuration had no port entries. They now give 60% of the
  period outside on the spine interface and 50% on the scan ports, as the
  engine's SDC does, with the driver and load of the SDC.

Run 11
------

Everything passed except two checks:

::

  SIGNOFF FAIL vdec_engine (not signed off): 26 passed; failed: gatesim, record
  FAIL  gatesim      0 of 22 items passed
        fail synth/test=noise: fails from seed2, ones: BENCH FAIL
        [1000] channel 2: dec_count 36 out of range
  ERROR record       runs/signoff.csv has no row for vdec_engine

The netlist simulations fail from a random and from an all-ones start state,
on the synthesized netlist as on the routed one, 1 ns into the run, where the
bench reads a word with a count of 36. This is the state of the output
registers before the first clock edge, or the bench's check of it, and not the
layout. The record needs a passing run first. Both stand in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
     - Limit
   * - Setup slack, func, SS (ps)
     - +91.7
     - +104.9
     - 0
   * - Hold slack, func, FF (ps)
     - +12.5
     - +12.5
     - 0
   * - Clock skew (ps)
     - -
     - 22.8
     -
   * - Clock latency, SS (ps)
     - -
     - 208.9
     -
   * - Clock slew (ps)
     - -
     - 26.9
     - 60
   * - Power (mW)
     - -
     - 41.4
     -
   * - Static IR drop (%)
     - -
     - 0.26
     - 0.6
   * - Router violations, DRC markers outside the stock rules
     - 0, 0
     - 0, 0
     - 0, 0
   * - Placed cells, utilization
     - -
     - 33,474, 49.9%
     -

Power and IR drop rest on the SRAMs' typical-only views and on the 1.6 mW per
128x64 macro of the configuration, so they are estimates, as are the paths
that touch the SRAMs. The deck ran on 36 of the die's 171 windows of 10 um.
Utilization is 49.9% against the 53% planned for the routed engine: the
floorplan derives the core from the synthesized area with 12% growth, and the
routed engine grew less than that.
