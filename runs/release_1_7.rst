Release 1.7
===========

Release 1.7 mends two defects found against the RTL of release 1.6
(``f9e57ad``) and two checks that were weaker than the documents claimed,
and builds and signs off both grades again. The release run is run 97
(:doc:`runs`).

A complete frame held behind the next frame
-------------------------------------------

A terminated 600-step CCSDS frame in 75 beats, the first beat of the next
frame, and then no beat for 20,000 cycles: none of the first frame's 19
words left, and no ``FRAME_DONE``. The engine padded only between frames,
and once the next frame's first step was taken a cycle without a step
stalled it, while the blocks holding the first frame's tail are traced only
as further steps are written.

The first repair paused the open frame whenever no step was ready and a
complete frame waited. The locked bench then failed 5 of its 12 runs
(``standards_b`` 24 mismatches, ``frames`` 4, ``noise`` 161 wrong bits of
1,065): one-cycle stalls split words, and the ``noise`` run holds a channel
for up to 539 cycles behind another channel's full FIFO with a complete
frame waiting, and checks each frame against a whole-frame decode. A probe
counted, in each stall with a complete frame waiting, the cycles with the
input bus free: at most 6 over seeds 1, 2, 5 and 6 of the ``noise`` run,
while the stalls themselves reached 601 cycles. The pause was therefore
tied to an idle source (``step_idle``), which the top raises after 16
cycles in a row with the bus free and nothing of the channel in flight.

A review of that design (:doc:`../doc/design_review`, Release 1.7) found
that the top's first count was one for all channels and stayed full
whenever no FIFO was full, so a source sending each beat 4 cycles late was
paused 15 times in 400 steps and a resume waited 595 cycles for a mark
entry. The count was made per channel. It also found that the model could
describe only a stop that lasts until every entry is free, and that the
locked runs never pause a frame.

.. list-table:: The first frame's words, 600-step frame then a stopped frame
   :header-rows: 1

   * - RTL
     - Words of the first frame
     - Last word after its last beat
   * - Release 1.6
     - 0 of 19 in 20,000 cycles
     - never
   * - Release 1.7
     - 19 of 19, equal to the model's
     - 1,284 cycles (channel 0), 1,285 (channel 3)

CHAN_STATUS blind to the input buffer
-------------------------------------

With channel 2's one-beat frames holding the bus, a one-beat frame of
channel 0 taken behind channel 2's waiting beat read ``CHAN_STATUS`` 0x6
(no open frame, engine idle, FIFO empty) at T+31, and a ``CHAN_CFG`` write
with ``ENABLE`` 0 then discarded the beat as ``PROTOCOL``. The input stage
now reports the channels of its held beats, and ``ENGINE_IDLE`` includes
them: the same read gives 0x4, and a driver that waits for idle before the
write gets its word (idle after 108 reads, about 1,970 cycles, once the
frame's last word has left).

Sign-off runs and the transition limit
--------------------------------------

The engine levels listed 11 runs. Both now list the twelve of
``design.json``, so the routed engine netlists of both grades ran the
unterminated case and the core resets that meet microcode writes in run 97.
Both tops' constraints now hold the ``fabric_clk`` data nets to 150 ps; in
run 97 sign-off found no pin over its limit, and the top's ``fabric_clk``
paths kept +181.9 ps (900 MHz) and +232.1 ps (1 GHz) of setup and +10.7 and
+10.6 ps of hold, with at most 97.6 and 80.1 ps of transition on their
five worst paths.

Layout
------

The engine gained a pin, so the 900 MHz engine placed its pins anew and the
1 GHz engine takes them from it (``flow/pin_freeze.py`` on the routed
900 MHz engine at ``1c114d6``). Before the release run, the four levels
were built at the commits of the repairs with the flow's figures:

::

  vdec_engine       worst slack max 41.85  hold 10.30
  vdec_engine_1ghz  worst slack max 36.07  hold 13.30
  vdec_top          worst slack max 41.39  hold  9.82
  vdec_top_1ghz     worst slack max 50.43  hold  8.32

Release run
-----------

Run 97 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean
checkout of ``69bee24`` (74 minutes). All four levels give ``SIGNOFF
PASS`` and the own checks of both grades pass; the figures are in
:doc:`../doc/release` (Release 1.7) and the README.

.. list-table:: Release 1.6 (run 94) and release 1.7 (run 97)
   :header-rows: 1

   * - Figure
     - 900 MHz, 1.6
     - 900 MHz, 1.7
     - 1 GHz, 1.6
     - 1 GHz, 1.7
   * - Setup, engine / top (ps)
     - +47.4 / +55.1
     - +50.0 / +55.0
     - +30.5 / +30.3
     - +29.2 / +54.3
   * - Hold, engine / top (ps)
     - +9.4 / +8.6
     - +10.0 / +8.4
     - +9.9 / +10.2
     - +13.3 / +8.4
   * - Cells placed, engine / top
     - 33,880 / 24,119
     - 34,287 / 24,188
     - 33,053 / 23,726
     - 33,203 / 24,176
   * - Power, engine / block (mW)
     - 25.94 / 116.46
     - 25.98 / 116.51
     - 28.81 / 129.56
     - 28.71 / 129.13
   * - Coverage, engine (lines / branches)
     - 99.0% / 98.2%
     - 96.4% / 95.7%
     - 99.0% / 98.2%
     - 96.4% / 95.7%
   * - Mutants, engine
     - 30 / 30, 19 / 20
     - 28 / 30, 16 / 20
     - 30 / 30, 19 / 20
     - 28 / 30, 16 / 20

The engine's coverage fell and six mutants of the pause survived, because
the locked runs never pause a frame; each survivor fails an own CI run
(:doc:`../doc/verification`, Paused frames and held beats).

Not run or not judged
---------------------

- Placement seeds other than seed 1.
- Vt, sizing and placement remedies, because no path needed them.
- The ECO own checks that need the build of release 1.3's fix.
- The three latency misses of ``make bench-pause-latency`` stay outside CI.
