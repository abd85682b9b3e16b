Closure
=======

The closure pass took the top from the second pass (run 28) to its final
layout under the release limits, which drop the top's power line for the
engines' SRAMs and add the frozen outline as a goal at both levels. It
settled three things at their causes: the top's static drop, the crosstalk
buffers at the top, and the sign-off of the whole chain. Runs 33 to 47
belong to it. The layouts were built with 4 threads in experiments and
8 threads in the main build, and every stage is deterministic, so the main
build of a commit reproduces the experiment that it adopted byte for byte
(DEF compared).

Power of the top
----------------

Run 33 ran the top's power and ir checks on the layout of run 26 rebuilt at
the new limits, before the engine had a sign-off run in this build. Sign-off
then counted each engine at 0 W, with only a note, and read 21.6 mW and a
drop of 0.67% (VDD) and 1.23% (VSS): the top alone. The engine's power comes
from its own run, so the engine is now signed off first in every sequence.

Run 40 repeated the checks on the layout of run 37 with the engine's run of
run 36 beside it, and run 44 on the final grid:

.. list-table::
   :header-rows: 1

   * - Group
     - Run 40 (mW)
     - Run 44 (mW)
   * - Top's own cells: clock network
     - 1.60
     - 1.76
   * - Top's own cells: registers
     - 3.12
     - 3.15
   * - Top's own cells: combinational
     - 0.90
     - 1.02
   * - FIFO SRAMs, Liberty and 1.4 mW each from the limits
     - 15.80
     - 15.80
   * - Engines, 41.43 mW each from the engine's own run
     - 165.73
     - 165.73
   * - Total
     - 187.16
     - 187.47

Each engine is 22.1% of the block's power, the four together 88.4%.

Static drop of the top
----------------------

Run 40 read 2.953% on VDD at ``u_engine3`` and 2.970% on VSS at
``u_engine0``, against the top's share of 1.4%. ``flow/ir_mechanism.py``
(``make ir-mechanism``) read where the engines' current enters the grid from
the check's own ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``:

.. code-block:: text

   vdec_engine supply pins: 15 VDD shapes on M6, 176.09 x 0.288 um at a 5.40 um pitch; 16 VSS shapes likewise
   VDD u_engine3: the analysis joins it to the grid at 15 nodes on M6, the middle of each pin shape (x = 305.13),
     which carry 3.61 to 4.66 mA each, 59.2 mA in all; 288 M6-M7 via connections lie on its pins;
     the analysis reads 20.67 mV (2.95%) at its node (305.13, 44.98)
   VDD u_engine3 segments from the injection node of largest current:
     M6 (305.13, 82.78) to (308.47, 82.78), 3.34 um, 4.41 ohm, 3.23 mA;
     M6 (305.13, 82.78) to (297.67, 82.78), 7.45 um, 9.83 ohm, 1.43 mA
   VDD u_engine3 hand estimate, I x R along the largest current to the feed point at (315.44, 82.27):
     M6 14.24 mV, M6-M7 0.84 mV, M7-M8 0.68 mV, M8 5.60 mV, M8-M9 0.23 mV, M9 0.04 mV; 21.63 mV against 20.67 mV reported
   VSS u_engine0 hand estimate: M6 10.07 mV, M6-M7 0.72 mV, M7-M8 0.53 mV, M8 9.62 mV, M8-M9 0.09 mV, M9 0.17 mV;
     21.21 mV against 20.79 mV reported
   VDD worst node outside the engines: 5.54 mV (0.79%); VSS: g_channel[0] FIFO SRAM, 8.74 mV (1.25%)

The analysis gives each engine one node, tied to the middle of each of its
M6 supply pins, so each pin's 4 mA enters at one point and runs 3 to 8 um
along the 0.288 um pin to the nearest M7 strap. That stretch gives 10 to
14 mV of the 20.7 mV. In the layout the engine draws its current along the
whole length of every pin, through its own M5 straps every 2.16 um, so this
part of the figure is a limit of the analysis. The row ``vdec_top:ir`` in
``signoff/pending`` says so, and the own check ``ir-check`` stands in for it
(:doc:`../doc/own_checks`, Static drop across the levels). It repeats the
analysis in OpenROAD with each engine's current drawn along its pins as the
engine's own run draws it, and reproduces sign-off's figures to 0.05 mV when
it attaches the engines as sign-off does.

