First sign-off of the routed top
================================

Two sign-off runs of ``vdec_top`` were made with
``signoff run -j 4 signoff/vdec_top.toml --out build/signoff/vdec_top``,
against the engine of run 8 in :doc:`first_route`, whose views and GDS did not
change between them. Run 12 read the top of run 9 and was stopped once the
netlist simulations had ended, before drc and mutants. Run 13 read the top
after the fixes below.

Run 12
------

Slack (39 items), corners, clocks, routing, lvs, equivalence and the grid
passed. The failures, and what followed:

::

  FAIL  structure    unread_input: 9 unread inputs not listed under [[allow]]:
                     hburst[0], hburst[1], hburst[2], hmastlock, hprot[0] and 4 more
  FAIL  crossings    unlisted/func: 706 crossings with no [[crossing]] entry
  FAIL  electrical   port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
  FAIL  sdc          input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns
                     driver/func: core_clk, core_rst_n, fabric_clk and 20 more

* The AHB-Lite inputs that the slave ignores (``hburst``, ``hprot``,
  ``hmastlock`` and ``htrans[0]``) are listed as unread.
* The crossings of the register block are listed: the handshake's request and
  acknowledge and the event toggles as synchronizers, the held address, data
  and response as qualified by them, and each reset into its synchronizer and
  the other domain's reset flag. The raw ``core_rst_n`` also reaches the core
  registers through the test bypass of its synchronizer, which ``scan_mode``
  holds closed in functional use. It is listed with that reason and is not
  verified.
* Repair had taken out the port buffer of ``core_rst_n`` on its path under
  ``set_max_delay``. The clock tree script now puts a buffer back on every
  input, clocks and the scan enable aside, that meets more than one cell or
  no buffer, and keeps it from later repairs. At the top this added four
  buffers (``core_rst_n``, ``scan_mode``, ``sym_chan[1:0]``). The engine's
  layout came out unchanged, byte for byte.
* Port entries were added for the modes that the locked ones leave open: the
  scan ports in functional mode at half the period of their clock, the
  interfaces in shift mode with their functional delays, and the driver of
  the clock, reset and test inputs.

Run 13
------

::

  FAIL  lock         against: 1 files that are not locked set timing.port.against
  PASS  structure, crossings, electrical, slack (39), sdc (23), clocks (16), routing, lvs
  ERROR power        power.macro_mw: fakeram7_128x64 must be a macro of the layout, with a power above zero
  ERROR ir           (the same)
  FAIL  levels       vdec_engine: build/signoff/vdec_engine/report.json says FAIL, but changed since
  SIGNOFF FAIL vdec_top (not signed off): 24 passed; failed: lock, gatesim, power, ir, levels, record
  FAIL  gatesim      0 of 22 items passed
        synth/test=workload: fails from seed1, seed2, ones:
        vdec_survivor_memory.sv:233: Assertion failed in
        vdec_tb.dut.u_u_engine0.u_survivor_memory.decode_before_write

* drc passed on 168 of the die's 840 windows, with no marker outside the
  rules that stock blocks break. Mutants (4 of 4) and goals passed.
* levels failed because the engine's run says FAIL (its netlist simulations)
  and because the engine's RTL changed after the engine was built
  (``rtl/vdec_engine.sv``, ``vdec_frame_marks.sv``,
  ``vdec_reversal_buffer.sv``, ``vdec_survivor_memory.sv``,
  ``vdec_trellis_array.sv``), so both levels must be built and signed off
  again.
* The new port entries named ``against = "mean"``, which only the locked
  limits may set. The key is gone from the project's configuration (the
  default is the same), and a run of lock alone then passed.
* The locked limits give a power for ``fakeram7_128x64``, which sits inside
  the engines and not in the top's layout, so power and IR drop do not run at
  the top. The locked file must drop that line, since each engine counts with
  its own run's power.
* To see the drop, a copy of the configuration whose limits lack that line
  was run for power and IR drop alone (not a sign-off run). Power is
  187.2 mW, of which each engine counts 41.4 mW from its own run. Fed at the
  160 points a rail under the bumps, the drop is far over the top's share:

  ::

    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 3.8347 % (at most 1.4), 26.8 mV at u_engine3 (312.282, 44.436)
          fail drop/VSS: 7.3886 % (at most 1.4), 51.7 mV at u_engine1 (117.45, 44.82)

  The worst points lie in the south engines, whose current comes down the M7
  straps over them into their M6 pins. The grid above M6 (M7 at 10.8 um,
  M8 and M9 at 25 um) has to be sized again for 165 mW of engine power, and
  the larger drop on VSS points to fewer or weaker VSS joins between M7 and
  the engines' pins. This was not done.
* The netlist simulations fail on the synthesized netlist as on the routed
  one, from every start state but zeros, on the survivor memory's assertion
  that no word is written before its decode read. The engines are simulated
  as their RTL here, so this is not the layout.

.. list-table::
   :header-rows: 1

   * - Figure, run 13
     - Slow (SS)
     - Fast (FF)
     - Typical (TT)
   * - Setup slack, func (ps)
     - +46.0
     - +230.7
     - +170.7
   * - Hold slack, func and shift (ps)
     - +27.8
     - +8.8
     - +16.4
   * - Setup slack, shift (ps)
     - +857.4
     - +983.8
     - +938.0
   * - Router violations
     - 0
     -
     -

The router's own extraction read +8.9 ps of setup and +10.3 ps of hold on
the same layout, so it reads the top more harshly than sign-off does.

The top is timed by the engines' timing views, so paths inside the engines
are not in its figures, and flat timing was not run. Paths that touch the
FIFO macros rest on their typical-only views and are estimates.
