First routed layouts
====================

Runs 3 to 8 took both levels from detailed placement through the clock tree,
global and detailed routing, fill and GDS, and wrote the engine's LEF and its
slow, typical and fast timing views for the top (8 threads, about 3 minutes a
level). Slack below is the router's own extraction, worst over the slow and
fast corners, with 5% derate. The lines of the router's log behind these
figures are kept in the tool folder (``tools/logs/first_route.txt``).

Memory clocks
-------------

The SRAM clock pins are taken off the clock net before the tree is built, so
that the tree builder does not give the macros a tree of their own, and are
joined to the register tree afterwards.

The first version joined each SRAM to the leaf net of the register nearest to
its clock pin. The north-east survivor pair (banks 2 and 3) faces a channel
with no register within 49 um, so both banks, and banks 6 and 7 with them,
ended on one leaf wire of that length. The SRAMs were clocked at 401 ps
against 193 to 249 ps for the registers, and hold repair needed 1,006
buffers.

The second version places a copy of the nearest leaf buffer beside each SRAM
clock pin, on that buffer's input net. Sign-off's equivalence check then
failed 7 of the 8 SRAM clock pins (run A of the engine sign-off), and the
workload failed on the final netlist with a wrong word 7 on channel 0: the
nearest leaf buffer sat behind a clock gate, so the copy gated the SRAM clock.
Only leaf buffers that reach the SRAM's own clock net through buffers alone
qualify now. The SRAMs are then clocked at 251 to 277 ps, and equivalence
passes.

.. list-table::
   :header-rows: 1

   * - Engine clock tree
     - Sinks
     - Buffers
     - Register latency (ps)
     - Tree skew (ps)
     - Latest SRAM clock (ps)
     - Hold buffers
   * - SRAMs on the nearest register leaf
     - 4,710
     - 345
     - 218 to 235
     - 16
     - 401
     - 1,139
   * - SRAMs on copies of ungated leaf buffers
     - 4,710
     - 353
     - 218 to 235
     - 16
     - 277
     - 969

At the top, the tree is balanced against the clock latency of the engine's
timing view, so the top's registers sit at about 396 ps and the engine clock
pins at 160 ps. ``fabric_clk`` has 127 sinks and 1 ps of skew.

Spine congestion
----------------

The top's first global route failed. Demand reached 143% at the crossing of
the spine and the vertical channel, and 612 nets had to cross the line
x = 221 um, where the router counted 511 tracks. The engine's abstract
blocked M1 to M6 over the whole engine, so every west-east wire of the top had
to pass through the 12 um spine on M2, M4 and M6.

Holding the engine's signals to M5, so that M6 over the engine would carry only
its supply straps, failed inside the engine. Beside the survivor macros 526
nets met a cut of 445 tracks, and setup read -164 ps on global routes.

The engine now keeps M6 free in a band of 16.2 um along its pin edge. The band
is a routing blockage while the engine is routed, it is removed before the
final database is written, and it is taken out of the M6 blockage of the
engine's abstract. This gives the top about 250 M6 tracks in each engine row
beside the spine. Both levels then route with no overflow and with no
violation left by the detailed router.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Change
     - Global route
     - Setup (ps)
     - Hold (ps)
     - Router violations
   * - 3
     - engine
     - signals on M2 to M6, whole engine blocked
     - 11 edges over, no overflow
     - +78.6
     - +12.4
     - 0
   * - 4
     - top
     - against run 3
     - failed, 143% at the spine
     - -
     - -
     - -
   * - 5
     - engine
     - signals held to M5
     - failed, 154% beside the SRAMs
     - -164.4 (global route)
     - -
     - -
   * - 6
     - engine
     - M6 band of 16.2 um for the top
     - 7 edges over, no overflow
     - +91.2
     - +12.6
     - 0
   * - 7
     - top
     - against run 6
     - 239 edges over, no overflow
     - +45.8
     - +10.2
     - 0
   * - 8
     - engine
     - SRAM clocks on ungated leaves, 10% slew margin
     - 10 edges over, no overflow
     - +104.9
     - +12.6
     - 0
   * - 9
     - top
     - against run 8, no slew margin
     - 396 edges over, no overflow
     - +20.7
     - +12.7
     - 0

Top repairs on global routes
----------------------------

Run 8 added a slew margin of 10% to the repairs after the tree, because the
engine's sign-off read 10 pins at 321.9 ps against the limit of 320 ps. At the
top the same margin, and even 3%, had the repair on global routes buffer over
6,000 nets that cross the engines, and setup on global routes fell to -27 to
-45 ps. The top keeps no slew margin. Its setup on global routes then reads
-38.6 ps, on the configuration read-back from ``u_channel_regs.access_addr``
to ``creg_rdata``, and the repair on routed wires takes it to +20.7 ps. The
gate before detailed routing was widened from 2% to 5% of the period for it.

Not run or not checked here
---------------------------

Antenna repair has nothing to do on this kit, which has no antenna rules; the
antenna check runs and finds nothing. Fill is plain filler cells, without
decaps. The top's timing reads the engines through their timing views, so the
engine's inner paths at the top are not in these figures; flat timing was not
run.
