Own checks of the 1 GHz grade
=============================

The 1 GHz grade builds the same modules as the 900 MHz grade, so its own
checks are the same scripts run on the grade's levels. ``make
own-checks-1ghz`` sets the make variables of the own checks and runs ``make
own-checks`` with them. The results go to ``build/own_1ghz``. Without these
variables ``make own-checks`` reads the 900 MHz levels as before.

What each check reads
---------------------

.. list-table::
   :header-rows: 1

   * - Check
     - 1 GHz grade
   * - ``flat-timing``
     - ``build/vdec_engine_1ghz`` and ``build/vdec_top_1ghz`` (netlists and
       SPEF), ``constraints/vdec_top_1ghz.sdc``
   * - ``scan-shift``
     - the grade's netlists and ``scan_chains.txt`` of both levels
   * - ``reset-check``
     - ``designs/vdec_top_1ghz.json`` (same RTL and testbench)
   * - ``reset-structure``
     - the grade's top netlist
   * - ``check-targets``
     - the grade's DEFs and engine LEF, ``build/signoff/vdec_*_1ghz/report.json``,
       utilization from ``flow/settings/vdec_engine_1ghz.tcl``, channel width
       from ``flow/settings/vdec_top_1ghz.tcl``, cell ceilings and drop shares
       (0.4% engine, 1.6% top) from ``signoff/vdec_*_1ghz.limits.toml``;
       keys end in ``-1ghz``
   * - ``ir-check``
     - ``signoff/vdec_*_1ghz.toml`` with their limits and SRAM power,
       ``flow/settings/vdec_*_1ghz.tcl``, the sign-off runs of both grade levels
   * - ``spare-check``
     - the grade's DEFs and settings
   * - ``pin-table-check``
     - ``build/vdec_top_1ghz`` against ``doc/pin_table_1ghz.inc``

The grade's settings files source the 900 MHz files. The spare check and the
targets check read settings through Tcl, and the drop check now follows the
``source`` line of a settings file before it reads the file's own values.
The SLVT share (at most 28%) and the band of one point around the
utilization are in no settings or limits file, so they stay in
``flow/check_targets.py`` for both grades.

Reference arrival of the port budgets
-------------------------------------

On release 1.5 (run 81) the path from ``u_engine2`` ``scan_out[3]`` to
``scan_out[11]`` read +17.9 ps in the flow's report, +18.5 ps in flat timing
and +57.9 ps at sign-off. The SDC takes its budgets from
``at_mean_arrival core_clk``, which names the register nearest the mean
clock arrival. Each session chose a different register of channel 2's
program: ``control[38]`` in the flow, ``control[59]`` in flat timing and
``control[51]`` at sign-off. All three are on one leaf
(``clkbuf_leaf_5__04298_``) and their arrivals agree within 0.3 ps, so the
choice does not explain the 40 ps.

The difference is the edge of the reference arrival. Sign-off's timer
(``openroad``, ``timing/func/SS/sta.tcl``) counts an output budget from the
reference register's late arrival for setup and its early arrival for hold,
with no reconvergence credit. The router's timer, which runs the flow's
reports and flat timing, takes the early arrival for setup and adds
reconvergence credit, and the late arrival for hold. Input budgets are
counted alike by both. The lines of the two setup reports:

.. code-block:: text

   sign-off  1493.2 ^ g_channel[2].u_program.control[51]$_DFFE_PP_/CLK
                0.0   clock reconvergence pessimism
             -555.5  907.7   output external delay
   flat      1440.2 ^ g_channel[2].u_program.control[59]$_DFFE_PP_/CLK
               13.4   clock reconvergence pessimism
             -555.5  868.1   output external delay

``flow/flat_timing.tcl`` now holds back every output delay with a reference
pin while the SDC is read, then sets it against the clock's edge with the
reference register's late arrival (setup) or early arrival (hold) taken
off. It also keeps the SRAMs out of the mean, as sign-off does. Without a
LEF the session could not tell them from registers, and in shift mode on
the grade's top it had taken a FIFO SRAM's clock pin as the reference.
Nothing that the layout flow reads was changed.

.. list-table:: ``scan_out[11]`` on release 1.5, func, slow corner
   :header-rows: 1

   * - Run
     - Reference register
     - Arrival taken (ps)
     - Setup slack (ps)
     - Hold slack (ps)
   * - Flow's report (``final.rpt``)
     - ``control[38]``
     - 329.2 early, +13.4 credit
     - +17.9
     - not reported
   * - Flat timing before
     - ``control[59]``
     - 329.2 early, +13.4 credit
     - +18.5
     - +335.2
   * - Flat timing after
     - ``control[73]``
     - 384.4 late
     - +60.2
     - +376.9
   * - Sign-off (run 81)
     - ``control[51]``
     - 382.2 late
     - +57.9
     - +378.0

The 2.3 ps left between flat timing and sign-off is the extraction (the
flow's SPEF against sign-off's own). Flat timing of release 1.5 in func at
the slow corner now reads +36.9 ps at worst, from another path.

What was run
------------

- ``make own-checks-1ghz`` on the grade's first build of the layouts, with
  the 900 MHz runs of run 81 standing in for the grade's sign-off runs
  (which do not exist yet). Scan shift, the reset simulation and structure,
  the targets, spares and the pin table pass. Flat timing passes in func
  and shift at the slow corner (+18.0 ps in func) and fails hold at the fast
  corner in both modes (-2.5 ps, TNS -10.7 ps). The drop check stopped
  after reading the top's DEF (``build/own_1ghz/ir/ir_grid.log``), and its
  cause was not traced.
- ``make check-targets``, ``check-targets-negative`` and
  ``check-targets-eco-negative`` on release 1.5 before and after the
  change: the same verdicts and keys; the cell and drop lines now also name
  the limits.
- ``make pin-table-negative``, ``pin-table-1ghz-negative`` and
  ``check-targets-1ghz-negative`` fail as they must. The last passes with
  the 900 MHz split and misses ``targets-ir-drop-1ghz`` with the grade's.
- ``make pin-table``: ``doc/pin_table.inc`` changed only in its first two
  lines, which now name the constraints.

Not run: ``make own-checks`` on the 900 MHz levels as a whole after the
change, ``flat-timing-reference-negative`` and the rest of
``own-negative``, and ``make test``.
