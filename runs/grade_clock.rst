Clock branches of the FIFO SRAMs and the tie pairs, 1 GHz top
================================================================

The top of the 1 GHz grade clocks each FIFO SRAM through its own clock
gate. Up to commit 7e7ed35 the gate's clock came from a timed tap of the
register tree, as in release 1.5. This record compares that tap with a
clock branch of its own for each SRAM, and places the tie cells of the
``REVISION`` minor field in pairs. Both changes are switched on only by the
grade's settings (``memory_branch_pitch`` and ``tie_pair_cells``), so the
900 MHz levels take the old code.

Runs
----

Each figure comes from ``make THREADS=4 final-top-1ghz`` with
``PLACE_SEED`` unset (seed 1), 2 and 3. The engine's abstract and Liberty
views of the grade were held at those of the default build for every run
(``make -o`` on the four views), so only the top was placed again. The
"before" runs are commit 7e7ed35 and the "after" runs commit b655c6c.

- Clock arrivals after routing are read from ``final.odb`` with
  ``final.spef`` at the slow corner, against the mean arrival at 3,874
  register clock pins (SRAMs and tied spare flops left out) less 120 ps,
  which is the target of both the tap and the branches.
- Hold buffers at the FIFO SRAMs are the repair's ``hold`` buffers whose
  fan-out reaches an input pin of a FIFO SRAM (``addr_in``, ``ce_in``,
  ``wd_in``, ``we_in``) through buffers only, as the "direct" column of
  ``flow/buffer_census.py`` counts them. The split by SRAM follows the
  same walk from each buffer.
- Cells are those of the census: every placed cell but taps, fill and edge
  cells.
- Pair distance is the distance between the origins of the two tie cells of
  each bit of ``u_revision_minor`` in ``final.def``.

Cause
-----

At 1 GHz the tap did worse than in release 1.5. It found its nets one to
four levels above the copied leaf, never the six it may climb, and on every
seed all four SRAMs' clocks arrived 63 to 131 ps after their target after
routing. The hold repair then padded the SRAMs' inputs from FIFO control:

