Re-spin of release 1.2
======================

Release 1.2 implements both levels again from RTL: the function of release
1.1 folded into the sources, the configuration bridge mended for a short core
reset (F1), spare cells in both levels, and a placement region for the
channel registers tried from the buffer census of release 1.0. Runs 57 to 61
belong to it.

Fold
----

The patches of ``eco/`` (RTL, testbench and ``design.json``) were applied to
``rtl/``, ``tb/`` and ``design.json`` before any other change (289ecd1), and
the patches left ``eco/``. ``make eco-src`` at ``4606ee6``, in a checkout of
its own, wrote the patched copy that the ECO of release 1.1 synthesized in
run 56. The folded files equal that copy:

.. code-block:: text

   diff -r <4606ee6>/build/vdec_top_eco1/src/rtl rtl                   (no output)
   diff -r <4606ee6>/build/vdec_top_eco1/src/tb tb                     (no output)
   sed 's#build/vdec_top_eco1/src/##' <4606ee6>/build/vdec_top_eco1/src/design.json | diff - design.json   (no output)

The copy's ``design.json`` names its files under the copy's folder, which is
the only difference before the folder is taken off the paths.

Configuration bridge
--------------------

The outcome of a transfer that a reset meets was written first into
:doc:`../doc/interface` and :doc:`../doc/specification` (Configuration
bridge under reset), then the RTL (e876c89). A review of the change from the
requirements, the plan and those two pages alone found nine faults (B1 to B9
in :doc:`../doc/design_review`). The one of high severity, a request that
rises at the edge at which ``bridge_closed`` falls and so never lets the core
half arm, cannot arise in the RTL, which raises a request one edge after an
address phase that sees the flag clear; the fabric half now also refuses to
raise a request while ``bridge_closed`` is set. The core half's read data lost
its reset, because a read acknowledged before a core reset returned 0 after
it (B2). The other rows changed the pages only (9bbe432).

The testbench's run ``ahb`` gained the part ``bridge_resets``, written from
the pages: core reset pulses of 0.5, 1.5, 3, 5 and 8 ns and 2.5 us at every
eighth of the fabric period during ``CHAN_CFG`` and microcode writes, fabric
resets and both resets together with a write in flight, the first transfers
after each reset, reads in flight and a slow fabric clock (:doc:`../doc/verification`).
On the RTL of release 1.1 with the same testbench ``CHAN_CFG`` read back the
written value after 14 of 22 writes cut by a 0.5 ns pulse and after writes cut
by 1.5 and 3 ns pulses, and reads in flight returned 0; on the RTL of release
1.2 every check passes.

Of 42 mutants of the changed modules, 25 were caught at once. Two of the
survivors were real gaps, a core half armed without the closed flag and read
data cleared by the core reset, and the reads in flight and the slow-clock
trials were added to kill them (1402ddd). The others change nothing that the
ports can show, two of them proved so formally (:doc:`../doc/verification`,
Mutants of the changed modules). Sign-off's own draw over the whole top
caught 30 of 30 and 20 of 20 at 9bbe432, with 99.8% of lines and 99.5% of
branches covered.

Spare cells
-----------

The engine was built with its 60 sets (660 cells) from the same synthesized
netlist as before, and run 57 signed it off on the layout that ``make``
builds at 029b7f1 (a build in a separate folder and the main build gave the
same DEF and GDS, byte for byte):