With the current spread, the drop was still real (run 42, on the layout of
run 37): 1.73% on VDD and 1.70% on VSS at the engine pins, against 1.4%, at
the east end of ``u_engine3``'s outermost pin by the south edge, where the
engine draws most of its current (its SRAMs sit in its east half). The M7
straps over the engines crossed each pin every 10.8 um, and the last 9.1 um
(VDD) and 9.8 um (VSS) of each pin reached beyond the last strap. Run 44 put
the M7 pairs over the engines every 5.4 um, starting at the west end of the
pins, which leaves at most 3.4 um of pin beyond the last pair. The engines'
share and the bump plan did not change.

.. list-table::
   :header-rows: 1

   * - Item (own check ``ir-check``)
     - Run 42, VDD / VSS
     - Run 44, VDD / VSS
     - Limit
   * - Top's own cells
     - 1.02% / 1.13%
     - 0.99% / 1.08%
     - 1.4%
   * - FIFO SRAMs
     - 0.68% / 1.25%
     - 0.68% / 1.21%
     - 1.4%
   * - Engine pins
     - 1.73% / 1.70% (miss)
     - 1.19% / 1.09%
     - 1.4%
   * - Engine pins plus the engine's own drop (0.26% / 0.30%)
     - 1.99% / 2.00%
     - 1.44% / 1.39%
     - 2%
   * - Sign-off's ir check, engines at one node a pin
     - 2.953% / 2.970% (run 40)
     - 1.788% / 2.293%
     - 1.4%

Sign-off's figure fell with the denser straps too but stays above the
top's share at the engines' nodes, and ``targets-ir-drop``, the sum of the
two levels' sign-off figures, stands at 2.29% + 0.30% = 2.59% on VSS. Both
are listed in ``signoff/pending`` with these figures.

Cells at the top
----------------

The top of run 28 held 29,203 placed cells, 6,486 of them buffers of the
router's blanket repair against crosstalk on nets into and over the engines.
The specification now states what those nets need instead (Nets over the
engines): from their coupling on M7, 0.67 of their capacitance at the 90th
percentile in run 34, and an allowance of 30 ps of crosstalk delay out of
the 200 ps that the engines' budget gives their wire, a transition of at most
150 ps. The top's constraints hold every ``core_clk`` data net to it, and the
blanket repair is off at the top in every stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells
     - Setup / hold on the router's extraction (ps)
     - Outcome
   * - 28
     - blanket repair on
     - 29,203
     - +41.0 / +12.8
     - before
   * - 34
     - blanket repair off, no limit
     - 21,921
     - +35.5 / +11.0
     - engine pins up to 195 ps; the limit is needed
   * - 35
     - off, 100 ps on ``core_clk`` data
     - 27,766
     - +12.9 / +10.9, 4 pins at their limit
     - not adopted
   * - 37
     - off, 150 ps
     - 24,866
     - +66.4 / +13.2
     - adopted (a974e66, b9cc1b1)
   * - 38
     - run 37 with the AHB-Lite slave's registers fenced under their pins
     - 24,938
     - +61.5 / +11.1
     - no gain, not adopted
   * - 39
     - run 37 with hold repaired on global routes only, not after the tree
     - 24,876
     - +61.6 / +13.4
     - no gain, not adopted
   * - 44
     - run 37 with the denser M7 straps over the engines
     - 24,678
     - +71.1 / +12.3
     - adopted (d7c44c8)

Cells count standard cells without taps and fill. Without the limit the
repair left engine pins at up to 195 ps (``u_engine2/step_valid``), and 17,940
pins of the top over 100 ps, so the ordinary repair is needed. With it no pin
is over its limit, setup gained 25 ps on run 28, and the top holds 1.44 times
the corrected plan of 17,150 cells, under the project's 1.5.

``flow/buffer_census.py`` traced every setup-repair and hold buffer of the
final layout to the registers, ports and macros that it serves (output on
the main build of d7c44c8, the layout of run 44):

.. code-block:: text

   cells by class (24686 in all; 213769 taps, fill and edge cells left out)
     synthesized 16429, load_slew 876, rebuffer 4508, hold 1903, input 104, output 97, clkbuf 222, remap 538, macro 8
   stage in which each buffer first appears
     rebuffer       global 3612 repair 469 cts 427
     hold           cts 930 groute 720 later 253
   path class                                                  rebuffer  hold  dist med/max um
   FIFO control -> FIFO SRAM inputs                                   0   500     19.2/33.9
   logic of input stage -> logic of FIFO control                    333     0     68.1/136.5
   west engines' outputs -> logic of west spine word register       310     0    240.4/251.8
   logic of FIFO control -> logic of FIFO control                   305     0     26.8/120.3
   west input ports -> logic of input stage                          11   249     10.9/56.4
   channel registers -> logic of channel registers                  240     7    121.8/218.5
   logic of depuncturer -> logic of depuncturer                     217     0     76.3/294.5