::

  timed tap of g_channel\[1\].u_fifo.u_sram.u_macro: clknet_4_0_0_core_clk, 4 levels above its leaf, arrival 476.8 ps for 336.5 ps (registers' mean less 120.0), input slew 94.3 ps
  timed tap of g_channel\[2\].u_fifo.u_sram.u_macro: clknet_5_0_0_core_clk, 1 levels above its leaf, arrival 484.1 ps for 281.4 ps (registers' mean less 120.0), input slew 75.4 ps

Fix
---

The clock tree stage now gives each SRAM's gate a chain of ``BUFx12f`` from
the net of the root buffer (``clknet_0_core_clk``), laid along the path
from the root buffer down the channel between the engine columns, west
along the spine and up or down the west strip to the gate, which stays
beside the SRAM's clock pin. The first buffer stands beside the root buffer
and each drives an equal share of the path, about 380 um in all. Each net of
the branch is marked as a clock net. The stage builds the chain with one
buffer every 130 um (three on this path) and with up to five more, times
each, and keeps the count whose arrival comes nearest the target with no
transition over 110 ps at a clock input of the branch. Each buffer more
adds 7 to 15 ps. Every count is a branch of its own, so no placement can
leave an SRAM at a leaf. The stage reports each branch:

::

  g_channel\[0\].u_fifo.u_sram.u_macro with 3 buffers: arrival 272.6 ps, slew 88.5 ps
  g_channel\[0\].u_fifo.u_sram.u_macro with 4 buffers: arrival 279.7 ps, slew 58.1 ps
  g_channel\[0\].u_fifo.u_sram.u_macro with 5 buffers: arrival 289.3 ps, slew 42.8 ps
  clock branch of g_channel\[0\].u_fifo.u_sram.u_macro: 3 BUFx12f_ASAP7_75t_L from clknet_0_core_clk over 380.6 um to g_channel\[0\].u_fifo.u_sram.u_gate.u_icg, arrival 272.6 ps for 268.3 ps (registers' mean less 120.0), worst slew 88.5 ps
  clock of g_channel\[0\].u_fifo.u_sram.u_macro after legalizing: arrival 277.8 ps for 268.3 ps

After detailed placement, both tie cells of each bit are locked side by
side in the nearest free stretch of row beside the gate that reads the bit,
and the cells around them are legalized. The first form locked them at the
load's edge without looking for room, and on seed 3 a pair overlapped a tap
cell and a spare flop, so detailed placement stopped (``DPL-0033``). The
pairs now take a stretch clear of row ends, fixed cells and blockages within
three rows and 20 um. The pairs stand where their loads are, in the spine
near x = 102 to 121 um, or in the west strip and its north-west corner
under the AHB-Lite pins.

Results
-------

.. list-table:: 1 GHz top, before (7e7ed35) and after (b655c6c)
   :header-rows: 1

   * - Figure
     - Seed 1, before
     - Seed 1, after
     - Seed 2, before
     - Seed 2, after
     - Seed 3, before
     - Seed 3, after
   * - SRAM clocks after routing, channels 0 to 3 (ps)
     - 342, 394, 392, 394
     - 256, 242, 252, 248
     - 362, 360, 362, 360
     - 280, 282, 278, 280
     - 370, 371, 370, 371
     - 272, 272, 271, 269
   * - Target after routing (ps)
     - 279.1
     - 260.6
     - 283.7
     - 275.2
     - 240.1
     - 279.1
   * - SRAM clocks at the clock tree stage, and target (ps)
     - 412, 454, 446, 421 for 300.0
     - 278, 278, 277, 277 for 268.3
     - 468, 477, 450, 396 for 336.5
     - 302, 302, 301, 301 for 294.2
     - 417, 423, 484, 405 for 281.4
     - 295, 297, 294, 285 for 287.1
   * - Branch buffers, channels 0 to 3
     - tap
     - 3, 3, 3, 3
     - tap
     - 5, 5, 5, 5
     - tap
     - 5, 5, 5, 4
   * - Hold buffers at the FIFO SRAMs, channels 0 to 3
     - 11, 77, 74, 77
     - 14, 17, 11, 20
     - 61, 61, 58, 62
     - 0, 0, 0, 0
     - 123, 163, 121, 163
     - 4, 19, 5, 10
   * - Hold buffers at the FIFO SRAMs, all
     - 239
     - 62
     - 242
     - 0
     - 570
     - 38
   * - Hold buffers at the top, all
     - 1,327
     - 812
     - 1,377
     - 1,154
     - 1,532
     - 1,281
   * - Setup WNS, clock tree stage / final (ps)
     - +72.9 / +26.7
     - +53.8 / +36.5
     - +35.4 / +19.1
     - +54.6 / +14.0
     - +70.1 / +34.0
     - +53.0 / +35.3
   * - Hold WNS, clock tree stage / final (ps)
     - +9.6 / +9.1
     - +8.4 / +10.0
     - +8.9 / +7.3
     - +9.0 / +9.4
     - +8.1 / +8.9
     - +8.0 / +11.7
   * - Cells
     - 24,347
     - 23,734
     - 23,923
     - 24,074
     - 23,814
     - 23,942
   * - Tie pairs, distance (um)
     - 235 to 400
     - 0.2 each
     - 410 to 463
     - 0.2 each
     - 227 to 409
     - 0.2 each

On every seed the branches bring the four SRAMs within 19 ps of their
target after routing (4 to 18 ps early, 3 to 6 ps late, 7 to 10 ps early),
all four within 14 ps of each other, where the tap left them 63 to 131 ps
late and up to 52 ps apart. The count of buffers follows the target: three
on seed 1, five on seed 2. The hold buffers at the FIFO SRAMs fall from 239,
242 and 570 to 62, 0 and 38, and the hold buffers of the whole top by 220
to 520. The cell count falls on seed 1 only (613 fewer), because the
repairs of seeds 2 and 3 placed more slew buffers and rebuffers elsewhere.
Setup and hold stay met on every run. The worst setup paths lie in the
depuncturers, the channel registers, the engines' scan outputs and the
output merger, and move with the placement, not with the SRAMs' clocks. On
seed 2 the worst, ``u_engine3`` to ``u_output_merger.word_ready[0]``, is
5 ps under the worst of the tap's build.

The hold buffers that remain are on the write data from FIFO control's
write buffer (``buffer_word``) into ``wd_in``. At the slow corner the
branch arrives about 130 ps ahead of the registers' mean. It has fewer and
longer stages than the tree, and at the fast corner it arrives only about
45 ps ahead, while the repair holds the SRAMs' inputs to 25 ps more than
the registers. In a first build of seed 1 the worst hold into ``wd_in`` after
routing was +58.8 ps at the fast corner, from
``g_channel[1].u_fifo.buffer_word[0][21]`` (clock at 201.1 ps) against the
SRAM's clock at 155.2 ps.

Routing stays clean. The router's check found no violation at the route,
recovery and finish stages (``route_drc.rpt``, ``recover_drc.rpt`` and
``finish_drc.rpt`` are empty on all six runs), the final extraction reports
no pin at or over a limit, and the routed transition is at most 74.1 ps at
a branch buffer's input and 62.0 ps at an SRAM's clock pin, within the
110 ps that the stage allows and the 150 ps of the constraints.

::

  [INFO RCX-0910] Routed: setup slack 36.471, total 0.000, hold slack 10.048, pins at or over limits 0.
  router markers after the routed repair: 0

Failures on the way
-------------------

The first form of the tie pairs stopped detailed placement on seed 3, as
said above. A second form unlocked the pairs after legalizing, and on seed
2 the legalizing after the later repairs parted six pairs by up to 1.0 um,
so the pairs now stay locked, as the spare cells are fixed.

With the branches, seed 3 stopped in the recovery stage:

::

  [WARNING RSZ-0097] Instance hold62187 cannot be removed because it is not a buffer, functions as a feedthrough port buffer, or is constrained
  Error: recover.tcl, 197 recover: the recovery added cell hold62187

The recovery's own hold pass had buffered a scan input of
``g_channel[2].u_program``, and the removal refused the buffer because a
cell beside it was still marked not to be touched. The stage now releases
the kept cells first, and seed 3 finished with the buffer taken out. The
change reaches the 900 MHz levels' scripts, and their layouts came out the
same (see below).

Not checked
-----------

Sign-off was not run on any of these layouts, so the figures are the
flow's own, and flat timing across the engines was not run. The target is
set at the slow corner alone. The pitch of 130 um gives three buffers at the
fewest (about 273 ps at the clock tree stage on these placements), so a
placement whose target falls further below that leaves the SRAMs late by
the difference. The "before" runs of seeds 2 and 3 and the "after" runs of
seeds 2 and 3 were made in scratch copies of the commits with their own
build folders, seed 1 in the work tree.

The 900 MHz top was built again with ``make THREADS=8 views-engine`` and
``make THREADS=8 final-top gds-top`` after each change of a shared script,
and its ``final.def`` and ``final.gds`` are the same byte for byte as those
of release 1.5's build.
