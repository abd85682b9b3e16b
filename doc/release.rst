Releases
========

Release 1.8
-----------

Release 1.8 mends two defects of the function of release 1.7 and
implements and signs off both grades again, because the RTL changes. The
design files of the release are those of commit ``2d56663``.

* A complete frame no longer waits for the next frame of its channel. The
  survivor memory's pointers trace each block as soon as it is ready, not
  only as steps are written, and the block of a complete frame's last step
  is decoded in part while the next frame waits for input
  (:doc:`specification`, Blocks and the survivor memory). In release 1.7 the
  frame waited while another channel's full FIFO held the bus (3,437 cycles
  in ``stop_bus_wlan``), while the next frame came slower than the line rate
  (1,712 in ``stop_slow_dvbs``), and for the 16 idle cycles before a pause
  (1,067 in ``stop_next_dvbs``).
* A frame's bits no longer depend on when its beats arrive. The pause of
  release 1.7, which ended an open frame like an unterminated frame and
  resumed it from equal metrics, is gone with the engine input
  ``step_idle``; a frame whose input stops stalls its engine and goes on
  with the same bits and words as at the line rate (17 bits of
  ``stop_noisy`` changed in release 1.7).

All four levels give ``SIGNOFF PASS`` in release run 103: ``vdec_engine``
and ``vdec_top`` (900 MHz) and ``vdec_engine_1ghz`` and ``vdec_top_1ghz``
(1 GHz). ``signoff/pending`` holds one row, the latency of a frame whose own
input stops or slows (Open items), so the design is not signed off on the
latency target.

For the integrator
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.8, both grades
   * - Function and registers
     - Those of release 1.7 without the pause: a frame is decoded the same
       whatever the pace of its beats, and a complete frame's words,
       ``FRAME_DONE`` and ``FRAMES_OUT`` leave no later than if no frame
       followed it. ``REVISION`` still reads 0x0000_0103.
   * - Clock, throughput and latency
     - 4 bits per cycle at 1.111 ns and at 1.000 ns. Latency 1,054 cycles
       measured on the sustained workload, at most 1,058 by the
       specification's budget, and within the bound for a complete frame
       whatever follows it. The bound is missed for the own bits of a frame
       whose input stops or slows (3,886 cycles after a stop of 3,000
       cycles), which wait for its later steps (Open items).
   * - Drop-in
     - The top's LEF equals release 1.7's byte for byte (``vdec_top.lef``
       ``20898a97...``), with the same pins, outline, layers, supply pins
       and bump plan. The engine's LEF changes: it loses the input
       ``step_idle`` and its pins are placed anew, the same in both grades
       (``vdec_engine.lef`` ``5eeb2067...``).
   * - Masks
     - Every mask of every level is new: all four levels are synthesized,
       placed and routed again.
   * - Views
     - New GDS, netlist, Liberty and SPEF at three corners, and SDC for both
       modes, of all four levels.

Release run
~~~~~~~~~~~

