Release 1.8
===========

Release 1.8 replaces the pause of release 1.7 and builds and signs off both
grades again. The release run is run 103 (:doc:`runs`).

A complete frame held by the next frame, and the pause's bits
--------------------------------------------------------------

On the RTL of release 1.7 (``6e9082e``) a complete frame still waited for
the next frame of its channel whenever that frame stalled the engine
without leaving the channel idle for 16 cycles, and the pause that let it
out changed the bits of the frame it paused. The own cases of
:doc:`../doc/verification` (Stopped frames and held beats) show both:

.. list-table:: Release 1.7 against 1.8, locked bench and own benches
   :header-rows: 1

   * - Case
     - Release 1.7
     - Release 1.8
   * - ``stop_bus_wlan``, ``stop_bus_dab``: another channel's full FIFO
       holds the bus
     - complete frame 3,437 and 3,423 cycles
     - within 1,060 (``bus_hold``)
   * - ``stop_slow_dvbs``, ``stop_slow_ccsds``: next frame at 0.60 and
       0.61 of the line rate
     - complete frame 1,712 and 1,688 cycles
     - within 1,060
   * - ``stop_next_dvbs``, ``stop_next_wlan``: next frame stops 3,000
       cycles after its first beat
     - complete frame 1,067 and 1,069 cycles, and the paused part in words
       of its own
     - within 1,060, words as the model's
   * - ``stop_noisy``, ``stop_noisy_eight_cell``: noisy frame stopped twice
     - 17 and 5 decoded bits changed, words split at the pauses
     - words as the model's
   * - ``stop_engine`` at the engine alone, both builds
     - word 12 0x47912ec6 against 0x17912ec6, 31 and 32 words against 29
     - words as the model's

The cause was in the survivor memory: its pointers read only together with
a write, so a complete frame's last blocks were traced only as further
steps were written. The pause made those steps up, at the cost of the
paused frame's path.

Fix
---

The merge and decode pointers now read as soon as their blocks are ready,
whether or not a step is written: a merge once its block is complete, or
from the last frame end written in the block still being written; a full
decode once the merge of the block above has ended. When an open frame has
waited for a step after a frame end, that end's block is decoded in part,
from the end down, while the merge above it is not done, and the full
decode later ends above it. A frame's steps stay consecutive, so its bits
and words are those of the model without stops, and the model lost its
``pauses`` argument. The pause, ``step_idle`` and the top's idle count are
gone.

Review and own runs
-------------------

The first version (``6c09a87``) was reviewed by working cases in
simulation (:doc:`../doc/design_review`, Release 1.8). Decoded bits equalled
the model's in all 1,600 runs, and two faults held a complete frame back:
W1, a stop that ended before the decode pointer was free (1,797 cycles
after a stop of 760), and W2, a decode in part slowed by the resumed
writer (1,095). The repair of ``c46faae`` fixed both. The resume runs
written for them, and a sweep of their stops, then found W4 (stops of 10
to 250 cycles, 1,132 against 1,032 at the engine alone), which the repair
of ``c435858`` fixed with a full decode that ends above the part; that
repair's relaxed step control stopped both pointers in the locked
``backpressure`` run (W5), fixed in the same commit. W6 (a short next
frame ending in the decoded block, 1,032 against 932) was fixed in
``460f9da``. On the RTL of ``cea4c47`` the resume sweep of 0 to 1,400
cycles passes in both builds at three frame ends, and the review's random
and corner campaigns passed again: 200 and 150 runs of random timings in the
16-cell and eight-cell builds and 100 of unterminated frames, every word
equal to the model's and no assertion failing.

Clearing the reversal buffer's codes outside a decode in part took the
routed engine to 54.3% of its core, over the own check's 52 to 54%; each
buffer now keeps the range of steps its decode gave (``e40fe7d``), and the
engine of ``cea4c47`` routes at 53.7%.

Sign-off allows twelve runs of a bench, so the two stop cases first added
to the levels' run lists failed its design check (15 runs); the own benches
of stopped frames joined coverage and mutants as extra benches instead.

What is still missed
--------------------

A frame whose own input stops or slows cannot meet the latency bound for
its own bits, since a bit decoded bit-exact to the model needs the later
steps of its frame. Run 101 (``make bench-stop-latency`` at ``cea4c47``)
measures 3,886 cycles after a stop of 3,000 and 2,527 at 0.60 of the line
rate, while the workload measures 1,054. The miss stands in
``signoff/pending``.

Release runs
------------

Run 102 (``make signoff`` at ``cea4c47``) signed off ``vdec_engine`` and
``vdec_engine_1ghz`` and stopped at ``vdec_top``:

::

  FAIL  electrical   11 of 13 items passed, 97 s
          fail slew/func/SS: 13 pins over; worst rebuffer51850/A 0.327 ns (at most 0.32), rebuffer51849/A 0.327 ns (at most 0.32)

All 13 pins were loads of one INVx1 in the scan-enable tree. Each mode's
constraints hold ``scan_en`` and ``scan_mode`` constant, so the flow's timer
gave their nets no slew and none of its repairs saw them; the net was not
slow in release 1.7 only because its loads were placed closer. The top's
route stage now repairs those nets once more with the constants lifted
(``repair_scan_nets``), which resized one cell and added two buffers, and
sign-off's electrical check on the rebuilt top passed with no pin over.

Run 103 (``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at ``2d56663``,
77 minutes) gives ``SIGNOFF PASS`` at all four levels and passes the own
checks of both grades:

.. list-table:: Release 1.7 (run 97) against 1.8 (run 103)
   :header-rows: 1

   * - Figure
     - 1.7, 900 MHz
     - 1.8, 900 MHz
     - 1.7, 1 GHz
     - 1.8, 1 GHz
   * - Setup, engine / top (ps)
     - +50.0 / +55.0
     - +50.6 / +67.1
     - +29.2 / +54.3
     - +13.3 / +33.1
   * - Hold, engine / top (ps)
     - +10.0 / +8.4
     - +10.4 / +11.0
     - +13.3 / +8.4
     - +9.6 / +8.0
   * - Flat timing, func setup / hold (ps)
     - +41.8 / +9.8
     - +39.7 / +10.3
     - +36.4 / +8.3
     - +35.6 / +8.6
   * - Power, engine / block (mW)
     - 25.98 / 116.51
     - 25.50 / 114.72
     - 28.71 / 129.13
     - 28.15 / 126.76
   * - Drop in all, sign-off / own check
     - 1.44% / 0.72%
     - 1.41% / 0.70%
     - 1.60% / 0.82%
     - 1.56% / 0.77%
   * - Cells, engine synthesized / placed
     - 30,722 / 34,287
     - 31,589 / 35,156
     - 29,329 / 33,203
     - 30,959 / 34,842
   * - Engine utilization
     - 53.0%
     - 53.7%
     - 52.5%
     - 53.7%
   * - Coverage, engine lines / branches
     - 96.4% / 95.7%
     - 99.2% / 99.2%
     - as 900 MHz
     - as 900 MHz

The engine grew by about 870 cells, the pointers' own counters and the
per-block records of frame ends, less the pause logic; its coverage rose
with the own benches of stopped frames among sign-off's benches. A
clean-clone ``.ci/run`` of ``2d56663`` passed 53 of 53 gates in 15 min 52 s
beside the release run (run 104).

Not run for this release: other placement seeds, ``signoff run --release``
on the four levels, Vt, sizing or placement remedies, the ECO own checks
that need release 1.3's build, and rebuilds of releases 1.0 to 1.7.