.. code-block:: text

   SIGNOFF FAIL vdec_engine (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   fail wire_length_um: 2.1406e+05, recorded as 2.0973e+05 (within 4.19e+03)
   figures: synth_cells=30093 die_area_um2=15305 cell_area_um2=4897.4 power_mw=41.143 setup_slack_ns=0.11252 hold_slack_ns=0.016703

Only ``record`` failed, because the layout is new and its figures differ from
those of release 1.0 in ``runs/signoff.csv``; the release run records them.

.. list-table:: Cost of the spares in the engine
   :header-rows: 1

   * - Engine
     - Release 1.0 (run 47)
     - With spares (run 57)
   * - Utilization, routed
     - 52.5%
     - 53.2%
   * - Cells, routed
     - 33,210
     - 34,002 and 660 spares
   * - Cell area
     - 4,787 um2
     - 4,897 um2
   * - Setup and hold, sign-off
     - +65.1 ps, +9.7 ps
     - +112.5 ps, +16.7 ps
   * - Power of the workload
     - 41.43 mW
     - 41.14 mW
   * - Leakage of the spares at SS and TT
     -
     - 4.06 uW, 0.48 uW (OpenSTA)

The spares take 0.49 points of the engine's utilization. The clock tree of
the placement with spares has 493 buffers against 337, and the routed hold
repair added 634 buffers that the layout of release 1.0 did not need: the
other 0.26 points. Setup and hold differ from release 1.0 because the
placement around the fixed sets differs; no path runs through a spare.

Three checks of the flow stopped on the spare flops, whose clock pins are
tied low, at their first run: the stage check's ``check_setup`` (60
unclocked register pins), the floorplan checker's full-scan rule and flat
timing's gap count. Each now leaves ``spare_*`` out by name and prints how
many. The first sign-off of the engine with spares stopped in structure and
crossings, where Yosys refused a tie net named like its instance; the tie
nets are now ``spare_N_tie_low_out`` and ``spare_N_tie_high_out``. The global
placement script loaded the grid stage's database, which would have dropped
the spares silently; it now loads the ``spares`` stage, and the spare check
in CI fails without it.

Placement of the channel registers
----------------------------------

Run 58 is a series of placements of the top, each candidate at ``placed`` and
the survivors at ``final`` over three seeds of global placement, because the
targeted class alone moved between 295 and 509 buffers from seed to seed on
the unchanged flow. A region held the cells only through global placement,
because the buffers of the repairs and the clock tree join no group and the
legalizer moved cells up to 148 um out of a fence in a trial. The region of
the plan, the register block, the channel registers and the depuncturers
together, cut the targeted class by 35 to 45% wherever it stood in the spine,
but only the east spine routed: the spine offers about 500 horizontal tracks,
and each of the 1,020 program bits goes both to the read-back multiplexer
and to its depuncturer, so a compact cluster puts some 2,000 nets along it.
Run 59 took the region centred on the channel through ``make gds-top``, and
global routing stopped:

.. code-block:: text

   [WARNING GRT-9012] 3% of the die asks for more than detailed routing can fill, up to 165% near (183.5, 78.7) um.
   [ERROR GRT-0116] Global routing finished with congestion.

Shapes along the channel and the spine (a plus and a tee) routed and cut the
channel registers' classes by a third to 40%, but the FIFO read queues
followed the depuncturers, and the write path's read-back leg fell from
108 to 129 ps to 85 and 56 ps in one seed each, with the worst setup slack
down from 69 to 43 ps on average. The register block alone under its
AHB-Lite pins removed the 186 buffers of the AHB-Lite port classes, but put
the bridge 190 um from the channel registers, whose classes grew, and the
write leg from ``creg_*`` fell from 580 to 666 ps to 257 to 398 ps. No region
met both conditions of the plan, and none was kept. The census of the routed
top of release 1.2 (the layout of the release run, with the pins of release
1.0) gives for the classes of the channel registers:

.. code-block:: text

   cells by class (24831 in all; 213256 taps, fill and edge cells left out)
     synthesized 16816, load_slew 1034, rebuffer 4571, hold 1145, input 119, output 97, clkbuf 187, remap 489, macro 8, spare 363
   path class                                                  rebuffer  hold  dist med/max um
   channel registers -> logic of channel registers                  400    23   143.4/234.7
   logic of channel registers -> logic of channel registers         286     0    57.0/143.1
   channel registers -> logic of spine config register              152     0   137.8/184.3

against 240 for the first class in release 1.0 (run 44). The seeds of run 58
moved that class between 263 and 376 at ``final`` on one netlist, so the
difference is within the placement's spread; the register block and the
programs stand in the east spine as in release 1.0.