Run 103 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean
checkout of ``2d56663``. It built all four levels from the RTL to GDS,
signed them off one at a time (each grade's engine before its top) and ran
the own checks of each grade, in 77 minutes. Run 102, the same at
``cea4c47``, stopped at ``vdec_top``, whose scan-enable tree had 13 pins
over the kit's 320 ps at the slow corner; the top's flow now repairs those
nets with their constants lifted (:doc:`../runs/release_1_8`).

.. code-block:: text

   SIGNOFF PASS vdec_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vdec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own checks PASS: flat-timing scan-shift reset-check reset-structure check-targets ir-check spare-check pin-table-check
   SIGNOFF PASS vdec_engine_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vdec_top_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own checks of the 1 GHz grade PASS

The lock check compared the locked copies beside the checkout and passed at
every level. The record check wrote the figures to ``runs/signoff.csv``
without comparing them.

.. list-table:: Release run 103
   :header-rows: 1

   * - Level
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Drop, VDD / VSS
     - Power (mW)
     - Cells, synthesized / placed
   * - ``vdec_engine``
     - +50.6
     - +10.4
     - 0.138% / 0.161%
     - 25.50
     - 31,589 / 35,156
   * - ``vdec_top``
     - +67.1
     - +11.0
     - 0.974% / 1.252%
     - 114.72 the block
     - 17,494 / 24,642
   * - ``vdec_engine_1ghz``
     - +13.3
     - +9.6
     - 0.155% / 0.177%
     - 28.15
     - 30,959 / 34,842
   * - ``vdec_top_1ghz``
     - +33.1
     - +8.0
     - 1.075% / 1.382%
     - 126.76 the block
     - 17,443 / 22,973

Flat timing reads +39.7 ps setup and +10.3 ps hold in functional mode at
900 MHz (+238.9 and +10.3 ps in shift mode) and +35.6 and +8.6 ps at 1 GHz
(+264.5 and +8.6 ps). The drop in all is 1.41% and 1.56% on sign-off's
figures and 0.70% and 0.77% by the own check, the spares reach every cell
within 15.98 and 27.62 um (900 MHz) and 16.04 and 27.41 um (1 GHz), the
engine fills 53.7% of its core in both grades, and both pin tables match.
Sign-off's transition check finds no pin over its limit at any level, the
worst at 124.4 and 122.4 ps on the tops' data nets against 150 ps.

Coverage is 99.4% of lines and branches at the top and 99.2% in the
engine, and mutants 30 of 30 and 19 of 20 at the top and 30 of 30 and 20 of
20 in the engine, in both grades. The own benches of stopped frames count
as sign-off's extra benches for both checks; the bars bind on the locked
runs alone, which give the same figures. The top's survivor, in the control
class, loads ``decode_limit`` of ``u_engine3`` in every cycle; the tops'
own benches never write a frame end during a decode in part, and the
engine's ``resume`` run with a short next frame catches it.

Hand-off views
~~~~~~~~~~~~~~

``make handoff handoff-readback RUN=103`` in the release checkout built the
48 views of the four levels and the four spare lists (927,892,083 bytes,
14 minutes). The hand-off list found each LEF of the 1 GHz grade equal to
the 900 MHz grade's byte for byte, and the read-back
(``runs/handoff_readback.txt``) passed all 18 sessions. The manifest
(``runs/handoff_manifest.txt``) was written again by ``make handoff
RUN=103`` at ``7ee4b47`` with a clean tree; no view was built again.

.. code-block:: text

   readback PASS: 18 of 18 sessions

Open items
~~~~~~~~~~

``signoff/pending`` holds one row, so the design is not signed off on the
latency target although every level gives ``SIGNOFF PASS``:

* ``bench-stop-latency``: a frame whose own input stops or slows misses the
  latency bound for its own bits, 3,886 and 3,774 cycles after a stop of
  3,000 cycles, 2,527 and 1,652 at 0.60 and 0.61 of the line rate, and
  1,673 with two stops (run 101). Decoded bit-exact to the model, a bit
  needs the later steps of its own frame, up to two blocks after it or the
  frame's last step. A complete frame ahead of it meets the bound.

Misses and weaknesses:

* Sign-off's bench and its release bars use the twelve locked runs, which
  never stop a frame. The own benches of stopped frames count for coverage
  and mutants as sign-off's extra benches, not at a release, and the stop
  cases of the locked bench run in CI only.
* The own stop cases hold the bus after the late frame so that the locked
  bench exempts it; ``make bench-stop-latency`` holds those frames to the
  bound and fails, as listed above.
* A channel with an empty FIFO takes beats back to back only for a few
  beats and then one every four cycles while its FIFO writes, and the
  interface gives no input rate for one channel.
* ``REVISION`` reads 0x0000_0103 as in releases 1.3 to 1.7.
* The FIFO SRAMs' clock branches of the 1 GHz top are set at the slow
  corner alone. Placement seeds other than seed 1 were not run. The flow's
  own timing reports keep their early-arrival reference for output budgets.
* Vt, sizing and placement remedies were not run, because no path needed
  them. The ECO own checks ``eco-masks-negative``, ``eco-wires-negative``
  and ``eco-route-check-negative`` were not run, because they need the
  build of release 1.3's fix.
* The SRAM power rests on the kit's typical-only Liberty.

How each release is rebuilt
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.8 is rebuilt, both grades, by ``make signoff`` at ``2d56663``.
Release 1.7 is rebuilt at ``69bee24``, releases 1.6 and 1.5 together at
``f9e57ad``, and releases 1.0 to 1.4 at their own commits as described
below; none of those rebuilds was run for release 1.8.

Release 1.7
-----------

Release 1.7 mends two defects of the function and two checks of release
1.6, and implements and signs off both grades again, because the RTL
changes. The design files of the release are those of commit ``69bee24``.

* An engine pauses an open frame whose input has stopped while a complete
  frame of its channel waits to be traced, so the complete frame's words
  leave as if no frame had followed it (:doc:`specification`, Frames and
  padding). In release 1.6 they waited without bound for the next frame's
  beats, and a core reset lost them.
* ``CHAN_STATUS.ENGINE_IDLE`` is 0 while a taken beat of the channel waits
  in the input buffer, so the rule for register writes protects every frame
  taken at the pins. A beat is judged when it reaches the head of the
  buffer (:doc:`interface`, Symbol input and Requests that meet).
* The engine levels' sign-off runs the twelve runs of ``design.json``: the
  unterminated case and the second parts with core resets now run on the
  routed engine netlists of both grades.
* Both tops hold the ``fabric_clk`` data nets to the 150 ps transition limit
  that stands in for a crosstalk analysis, as the ``core_clk`` nets already
  were (:doc:`specification`, Nets over the engines).

Both grades are signed off in release run 97: ``SIGNOFF PASS`` on
``vdec_engine`` and ``vdec_top`` (900 MHz) and on ``vdec_engine_1ghz`` and
``vdec_top_1ghz`` (1 GHz), with ``signoff/pending`` empty.

For the integrator
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.7, both grades
   * - Function and registers
     - Those of release 1.6 with the two repairs above. ``REVISION`` still
       reads 0x0000_0103, so software tells the releases apart by their
       views and the manifest, not by the register.
   * - Clock, throughput and latency
     - 4 bits per cycle at 1.111 ns and at 1.000 ns. Latency 1,054 cycles
       measured on the sustained workload, at most 1,058 by the
       specification's budget, and missed in the cases under Open items.
   * - Drop-in
     - The top's LEF equals release 1.6's byte for byte (``vdec_top.lef``
       ``20898a97...``), with the same pins, outline, layers, supply pins
       and bump plan. The engine's LEF changes: it gains the input
       ``step_idle`` and its pins are placed anew, the same in both grades.
   * - Masks
     - Every mask of every level is new: all four levels are placed and
       routed again.
   * - Views
     - New GDS, netlist, Liberty and SPEF at three corners, and SDC for both
       modes, of all four levels; the top's SDC adds the ``fabric_clk``
       transition limit.

Release run
~~~~~~~~~~~

Run 97 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean
checkout of ``69bee24``. It built all four levels from the RTL to GDS,
signed them off one at a time (each grade's engine before its top) and ran
the own checks of each grade, in 74 minutes.

.. code-block:: text

   SIGNOFF PASS vdec_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vdec_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   own checks PASS: flat-timing scan-shift reset-check reset-structure check-targets ir-check spare-check pin-table-check
   SIGNOFF PASS vdec_engine_1ghz: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vdec_top_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   own checks of the 1 GHz grade PASS

The lock check had nothing to compare in the release checkout, which then
had no locked copy beside it, and the record check wrote the figures to
``runs/signoff.csv`` without comparing them. Both are judged by the release
bars below.

.. list-table:: Release run 97
   :header-rows: 1

   * - Level
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Drop, VDD / VSS
     - Power (mW)
     - Cells, synthesized / placed
   * - ``vdec_engine``
     - +50.0
     - +10.0
     - 0.141% / 0.164%
     - 25.98
     - 30,722 / 34,287
   * - ``vdec_top``
     - +55.0
     - +8.4
     - 0.992% / 1.275%
     - 116.51 the block
     - 17,682 / 24,188
   * - ``vdec_engine_1ghz``
     - +29.2
     - +13.3
     - 0.185% / 0.180%
     - 28.71
     - 29,329 / 33,203
   * - ``vdec_top_1ghz``
     - +54.3
     - +8.4
     - 1.096% / 1.411%
     - 129.13 the block
     - 17,459 / 24,176

Flat timing reads +41.8 ps setup and +9.8 ps hold in functional mode at
900 MHz (+369.5 and +9.8 ps in shift mode) and +36.4 and +8.3 ps at 1 GHz
(+253.1 and +8.3 ps). The drop in all is 1.44% and 1.60% on sign-off's
figures and 0.72% and 0.82% by the own check, the spares reach every cell
within 16.04 and 27.46 um (900 MHz) and 16.01 and 27.68 um (1 GHz), and
both pin tables match. The top's ``fabric_clk`` paths keep +181.9 ps of
setup at the slow corner and +10.7 ps of hold at the fast corner at
900 MHz, and +232.1 and +10.6 ps at 1 GHz; the sharpest transition on the
five worst paths of each is 97.6 and 80.1 ps (sign-off's ``setup.rpt`` and
``hold.rpt``), and sign-off's transition check finds no pin over its limit
at either top, the worst at 138.9 and 124.8 ps against 150 ps.

Coverage is 98.3% of lines and 98.1% of branches at the top and 96.4% and
95.7% in the engine, and mutants 30 of 30 and 19 of 20 at the top and 28 of
30 and 16 of 20 in the engine, in both grades. The engine's coverage fell
from 99.0% and 98.2%, and six mutants of the pause survived sign-off's
draw, because the locked runs never pause a frame. Each survivor was
applied to a copy of the RTL and fails an own CI run
(:doc:`verification` of release 1.7, Paused frames and held beats, since replaced by Stopped frames and held beats).

After the release run, ``signoff run --release`` ran once on each level in
the same checkout, with the ``runs/signoff.csv`` that the release run had
just recorded, one at a time (16 to 25 minutes each on 8 threads). All four
passed every release bar, the record check included. The locked copies
were placed beside the checkout after the first two had run, and a
lock-only run then passed on ``vdec_engine`` and ``vdec_top``:

.. code-block:: text

   SIGNOFF PASS vdec_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vdec_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS vdec_engine_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vdec_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  lock         3 of 3 items passed, 0 s      (vdec_engine and vdec_top, --only lock)

Hand-off views
~~~~~~~~~~~~~~

``make handoff handoff-readback RUN=97`` in the same checkout built the 48
views of the four levels and the four spare lists. The hand-off list found
each LEF of the 1 GHz grade equal to the 900 MHz grade's byte for byte
(``vdec_engine.lef`` ``295bf493...``, ``vdec_top.lef`` ``20898a97...``),
and the top's LEF is release 1.6's byte for byte. The read-back
(``runs/handoff_readback.txt``), run at ``69bee24`` with the recorded
``runs/signoff.csv`` as the one changed file, passed all 18 sessions. The
manifest (``runs/handoff_manifest.txt``) was written again by ``make
handoff RUN=97`` in the same checkout at ``07d2129``, with a clean tree; no
view was built again, and the views kept their 922,856,724 bytes.

.. code-block:: text

   vdec_engine LEF signal pins 149, netlist ports 149, same names and directions: match
   readback PASS: 18 of 18 sessions

Open items
~~~~~~~~~~

``signoff/pending`` was empty and all four levels gave ``SIGNOFF PASS``, but
the latency misses below, which the project measured, stood outside it, so
the latency target was not met in those cases and the design was not signed
off on it. Misses and weaknesses:

* Latency when a frame's input does not keep the line rate, three listed
  misses outside CI (``make bench-pause-latency``). The bits of a frame
  whose input stops wait out the 16 idle cycles before the pause (1,063
  cycles in ``pause_merge_end``). A frame that stops with no complete frame
  waiting stalls, and its taken bits wait for its input (2,547 cycles in
  ``pause_none_waiting``). A source at two thirds of the line rate never
  idles for 16 cycles, so it is not paused and the earlier frame's words
  wait for its stalls (1,838 cycles in ``pause_slow_source``). The words
  are bit-exact in all three.
* A paused frame's bits near the pause are decoded as at an unterminated
  end and start, so they can differ from those of the same frame sent
  without a pause. A beat taken within about three cycles of the idle
  count's end can still meet the pause.
* Sign-off's coverage and mutants rest on the locked runs, which never
  pause a frame; the pause is covered by own runs in CI only.
* A channel with an empty FIFO takes beats back to back only for a few
  beats and then one every four cycles while its FIFO writes, and the
  interface gives no input rate for one channel.
* ``REVISION`` reads 0x0000_0103 as in releases 1.3 to 1.6.
* The FIFO SRAMs' clock branches of the 1 GHz top are set at the slow
  corner alone. Placement seeds other than seed 1 were not run. The flow's
  own timing reports keep their early-arrival reference for output budgets.
* Vt, sizing and placement remedies were not run, because no path needed
  them. The ECO own checks ``eco-masks-negative``, ``eco-wires-negative``
  and ``eco-route-check-negative`` were not run, because they need the
  build of release 1.3's fix.
* The SRAM power rests on the kit's typical-only Liberty.

How each release is rebuilt
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 is rebuilt, both grades, by ``make signoff`` at ``69bee24``.
Releases 1.6 and 1.5 are rebuilt together at ``f9e57ad``, and releases 1.0
to 1.4 at their own commits as described below; none of those rebuilds was
run for release 1.7.

Release 1.6
-----------

Release 1.6 adds a 1 GHz speed grade of the block: both levels implemented
again for ``core_clk`` at 1.000 ns at the slow corner (SS, 0.63 V, 100 C),
in the sign-off levels ``vdec_engine_1ghz`` and ``vdec_top_1ghz``, as a
drop-in for the 900 MHz grade (:doc:`specification`, Release 1.6 1 GHz
speed grade; :doc:`../runs/speed_grade`). Function, RTL, the locked
testbench, register map, ``REVISION`` (0x0000_0103), ports, pin places,
outlines, floorplan, bump plan and power grid are those of release 1.5.
The 900 MHz grade stays release 1.5: ``vdec_engine`` and ``vdec_top`` are
built and signed off in the same run, and their layouts and views are
release 1.5's byte for byte, so no mask of that grade changes. The design
files of the release are those of commit ``f9e57ad``.

Each grade is stated apart:

* 900 MHz grade: release 1.5, signed off again in release run 94
  (``SIGNOFF PASS`` on ``vdec_engine`` and ``vdec_top``), unchanged.
* 1 GHz grade: release 1.6, signed off in release run 94 (``SIGNOFF PASS``
  on ``vdec_engine_1ghz`` and ``vdec_top_1ghz``), ``signoff/pending``
  empty.

For the integrator
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.6, 1 GHz grade
   * - Function and registers
     - Those of release 1.5; ``REVISION`` reads 0x0000_0103 in both
       grades, which are told apart by their views and the manifest.
   * - Clock and throughput
     - ``core_clk`` at 1.000 ns: 4 bits per cycle, 4.0 Gbit/s, latency at
       most 1,058 cycles (1.058 us) by the specification's budget, 1,054
       cycles measured on the sustained workload.
   * - Drop-in
     - Both LEFs are release 1.5's byte for byte (checked by the hand-off);
       the same pins, outline, layers, supply pins and bump plan.
   * - Masks
     - Every mask of both levels differs from the 900 MHz grade's: both
       levels are placed and routed again.
   * - Views of both levels
     - New GDS, netlist, Liberty and SPEF at three corners, and SDC for both
       modes at 1,000 ps, with the engine's functional scan ports at 650 ps
       outside.
   * - Power and drop
     - 28.81 mW each engine and 129.56 mW the block on the
       bench's workload at 1 GHz; sign-off's drop 0.155% / 0.181% in the engine
       (0.4% allowed) and 1.100% / 1.414% at the top (1.6%).
   * - Timing
     - Engine +30.5 ps setup and +9.9 ps hold, top
       +30.3 and +10.2 ps at sign-off; flat timing
       +30.3 and +10.0 ps in functional mode.
   * - Clocks
     - Each FIFO SRAM is clocked by a branch of its own; the arrivals at
       both levels are in :doc:`integration`, Release 1.6.
   * - Scan, spare cells and revision
     - The chains and spare sets of release 1.5 in the grade's own order,
       so patterns come from the grade's netlists; both tie cells of each
       bit of the ``REVISION`` minor field stand side by side.

Release run
~~~~~~~~~~~

Run 94 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean
checkout of ``f9e57ad``. It built all four levels from the RTL to GDS,
signed them off one at a time (each grade's engine before its top) and ran
the own checks of each grade, in 96 minutes. The 900 MHz levels came out of
it byte for byte as release 1.5: their GDS, LEF and Liberty files carry the
SHA-256 sums that the manifest of release 1.5 (run 81) gives, and their
sign-off figures are run 81's.

.. code-block:: text

   SIGNOFF PASS vdec_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vdec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own checks PASS: flat-timing scan-shift reset-check reset-structure check-targets ir-check spare-check pin-table-check
   figures: ... synth_cells=29190 ... power_mw=28.811 period_ns=1 setup_slack_ns=0.030506 hold_slack_ns=0.00994 ...
   SIGNOFF PASS vdec_engine_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=17320 ... power_mw=129.56 period_ns=1 setup_slack_ns=0.030348 hold_slack_ns=0.010213 ...
   SIGNOFF PASS vdec_top_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing func slow: PASS setup WNS 30.3 ps TNS 0.0 ps, hold WNS 23.0 ps TNS 0.0 ps
   flat timing func fast: PASS setup WNS 258.8 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps
   flat timing shift slow: PASS setup WNS 221.6 ps TNS 0.0 ps, hold WNS 23.0 ps TNS 0.0 ps
   PASS targets-ir-drop-1ghz: top 1.41% plus engine 0.18% = 1.59% on the worst rail, at most 2% (shares 1.6% and 0.4%)
   pin table PASS: doc/pin_table_1ghz.inc matches build/vdec_top_1ghz/final.def
   own checks of the 1 GHz grade PASS

All four levels sign off, with ``signoff/pending`` empty. The grade's drop
items read 0.155% and 0.181% in the engine (0.4% allowed) and 1.100% on VDD
at ``u_engine3``'s node and 1.414% on VSS at ``u_engine0``'s node at the
top (1.6% allowed). The grade's worst setup paths at sign-off are
``step_valid`` to an ``entry`` register in the engine and ``dec_ready`` to
``u_output_merger.last_served[1]`` at the top; its worst output path is
``u_engine1/scan_out[1]`` to ``scan_out[5]`` at +98.3 ps. The own checks of
both grades pass: flat timing in both modes at both corners with the
clock-arrival report, the scan shift through all 19 chains, the four-state
reset simulation, the reset structure, the targets (7 of 7 on the grade),
``ir-check`` with the grade's split, the spare check on both levels and the
pin table of each grade. The 900 MHz grade's flat timing now reads +36.9 ps
of setup in functional mode (+18.5 ps in run 81), because flat timing
refers output budgets to the reference register's arrival as sign-off does
(:doc:`../runs/grade_own_checks`).

After the release run, ``signoff run --release`` ran once on each grade
level in the same checkout, with the ``runs/signoff.csv`` that the release
run had just recorded, the engine first (18 and 27 minutes on 8 threads,
beside the hand-off). Both passed every release bar, the record check
included:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vdec_engine_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vdec_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff run --release`` was not run again on the 900 MHz levels for
release 1.6; their release bars passed in release 1.5 (below) on the same
layouts.

Hand-off views
~~~~~~~~~~~~~~

``make handoff handoff-readback RUN=94`` in the same checkout built the 48
views of the four levels (GDS, LEF, netlist, Liberty and SPEF at three
corners and SDC for both modes, each level in ``build/handoff/LEVEL/``) and
the four spare lists. The grade's files carry the level's name
(``vdec_top_1ghz.gds``, ``vdec_engine_1ghz_slow.lib``), while the cell they
describe is ``vdec_top`` or ``vdec_engine``. The 24 files of the 900 MHz
grade carry the SHA-256 sums of release 1.5's manifest (run 81), every one.
The hand-off list compared each LEF of the grade with the 900 MHz grade's
and found them equal byte for byte (``vdec_engine.lef`` ``cfa2af7c...``,
``vdec_top.lef`` ``20898a97...``). The manifest (``runs/handoff_manifest.txt``)
was written first at ``f9e57ad``, with the recorded
``runs/signoff.csv`` as the one changed file, and again by ``make handoff
RUN=94`` in the same checkout at the commit that records the read-back and
these notes, with a clean tree; no view was built again, and every sum
stayed the same. The read-back (``runs/handoff_readback.txt``), run at ``f9e57ad`` with
the recorded ``runs/signoff.csv`` as the one changed file, passed all 18
sessions, with 4 threads beside the engine's release run:

.. code-block:: text

   vdec_engine_1ghz func slow: vdec_engine_1ghz_slow.spef, setup +26.56 ps, hold +28.89 ps; routed database +26.56 and +28.89 ps (router, flow's constraints: +26.41 and +28.90 ps): match
   vdec_top_1ghz func slow: vdec_top_1ghz_slow.spef, setup +36.95 ps, hold +22.99 ps; routed database +36.95 and +22.99 ps (router, flow's constraints: +36.48 and +23.00 ps): match
   vdec_top_1ghz func fast: vdec_top_1ghz_fast.spef, setup +250.42 ps, hold +10.02 ps; routed database +250.42 and +10.02 ps (router, flow's constraints: +228.93 and +10.05 ps): match
   vdec_top_1ghz LEF pins 259, layout pins 259, each with the layout's direction, layer and shape: match
   readback PASS: 18 of 18 sessions

Open items
~~~~~~~~~~

No item is open: ``signoff/pending`` is empty, and all four levels sign
off.

Known weaknesses, and what is left for a later release:

* The FIFO SRAMs' clock branches of the grade's top are set at the slow
  corner alone. The branch has fewer and longer stages than the tree, so it
  leads the registers' mean by about 130 ps at the slow corner and about
  45 ps at the fast corner, and 62 hold buffers remain on the release's
  placement (seed 1), on the write data from FIFO control
  (:doc:`../runs/grade_clock`).
* On placement seed 3 of the grade's top with the FIFO SRAMs on the timed
  tap, the flow read -37.9 ps on ``scan_in[14]`` into ``u_engine3``; with
  the branches the same seed read +35.3 ps at the end of the flow. The
  release's placement is seed 1. Sign-off was not run on seeds 2 and 3.
* The flow's own timing reports refer output budgets to the early arrival
  of their reference register, so they read about 38 ps below flat timing
  and sign-off on the engines' functional scan outputs. Only flat timing
  was changed to sign-off's reference.
* Sign-off's slack on the S2 path (``u_engine2`` ``scan_out[3]`` to
  ``scan_out[11]``) on the grade's top is not reported; it is at least the
  worst output path's +98.3 ps.
* The recovery decision rests on engine seeds that ran with the stage in;
  seeds of the grade's engine with the scan budget and no recovery stage
  were not run.
* Vt, sizing, placement and RTL remedies were not run, because no path
  needed them, so the grade's margin (+30.3 ps at the top) is what the
  flow's own repair left.
* The ECO own checks ``eco-masks-negative``, ``eco-wires-negative`` and
  ``eco-route-check-negative`` were not run for release 1.6: they need the
  build of release 1.3's fix (``vdec_top_eco2``), which ``make signoff``
  does not make.
* The SRAM power rests on the kit's typical-only Liberty, and the grade's
  fixed SRAM powers (1.78 and 1.56 mW) are the requirements' figures.
* The weaknesses of the 900 MHz grade stand as release 1.5 lists them
  below, since that grade is unchanged.

How each release is rebuilt
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.6 and 1.5 are rebuilt together by ``make signoff`` at
``f9e57ad``: the 900 MHz levels come out as release 1.5's byte for byte.
Releases 1.0 to 1.4 are rebuilt at their own commits as described below;
those rebuilds were not run for release 1.6.


Release 1.5
-----------

Release 1.5 widens the top's M8 power straps from 1.6 to 2.0 um and makes
the M8 to M9 cuts as dense as the grid generator draws them, so that
sign-off's static-drop check passes at the top and both levels sign off
(:doc:`specification`, Release 1.5 upper power grid;
:doc:`../runs/upper_grid`). Function, RTL, testbench, constraints, engine,
bump plan, floorplan, locked limits and the top's M9 supply pins are those
of release 1.4. The top is implemented again by its flow, and the recovery
stage now takes out the hold buffers that its own repair inserts. The
design files of the release are those of commit ``797e76d``.

For the integrator
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5
   * - Function and registers
     - Those of release 1.4; ``REVISION`` reads 0x0000_0103.
   * - Engine
     - The engine of release 1.4, every view the same byte for byte.
   * - Masks
     - Every mask of the top is new: the top is placed and routed again.
       The engine's masks are those of release 1.4.
   * - Views of the top
     - New GDS, netlist, SPEF at three corners, Liberty at three corners
       and SDC for both modes. The abstract LEF is the same as release 1.4's
       byte for byte, supply pins included. The SDC files keep release 1.4's
       port budgets, referred to a new register at the clock's mean arrival
       (``g_channel[2].u_program.control[38]`` in place of
       ``g_channel[1].u_fifo.buffer_total[0]``).
   * - Power and drop
     - 116.46 mW the block (116.32 in release 1.4); sign-off's drop at the
       top 0.991% on VDD and 1.272% on VSS (1.120% and 1.434%), the own
       check 0.58% on both rails (0.66% and 0.67%).
   * - Timing
     - Top +55.1 ps setup and +8.6 ps hold at sign-off (+51.2 and +5.4);
       flat timing +18.5 ps setup and +8.8 ps hold in functional mode
       (+39.3 and +8.0).
   * - Scan and spare cells
     - The chains and spare sets of release 1.4, in the order of the new
       placement; patterns must be generated again from the top's netlist.

Release run
~~~~~~~~~~~

Run 81 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean
checkout of ``797e76d``. It built both levels from the RTL, signed them off
and ran the own checks in 52 minutes. Its layouts are byte for byte those
of the main build of the same commit (run 80), and its engine is byte for
byte release 1.4's.

.. code-block:: text

   SIGNOFF PASS vdec_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vdec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=17273 die_area_um2=75353 cell_area_um2=3333.3 wire_length_um=2.6049e+05 power_mw=116.46 period_ns=1.111 setup_slack_ns=0.055113 hold_slack_ns=0.008638
   flat timing func slow: PASS setup WNS 18.5 ps TNS 0.0 ps, hold WNS 25.4 ps TNS 0.0 ps
   flat timing func fast: PASS setup WNS 255.0 ps TNS 0.0 ps, hold WNS 8.8 ps TNS 0.0 ps
   PASS targets-cell-count: engine 33880 (1.13 of 30093), top 24119 (1.41 of 17150), total 159639 (1.16 of 137522), taps and fill left out, at most 1.5 times the corrected plan
   PASS targets-ir-drop: top 1.27% plus engine 0.16% = 1.44% on the worst rail, at most 2%
   PASS VSS top SRAMs: 4.04 mV (0.58%) at g_channel[3].u_fifo.u_sram.u_macro (19.03, 29.11), at most 1.4%
   own checks PASS: flat-timing scan-shift reset-check reset-structure check-targets ir-check spare-check pin-table-check

Both levels sign off, with ``signoff/pending`` empty. The top's drop items
read 0.99057% on VDD at ``u_engine3``'s node and 1.2721% on VSS at
``u_engine0``'s node. The own checks pass: flat timing in both modes at
both corners with the clock-arrival report, the scan shift through all 19
chains, the four-state reset simulation, the reset structure, the targets,
``ir-check``, the spare check on both levels and the pin table. The real
gain in drop, from ``ir-check``, is 0.56 mV on VDD (4.63 to 4.07 mV at the
engine pins) and 0.64 mV on VSS (4.68 to 4.04 mV at a FIFO SRAM). Every
figure of release 1.5 in the README, in :doc:`integration` and in
:doc:`../runs/upper_grid` comes from this run or from run 80, whose layouts
are the same.

After the release run, ``signoff run --release`` ran once on each level in
the same checkout, with the ``runs/signoff.csv`` that the release run had
just recorded (16 and 24 minutes on 8 threads). Both passed every release
bar, the record check included:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vdec_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Hand-off views
~~~~~~~~~~~~~~

``make handoff handoff-readback RUN=81`` in the same checkout built the 22
views of both levels (GDS, LEF, netlist, Liberty and SPEF at three corners,
SDC for both modes) and the two spare lists into ``build/handoff/`` (24
files), and read the views back in OpenROAD in 12 minutes on 6 threads. The
engine's views and spare list, the top's LEF and the top's spare list are
byte for byte those of run 76; the top's GDS, netlist, Liberty, SPEF and SDC
are new. The manifest (``runs/handoff_manifest.txt``) was written again by
``make handoff RUN=81`` at ``a7a00e9``, the commit that sets its release
label to 1.5 and names the engine's views unchanged from release 1.4; no
view was built again, and the tree was clean. The read-back (``runs/handoff_readback.txt``) passed
all 9 sessions:

.. code-block:: text

   vdec_top func slow: vdec_top_slow.spef, setup +40.67 ps, hold +25.40 ps; routed database +40.67 and +25.40 ps (router, flow's constraints: +17.89 and +25.38 ps): match
   vdec_top func fast: vdec_top_fast.spef, setup +283.04 ps, hold +8.79 ps; routed database +283.04 and +8.79 ps (router, flow's constraints: +258.51 and +8.79 ps): match
   vdec_top LEF pins 259, layout pins 259, each with the layout's direction, layer and shape: match
   readback PASS: 9 of 9 sessions

Open items
~~~~~~~~~~

No item is open: ``signoff/pending`` is empty, and the row
``vdec_top:ir`` of every release since 1.0 has left it.

Known weaknesses, and what is left for a later release:

* The FIFO SRAM of channel 3 is clocked from its leaf, because its timed
  tap found no net above it within 110 ps of transition, and 354 hold
  buffers pad its inputs; with the symbol inputs' hold buffers and the new
  placement's slew buffers, the top places 24,119 cells against 23,134 in
  release 1.4, over release 1.4's aim of 23,580 (:doc:`../runs/upper_grid`).
* The recovery stage of release 1.4 spends setup down to its 40 ps margin
  (engine +112.5 to +47.4 ps against release 1.2) for less than 0.1 mW an
  engine on the workload, inside the spread between seeds, and left the top
  15.5 ps under that margin on seed 2. Its keep rule in release 1.4 was that
  a remedy's share falls and slack holds. It is left as it is.
* The unused tie cell of each ``REVISION`` pair stands about 240 um from its
  partner, which lengthens a fix in metal only of the minor field. The new
  placement was not read for it.
* The flow's report and flat timing give +17.9 and +18.5 ps on the path
  from ``u_engine2``'s ``scan_out[3]`` to the port ``scan_out[11]``, where
  sign-off's own timing gives +57.9 ps. The output budget is referred to a
  register at the clock's mean arrival, and the three timings chose
  different registers of channel 2's program (``control[38]``,
  ``control[59]`` and ``control[51]``); the 40 ps were not traced further.
* The M8 to M9 cuts stand at 0.098 um, the grid generator's pitch, one cut
  short of the kit's densest 0.097 um across a 1.6 um strap. Current density
  on the grid was not judged; the kit gives no current limits.
* The SRAM power rests on the kit's typical-only Liberty, as in release 1.4.

How each release is rebuilt
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 is rebuilt by ``make signoff`` at ``797e76d``. Release 1.4 was
rebuilt from ``e2b325f`` in a work tree whose locked files are today's (run
78, 52 minutes). Its layouts came out byte for byte those of run 76. Sign-off's
lock check passed at both levels. The record check failed at both levels,
because ``runs/signoff.csv`` at ``e2b325f`` still holds the figures of
release 1.2 (power 41.143 and 186.18 mW, setup 112.5 and 129.8 ps), which
run 76's ``--record`` replaced in a later commit; the top's levels check
failed with it, on the engine's report. The top's ir check was open on the
row of release 1.4, and the own checks passed:

.. code-block:: text

   SIGNOFF FAIL vdec_engine (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   fail power_mw: 25.943, recorded as 41.143 (within 0.823)
   fail setup_slack_ns: 0.04739, recorded as 0.11252 (within 0.0222)
   SIGNOFF FAIL vdec_top (not signed off): 27 passed; failed: levels, record; open: ir; not applicable: frozen, antenna, rebuilt, faults
   own checks PASS: flat-timing scan-shift reset-check reset-structure check-targets ir-check spare-check pin-table-check

The earlier releases are rebuilt as release 1.4 describes below: 1.2 and
1.3 from ``e6b6f3b``, 1.0 and 1.1 from ``4606ee6`` with the limits of
``vdec_top_eco2`` copied in. Those rebuilds were not run for release 1.5.

Release 1.4
-----------

Release 1.4 implements both levels again with the function of release 1.3,
for less power and fewer cells. Every SRAM is clocked through a clock gate
opened by its own enable, the SRAMs' clocks are taken from the tree to lead
the registers that launch into them, each channel's puncture program stands
beside its depuncturer, global placement keeps none of its timing buffers,
the engine's tree is built from larger buffers, the routed hold repair aims
at the margin that its extraction needs, and a recovery stage after routing
sizes down cells with slack to spare (:doc:`specification`, Release 1.4
power and area recovery; :doc:`../runs/recovery`). The levels, names, ports,
pins, outline, grid, constraints and locked limits are those of release 1.0,
and the testbench of release 1.3 is locked and passes unchanged. The design
files of the release are those of commit ``e2b325f``.

For the integrator
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
   * - Function and registers
     - Those of release 1.3; ``REVISION`` reads 0x0000_0103, because it
       names the register map and function that software sees. Release 1.4
       is told from 1.3 by its views and their manifest.
   * - Power
     - 25.94 mW each engine and 116.32 mW the block on the bench's
       sustained workload (41.14 and 186.18 mW in release 1.2), estimates
       on the kit's typical-only Liberty of the SRAMs.
   * - Latency and throughput
     - 1,054 cycles at worst on the sustained workload and 4.000 bits per
       cycle, as release 1.3.
   * - Masks
     - Every mask is new: both levels are placed and routed again.
   * - Views of both levels
     - New GDS, LEF, Liberty at three corners, netlist, SPEF at three
       corners and SDC for both modes of ``vdec_engine`` and ``vdec_top``,
       with the pins, pin order, outline and port budgets of release 1.0.
   * - Clocks
     - Each SRAM is clocked through its own gate, held open by ``scan_en``;
       the clock arrivals at both levels are in :doc:`integration`,
       Release 1.4.
   * - Scan
     - The chain lengths of release 1.3 (engines 1,177 and 1,178, top
       1,866, 1,866 and 134), in a new order; patterns must be generated
       again from the netlists of release 1.4.
   * - Spare cells and revision
     - The spare pattern of release 1.2, every set free; both tie cells of
       every pair of the minor revision stand in the routed top.

Release run
~~~~~~~~~~~

Run 76 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean
checkout of ``e2b325f``. It built both levels from the RTL, signed them off
and ran the own checks, in 47 minutes. Its layouts are byte for byte
those of the main build of the same commit.

.. code-block:: text

   SIGNOFF PASS vdec_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=30169 die_area_um2=15305 cell_area_um2=4824.8 power_mw=25.943 period_ns=1.111 setup_slack_ns=0.04739 hold_slack_ns=0.009424
   SIGNOFF OPEN vdec_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=17273 die_area_um2=75353 cell_area_um2=3264 power_mw=116.32 period_ns=1.111 setup_slack_ns=0.051227 hold_slack_ns=0.005422
   fail drop/VSS: 1.4344 % (at most 1.4), 10 mV at u_engine0 (115.048, 143.1) [open: tool: ...]
   flat timing func slow: PASS setup WNS 39.3 ps TNS 0.0 ps, hold WNS 30.3 ps TNS 0.0 ps
   flat timing func fast: PASS setup WNS 276.7 ps TNS 0.0 ps, hold WNS 8.0 ps TNS 0.0 ps
   PASS targets-cell-count: engine 33880 (1.13 of 30093), top 23134 (1.35 of 17150), total 158654 (1.15 of 137522), taps and fill left out, at most 1.5 times the corrected plan
   PASS targets-ir-drop: top 1.43% plus engine 0.16% = 1.60% on the worst rail, at most 2%
   spare check PASS: every design cell has a complete set within 18.0 um (worst 15.98 um)
   spare check PASS: every design cell has a complete set within 28.0 um (worst 27.62 um)
   own checks PASS: flat-timing scan-shift reset-check reset-structure check-targets ir-check spare-check pin-table-check

The figures lines are selections of the lines that the log prints ahead of
each verdict. The engine signs off. The top passes every check but the
static drop, whose VDD reads 1.12% and passes and whose VSS reads 1.43% at
``u_engine0``'s node against 1.4%, on the listed ``tool:`` row. The own
checks pass: flat timing in both modes at both corners (shift setup +279.6
ps), the scan shift through all 19 chains, the four-state reset
simulation, the reset structure, the targets (the IR-drop sum now among
them), ``ir-check``, the spare check on both levels and the pin table, so
``make signoff`` ends without a failure for the first time. Every figure of
release 1.4 in the README, in :doc:`integration` and in
:doc:`../runs/recovery` comes from this run or from the main build of the
same commit, whose layouts are the same.

Two release runs came before it. Run 73 (``e11d3cd``) was stopped during
the top's sign-off when the engine's tree changed, its engine signed off.
Run 75 (``8974bb9``) signed off the engine and failed the top on sign-off's
electrical check alone: the FIFO SRAMs' clock taps, six levels up, brought
168 ps of transition to their buffers against the constraints' 150 ps
(:doc:`../runs/recovery`, Seeds of the release).

Hand-off views
~~~~~~~~~~~~~~

``make handoff handoff-readback RUN=76`` in the same checkout built the 22
views of both levels (GDS, LEF, netlist, Liberty and SPEF at three corners,
SDC for both modes) and the two spare lists into ``build/handoff/`` (24
files), and read the views back in OpenROAD in 10 minutes on 8 threads. The
manifest (``runs/handoff_manifest.txt``) gives the tree as modified in one
path, ``runs/signoff.csv``, which the release run's ``--record`` had just
written and which no view reads. The read-back
(``runs/handoff_readback.txt``) passed all 9 sessions:

.. code-block:: text

   vdec_engine func slow: vdec_engine_slow.spef, setup +39.68 ps, hold +33.81 ps; routed database +39.68 and +33.81 ps (router, flow's constraints: +39.33 and +33.77 ps): match
   vdec_top func fast: vdec_top_fast.spef, setup +308.13 ps, hold +10.58 ps; routed database +308.13 and +10.58 ps (router, flow's constraints: +287.18 and +10.58 ps): match
   vdec_top LEF pins 259, layout pins 259, each with the layout's direction, layer and shape: match
   readback PASS: 9 of 9 sessions

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figures
     - Cause
   * - Static IR-drop check of the top (``vdec_top:ir``)
     - 1.12% VDD, which passes, and 1.43% VSS by sign-off at the engines' nodes, against 1.4%; 0.67% at worst by the own check ``ir-check``
     - Sign-off ties each engine's current to the middle of each M6 supply
       pin (``tool:`` row, as in every release before)

The own target of the IR-drop sum of the levels, open in every earlier
release, is met: the top's 1.43% and the engine's 0.16% add to 1.60% on sign-off's figures, against 2%.

Known weaknesses, each written down where it applies:

* The SRAM power, and with it every saving of release 1.4, rests on the
  kit's typical-only Liberty of the macros and the limits' fixed power.
* The top's placed cells move by about 400 between placement seeds; the aim
  is met on the release placement and on seeds 2 and 3, by 55 cells at the
  least (:doc:`../runs/recovery`, Seeds of the release).
* The recovery stage reports its slack after the reroute but does not act
  on it; on one seed of an earlier configuration it left the top's setup at
  24.5 ps, under its 40 ps margin, with positive slack.
* The FIFO SRAMs' timed tap cannot lead the registers by 120 ps on every
  placement; on seed 3 up to 426 hold buffers stand at their inputs.
* Hold at the top is thin: +5.4 ps at sign-off, against 10.7 ps in
  release 1.2, because the top's hold repair aims at 8 ps before routing.
* The 38 mutants of the changed lines and the gate bench ran on the RTL
  only, not on the netlists (:doc:`verification`, Release 1.4).
* The tie cell of each revision pair that drives no bit was placed at the
  east end of the spine, about 240 um from its partner, so a fix in metal
  only that moves a bit needs that much new wire (:doc:`integration`,
  Release 1.4). The next implementation should place each pair together.

How each release is rebuilt
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is rebuilt by ``make signoff`` at ``e2b325f``. The earlier
releases are rebuilt each in a work tree checked against today's locked
limits alone, without the locked testbench of release 1.3, which their own
benches predate: releases 1.2 and 1.3 from ``e6b6f3b``, the last commit of
release 1.3, and releases 1.0 and 1.1 from ``4606ee6`` with
``signoff/vdec_top_eco2.limits.toml`` copied from ``e6b6f3b``. Against
those limits sign-off's lock check passes at ``e6b6f3b`` and at ``4606ee6``
with the copied file, and fails at ``4606ee6`` without it, for that one
missing file. The rebuilds themselves (``make signoff`` at each commit,
about 80 minutes each) were not run for release 1.4, so their record checks
were not run either. Runs 62 and 63 are the last rebuilds of those
commits.


Release 1.3
-----------

Release 1.3 is a fix in metal only of the routed top of release 1.2. It adds
the interrupt ``IRQ_STATUS.CORE_READY`` with its enable, and ``REVISION``
reads 0x0000_0103. Every cell of release 1.2 keeps its master and place, the
new logic stands on three spare sets, and only M1 to M5 and V1 to V4 change.
Its level is ``vdec_top_eco2``; the engines are those of release 1.2. The
design files of the release are those of commit ``f7522c0``, which builds
release 1.2 and then its fix.

For the integrator
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
   * - ``CORE_READY``
     - ``IRQ_STATUS`` bit 8, write 1 to clear, set at the edge from which
       ``STATUS.CORE_RESET`` reads 0 after a core reset; ``IRQ_ENABLE`` bit
       8 takes it into ``irq``. A fabric reset alone never sets it, and the
       reset of power-up sets it when ``core_rst_n`` is released after
       ``fabric_rst_n`` (:doc:`interface`, Core ready).
   * - ``REVISION`` at 0x010
     - 0x0000_0103: bit 0 of the minor field is wired to the high tie cell
       of bit 1.
   * - Masks that change against release 1.2
     - M1 to M5 and V1 to V4 (GDS layers 19/0, 20/0, 21/0, 25/0, 30/0,
       35/0, 40/0, 45/0, 50/0), listed in ``vdec_top_eco2_masks.txt``. Every
       base layer, V0, V5 to V9, M6 to M9 and the pad layer are those of
       release 1.2.
   * - Views
     - GDS, LEF, Liberty at three corners, netlist, SPEF at three corners
       and SDC for both modes of the fixed top, named ``vdec_top_eco2_*``,
       whose cell and module keep the name ``vdec_top``. The engine's views
       are those of release 1.2.
   * - Scan
     - Chain 18 holds 134 flops (131 in release 1.2) and now returns its
       input true; the others are those of release 1.2. Patterns of the top
       must be generated again from its netlist.
   * - Spare cells
     - Sets 25, 28 and 31 of the top are used (their three flops and
       fifteen gates); 30 sets of the top and every set of the engines stay
       free. ``vdec_top_eco2_spares.csv`` marks each spare used or free.
       Every design cell has a free set within 28 um but 1,734 cells near the
       used sets, which have one within 101 um.
   * - Timing, power and drop
     - Fixed top setup +130.4 ps, hold +10.7 ps, 186.19 mW for the block;
       flat timing with the four routed engines +90.5 / +10.8 ps in
       functional mode. Sign-off's static drop reads as on release 1.2.

Release run
~~~~~~~~~~~

Run 62 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean
checkout of ``f7522c0``. It built both levels of release 1.2 from the RTL,
signed them off, made the fix on the routed top, signed it off, and ran the
own checks on both tops, in 80 minutes. Its layouts of release 1.2 (both
GDS, DEF, netlists and the top's extraction) are byte for byte those of run
61, and its fixed top is byte for byte that of the main build of the same
commit.

.. code-block:: text

   SIGNOFF PASS vdec_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN vdec_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  frozen       18 of 18 items passed, 126 s
   PASS  equiv        6 of 6 items passed, 154 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF OPEN vdec_top_eco2 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
   figures: bench_bits_per_cycle=4 bench_max_latency_cycles=1054 synth_cells=17291 power_mw=186.19 setup_slack_ns=0.13039 hold_slack_ns=0.010668
   scan shift: 3 used spare flops on the chains, 0 in each engine and 3 at the top; 270 unused spare flops left out, 60 in each engine and 30 at the top
   spare check PASS: a complete free set for the 22726 design cells away from used sets within 28.0 um (worst 26.33 um) and the 1734 design cells near used sets within 101.0 um (worst 100.85 um)
   MISS targets-ir-drop-eco2: top 2.28% plus engine 0.30% = 2.57% on the worst rail, at most 2% (listed in signoff/pending)

The own checks of both tops passed but for the listed IR-drop sums: flat
timing (fixed top: functional +90.5 / +10.8 ps, shift +730.3 / +10.8 ps),
the scan shift through every chain at its new length, the four-state reset
simulation on the patched sources, the reset structure, ``ir-check`` (1.44%
and 1.38% in all), the spare check with the fixed top's own target, and the
pin table. ``make signoff`` therefore ends with a failure, as for releases
1.0 to 1.2. ``make eco-paths`` in the same build gave the changed paths of
:doc:`specification` (Release 1.3 fix in metal only).

Hand-off views
~~~~~~~~~~~~~~

``make handoff handoff-readback RUN=62`` in the same checkout built 37 files
into ``build/handoff/``: the 11 views of each of ``vdec_engine``,
``vdec_top`` (release 1.2) and ``vdec_top_eco2`` (release 1.3), the spare
list of each, and the fixed top's list of changed masks, and read the views
back in OpenROAD in 14 minutes on 8 threads. The manifest
(``runs/handoff_manifest.txt``) gives the tree as modified in one path,
``runs/signoff.csv``, which the release run's ``--record`` had just written
and which no view reads. The read-back (``runs/handoff_readback.txt``)
passed all 14 sessions:

.. code-block:: text

   vdec_top_eco2 func slow: vdec_top_eco2_slow.spef, setup +119.26 ps, hold +25.67 ps; routed database +119.26 and +25.67 ps (router, flow's constraints: +82.89 and +25.66 ps): match
   vdec_top_eco2 func fast: vdec_top_eco2_fast.spef, setup +305.50 ps, hold +10.78 ps; routed database +305.50 and +10.78 ps (router, flow's constraints: +284.90 and +10.78 ps): match
   vdec_top_eco2 LEF pins 259, layout pins 259, each with the layout's direction, layer and shape: match
   readback PASS: 14 of 14 sessions

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figures
     - Cause
   * - Static IR-drop check of the fixed top (``vdec_top_eco2:ir``)
     - 1.78% VDD, 2.28% VSS by sign-off at the engines' nodes, as release
       1.2; 1.19% and 1.22% by the own check ``ir-check``
     - The ``tool:`` row of release 1.2; the fix changes no cell and no
       layer of the grid
   * - IR-drop sum of the two levels (``targets-ir-drop-eco2``)
     - 2.03% VDD, 2.57% VSS on sign-off's figures; 1.44% and 1.38% by the
       own check
     - The top's figure of the row above

Known weaknesses, each written down where it applies:

* The flow that builds release 1.2 removes the unused tie cell of each
  ``REVISION`` pair, so a later fix in metal only finds one cell a bit;
  only the next new implementation can keep both.
* The difference rests on simulated signatures: a product or a cut that
  random patterns cannot tell from the true function would be taken, and
  only sign-off's ``equiv`` (which passed) shows that none was.
* The branch to ``net10010``, a net of ``hwdata[8]``, uses M5 and V4, since
  every net that carries that bit has wire above M4.
* After the fix, the 1,734 design cells near the used sets have a free set
  only within 101 um, against 28 um elsewhere; a further fix near the
  register block reaches farther.
* The bench of release 1.3 runs on the patched RTL and, through sign-off's
  ``gatesim``, on the netlists; pin changes within 60 ps of a clock edge, a
  slower fabric clock and ``scan_mode`` at 1 are not tried
  (:doc:`verification`, Release 1.3).

How each release is rebuilt
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The locked limits now hold ``vdec_top_eco2.limits.toml``, which the commits
of releases 1.0 to 1.2 lack, so sign-off's lock check fails there for that
one missing file. Release 1.2 is rebuilt by ``make signoff`` at ``f7522c0``,
as run 62 did, byte for byte. Releases 1.0 and 1.1 are rebuilt from
``4606ee6`` with ``signoff/vdec_top_eco2.limits.toml`` copied from
``f7522c0``; the file changes no design input. That rebuild was run (run
63, ``make signoff THREADS=8``, without ``--record``): its layouts of
release 1.0, of its engine and of the ECO of release 1.1 are byte for byte
those of run 56, the engine signs off (``SIGNOFF PASS``), the top of 1.0 is
open on ``ir`` alone as before, and the ECO of 1.1 is open on ``ir`` and
fails sign-off's ``record`` check only, because the ``runs/signoff.csv`` of
that commit predates run 56's record. The lock check passed at ``4606ee6``
for all three levels once the file was added, and failed without it.

Release 1.2
-----------

Release 1.2 implements both levels again from the RTL. It carries the
function of release 1.1 in the RTL (the ECO's patches folded into ``rtl/``,
``tb/`` and ``design.json``, equal to the copy that release 1.1's ECO
synthesized), mends the configuration bridge so that a register write in
flight at a core reset never takes effect after it (F1 of
:doc:`design_review`), reads ``REVISION`` 0x0000_0102 from tie cells that a
fix in metal only can change, and holds spare cells in both levels. The
levels, names, ports, pins (at the places of release 1.0), outline, grid,
constraints and locked limits are those of release 1.0. The design files of
the release are those of commit ``abf7016``. Releases 1.0 and 1.1 are rebuilt
from the design files of release 1.1, commit ``4606ee6`` (Release 1.1 below).

For the integrator
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
   * - Registers under reset
     - A core register write in flight at a core reset never takes effect
       after the reset; the transfer ends once, OKAY only if its access was
       done before the reset. ``CHAN_CFG`` and ``PUNCT_SEGS`` always read 0
       after a core reset. A read that ends OKAY returns the value read
       before the reset. Microcode writes wait two fabric cycles longer
       (:doc:`interface`, Requests that meet).
   * - ``REVISION`` at 0x010
     - 0x0000_0102. The minor field comes from tie cells kept by name, for
       a fix in metal only; the routed top holds only the cell that drives
       each bit, not both cells of its pair (:doc:`integration`, Release
       1.2).
   * - ``CHAN_CFG.BYTE_ORDER``
     - As release 1.1, now in the RTL.
   * - Views of both levels
     - New GDS, LEF, Liberty at three corners, netlist, SPEF at three
       corners and SDC for both modes of ``vdec_engine`` and ``vdec_top``,
       under their own names; pins, pin order, outline and port budgets of
       release 1.0.
   * - Spare cells
     - 60 sets of 11 cells in each engine and 33 at the top, named
       ``spare_*``, listed in ``vdec_engine_spares.csv`` and
       ``vdec_top_spares.csv`` of the hand-off.
   * - Scan
     - Chains 16 and 17 have 1,866 flops each and chain 18 has 131 (release
       1.1: 1,862, 1,866 and 129), the engines' chains 1,177 and 1,178 as
       before. The spare flops are on no chain (273 in all). Patterns must be
       generated again from the netlists of release 1.2.
   * - Timing, power and drop
     - Engine setup +112.5 ps, hold +16.7 ps, 41.14 mW; top setup +129.8 ps,
       hold +10.7 ps, 186.18 mW for the block. The top's clock arrives 20 ps
       earlier at its registers than in release 1.0 (core_clk 350.0 ps at
       the slow corner), and the engines' views change with their new
       layouts.

Release run
~~~~~~~~~~~

Run 61 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean
checkout of ``abf7016``. It built both levels from the RTL, signed them off
and ran the own checks, in 43 minutes. Its layouts are byte for byte those
of the main build of the same commit.

.. code-block:: text

   SIGNOFF PASS vdec_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=30093 die_area_um2=15305 cell_area_um2=4897.4 power_mw=41.143 period_ns=1.111 setup_slack_ns=0.11252 hold_slack_ns=0.016703
   SIGNOFF OPEN vdec_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=17443 die_area_um2=75353 cell_area_um2=3465.3 power_mw=186.18 period_ns=1.111 setup_slack_ns=0.12981 hold_slack_ns=0.01069
   flat timing func slow: PASS setup WNS 90.5 ps TNS 0.0 ps, hold WNS 25.7 ps TNS 0.0 ps
   flat timing func fast: PASS setup WNS 288.2 ps TNS 0.0 ps, hold WNS 10.8 ps TNS 0.0 ps
   scan shift: 273 spare flops left out, 60 in each engine and 33 at the top
   scan shift PASS: 19 chains, each gives its pattern back after exactly its length
   spare check PASS: every design cell has a complete set within 18.0 um (worst 16.01 um)
   spare check PASS: every design cell has a complete set within 28.0 um (worst 26.33 um)
   pin table PASS: doc/pin_table.inc matches build/vdec_top/final.def
   MISS targets-ir-drop: top 2.28% plus engine 0.30% = 2.57% on the worst rail, at most 2% (listed in signoff/pending)

The figures lines are selections of the lines that the log prints ahead of
each verdict. The own checks passed but for the IR-drop sum: flat timing in
both modes at both corners (shift setup +767.3 ps), the scan shift, the
four-state reset simulation, the reset structure, ``ir-check`` (1.44% and
1.38% in all), the spare check on both routed levels and the pin table. The
top's ``ir`` check, tried again with signoff 1.6d, read 1.775% (VDD) and
2.276% (VSS) at the engines' nodes, against 1.788% and 2.293% on the top of
release 1.0. ``make signoff`` therefore ends with a failure, as for releases
1.0 and 1.1: the top is open on its IR drop, and the own target of the
IR-drop sum misses, both listed in ``signoff/pending``. Every figure of
release 1.2 in the README, in :doc:`integration` and in
:doc:`../runs/respin` comes from this run or from the main build of the same
commit, whose layouts are the same.

Hand-off views
~~~~~~~~~~~~~~

``make handoff handoff-readback RUN=61`` in the same checkout built the 22
views of both levels (GDS, LEF, netlist, Liberty and SPEF at three corners,
SDC for both modes) and the two spare lists into ``build/handoff/`` and read
the views back in OpenROAD. The manifest (``runs/handoff_manifest.txt``)
gives the tree as modified in one path, ``runs/signoff.csv``, which the
release run's ``--record`` had just written and which no view reads. The
read-back (``runs/handoff_readback.txt``) passed all 9 sessions in 8 minutes
on 8 threads:

.. code-block:: text

   vdec_engine func slow: vdec_engine_slow.spef, setup +103.30 ps, hold +39.75 ps; routed database +103.30 and +39.75 ps (router, flow's constraints: +103.24 and +39.75 ps): match
   vdec_top func fast: vdec_top_fast.spef, setup +305.50 ps, hold +10.77 ps; routed database +305.50 and +10.77 ps (router, flow's constraints: +284.90 and +10.78 ps): match
   vdec_top LEF pins 259, layout pins 259, each with the layout's direction, layer and shape: match
   readback PASS: 9 of 9 sessions

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figures
     - Cause
   * - Static IR-drop check of the top (``vdec_top:ir``)
     - 1.78% VDD, 2.28% VSS by sign-off at the engines' nodes, against 1.4%;
       1.19% and 1.22% by the own check ``ir-check``
     - Sign-off ties each engine's current to the middle of each M6 supply
       pin (``tool:`` row, as in releases 1.0 and 1.1)
   * - IR-drop sum of the two levels (``targets-ir-drop``)
     - 2.03% VDD, 2.57% VSS on sign-off's figures, against 2%; 1.44% and
       1.38% by the own check
     - The top's figure of the row above
   * - Placement region of the channel registers
     - not kept; the targeted class holds 400 rebuffers (240 in release 1.0,
       263 to 376 over three seeds on one netlist)
     - No region cut the targeted classes while the write path's slack held
       (:doc:`../runs/respin`)

Release 1.1
-----------

Release 1.1 adds a byte order of the decoded bits for each channel
(``CHAN_CFG.BYTE_ORDER``) and a read-only revision register at 0x010
(:doc:`interface`), made as a functional ECO of the routed top of release 1.0
(:doc:`specification`, Release 1.1 ECO). The engine, the top of release 1.0
and their views are unchanged, and ``make`` still rebuilds release 1.0 byte
for byte. The ECO level, ``vdec_top_eco1``, is the top that release 1.1 hands
over: its cell keeps the name ``vdec_top``, its ports, pins, pin order and
outline are those of release 1.0, 128 cells are added, and no cell of
release 1.0 moves or goes. The design files of the release are those of
commit ``4606ee6``. The commits after it up to ``6d86d31`` add documents and
run records (the figures below, ``runs/signoff.csv`` and the hand-off
manifest). Release 1.1, with release 1.0 under it, is rebuilt from
``4606ee6``: ``make signoff`` there builds both and signs them off (run 56).

For the integrator
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
   * - ``CHAN_CFG`` bit 8, ``BYTE_ORDER``
     - New, cleared by a core reset. At 0 every word is as in release 1.0.
       Bits of registers that are not listed must be written as 0, so a
       driver of release 1.0 that writes bit 8 as 1 must change.
   * - ``REVISION`` at 0x010
     - New, 0x0000_0101. In release 1.0 the address ends with ERROR.
   * - Views of the top
     - New files of the ECO level (GDS, LEF, Liberty at three corners,
       netlist, SPEF at three corners, SDC for both modes), named
       ``vdec_top_eco1`` with the cell ``vdec_top``. Pins, pin order,
       outline, constraints and port budgets are those of release 1.0.
   * - Views of the engine
     - Those of release 1.0, unchanged.
   * - Scan
     - Chain 17 has 1,866 flops (1,862 in release 1.0); patterns must be
       generated again from the netlist of release 1.1.
   * - Timing, power and drop
     - Setup +92.8 ps (release 1.0 +96.6 ps), hold +12.3 ps, 187.47 mW, and
       the static drop of release 1.0.

Release run
~~~~~~~~~~~

Run 56 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean
checkout of ``4606ee6``. It built both levels of release 1.0 from the RTL
(byte-identical to run 47), signed off the engine and the top of release 1.0,
built the ECO on the routed top, signed it off, and ran the own checks on both
tops. It took 73 minutes.

.. code-block:: text

   SIGNOFF PASS vdec_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN vdec_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN vdec_top_eco1 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
   figures: synth_cells=17326 die_area_um2=75353 power_mw=187.47 period_ns=1.111 setup_slack_ns=0.092809 hold_slack_ns=0.012328
   MISS targets-ir-drop: top 2.29% plus engine 0.30% = 2.59% on the worst rail, at most 2% (listed in signoff/pending)
   MISS targets-ir-drop-eco1: top 2.29% plus engine 0.30% = 2.59% on the worst rail, at most 2% (listed in signoff/pending)

The figures line is the ECO's, a selection of the line that the log prints
ahead of its verdict; those of the engine and the top of release 1.0 are
the figures of run 47. The own checks passed on both tops but for the
IR-drop sum: flat timing in both modes at both corners (functional setup
+75.0 ps on the top of release 1.0 and +75.8 ps on the ECO top, hold
+10.5 ps on both), the scan shift through all 19 chains at their lengths,
the four-state reset simulation, the reset structure and ``ir-check``
(1.44% and 1.39% in all on both tops).

``make signoff`` therefore ends with a failure, as for release 1.0: both tops
are open on their IR drop, and the own targets of both miss the IR-drop sum,
all listed in ``signoff/pending``. Every figure of release 1.1 in the README,
in :doc:`integration` and in :doc:`../runs/eco1` comes from this run or from
``make eco-paths`` on its layout, and was compared with its reports. Run 55,
a first attempt, stopped at the ECO's synthesis (:doc:`../runs/eco1`).

Hand-off views
~~~~~~~~~~~~~~

``make handoff handoff-readback RUN=56`` in the same checkout built the 33
views of the engine, the top of release 1.0 and the ECO top into
``build/handoff/`` and read them back in OpenROAD. The manifest
(``runs/handoff_manifest.txt`` at commit ``6d86d31``) says that the engine's and the top's views
are those of release 1.0 and that the ECO's files name the cell
``vdec_top``. It gives the tree as modified in one path, ``runs/signoff.csv``,
which the release run's ``--record`` had just written and which no view
reads. The engine's and the top's views of release 1.0 have the checksums of
run 47's manifest, GDS included.

The read-back (``runs/handoff_readback.txt`` at ``6d86d31``) passed all 14 sessions in 15
minutes on 8 threads, the five sessions of the ECO among them:

.. code-block:: text

   vdec_top_eco1 func slow: vdec_top_eco1_slow.spef, setup +95.31 ps, hold +24.19 ps; routed database +95.31 and +24.19 ps (router, flow's constraints: +71.04 and +24.17 ps): match
   vdec_top_eco1 func fast: vdec_top_eco1_fast.spef, setup +301.55 ps, hold +12.29 ps; routed database +301.55 and +12.29 ps (router, flow's constraints: +279.08 and +12.30 ps): match
   vdec_top_eco1 LEF size 405.648 x 185.760 um, layout die 405.648 x 185.760 um: match
   vdec_top_eco1 LEF pins 259, layout pins 259, each with the layout's direction, layer and shape: match
   readback PASS: 14 of 14 sessions

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figures
     - Cause
   * - Static IR-drop check of the ECO top (``vdec_top_eco1:ir``)
     - 1.79% VDD, 2.29% VSS by sign-off at the engines' nodes, against 1.4%;
       1.19% and 1.21% by the own check ``ir-check``
     - The cause of ``vdec_top:ir``, which the ECO leaves as it is
       (``tool:`` row)
   * - IR-drop sum of the two levels on the ECO top
       (``targets-ir-drop-eco1``)
     - 2.04% VDD, 2.59% VSS on sign-off's figures, against 2%; 1.44% and
       1.39% by the own check
     - The top's figure of the row above

The items of release 1.0 below stand as they were.

Release 1.0
-----------

Release 1.0 of Cordillera-VDEC is the block as it is handed to chip
integration: the RTL frozen at RTL freeze with the changes of the second
review (R11 to R14 in :doc:`design_review`) and the memory-map assertions,
the engine signed off, and the top closed but for its static IR-drop check.
The design files of the release are those of commit ``f065ae2``. The commits
after it up to ``1395c02`` add only documents, run records (the figures
below, ``runs/signoff.csv`` and the hand-off manifest) and the wording of two
rows of ``signoff/pending``. The lock of the project now also holds the
limits of the ECO level, which ``f065ae2`` lacks, so ``make signoff`` at that
commit fails its lock check. Release 1.0 is therefore rebuilt from the design
files of release 1.1, commit ``4606ee6``, which build it byte for byte (run
56).

Release run
~~~~~~~~~~~

Run 47 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean
checkout of ``f065ae2``, which built both levels from the RTL, ran sign-off
whole on the engine and then on the top, and then the own checks. It took
42 minutes.

.. code-block:: text

   SIGNOFF PASS vdec_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN vdec_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing PASS: 4 of 4 mode and corner runs (final)
   scan shift PASS: 19 chains, each gives its pattern back after exactly its length
   reset X check PASS: sym_ready, dec_valid, hreadyout, hresp and irq known in 325 core and 161 fabric samples from the third edge of reset on
   reset structure PASS: 4 asynchronous flops, each feeding one flop of its clock
   targets FAIL: 1 of 7 missed (targets-ir-drop)
   ir check PASS: top within 1.4%, engine within 0.6%, 2.0% per rail in all (pins)

``make signoff`` therefore ends with a failure: the top is open on its IR
drop and the own targets miss the IR-drop sum, both listed in
``signoff/pending``. Every figure in the README and in :doc:`integration`
comes from this run, apart from the eight-cell latency (run 32), and was
compared with its reports.

Hand-off views
~~~~~~~~~~~~~~

``make handoff handoff-readback RUN=47`` in the same checkout built the 22
views of both levels into ``build/handoff/`` and read them back in OpenROAD
(:doc:`integration`, Views). Its manifest, generated by
``flow/handoff_manifest.py``, was committed as
``runs/handoff_manifest.txt`` (at ``1395c02``); the views are not committed. The GDS files are written without time stamps,
so the same layout gives the same checksum.

The read-back (``runs/handoff_readback.txt`` at ``1395c02``, copied from
``build/handoff/readback.txt`` of that run) passed all nine sessions. The
views timed in OpenSTA gave the same slack as the routed databases under the
same constraints at every corner and mode, for example:

.. code-block:: text

   vdec_engine func slow: vdec_engine_slow.spef, setup +68.89 ps, hold +30.13 ps; routed database +68.89 and +30.13 ps: match
   vdec_top func fast: vdec_top_fast.spef, setup +301.57 ps, hold +12.27 ps; routed database +301.57 and +12.27 ps: match
   vdec_top LEF size 405.648 x 185.760 um, layout die 405.648 x 185.760 um: match
   vdec_top LEF pins 259, layout pins 259, each with the layout's direction, layer and shape: match
   readback PASS: 9 of 9 sessions

OpenSTA and the router differ on a few paths that touch the engines' scan
ports (setup +98.6 ps against the router's +71.1 ps at the top, slow corner),
so the read-back compares OpenSTA with OpenSTA; sign-off's figures are those
of the README. From nothing, ``make handoff`` took 5 minutes on 4 threads in a trial
from a clean checkout; the read-back of run 47 took 8 minutes on 8 threads.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figures
     - Cause
   * - Top's static IR-drop check (``vdec_top:ir``)
     - 1.79% VDD, 2.29% VSS by sign-off at the engines' nodes, against 1.4%;
       1.19% and 1.21% by the own check ``ir-check``
     - Sign-off's analysis ties each engine's current to the middle of each
       of its M6 supply pins; the layout draws it along the whole pin
       (``tool:`` row)
   * - IR-drop sum of the two levels (``targets-ir-drop``)
     - 2.04% VDD, 2.59% VSS on sign-off's figures, against 2%; 1.44% and
       1.39% by the own check
     - The top's figure of the row above

What was not run or is only estimated is listed in :doc:`integration`. The
SRAM macros have typical-only Liberty, so every timing figure through them is
an estimate, and the drop analysis is static with ideal bumps.

Later work must keep ``make signoff`` of this release working: the flow
rebuilds every result from the committed files and the installed tools named
in ``tools/README.rst``.

Figures of releases 1.0 to 1.6
------------------------------

The table of targets and results as it stood for release 1.6, each figure
from the run that the column names (:doc:`../runs/runs`).

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Release 1.6, 1 GHz grade, run 94
     - Release 1.5, 900 MHz grade, runs 81 and 94
     - Release 1.4, run 76
     - Release 1.0, run 47
     - Release 1.1, run 56
     - Release 1.2, run 61
     - Release 1.3, run 62
   * - Core clock, SS 0.63 V 100 C
     - 1.111 ns (1 GHz grade: 1.000 ns), setup slack >= 0
     - +30.5 ps (engine), +30.3 ps (top) at 1.000 ns
     - +47.4 ps (engine), +55.1 ps (top)
     - +47.4 ps (engine), +51.2 ps (top); 65.1 and 78.6 ps spent against
       release 1.2
     - +65.1 ps (engine), +96.6 ps (top)
     - +65.1 ps (engine), +92.8 ps (top)
     - +112.5 ps (engine), +129.8 ps (top)
     - +112.5 ps (engine), +130.4 ps (fixed top)
   * - Hold, every corner
     - >= 0
     - +9.9 ps (engine), +10.2 ps (top, fast corner)
     - +9.4 ps (engine), +8.6 ps (top, fast corner)
     - +9.4 ps (engine), +5.4 ps (top, fast corner)
     - +9.7 ps (engine), +12.3 ps (top, fast corner)
     - +9.7 ps (engine), +12.3 ps (top)
     - +16.7 ps (engine), +10.7 ps (top, fast corner)
     - +16.7 ps (engine), +10.7 ps (fixed top, fast corner)
   * - Throughput, sustained workload
     - 4 bits per cycle
     - 4.000 (4.0 Gbit/s)
     - 4.000
     - 4.000
     - 4.000
     - 4.000, also with channels 1 and 2 in byte order 1
     - 4.000, as release 1.1
     - 4.000
   * - Latency, input pins to output pins
     - <= 1,060 cycles
     - 1,054 (1.054 us)
     - 1,054
     - 1,054
     - 1,054 (16 cells); 812 in the eight-cell build (run 32)
     - 1,054
     - 1,054
     - 1,054
   * - Decoded bits
     - bit-exact to the model, every standard
     - the locked bench passes unchanged with ``core_clk`` at 1.0 ns, all
       twelve runs
     - the locked bench of release 1.3 passes unchanged, all twelve runs
     - the locked bench of release 1.3 passes unchanged, all twelve runs
     - every bench run passes
     - every bench run passes, both byte orders
     - every bench run passes, register writes under core resets of 0.5 ns to
       2.5 us included
     - every bench run passes, ``CORE_READY`` under core, fabric and nested
       resets included
   * - Flat timing, top with the four routed engines
     - slack >= 0, both modes, slow and fast
     - func setup +30.3 ps, hold +10.0 ps; shift +221.6 / +10.0 ps
     - func setup +18.5 ps, hold +8.8 ps; shift +157.2 / +8.8 ps (run 81);
       func setup +36.9 ps in run 94, with output budgets referred as sign-
       off refers them
     - func setup +39.3 ps, hold +8.0 ps; shift +279.6 / +8.0 ps
     - func setup +75.0 ps, hold +10.5 ps; shift +358.9 / +10.5 ps
     - func setup +75.8 ps, hold +10.5 ps; shift +358.1 / +10.5 ps
     - func setup +90.5 ps, hold +10.8 ps; shift +767.3 / +10.8 ps
     - func setup +90.5 ps, hold +10.8 ps; shift +730.3 / +10.8 ps
   * - Power, sustained workload
     - stated
     - **28.81 mW each engine, 129.56 mW the block** (SRAMs at 1.78 and 1.56
       mW)
     - 25.94 mW each engine (the engine of 1.4), **116.46 mW the block**
     - **25.94 mW each engine** (SRAMs 12.80 fixed and 5.45 Liberty, logic
       and clock 7.69), **116.32 mW the block** (engines 103.77, FIFO SRAMs
       5.60 fixed and 1.48 Liberty, the top's logic and clock 5.47); aims
       30.9 and 139.6 mW met
     - 41.43 mW each engine, 187.47 mW the block
     - as release 1.0
     - 41.14 mW each engine, 186.18 mW the block
     - 41.14 mW each engine, 186.19 mW the block
   * - Static IR drop
     - 0.6% engine + 1.4% top (1 GHz grade: 0.4% + 1.6%), 2% in all
     - engine 0.155% / 0.181%; top **1.100% / 1.414% by sign-off (passes)**;
       in all 1.59% on sign-off's figures, 0.79% / 0.77% by the own check
     - engine 0.16%; top **0.99% / 1.27% by sign-off (passes)**, 0.58% /
       0.58% by the own check; in all 1.44% on sign-off's figures
     - engine 0.16%; top 1.12% / 1.43% by sign-off (VSS **open**, ``tool:``),
       0.67% by the own check; in all 1.60% on sign-off's figures, met
     - engine 0.26% / 0.30%; top 1.79% / 2.29% by sign-off (**open**,
       ``tool:``), 1.19% / 1.21% by the own check; in all 1.44% / 1.39% by
       the own check, 2.04% / 2.59% by sign-off's figures (**open**)
     - as release 1.0 (**open**)
     - engine 0.26% / 0.30%; top 1.78% / 2.28% by sign-off (**open**,
       ``tool:``), 1.19% / 1.22% by the own check; in all 1.44% / 1.38% by
       the own check, 2.03% / 2.57% by sign-off's figures (**open**)
     - as release 1.2: top 1.78% / 2.28% by sign-off (**open**, ``tool:``),
       1.19% / 1.22% by the own check; in all 1.44% / 1.38% by the own check
       (**open** on sign-off's figures)
   * - Transition of nets into and over the engines
     - <= 150 ps (derived in the specification)
     - 0 pins over
     - 0 pins over
     - 0 pins over
     - 0 pins over
     - 0 pins over
     - 0 pins over (sign-off's electrical check)
     - 0 pins over
   * - SLVT share
     - <= 28% of cells
     - 2.7% (engine), 4.2% (top)
     - 0.4% (engine), 2.1% (top)
     - 0.4% (engine), 2.7% (top)
     - 1.0% (engine), 11.4% (top)
     - 1.0% (engine), 11.4% (top)
     - 1.5% (engine), 5.5% (top)
     - as release 1.2
   * - Engine utilization
     - 53%
     - 52.3%, spares included
     - 52.7%, the engine of 1.4
     - 52.7%, spares included
     - 52.5%
     - the engine of 1.0
     - 53.2%, spares included
     - the engine of 1.2
   * - Outline and pins
     - frozen at RTL freeze
     - those of release 1.5; both LEFs equal release 1.5's byte for byte
       (hand-off check); every pin at its place in the grade's pin table (own
       check ``pin-table-check``)
     - unchanged; every pin at its place of release 1.0 (own check ``pin-
       table-check``); the top's LEF is 1.4's byte for byte
     - unchanged; every pin at its place of release 1.0 (own check ``pin-
       table-check``)
     - 405.648 x 185.760 um (2.18:1), channels 11.83 and 11.88 um; engine
       178.254 x 85.860 um
     - unchanged (sign-off frozen)
     - unchanged; every pin at its place of release 1.0 (own check ``pin-
       table-check``)
     - unchanged (sign-off frozen: base layers, ports, pins, pin order,
       outline)
   * - Cells
     - requirements' estimate 27,000 per engine, 13,000 top, 121,000 in all;
       corrected plan 30,093, 17,150 and 137,522
     - synthesized 29,190 and 17,320; placed 33,053 per engine, 23,726 top,
       155,938 in all
     - placed 33,880 per engine, **24,119 top (985 more than 1.4, of them 354
       hold buffers at one FIFO SRAM)**, 159,639 in all
     - synthesized 30,169 and 17,273; placed 33,880 per engine (2.3% fewer
       than release 1.2), **23,134 top (6.8% fewer; aim 23,580)**, 158,654 in
       all
     - synthesized 30,093 and 17,150; placed 33,210 per engine (1.10 of the
       plan), 24,678 top (1.44), 157,518 in all (1.15), within 1.5 times
     - top synthesized 17,326, placed 24,806 (1.45), 157,646 in all (1.15)
     - synthesized 30,093 and 17,443; placed 34,662 per engine (1.15), 24,823
       top (1.45), 163,471 in all (1.19), spares included
     - those of release 1.2; no cell added, removed, moved or resized
   * - Spare cells
     - every design cell within reach of a complete set (specification, Spare
       cells)
     - 60 sets per engine, 16.01 um (18 um allowed); 33 sets at the top,
       27.62 um (28 um)
     - 60 sets per engine, 15.98 um (18 um allowed); 33 sets at the top,
       27.57 um (28 um)
     - 60 sets per engine, worst cell 15.98 um from a set (18 um allowed); 33
       sets at the top, 27.62 um (28 um)
     - -
     - -
     - 60 sets per engine, worst cell 16.0 um from a set (18 um allowed); 33
       sets at the top, 26.3 um (28 um)
     - sets 25, 28 and 31 used; 1,734 cells near them 100.85 um from a free
       set (101 um allowed), the rest 26.3 um (28 um)
   * - ECO: cells added, moved, removed; nets rerouted
     - 1.1: at most 160, 0, 0 and 500 nets; 1.3: 0, 0, 0, none resized, at
       most 45 nets
     - no ECO
     - no ECO
     - no ECO
     - -
     - 128, 0, 0; 275
     - -
     - 0, 0, 0 and none resized; 41 nets rerouted (at most 45), masks M1 to
       M5 and V1 to V4
   * - Coverage
     - 90% of lines and branches
     - 99.4% / 99.1% (top), 99.0% / 98.2% (engine)
     - 99.4% / 99.1% (top), 99.0% / 98.2% (engine)
     - 99.4% / 99.1% (top), 99.0% / 98.2% (engine)
     - 99.8% / 99.5% (top), 99.5% / 98.8% (engine)
     - 99.8% / 99.5% (ECO top)
     - 99.8% / 99.5% (top), 99.5% / 98.8% (engine)
     - 99.8% / 99.5% (fixed top)
   * - Mutants
     - 26 of 30, 14 of 20
     - 30 of 30, 20 of 20 (top); 30 of 30, 19 of 20 (engine, the survivor
       proved equivalent by sign-off)
     - 30 of 30, 20 of 20 (top); 30 of 30, 19 of 20 (engine, as 1.4)
     - 30 of 30, 20 of 20 (top); 30 of 30, 19 of 20 (engine, the survivor
       proved equivalent by sign-off)
     - 30 of 30, 20 of 20 (top); 30 of 30, 19 of 20 (engine, the survivor
       proved equivalent by sign-off)
     - 30 of 30, 20 of 20 (ECO top)
     - 30 of 30, 20 of 20 (top); 30 of 30, 19 of 20 (engine, as 1.0); 42
       mutants of the changed modules, the two real survivors killed by new
       trials
     - 30 of 30, 20 of 20 (fixed top)