Most ``rebuffer`` cells come from the timing-driven global placement, which
buffers for slew and load, and their number follows distance. The largest
groups are the west engines' output words, which cross 240 um of spine to
the east strip in one cycle by design, and the puncture programs of the
channel registers, which the placer keeps in the east spine while their
depuncturers sit in the west strip. The hold buffers sit mostly on the FIFO
SRAMs' inputs (the typical-only SRAM view asks 50 ps of hold, and the repair
keeps 25 ps more at the SRAMs' clock pins) and on the ``sym_`` inputs, whose
minimum input delay is 0 against registers clocked 28 ps after the mean
arrival. Runs 38 and 39 tried the two causes that placement and the flow
could remove, without gain; the others follow from the plan's interfaces,
and a change there (a minimum input delay on ``sym_``, a mid-spine register
for the west words) would change the interface or the RTL, which the latency
budget and the frozen RTL leave for a later release. The numbers of the
issue (3,108 and 1,459) were counted on run 26; the census reads 3,362 and
1,634 on the layout of run 28 rebuilt in this pass.

Sign-off of the whole chain
---------------------------

Run 36 signed off the engine rebuilt at the new limits (SIGNOFF PASS, setup
+65.1 ps, hold +9.7 ps, 41.43 mW, IR 0.26% and 0.30%), and run 41 again after
the memory-map assertions (f3424bc), with the same figures. Run 43 started the
top's whole sign-off with ``--record`` on the layout of run 37; 26 checks
passed, mutants and gatesim among them, before the grid change of run 44 made
its layout old, and it was stopped ahead of drc.

Run 45 signed off the engine on the final GDS (GDS written without time
stamps, cb62901), and run 46 took sign-off's layout checks, drc included,
through the final top. Run 47 is ``make signoff`` from a clean checkout with
``--record``, the release run (:doc:`../doc/release`).

Run 45 passed (SIGNOFF PASS, figures as run 36). Run 46 passed every layout
check that it ran, drc included (1,249 s on 6 threads), on the final top.
Run 47 built both levels from a clean checkout of f065ae2 and gave the lines
below. Each level's verdict stands with its own figures, a selection of the
figures line that the run's log prints just ahead of that verdict.

.. code-block:: text

   SIGNOFF PASS vdec_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=30093 die_area_um2=15305 power_mw=41.433 period_ns=1.111 setup_slack_ns=0.065055 hold_slack_ns=0.009697
   SIGNOFF OPEN vdec_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=17150 die_area_um2=75353 power_mw=187.47 period_ns=1.111 setup_slack_ns=0.096562 hold_slack_ns=0.012317
   flat timing func slow: PASS setup WNS 75.0 ps TNS 0.0 ps, hold WNS 24.2 ps TNS 0.0 ps
   flat timing func fast: PASS setup WNS 285.5 ps TNS 0.0 ps, hold WNS 10.5 ps TNS 0.0 ps
   PASS targets-cell-count: engine 33210 (1.10 of 30093), top 24678 (1.44 of 17150), total 157518 (1.15 of 137522)
   MISS targets-ir-drop: top 2.29% plus engine 0.30% = 2.59% on the worst rail, at most 2% (listed in signoff/pending)
   ir check PASS: top within 1.4%, engine within 0.6%, 2.0% per rail in all (pins)

Its layouts are byte-identical to those of the main build (DEF of both
levels compared). Before and after the closure:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28
     - Run 47
   * - Top's placed cells
     - 29,203
     - 24,678
   * - Of them, crosstalk cures / setup repair / hold
     - 6,486 / 3,362 / 1,634
     - 0 (876 buffers of the ordinary repair under the 150 ps limit) / 4,508 / 1,903
   * - Top setup, slow corner
     - +64.5 ps
     - +96.6 ps
   * - Top hold, fast corner
     - +12.3 ps
     - +12.3 ps
   * - Block power
     - not run (187.4 mW in a diagnostic copy)
     - 187.47 mW
   * - Top's static drop, sign-off
     - not run (2.95% / 2.97% in a diagnostic copy)
     - 1.79% / 2.29%
   * - Top's static drop, own check
     - -
     - 1.19% / 1.21%

Not run in this pass: a crosstalk or glitch analysis (none is installed),
dynamic drop and current density, and a sign-off run of the eight-cell build,
which sign-off cannot take.