The top
-------

Run 60 was the whole sign-off of the first top of release 1.2 (d11ba28). By
the time 23 checks had passed and ``ir`` had opened for its listed cause, the
own check of the pin table showed that the top's pins were no longer those
of release 1.0:

.. code-block:: text

   pin table FAIL: doc/pin_table.inc differs from the table generated from build/vdec_top/final.def (172 lines)

The floorplan placed the pins with ``place_pins`` after a first placement of
the cells, as in release 1.0, so the new netlist and the spares moved 189 of
the 257 signal pins along their edges, although every pin kept its edge and
group. The sign-off run was stopped. ``flow/pin_freeze.py`` now writes a
``place_pin`` for every signal pin from the routed top of release 1.0 (as
``4606ee6`` builds it) into ``flow/settings/vdec_top_pins.tcl``, which the
floorplan sources in place of ``place_pins`` (af7b817), and ``make
own-checks`` holds the top to the pin table (``pin-table-check``). Every pin
then has the layer, shape and place of release 1.0, marked fixed.

The moved pins had also cost cells. With them the top placed 25,759 cells
and 363 spares, over the own check's ceiling of 25,725, and the repairs added
1,316 slew buffers against 876 in release 1.0, 765 of them in the east spine.
With the pins of release 1.0 the top places 24,460 cells and 363 spares
(24,823 against the ceiling), 1,034 of them slew buffers, and the flow's
final report gives +82.9 ps of setup and +10.8 ps of hold.

Release run
-----------

Run 61 is the release run, ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
from a clean checkout of ``abf7016`` (43 minutes). Its layouts are byte for
byte those of the main build of the same commit, and the engine's those of
run 57.

.. code-block:: text

   SIGNOFF PASS vdec_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN vdec_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=17443 die_area_um2=75353 cell_area_um2=3465.3 power_mw=186.18 period_ns=1.111 setup_slack_ns=0.12981 hold_slack_ns=0.01069
   fail drop/VDD: 1.7754 % (at most 1.4), 12.4 mV at u_engine3 (305.127, 44.976)
   fail drop/VSS: 2.2764 % (at most 1.4), 15.9 mV at u_engine0 (115.048, 143.1)
   own checks FAIL: check-targets

.. list-table:: The top, release 1.0 (run 47) and release 1.2 (run 61)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.2
   * - Setup, slow corner; hold, fast corner (sign-off)
     - +96.6 ps, +12.3 ps
     - +129.8 ps, +10.7 ps
   * - Flat timing, functional mode: setup, hold
     - +75.0 ps, +10.5 ps
     - +90.5 ps, +10.8 ps
   * - Cells, placed (taps and fill left out)
     - 24,678
     - 24,823, 363 of them spares
   * - Synthesized cells
     - 17,150
     - 17,443
   * - Power of the block
     - 187.47 mW
     - 186.18 mW
   * - Static drop by sign-off, VDD and VSS
     - 1.788%, 2.293%
     - 1.775%, 2.276%
   * - Static drop by ``ir-check`` in all, VDD and VSS
     - 1.44%, 1.39%
     - 1.44%, 1.38%

The own checks passed but the IR-drop sum, which is listed: flat timing in
both modes at both corners, the scan shift through 19 chains with the 273
spare flops left out, the four-state reset simulation, the reset structure,
``ir-check``, the spare check on both routed levels (16.01 um and 26.33 um
at worst, against 18 and 28 um) and the pin table. The ``tool:`` row of the
top's drop was tried again with signoff 1.6d in this run and reads as
before. ``make handoff handoff-readback RUN=61`` in the same checkout then
wrote the hand-off (:doc:`../doc/release`, Release 1.2).

What did not run: the top's sign-off with ``[frozen]`` against the top of
release 1.0, because 1.2 is a new implementation and no cell is frozen; the
fix from the spares of :doc:`../doc/specification` was worked out on the
layout, not made; and the ECO stages, which wait for the next change, were
not run on the routed top of release 1.2, because no patch is open in
``eco/``.
