Verification
============

The top-level testbench ``vdec_tb`` checks ``vdec_top`` at its ports against
the reference model. It was written from :doc:`interface` and
:doc:`specification`, not from the RTL. Each run loads one test case that
the model generated, programs the registers over AHB-Lite, offers the case's
beats on the ``sym_`` bus and compares every word on the ``dec_`` bus with the
model's. It also measures latency and throughput, and checks the register
block, the events and the resets directly. Runs pass only on a final
``BENCH PASS`` line. Every mismatch raises ``$error`` after a single
``BENCH FAIL`` line.

Apart from the eight-cell build, the bench instantiates the design once as
``dut`` with no parameter override and does not reach inside it. It uses no
DPI and writes no file, so the same runs serve sign-off on the RTL, on both
netlists and for mutants. Each engine is
tested where it stands: the engine's own sign-off uses this bench with the
instance ``dut.u_engine0`` and the twelve runs of ``design.json``, which
``designs/vdec_engine.json`` and ``designs/vdec_engine_1ghz.json`` list in
the same order, and all four copies see traffic in every run. Sign-off
allows twelve runs of a bench, so its coverage and mutants also take own
benches of each level (``[[extra_bench]]`` in the levels' configurations):
``vdec_engine_stop_tb`` with ``stall`` and ``resume`` for the engine, and
``vdec_stop_tb`` with ``bus_hold`` on ``stop_bus_wlan`` and
``backpressure_hold`` for the top (Stopped frames and held beats, Engine
alone with stopped steps). They are not part of a release run's bench.

Testbench structure
-------------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/vdec_tb.sv``
     - Clocks, resets, the design, the runs and the end-of-run analysis.
   * - ``tb/vdec_tb_source.sv``
     - ``sym_`` driver: beats in file order, each no earlier than its
       earliest cycle, held while ``sym_ready`` is 0. Records when each beat
       was taken and every cycle in which the bus was held.
   * - ``tb/vdec_tb_sink.sv``
     - ``dec_`` monitor: compares each word with the next expected word of
       its channel, checks that a word stays unchanged while ``dec_ready`` is
       0, and drives ``dec_ready`` (always 1, or random in the back-pressure
       run).
   * - ``tb/vdec_tb_ahb.sv``
     - AHB-Lite master and interconnect: single transfers with wait states
       and the two-cycle ERROR response. Records the fabric edges at which
       each address phase and data phase completed.
   * - ``tb/vdec_tb_pkg.sv``
     - Register map, bounds, the microcode of a code computed from its
       generators, and the failure counter.

``core_clk`` runs at the period given by ``+period_ns`` (1.111 ns when it is
absent). ``fabric_clk`` runs at 2.222 ns and starts 0.377 ns late. Only the
``ahb`` run slows it, in the last phase of its first part and in the last
step of ``bridge_resets`` (see Register block and Configuration bridge under
reset). At the bench's resolution of 1 ps the core half period rounds to
0.556 ns, so the two clocks drift slowly against each other, as asynchronous
clocks do. The bench drives and samples every port on the falling edge of the
port's clock, which keeps it free of races in zero-delay netlist simulation.
A handshake counts in the core cycle of the rising edge that completes it.

The interconnect gives the design's ``hready`` the design's own ``hreadyout``
only while the design owns the data phase, that is, after an address phase
with ``hsel`` at 1, and 1 otherwise, as when another slave or the default
slave answers. ``fabric_rst_n`` resets the slave alone, not the bus, so the
bus completes address phases to the slave while it is in reset and the master
never waits for a reset to end. Every run uses this bus.

Each run starts with both resets asserted, releases the fabric reset and then
the core reset, lets four fabric cycles pass so that the fabric domain has left
reset, and waits until ``STATUS.CORE_RESET`` reads 0. From then on
``sym_ready``, ``dec_valid``, ``hreadyout``, ``hresp`` and ``irq`` must never
be unknown. A watchdog fails the run when no beat, word or AHB transfer has
completed for 6,000 core cycles, or after 150,000 core cycles in all
(``+max_cycles=N`` changes the second limit).

Test cases
----------

A case is a folder ``tests/cases/NAME/`` with three files that
``tests/cases/generate.py`` writes from the reference model. Each holds hex
words separated by white space, starts with a comment line, and ends with a
marker whose field [127:96] (or first word, for ``regs.hex``) is
``FFFFFFFF``.

.. list-table::
   :header-rows: 1

   * - File
     - Entry
     - Fields
   * - ``regs.hex``
     - two 32-bit words
     - AHB byte address, then data. Written in order before any beat, with
       ``CHAN_CFG`` last.
   * - ``beats.hex``
     - one 128-bit word per beat
     - [127:96] earliest core cycle, counted from the first cycle after the
       register writes. [75:74] ``sym_chan``, [73] ``sym_first``, [72]
       ``sym_last``, [68:64] ``sym_count``, [63:0] ``sym_data``.
   * - ``expect.hex``
     - one 128-bit word per output word
     - [127:96] line of the beat that carries the last soft value of the
       word's first step (for steps that the depuncturer appends, the frame's
       last beat). [75:74] channel, [72] last, [69:64] count, [31:0] data.

The bench reads the cases from ``tests/cases``, or from the folder that
``+cases=DIR`` names. Beat i + 1 is offered only after beat i was taken. The earliest cycles pace
each channel at one step per cycle with a lead of 3 cycles, so traffic that
the design keeps up with never fills a FIFO. The words of one channel must
leave in file order. The interleaving between channels is free, except in
the ties that the ``merger_turns`` case sets up (see Merger turns). The model
numbers steps from 0 after each core reset, so a case is replayed only after
a core reset or after its channel's engine has gone idle.

The model and the cases are tested by ``tests/test_model.py`` (pytest).
``test_cases_match_model`` and ``test_generator_is_repeatable`` hold the
committed cases to the model and to the generator, and
``test_high_snr_every_standard`` decodes two frames of every standard at high
signal-to-noise ratio and compares every bit, the appended ones included.
``test_unterminated_frame_decodes_from_its_end_state`` (R12) encodes an
unterminated frame whose last six data bits leave the encoder in state 45,
with CCSDS 1/2, DVB-S 7/8 and K = 5 at rate 3/4, and follows it by a second
frame at once or after 7, 40 or 300 padding steps. Without noise, both frames
must decode to their data bits followed by six zero bits.
``test_mark_release_waits_at_block_boundaries`` holds the ``mark_release``
case to its purpose: on every channel the 17th and 33rd frames start at steps
1024 and 2048, after the marks of blocks 0 and 4 are freed.
``test_merger_turns_tie_after_channel_1`` does the same for ``merger_turns``.
``tests/test_memory_map.py`` holds the survivor memory map of the
specification to its rules: one access per macro in every slot of both
builds, the distance between the decode pointer's last read of a macro and
the writer's first write to it (129 slots with 16 cells, at least 321 cycles
with eight), and the one-step distance of the withdrawn four-macro map. In
the RTL the survivor memory's assertions ``write_map``, ``read_map`` and
``second_read_map`` compare the bank enables and addresses at the macro pins
with the same map in every write. A map that kept the pair rotation but
dropped the alternating half still decoded every bench run bit-exact, and
only these assertions and tests fail on it.
It takes the beats on the bus in file order, one a cycle, derives the cycle
in which each block's words reach the merger as the bench does, and runs the
model's ``merger_order`` on them. The first words of every block of channels
0, 2 and 3 must arrive together, half a block period away from channel 1,
and leave as 2, 3, 0 right after a word of channel 1.

What every case run checks
--------------------------

* Each word equals the expected word of its channel in data, count and last.
  ``dec_count`` is 1 to 32 and the data bits at and above it are 0. A word
  beyond the expected ones fails, and so does any word in the 300 cycles
  after the last one.
* Latency. For each word, the cycles from the taking of its beat (field
  [127:96] of ``expect.hex``) to the taking of the word. The largest value of
  a frame is held to the 1,060 cycles of the requirements.
* After the case: ``FRAMES_IN`` and ``FRAMES_OUT`` of each channel equal the
  frames of the case, ``CHAN_STATUS`` shows an idle engine, an empty FIFO and
  no open frame, and ``IRQ_STATUS`` has ``FRAME_DONE`` set exactly for the
  channels that carried frames and no ``PROTOCOL`` event.

A frame is exempt from the latency bound when the bus was held for 16 cycles
or more during its life, or when its channel had eight or more frames in
flight at some time in that life, because a full FIFO or a full 16-mark store
stalls a channel by design. A frame's life runs from the taking of its first
beat to the taking of its last word. Holds of a few cycles are input-bus
arbitration, which the latency budget includes. Exempt frames are counted and
printed. The ``workload``, ``r1_worst``, ``unterminated`` and ``eight_cell``
runs allow no exempt frame. Every case is offered with a channel's frames back
to back or after its engine has stopped, as the cases' earliest cycles ensure,
because a frame that meets a padding engine may start at a step that the
model does not assume (R9). The second half of the ``unterminated`` run meets
padding engines on purpose and therefore compares bits, not words.

The model also takes the padding that a full mark store forces. The entry of
a frame whose last step lies in block b is freed when the engine takes step
B(b + 4) - 1, so a frame's first step that finds 16 entries in use waits, and
the engine pads, until the step after the first such release. This holds only
while the waiting frame's first step is ready, which a channel whose FIFO has
backed up behind the wait ensures. Behind such a wait a channel cannot be fed
two frames of one step in a row at one step per cycle, because each takes a
FIFO word and the FIFO reads one word in two cycles while its writes keep up
with the bus. A case therefore gives frames of at least two steps wherever a
channel's FIFO has backed up.

Throughput
~~~~~~~~~~

The ``workload`` run prints ``FIGURE bits_per_cycle`` over a window of whole
256-cycle block periods. The window opens in the quiet half of a block period
once every channel has delivered its first word, and closes before the first
channel's last word. Bits are counted from ``dec_count`` of the words taken in
the window. Because both ends fall where no word leaves, the figure is exact
for a design that delivers 256 bits per engine and block period. It must be
at least 4.0. The run also prints ``FIGURE max_latency_cycles`` over all words
and ``FIGURE cycles``, the core cycles from the start of traffic to the last
word, and its activity is the one that sign-off uses for power.

Runs
----

The runs are the ``plusargs`` entries of ``design.json``. A run uses the case
of its own name unless ``+case=NAME`` names another. Sign-off allows twelve
runs, so later checks are added as second parts of existing runs. With
``+then=NAME`` the bench pulses ``core_rst_n`` once the first part has ended,
clears ``IRQ_STATUS`` and runs the second part ``NAME``.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Run
     - Checks
     - Covers
   * - ``+test=workload +then=workload_mixed_order``
     - CCSDS 1/2, DVB-S 7/8, 802.11 (SIGNAL and DATA at 3/4 in one frame)
       and DAB 1/4 frames on the four channels at the line rate. Bit-exact,
       latency of every word, bits per cycle, no exempt frame. Then the same
       beats with two channels in byte order 1 (see Byte order below).
     - R1, R2, R3, R4, R5, byte order
   * - ``+test=standards_a``
     - CCSDS 2/3 and 5/6, DVB-S 3/4, 802.11 rate 2/3 frames. Bit-exact,
       latency.
     - R4
   * - ``+test=standards_b``
     - K = 5 and K = 6 codes with appended tail steps, DAB fast information
       channel, 802.11 SIGNAL and DATA frames back to back. Bit-exact,
       latency.
     - R2, R3, R4
   * - ``+test=dab``
     - DAB protection level 1-A and fast information channel frames, two
       channels each, back to back. Bit-exact, latency.
     - R3
   * - ``+test=dab +then=core_ready`` (``vdec_top_eco2`` only)
     - In place of ``+test=dab`` on the ECO level of release 1.3: the same
       first part, then the second part ``core_ready`` (see Release 1.3
       below).
     - R3, T3, ``CORE_READY``
   * - ``+test=r1_worst``
     - A rate 7/8 block start at beat position 13 while the other three
       engines finish blocks in the same cycle. Bit-exact, latency of every
       word, no exempt frame. After a core reset the ``merger_turns`` case
       follows (see Merger turns below).
     - R1, output merger
   * - ``+test=unterminated``
     - Unterminated frames that end in states other than 0 (45 on every
       channel, and 63, 1, 32, 17, 62, 5, 33 and 40), each followed at once
       by the next frame of its channel: CCSDS 1/2, DVB-S 7/8, K = 5 at rate
       3/4 and 802.11 at 2/3, one per channel.
       Bit-exact with the six appended zero bits, latency of every word, no
       exempt frame. The beats are then offered again with 8, 13, 90 and
       1,400 cycles (channels 0 to 3) before every later frame, so that the
       engines pad or stop between frames. Each channel's bit stream and
       frame count must equal the case's.
     - R12
   * - ``+test=frames``
     - One-beat frames, frames of a few steps and SIGNAL and DATA pairs on
       channels 1 to 3. Channel 0 starts once their beats are in and puts 16
       frames into block 0, so its 17th frame waits for step 1024. Sixteen
       block boundaries follow, each crossed by a frame that ends 1 to 12
       steps after it, so that the merge pointer's marks set the decode
       pointer's start state, and 24 short frames that wait for entries freed
       a block at a time. Bit-exact, latency of every frame that is not
       exempt. After a core reset the ``mark_release`` case follows: on every
       channel 16 short frames in block 0 and 16 in block 4, and the frame
       after each 16 held back so that its first step reaches the engine in
       the cycle in which the engine takes step 1023 or 2047, which frees the
       marks. That step then waits for exactly one cycle while the next step
       arrives. Bit-exact.
     - R2, R8, engine input queue
   * - ``+test=fifo_full``
     - Channel 0 beats all offered at once between paced beats of the other
       channels. The bus must be held while channel 0's FIFO is full: taken
       beats less the most that one step per cycle can have read must reach
       120 of the 128 beats at a hold. Bit-exact, so nothing is lost.
     - Head-of-line blocking
   * - ``+test=backpressure +case=standards_a +then=byte_order``
     - ``dec_ready`` random in short stretches, with rare stalls of 200 to
       600 cycles that fill the output buffers and back up the FIFOs. Words
       unchanged while held, bit-exact. Then last words of every count in
       each byte order, and byte order changes while words wait and flow
       (see Byte order below).
     - Back-pressure, byte order
   * - ``+test=resets +case=post_reset +then=byte_order_reset``
     - See Resets below. Then a core reset that clears the byte order in
       mid-traffic (see Byte order below).
     - R7, R10, R11, R13, byte order
   * - ``+test=ahb +then=bridge_resets``
     - See Register block and Configuration bridge under reset below.
     - Register map, F1
   * - ``+test=noise``
     - Four frames of 219 to 240 steps of random soft values on each channel,
       then 20 frames of 3 to 12 steps that fill every engine's mark store:
       K = 7 at rate 1/4 with four different generators on channels 0 and 2,
       so that all 16 labels occur, K = 7 at rate 1/2 on channel 1, and K = 6
       at rate 1/3 with its appended step on channel 3. Every channel has a
       puncture program: five segments with ``PUNCT_SEGS`` at 6 on channel 0,
       two segments on channel 2, one three-step period on channel 1, and on
       channel 3 ``PUNCT_SEGS`` at 0 with patterns that also mark the unused
       fourth output. Beats come in bursts of one to four beats of a random
       channel, up to 8 cycles apart, so that FIFOs fill and drain and
       depuncturers stall within frames. The bench depunctures and decodes
       each frame itself from the equations of the specification (branch
       metrics, modulo add-compare-select from the start metrics, traceback
       from state 0) and compares every bit. Pure noise lets every branch
       metric and every compare decide some of the bits.
     - R4

Resets
~~~~~~

The bench drives each reset pin on a falling edge and moves the change on by
0.1 ns while it lies within 50 ps of a rising edge of either clock. It books
each change as the number of rising edges of each clock before it, so the
edge counts of :doc:`interface` apply exactly and the later edge allowed for
a change close to an edge never arises. In test mode the bookings are
dropped. With them, every run that pulses a reset checks the following at
each falling edge:

* ``sym_ready`` and ``dec_valid`` are 0 from the third ``core_clk`` edge after
  ``core_rst_n`` falls to the third after it rises. A ``sym_ready`` that was 1
  at the fall is still 1 after the first and second edges, because the domain
  is still running. After the fourth edge after the rise ``sym_ready`` is 1,
  because the skid buffer is empty when the domain leaves reset.
* ``hreadyout`` is 0 from the third ``fabric_clk`` edge after
  ``fabric_rst_n`` falls to the third after it rises.

A pulse that falls and rises between the same two edges books both changes
at one edge count, and the domain is then in reset at the third edge after
the fall only.

A transfer that a fabric reset strands must end with the two-cycle ERROR
response at the sixth to eighth fabric edge after ``fabric_rst_n`` rises:
the domain leaves reset at the fourth, and the response takes two cycles.

The ``resets`` run programs the ``post_reset`` case (one short terminated
frame per channel) and goes through these steps:

#. A beat outside any frame raises ``PROTOCOL`` of channel 0, and
   ``IRQ_ENABLE`` is set to 0xFF.
#. Traffic starts with a core register read in flight. After two wait states
   ``fabric_rst_n`` falls for six fabric cycles. The read must wait and end
   with ERROR after the reset. A second fabric reset then finds the bus idle,
   and an ``ID`` read whose address phase completes at the fourth fabric edge
   after the rise must be served normally. ``IRQ_ENABLE`` and the
   ``PROTOCOL`` events must read 0, ``CHAN_CFG`` must be unchanged, the bus
   must never be held, and the case must decode bit-exact.
#. ``IRQ_ENABLE`` is set to 0xA5. The case is replayed twice, and a
   ``core_rst_n`` pulse hits each replay: first while beats arrive, then while
   the first words leave. Each time a ``MICROCODE`` write of a new value is
   in flight. It may end with ERROR, and the word then reads either value,
   or OKAY, and the word must then read the new value.
#. Words taken up to the third core edge after the fall must match the case.
   During each core reset ``STATUS.CORE_RESET`` must read 1, ``REVISION``
   must read 0x0000_0102 and a core register read must end with ERROR. A
   beat for channel 2 is offered once the domain is in reset and waits on
   the bus.
#. A core register read whose address phase completes at the third fabric
   edge after ``core_rst_n`` rises must end with ERROR (first replay), and
   one at the fourth must be served normally and read ``CHAN_CFG`` as 0 on
   bits 8 to 0 (second replay). ``STATUS.CORE_RESET`` must then clear. The
   waiting beat must be taken at the fifth core edge after the rise and
   discarded as ``PROTOCOL`` of channel 2, because the reset cleared
   ``ENABLE``.
#. ``CHAN_CFG``, ``PUNCT_SEGS``, ``FRAMES_IN``, ``FRAMES_OUT`` and
   ``CHAN_STATUS`` must read as reset. The puncture patterns, segment
   controls and microcode must read as programmed, and ``IRQ_ENABLE`` must
   still read 0xA5.
#. With no traffic, transfers whose address phase the bus completes while the
   fabric domain is in reset: a write to ``SEG_PATTERN`` 4 of channel 3 at the
   fourth fabric edge after the fall, a write to ``IRQ_ENABLE`` at the second
   edge after the rise, and an ``ID`` and a ``REVISION`` read at the third.
   Each must end with ERROR after the reset. The pattern must read unchanged
   and ``IRQ_ENABLE`` must read 0, its reset value. A ``REVISION`` read at
   the fourth edge after the rise must be served with no wait state, and an
   ``IRQ_ENABLE`` write at the fourth edge must be served and read back.
#. A fabric reset falls after two wait states of a ``MICROCODE`` write, which
   must end with ERROR after the reset. The word may read either value.
#. ``STATUS`` reads at fabric edges 2 and 3 after ``core_rst_n`` falls must
   give ``CORE_RESET`` 0 and 1, and at edges 3 and 4 after it rises 1 and 0.
#. A core reset falls after 1 to 16 wait states of a ``MICROCODE`` write,
   each time with a new value. A write that ends OKAY must have taken effect,
   and among the writes still in flight at the fall at least one must end
   with ERROR and one OKAY, so that both outcomes of the rule are seen.
#. The case is programmed again and must decode bit-exact within the latency
   bound.

Merger turns
~~~~~~~~~~~~

Between words that have waited equally long, the merger takes the channels
in turn, starting after the last channel served. The bench sees only the
east port, so it can check this rule only where it knows that words reached
the merger in the same cycle. Every engine's pipeline has the same fixed
length, with one spine register each, so an engine that waits for a beat
takes the beat's first step a fixed number of cycles after the beat was
taken, the same for every channel, and the words of block k leave at the
start of block period k + 4.

In the ``merger_turns`` case every channel carries one unterminated CCSDS
rate 1/2 frame of 2,560 data bits in full beats, so beat i carries steps 8i
to 8i + 7. Channels 0, 2 and 3 start in consecutive cycles, take their first
beats at the line rate, and then starve for 25 to 27 cycles before their
beats 3, 2 and 1, which come 8 cycles apart. All three engines therefore go
on in the same cycle and keep in step. Channel 1 runs about half a block
period ahead of them.

From the cycles in which the beats were taken, the bench computes for each
channel and each block k the largest value of (taken cycle - 8i) over the
beats up to step 256 (k + 4). This is the cycle of step 0, up to the common
constant. For channels 0, 2 and 3 the first beat is left out, because the
first beat of a frame may take a different path, and their stall must exceed
it by at least 16 cycles, twice the most that the input side can take. The
three values must be equal, and channel 1's must lie 64 to 192 cycles away
from them. Otherwise the case no longer gives the tie, and the run fails.

For each of the six blocks whose words leave while the frames still run,
the word that left before the three first words must be channel 1's, and
the first words must leave in consecutive cycles in the order 2, 3, 0. A
merger that always started its turn after channel 3 would send 0, 2, 3. The
stall also delays the words of the steps before it, so the phase does not
hold its frames to the latency bound.

Byte order
~~~~~~~~~~

``CHAN_CFG.BYTE_ORDER`` sets, for each channel, where the first decoded bit
of each byte of ``dec_data`` stands (:doc:`interface`, Byte order). Three
runs check it in their second parts:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Second part
     - Checks
   * - ``workload_mixed_order``
     - The beats of the ``workload`` case with channels 1 and 2 in byte order
       1. ``CHAN_CFG`` of every channel must read back as programmed, bit 8
       included, and exactly two channels must be in order 1. Bit-exact, with
       every frame held to the latency bound and none exempt. The bits per
       cycle, the worst latency and the cycles to the last word must equal
       those of the first part, because the order has no effect on decoding
       or timing.
   * - ``byte_order``
     - First the ``byte_order_lengths`` case with ``dec_ready`` random:
       channels 0 and 2 in byte order 1 and channels 1 and 3 in order 0,
       with frames whose last words take every count from 1 to 32 in each
       order, and each count must be seen. After a core reset the
       ``byte_order`` case gives each channel a long frame, and
       ``BYTE_ORDER`` of every channel is changed while the frames are open:
       first with ``dec_ready`` held at 0, so that a word waits at the pins
       and others queue behind it, then on channels 1 and 3 while words
       flow, and then on channels 0 and 2 as a burst of words starts after a
       quiet stretch. A word must still wait at the pins after the first
       writes, and every channel must still have its frame open. Each
       channel must decode bit-exact and leave words in both orders, and
       ``CHAN_CFG`` must read back as written.
   * - ``byte_order_reset``
     - The ``byte_order_lengths`` case, with channel 0 in byte order 1. A
       core reset falls once 24 words have left, in both orders. The core
       register read at the fourth fabric edge after the rise must read
       ``CHAN_CFG`` bits 8 to 0 as 0, and every ``CHAN_CFG`` must read 0
       after the reset. The case is programmed again and must decode
       bit-exact, within the latency bound for every frame that is not
       exempt.

The sink takes the expected words in the order that the case programs for
each channel. The bench books a write that changes ``BYTE_ORDER`` from the
fabric edge that begins its address phase to the edge that ends its
transfer. A word first offered before that window must be in the old order,
one first offered after it in the new order, and one first offered inside it
may be in either, which is the rule of :doc:`interface` (Requests that meet).
The bits beyond ``dec_count`` must be 0 in the word's own order. A word whose
bytes read the same in both orders is counted apart, and the others are
counted by their order. The check that a waiting word never changes sees
words of both orders held.

``tests/test_byte_order.py`` holds the model to the map and the examples of
:doc:`interface`, checks that the order leaves decoding alone and that order
0 gives the words of release 1.0, and holds the three cases to their
purpose: every count of last word in each order, the workload's beats and
decoding in the mixed case, and frames of the ``byte_order`` case that stay
open long enough for the writes. It also feeds the model's case check with
words in the wrong order and expects it to fail. It runs under
``model-tests`` with the other model tests.

These runs leave the following open:

* Every frame ends with six zero bits, so a last word of 1 to 6 bits is 0 in
  both orders. The placement of those counts is covered by first words of
  the same counts, which carry data.
* A copy of the RTL that takes the order from the incoming word's channel
  instead of the waiting word's is caught only through the random
  ``dec_ready`` of ``byte_order_lengths`` (seed 1 of the simulator and of
  sign-off's bench).
* No run checks that register bits that the interface does not list read
  as 0.
* The model's byte order and its cases were written after the RTL change of
  release 1.1, and the testbench change after both, from the specification
  of the change.

Register block
~~~~~~~~~~~~~~

The ``ahb`` run checks the following:

* ``ID``, ``REVISION`` and ``STATUS`` values. Fabric registers answer with
  no wait state, and core registers with at least one.
* ``IRQ_ENABLE`` read back. Writes to ``ID``, ``STATUS``, ``REVISION``,
  ``FRAMES_IN`` and ``CHAN_STATUS`` end OKAY and change nothing, and the
  write to ``REVISION`` takes no wait state.
* A two-cycle ERROR for ``hsize`` other than 2, for ``haddr[1:0]`` other than
  0 (fabric, core and microcode addresses, and a halfword read and an
  unaligned write of ``REVISION``), and for the unmapped addresses 0x014,
  0x018, 0x020, 0x0FC, 0x13C, 0x1FC, 0x200, 0x7FC, 0x900 and 0xFFC, read and
  write. Refused writes change nothing.
* IDLE and BUSY transfers and transfers without ``hsel`` change nothing. A SEQ
  transfer is served.
* Every core register and microcode word of all four channels is written with
  a distinct value and then read back, with ``CHAN_CFG`` and ``PUNCT_SEGS``
  held to legal field values. Bit 8 of ``CHAN_CFG`` (``BYTE_ORDER``) is
  written as the channel number modulo 2, and ``CHAN_CFG`` is read back on
  bits 8 to 0.
* ``PROTOCOL`` events from a beat on a disabled channel, a second first beat
  and a beat outside a frame. ``IRQ_STATUS`` bits clear on writing 1 and not
  on writing 0, and ``irq`` follows ``IRQ_STATUS`` and ``IRQ_ENABLE``.
* ``FRAMES_IN``, ``CHAN_STATUS.FRAME_OPEN``, and a frame of 32 zero values
  closed by a beat with ``sym_count`` of 0 (read as 16). It must decode as 16
  zero bits in one frame, with microcode that the bench computes from the
  generators 133 and 171, and must raise ``FRAME_DONE``, ``FRAMES_OUT`` and
  ``irq``.
* With ``scan_mode`` at 1 the reset synchronizers are bypassed. An ``ID``
  read in the first fabric cycle after a fabric reset must be served, and
  ``REVISION`` must then read 0x0000_0102. The reset must clear
  ``IRQ_ENABLE``, a core register must read back what was written, and
  ``sym_ready`` must rise sooner after a core reset than with ``scan_mode``
  at 0.
* Last in the first part, with ``fabric_clk`` slowed to 4.6 ns and then to
  10.3 ns (217 and 97 MHz), the 16 microcode words and five ``SEG_PATTERN``
  registers of every channel are written with new values and read back,
  because the crossings must hold with the fabric clock at 450 MHz or slower.
  At these ratios the core half takes a request before the next fabric edge,
  so it uses the write data exactly as the slave held it at the first wait
  state. At 2.222 ns it takes the request later, and write data held a cycle
  late would go unnoticed.

``REVISION`` must read 0x0000_0102 in every check of the ``ahb`` and
``resets`` runs.

Configuration bridge under reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``ahb`` run goes on with the second part ``bridge_resets``. It holds the
configuration bridge to the rows of :doc:`interface` (Requests that meet) on a
core reset, a fabric reset and both resets while a core register transfer is
in flight, and on a core register transfer in the first fabric cycles after
each reset. The transfers go to ``CHAN_CFG``, which a core reset clears, and
to microcode words, which it holds, on all four channels.

Here the bench places each fall at a chosen time after a fabric edge and each
rise a chosen time after the fall. The fall is moved on in steps of 10 ps
until the fall and every rise lie at least 60 ps from a rising edge of either
clock, so every pulse has its stated length and the edge counts of Resets
hold exactly. The part first measures the wait states of an undisturbed
write and read, W, and places pulses in the window from the address phase to
the end of the data phase, W + 1 fabric cycles, in eighths of a fabric
period.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Step
     - Pulses
     - Placement
   * - Core reset in a write
     - ``core_rst_n`` low for 0.5, 1.5, 3, 5 and 8 ns and 2.5 us
     - Every third eighth of the window for the short pulses, and every
       eleventh for the long one, eight times for each kind of register.
       The falls and the rises of each length meet all eight eighths of a
       fabric period and all four quarters of a core period.
   * - Transfer in the first cycles after a core reset
     - The five short pulses, each at every eighth of a fabric period, with
       the bus idle
     - A read whose address phase completes at the third fabric edge after
       the rise, or a write at the fourth
   * - Core reset in a read
     - ``core_rst_n`` low for 0.5 and 8 ns
     - Every third eighth of the read's window, from eighth 0 for 0.5 ns and
       eighth 1 for 8 ns, for each kind of register. ``CHAN_CFG`` is first
       written with a new value, so that the value read differs from the 0
       that the reset leaves.
   * - Fabric reset in a write
     - ``fabric_rst_n`` low for 1.5 ns and 13.3 ns (six fabric cycles)
     - Every eleventh eighth of the window
   * - Both resets in a write
     - Both pins from one fall, ``fabric_rst_n`` low for 13.3 ns and
       ``core_rst_n`` for 4.4, 13.3 or 22.2 ns, so the core domain leaves
       reset first, together or last
     - Every eleventh eighth of the window
   * - Core reset in a write, slow fabric clock
     - ``core_rst_n`` low for 0.5 ns in ``CHAN_CFG`` writes, with
       ``fabric_clk`` at 10.3 ns
     - Every eighth of the first two fabric cycles of the window

After a core reset in a write the bench checks the following:

* The write ends once, with OKAY or the two-cycle ERROR, by the seventh
  fabric edge after ``core_rst_n`` falls, the fourth after
  ``STATUS.CORE_RESET`` rises. A response missing for 200 fabric cycles
  fails as a hang.
* In every other trial, when the write has ended by the second fabric edge
  after the rise, a read of the same register at the third edge must end
  with ERROR.
* The register is then read at the fourth fabric edge after the rise, or as
  soon as the bus is free. ``CHAN_CFG`` must read 0 whatever the response.
  A microcode word must read the written value after OKAY, and the written
  or the old value after ERROR.
* The register must read the same 16 fabric cycles later, and a new value
  written then must read back. A write that takes effect after the reset, or
  a request raised again for a transfer that has ended, fails one of these
  checks.
* During the 2.5 us pulse ``STATUS.CORE_RESET`` reads 1 and ``REVISION``
  0x0000_0102, and a write to ``SEG_PATTERN`` 4 of channel 3 ends with ERROR
  and leaves the pattern unchanged.
* For each pulse length and each kind of register, some writes must end with
  ERROR and some with OKAY, and the falls and the rises must meet every
  eighth of a fabric period and every quarter of a core period. Otherwise
  the sweep has missed the acknowledge or a phase, and the run fails.

With the slow fabric clock the core domain leaves reset long before the
fabric half sees the flag, so a request raised in between must not be taken.
Each of these writes is held to the same checks, and the sweep's checks of
outcomes and phases do not apply.

In the first cycles after a core reset with the bus idle, the read at the
third fabric edge must end with ERROR and the register must then read as
before. The write at the fourth edge must end OKAY and read back.

A read that a core reset meets must end by the same seventh fabric edge. If
it ends OKAY it must return the value held before the reset, also when its
acknowledge crosses after the reset. The register is then read at the fourth
fabric edge after the rise and must read 0 (``CHAN_CFG``) or its value
(microcode). For each kind of register some reads must end with ERROR, and
some with OKAY after ``STATUS.CORE_RESET`` rose, or the run fails.

After a fabric reset or both resets, a write that ended by the third fabric
edge after ``fabric_rst_n`` fell was served before the reset and must have
ended OKAY. Every other write must end with the two-cycle ERROR at the sixth
to eighth fabric edge after ``fabric_rst_n`` rises. After a fabric reset
alone, the register is read at the fourth fabric edge after the rise when the
bus is free by then, and that read must be served normally. At least one
such read must occur, or the run fails. In the other trials the register is
read once the fabric domain has left reset and ``STATUS.CORE_RESET`` reads 0.
``CHAN_CFG`` must read 0 after both resets. Otherwise the register must read
the written value after OKAY and the written or the old one after ERROR.
It must then keep that value and take a new one, as above.

The part leaves out the following:

* Writes to ``PUNCT_SEGS``, ``SEG_PATTERN`` and ``SEG_CTRL`` in flight at a
  reset. They take the same path through the bridge as the writes tested.
* Reads in flight at core reset pulses other than 0.5 and 8 ns, and at a
  fabric reset or both resets.
* Pin changes within 60 ps of a clock edge, where a domain can take its
  reset or its release one edge later.
* Most pulses with a slower fabric clock. Only 0.5 ns core resets in
  ``CHAN_CFG`` writes run at 10.3 ns, within the first two fabric cycles of
  the window. No pulse runs at 4.6 ns, and microcode writes, reads, longer
  pulses and fabric resets run at 2.222 ns only.
* Traffic on the symbol and output buses during the pulses. The ``resets``
  run resets the core in mid-traffic with a microcode write in flight.
* Whether a microcode write that ended with ERROR took effect before the
  reset or after it, because both leave the written value. The read 16
  cycles later and the next write catch a write that lands later than the
  first read. That an OKAY response means an access done before the reset
  is seen only through microcode words, which must then hold the written
  value.

The RTL of release 1.1, as folded into ``rtl/`` at commit ``289ecd1``, was
run with the testbench of release 1.2. The part fails there as
:doc:`design_review` (F1) describes, in writes with core reset pulses of 0.5
to 3 ns and in reads at both pulse lengths, where the core half clears its
read data in the reset. Its microcode writes wait 7 fabric cycles against 9,
because they are acknowledged before the engine holds the word, and
``REVISION`` reads 0x0000_0101, which the part also reports.

.. list-table:: Release 1.1 RTL with the testbench of release 1.2
   :header-rows: 1

   * - Pulse
     - ``CHAN_CFG`` read the written value after the reset
     - Transfers that ended after the seventh fabric edge
     - Reads that ended OKAY with a value other than the one held before the
       reset
   * - 0.5 ns
     - 14 of 22 (12 after ERROR, 2 after OKAY)
     - 2 ``CHAN_CFG`` and 2 microcode writes, 2 ``CHAN_CFG`` and 3 microcode
       reads
     - 3 ``CHAN_CFG``, 5 microcode
   * - 1.5 ns
     - 6 of 22 (5 after ERROR, 1 after OKAY)
     - 1 ``CHAN_CFG`` and 1 microcode write
     - not tried
   * - 3 ns
     - 1 of 22 (after ERROR)
     - none
     - not tried
   * - 5 ns, 2.5 us
     - none
     - none
     - not tried
   * - 8 ns
     - none
     - none
     - 2 ``CHAN_CFG``, 2 microcode
   * - 0.5 ns, fabric clock 10.3 ns
     - 16 of 16 (14 after ERROR, 2 after OKAY)
     - 2 ``CHAN_CFG`` writes
     - not tried

Eight-cell build
----------------

The eight-cell runs lie outside sign-off, which does not allow a parameter
override. Built with the define ``VDEC_EIGHT_CELL``, the bench sets
``TRELLIS_CELLS`` of the four engines to 8. With ``+test=eight_cell`` it
decodes the ``eight_cell`` case (two channels at half the line rate)
bit-exact and holds every frame to the same 1,060 cycles (R6). With
``+case=eight_cell_worst`` it does the same for blocks that start at beat
position 13 while the other engines end blocks (R14).
``make bench-eight-cell`` builds and runs both in the four-state simulator.
Verilator cannot build them, because it takes no ``defparam`` on an instance
two levels down.

Stopped frames and held beats
-----------------------------

A frame whose input stops or comes slower than its steps stalls its engine,
and the complete frames before it must still leave within the latency bound
(:doc:`specification`, Frames and padding). The cases below hold such a
complete frame to the bound and compare every word with the model, which
takes no stop, so a stop that changed a frame's decoded bits or its split
into words fails on a word.

The frame that comes late cannot meet the bound itself, because its early
bits wait for its later steps. Each case therefore ends it with beats
offered at once, which fill the channel's FIFO, so that the bus is held and
the sign-off bench exempts the frames in flight at that time (see What
every case run checks). The complete frame under test must have left
before that burst even if its last block waited for the next block instead
of its decode in part, or it would be exempt as well and its delay unseen.
In the ``next`` cases the late frame therefore runs at the line rate for
1,400 steps after its stop before the burst. A copy of the RTL without the
decode in part lets the complete frame of ``stop_next_dvbs`` leave about
950 cycles after the stop ends, and it then fails the bound with 4,047
cycles. The slow parts of the ``slow`` cases last about 1,800 cycles, which
is long enough already.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target and runs
     - Checks
   * - ``bench-stop-cases``: the locked bench with ``+test=standards_a`` on
       ``stop_slow_dvbs``, ``stop_slow_ccsds``, ``stop_next_dvbs``,
       ``stop_next_wlan`` and ``stop_noisy``
     - A terminated frame at the line rate, then at once the next frame of
       its channel. In the ``slow`` cases the next frame's beats come at 0.60
       (DVB-S rate 7/8) or 0.61 (CCSDS rate 1/2) of the line rate and never
       leave the channel empty for 16 cycles. In the ``next`` cases (DVB-S
       rate 7/8 with 2,723 values, 802.11 rate 3/4 behind a short frame that
       puts its block starts late in their beats) the next frame sends one
       beat and the rest 3,000 cycles later, its first 1,400 steps at the
       line rate and the remainder at once. Both run on channel 0, and
       their complete frames end in blocks 9 and 8, so that the decode in
       part starts from an odd and from an even block. ``stop_noisy`` sends a
       noise-free frame and then a frame of soft values at 7.5 plus or minus
       3.5 with noise of sigma 2.5, whose source stops for 200 and 300
       cycles after its 9th and 12th beats.
   * - ``bench-stop-eight-cell``: the same on ``stop_noisy_eight_cell`` with
       eight cells
     - As ``stop_noisy``.
   * - ``bench-stop`` (``tb/vdec_stop_tb.sv``): ``bus_hold`` on
       ``stop_bus_wlan`` and ``stop_bus_dab``, ``held_beat``,
       ``backpressure_hold`` on ``stop_output_hold``
     - ``bus_hold``: channel a (802.11 rate 3/4, or DAB at PI 1) ends a
       frame at the line rate and sends the first beat of its next frame in
       the next cycle. Channel b, at rate 1/4, then offers a beat in every
       cycle, and its waiting beat holds the bus for about 2,700 cycles.
       The sign-off bench exempts every frame of this case, so this bench
       holds each word of channel a's complete frame to 1,060 cycles from
       its beat (``+bound=N`` lowers the bound). Every word equals the
       model's, the bus is held from within 16 cycles of channel a's beat
       and never free for 16 cycles until channel b's last beat, and every
       frame ends complete in ``FRAMES_IN``, ``FRAMES_OUT``,
       ``CHAN_STATUS`` and ``IRQ_STATUS``. ``held_beat``: channel 2's
       one-beat frames fill its FIFO until its beat holds the bus, a
       one-beat frame of channel 0 is taken behind it, and ``CHAN_STATUS``
       of channel 0 must not read idle with no open frame. A driver that
       waits for idle before clearing ``ENABLE`` gets its word,
       ``FRAMES_IN`` counts it and ``PROTOCOL`` stays clear.
       ``backpressure_hold``: channel 0 (CCSDS rate 1/2) ends a frame in
       block b (here 5) and sends one beat of its next frame, whose rest comes
       1,200 cycles later at the line rate. By then the decode pointer has
       decoded block b-1. ``dec_ready`` falls once the last word of block
       b-3 has left, so the words of block b-2 wait in their buffer, and
       rises once the bus has been held for 256 cycles in a row. The engine
       must take blocks b+1 and b+2 and stop at step 256(b+3), so the first
       beat that waits 16 cycles in a row must lie at least 128 beats (the FIFO)
       beyond the beat of that step. Every word equals the model's after
       the release, and ``FRAMES_IN``, ``FRAMES_OUT`` and ``CHAN_STATUS``
       read as for a finished case.
   * - ``bench-stop-negative``
     - Each check of ``bench-stop`` broken once on purpose (a changed word,
       a bound of 1,000 cycles, a longer hold, one more frame, the four
       checks of ``held_beat``, and in ``backpressure_hold`` a changed word
       and a FIFO taken as 256 beats), and a changed expected word in a copy of
       ``stop_next_dvbs`` and of ``stop_noisy_eight_cell``, each seen to
       fail.

All runs but ``held_beat`` fail on the RTL of release 1.7, whose engine
pauses an open frame after 16 idle cycles:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Release 1.7
   * - ``stop_slow_dvbs``, ``stop_slow_ccsds``
     - The complete frame's words wait for the slow frame's steps: 1,712
       and 1,688 cycles.
   * - ``stop_next_dvbs``, ``stop_next_wlan``
     - 1,067 and 1,069 cycles, against 1,053 and 1,052 when the next frame
       does not stop. The paused part of the next frame leaves as words of
       its own.
   * - ``stop_noisy``, ``stop_noisy_eight_cell``
     - The pauses change 17 and 5 decoded bits of the noisy frame, and its
       words split at the pauses.
   * - ``stop_bus_wlan``, ``stop_bus_dab``
     - Channel a's complete frame waits for the bus: 3,437 and 3,423 cycles.

The cases were made so that the same traffic without the stops keeps every
frame within 1,053 cycles (790 with eight cells) on that RTL. On the RTL of
commit ``d8e28d3``, whose read pointers no longer wait for writes, every run
passes. In ``bus_hold`` channel a's complete frame leaves within 1,049 and
1,042 cycles, and in ``stop_noisy`` the first frame is exempt as well, so
that case checks words alone. Its burst is kept early on purpose. With a
late frame of 1,500 steps the first frame is held to the bound and takes
1,541 cycles on the RTL of commit ``15ad62b``, because both stops end before
the decode pointer reaches its last block (block 2), which then waits for
block 3. The figures of release 1.7 above were taken before the ``next``
cases got their stretch at the line rate and before ``stop_next_wlan``
moved from channel 2 to channel 0 with a shorter complete frame.

The late frames' own latency is held to the bound by ``make
bench-stop-latency`` (outside CI), which runs the workload and the five
cases of ``bench-stop-cases`` and reads each channel's largest latency from
the bench's log, exempt frames included (``flow/bench_latency.py``). The
workload passes with 1,054 cycles, and the cases fail with 1,652 to 3,886
cycles, all on the late frames. That miss stands in ``signoff/pending``.
The runs ``stall`` and ``resume`` of the engine alone and ``bus_hold`` and
``backpressure_hold`` of the top are sign-off's extra benches, so that its
coverage and mutants see the pointers run ahead of the writes and the
decode in part. ``stop_next_wlan`` has its complete frame on channel 0 in
block 8 and ``stop_next_dvbs`` in block 9, so the blocks of both parities
are decoded in part in ``u_engine0``. ``backpressure_hold`` holds
``dec_ready`` at 0 once the last word of block b-3 has left, after a stop,
and requires the engine to take blocks b+1 and b+2 before the bus is held
(the first beat held 16 cycles in a row at least 128 beats past the beat
of step 256(b+3)), and every word after it.

In release run 103 sign-off's mutant draw, with these extra benches, caught
every mutant of the engine (30 of 30 and 20 of 20). At both tops one mutant
of the control class survived: ``decode_limit`` of ``u_engine3`` loaded in
every cycle and not only when a decode in part starts. It shows only when a
frame end is written in a block while that block is decoded in part, which
no run of the tops' benches does. Applied to a copy of the RTL it fails the
engine's ``resume`` run on ``end_100_short`` with a stop of 640 cycles
(word 37 reads 0x00f43120 against 0x075dcd22, and 39 words leave against
42).

Engine alone with stopped steps
-------------------------------

``tb/vdec_engine_stop_tb.sv`` drives one ``vdec_engine`` on its step port,
with 16 cells and, built with ``VDEC_EIGHT_CELL``, with eight. Each step is
offered in the cycle that the engine can take it, except where the run stops
the steps. The case ``tests/cases/stop_engine`` holds two terminated frames of
the CCSDS rate 1/2 code, back to back: 300 steps without noise, then 576 steps
whose soft values are 7.5 plus or minus 3 with Gaussian noise of deviation
2.5. A stop takes no step, so the expected words of both builds are the
model's words of the two frames without stops. ``make bench-engine-stop`` runs
the three tests in both builds (CI).

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Run
     - Checks
   * - ``stop_noisy``
     - The second frame's steps stop for 211 cycles after its 64th step and
       for 317 cycles after its 87th, the first stop while words of the
       first frame are still in the engine. Every word equals the model's
       in data, count and last, and no further word leaves.
   * - ``stall``
     - First the first frame alone, whose word times are the reference.
       Then, after a reset, the first frame, at once the second frame's
       first 60 steps, and no step for 3,000 cycles. Every word of the first
       frame must leave during the stall, each no more cycles after the
       frame's last step than in the reference, and once the rest of the
       second frame is taken all 29 words must equal the model's.
   * - ``resume``
     - For each case of ``tests/cases/stop_resume`` the first frame alone,
       as in ``stall``. Then, after a reset for each stop, the first frame,
       the second frame's first eight steps (one beat), the stop, and the
       rest of the second frame in every cycle that the engine takes a step.
       Each word of the first frame must leave no more cycles after the
       frame's last step than alone, and every word of both frames must
       equal the model's.

The cases of ``resume`` are terminated frames of the CCSDS rate 1/2 code with
the noise of the second frame above. The first frame ends in block 4, at
offset 0 or in the block's second half, and a frame of 600 steps follows it.
The stops are chosen so that the second frame completes block 5 before the
decode of block 3 ends, resumes before the decode pointer is free for block
4, or resumes while a decode in part of block 4 reads the half block that
the writer is in.

.. list-table::
   :header-rows: 1

   * - Build
     - First frame, steps
     - End offset in block 4
     - Stops, cycles
   * - 16 cells
     - 1,025 and 1,216
     - 0 and 191 of 256
     - 100, 300, 550, 640, 690
   * - 8 cells
     - 513 and 608
     - 0 and 95 of 128
     - 60, 150, 250, 280, 350

The bounds of ``stall`` and ``resume`` are measured in the same run, not
derived from the latency budget, so the engine is held to the timing of a
frame that has nothing behind it. ``bench-engine-stop-negative`` changes one
expected word (``+break_word=N``) of ``stop_noisy`` in both builds and of each
frame of ``stall``, and tightens the bound of ``stall`` by 1,100 cycles
(``+tighten=1100``) in both builds. It also tightens the bound of ``resume``
by one cycle with 16 cells, which the words before block 4 meet exactly, and
changes word 30 of ``resume`` with eight cells. Each of these runs must fail
with the lines that name the broken check.

The seed of the case is chosen so that ending the second frame as an
unterminated frame after its 60th, 64th or 87th step changes decoded bits,
which the engine of release 1.7 did at a stop. On the RTL of commit
``f8ed0d3`` a copy of the testbench that drives ``step_idle`` as the top does
(1 after 16 cycles without a step) fails all four runs: in ``stop_noisy`` word
12 reads 0x47912ec6 against 0x17912ec6 in both builds and the two frames leave
as 31 words with 16 cells and 32 with eight, against 29, and in ``stall``
every word of the first frame leaves 16 cycles later than in the reference (12
with eight cells), for example word 10 after 1,007 cycles against 991. The
testbench itself leaves ``step_idle`` unconnected. On that RTL its ``stall``
run fails in both builds because no word of the first frame leaves during the
stall, and ``stop_noisy`` passes with 16 cells, where the engine only stalls,
and fails with eight, where ``step_ready`` becomes unknown after the first
stop.

On the RTL of commit ``15ad62b`` (survivor memory, traceback, reversal
buffer and engine of that commit, the rest as now) ``resume`` fails in both
builds. With 16 cells every stop is late in both cases. After frame end 0
the last word leaves 1,332, 1,582, 1,672 and 1,722 cycles after the frame's
last step against 1,032, because that decode in part starts only in a cycle
in which the open frame waits, and the writer has resumed by the time the
decode pointer is free. After frame end 191 it leaves 1,151 and 1,401 cycles
after the stops of 300 and 550 cycles, and 908 after those of 640 and 690
against 851, because the decode in part walked the block from its top and
waited for the writer. With eight cells all four stops after frame end 0
are late (word 17 at 925 to 1,125 cycles against 779), and after frame end
95 only the stop of 150 cycles (word 19 at 739 against 593). There the
writer takes a step every other cycle and the delay of the decode in part
stays within the bound. On the RTL of commit ``c46faae`` the last word of
the first frame leaves 788 to 837 cycles after its last step with 16 cells
and 347 to 403 with eight.

On the RTL of commit ``c46faae`` the stop of 100 cycles (16 cells) fails:
the second frame completes block 5 before the decode of block 3 ends, the
merge of block 5 has then started, no decode in part runs, and every word of
the first frame's last block leaves as many cycles later than alone as the
stop was long (after frame end 0, word 33 at 1,132 against 1,032); a sweep
of stops from 10 to 250 cycles failed in the same way. On the RTL of commit
``e23f5ab`` every run passes, with the first frame's last word 788 to 827
cycles after its last step with 16 cells and 347 to 403 with eight. A copy
of the testbench with stops of 0 to 1,400 cycles in steps of 10 passed in
both builds at both frame ends on that RTL.

Results
-------

The results below are those of the RTL of commit ``9bbe432`` with the
testbench of release 1.2, in the four-state simulator (``make bench``) and in
sign-off's bench group, which builds the bench in Verilator 5.046.

.. list-table:: RTL runs at a core period of 1.111 ns
   :header-rows: 1

   * - Run
     - Result
     - Figures
   * - ``workload``
     - pass
     - 4.000 bits per cycle, max latency 1,054 cycles, 4,381 cycles; then
       ``workload_mixed_order``, the same three figures, with channels 1 and
       2 in order 1 (110 and 109 words) and channels 0 and 3 in order 0 (110
       and 97 words)
   * - ``standards_a``
     - pass
     - max latency 1,051
   * - ``standards_b``
     - pass
     - max latency 1,047
   * - ``dab``
     - pass
     - max latency 1,045
   * - ``r1_worst``
     - pass
     - max latency 1,054; then ``merger_turns``, six ties taken in turn, max
       latency 1,067 (not bounded)
   * - ``unterminated``
     - pass
     - max latency 1,051; 2,380 bits again with gaps, all equal
   * - ``frames``
     - pass
     - 11 frames held to the bound, 89 exempt, max latency 1,967 (an
       exempt frame of channel 0); then ``mark_release``, all 132 frames
       exempt, max latency 1,042
   * - ``fifo_full``
     - pass
     - held at a fill of at least 133 beats
   * - ``backpressure``
     - pass
     - max latency 2,362 in Verilator and 1,802 in the four-state
       simulator (not bounded); then ``byte_order``, last words of all 32
       counts in each order, and 40 and 35, 15 and 60, 36 and 38 (and one
       word alike in both), and 16 and 59 words in orders 0 and 1 on
       channels 0 to 3, with the held word unchanged through the writes
   * - ``resets``
     - pass
     - 6 of the core resets in a microcode write ended with ERROR, 3 OKAY;
       then ``byte_order_reset``, 11 words in order 0 and 13 in order 1
       before the core reset, which cleared every byte order
   * - ``ahb``
     - pass
     - 84 core registers read back at each of the two slow fabric clocks;
       then ``bridge_resets``, see the tables below
   * - ``noise``
     - pass
     - about 4,200 bits, all equal to the bench's own decoding
   * - ``eight_cell``
     - pass
     - max latency 801, and 812 with ``eight_cell_worst`` (four-state
       simulator)

The two simulators give the same results, apart from the random draws of
the ``backpressure`` and ``noise`` runs. Sign-off's bench group takes about
100 seconds for the twelve runs, of which the runs themselves take about
11 seconds of processor time against the 40 seconds that sign-off aims at.
The ``ahb`` run takes about 4 seconds of them, and ends after 133.8 us,
120,311 core cycles at the bench's period of 1.112 ns, within the watchdog's
150,000. ``core_rst_n`` is low for 31% of it. In the four-state simulator the
``ahb`` run takes 2 to 3 seconds with its build, and ``make bench`` runs all
twelve in 20 to 30 seconds on 4 threads. The eight-cell runs were made in the
four-state simulator only.

.. list-table:: ``bridge_resets``, core reset in a write
   :header-rows: 1

   * - Pulse
     - ``CHAN_CFG`` writes: ERROR, OKAY
     - Microcode writes: ERROR, OKAY
     - Reads at the third edge, transfers at the fourth
   * - 0.5 ns
     - 11, 11
     - 16, 11
     - 10, 16
   * - 1.5 ns
     - 11, 11
     - 16, 11
     - 12, 16
   * - 3 ns
     - 11, 11
     - 16, 11
     - 13, 27
   * - 5 ns
     - 11, 11
     - 16, 11
     - 19, 38
   * - 8 ns
     - 11, 11
     - 16, 11
     - 28, 29
   * - 2.5 us
     - 6, 2
     - 5, 3
     - 8, 8

An undisturbed ``CHAN_CFG`` write waits 7 fabric cycles and a microcode
write 9. Of the OKAY endings, three for each short pulse and kind came after
``STATUS.CORE_RESET`` rose, and for the long pulse one microcode write and no
``CHAN_CFG`` write.

.. list-table:: ``bridge_resets``, other steps
   :header-rows: 1

   * - Step
     - Trials
     - ERROR
     - OKAY
   * - Core reset in a ``CHAN_CFG`` read
     - 43
     - 22
     - 21, 5 of them after ``STATUS.CORE_RESET`` rose
   * - Core reset in a microcode read
     - 54
     - 32
     - 22, 6 of them after ``STATUS.CORE_RESET`` rose
   * - Fabric reset in a write
     - 28
     - 20, each stranded
     - 8, each followed by a read at the fourth fabric edge after the rise
   * - Both resets in a write
     - 40
     - 27
     - 13
   * - Core reset in a ``CHAN_CFG`` write, fabric clock 10.3 ns
     - 16
     - 14
     - 2

The part takes 97,165 core cycles.

Mutants
~~~~~~~

Mutants inside ``fakeram7_128x64`` and ``fakeram7_256x32`` are left out of
the draw (``[[mutants.keep]]`` at both levels), because these are the
simulation models of the kit's SRAM macros and not design logic.

The figures below come from sign-off's mutants group in the clean-clone CI
run of commit ``abf7016``, the RTL and testbench of release 1.2 (the top's
figures were the same at ``9bbe432``, before the trials named under Mutants
of the changed modules were added). The engine's RTL is that of release
1.0.

.. list-table:: Mutants caught, against bars of 26 of 30 and 14 of 20
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Run time, 4 threads
   * - ``vdec_top``
     - 30 of 30 (one more proved equivalent and redrawn)
     - 20 of 20 (one more set aside and redrawn)
     - 8.3 minutes
   * - ``vdec_engine``, tested where it stands
     - 30 of 30
     - 19 of 20 (one more proved equivalent and redrawn)
     - 3.4 minutes

The ``frames`` run catches the engine's admission of a 17th frame, the
release of marks and the compare bits of the merge pointer's marks, and the
``noise`` run catches the depuncturer's step mask and the marks of an engine
other than ``u_engine0``. Sign-off set aside, without proof, a mutant of the
channel 3 FIFO that loads the write buffer on every beat, as one that changes
only the order of words. It was not analyzed further.

The ``mark_release`` phase of the ``frames`` run catches the engine's input
queue losing bit 0 of its count in the test for an empty queue. That mutant
drops a step whenever the queue holds exactly one step while a step is taken
and another arrives, which needs a wait of exactly one cycle with steps
arriving in every cycle. A first step that reaches the engine in the cycle of
the step that frees the marks it waits for is such a wait. The offsets of the
case were set with a copy of the RTL that prints these waits: seven of the
eight waits of the phase last exactly one cycle, and in the eighth the first
step arrives two cycles early.

The ``merger_turns`` phase of the ``r1_worst`` run catches the output
merger that never updates the last channel served. That merger starts every
turn after channel 3 and sends the tied first words as 0, 2, 3, where the
rule gives 2, 3, 0. Ties in traffic where all engines finish their blocks
together are served 0, 1, 2, 3 by both, so only a tie that follows a word of
another channel shows the difference.

The slow fabric clocks of the ``ahb`` run catch the AHB-Lite slave whose held
write data loads in every cycle but the first wait state. That slave still
holds the data of the address phase until the fabric edge after the request
rises, and the core half takes the request before that edge every time only
when a fabric cycle is longer than three core cycles (below 300 MHz).

This mutant survives:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no run catches it
   * - ``vdec_engine``: position 0 of slot 4 of reversal buffer 0 is written
       on every write to the slot
     - Equivalent while ``scan_en`` is 0, as shown below. Sign-off's own
       proof does not finish on a design of this size.

The reversal buffer mutant changes only the writes of positions 1 to 31 of
slot 4 of buffer 0 (block offsets 129 to 159), which also load position 0. The
slot's clock gate opens only for the slot's own writes while ``scan_en`` is 0,
so no other cycle differs. The decode pointer reads once for every step that
the engine takes, at block offset 255 - (t mod 256) for step t, and a core
reset returns it to offset 255. Every fill of a buffer therefore writes the
offsets from 255 down to 0 in order and ends at offset 0, and in every fill
the last write to the slot is offset 128, which writes position 0 with its
own code in both designs. A buffer is read only while it is busy, from the
end of its fill until its last slot has been read. It is written again only
in the next block period that fills it, whose first step the engine takes only
once the buffer has emptied. A core reset clears the busy flags and the read
pipeline, so no part of a fill cut by the reset is ever read. At every read
of the slot both designs therefore hold the same codes. With ``scan_en`` at 1
the RTL mutant would load position 0 in every cycle, but in the netlist the
chains then shift and no store holds its value in either design. The
eight-cell build has four slots per buffer, so the mutant does not arise
there.

Mutants of the changed modules
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.2 changed the configuration bridge in ``vdec_ahb_slave``,
``vdec_cfg_bridge``, ``vdec_channel_regs`` and ``vdec_register_block``, and
added ``vdec_revision_ties`` (commits ``e876c89`` and ``9bbe432``). Beside
sign-off's draw over all modules, each of the one-bit mutants below was
written into its own copy of the RTL of commit ``9bbe432`` and run in the
four-state simulator with the testbench of release 1.2, in the runs
``ahb`` (with ``bridge_resets``) and ``resets`` (with
``byte_order_reset``). A mutant that neither run caught was also run with
all twelve runs. A mutant is caught when a run fails, and the table gives
the first check that failed.

.. list-table:: Mutants of the changed modules
   :header-rows: 1
   :widths: 5 37 13 45

   * - No.
     - Mutant
     - Runs that fail
     - Result
   * - 1
     - ``vdec_ahb_slave``: ``requested`` ignored, so that a request may rise
       again within its transfer
     - none of twelve
     - Equivalent, proved formally.
   * - 2
     - The request is not dropped when the core-reset flag is seen
     - none of twelve
     - Equivalent, argued below.
   * - 3
     - The request is dropped one edge late, on ``bridge_closed`` in place of
       the flag
     - none of twelve
     - Equivalent, argued below.
   * - 4
     - ``request`` loses its reset
     - none of twelve
     - Equivalent, argued below.
   * - 5
     - The request may rise while ``bridge_closed`` is set
     - none of twelve
     - Equivalent, proved formally.
   * - 6
     - ``requested`` is never cleared between transfers
     - ``ahb``, ``resets``
     - ``AHB: data phase at 0x104 never ended``
   * - 7
     - A waiting transfer ignores the flag and ends only on the acknowledge
     - ``ahb``, ``resets``
     - ``AHB: data phase at 0x100 never ended``
   * - 8
     - The flag counts as the acknowledge in ``complete``, so that the
       transfer ends OKAY
     - ``ahb``, ``resets``
     - ``microcode write ... ended OKAY but 0x8b8 reads 0x0c0c0c02, not the
       written 0xec5540ec``
   * - 9
     - ``hreadyout <= complete && core_active``, as in release 1.1
     - ``ahb``
     - ``AHB: data phase at 0x1c0 never ended``
   * - 10
     - ``hresp`` is also set with the acknowledge
     - ``ahb``, ``resets``
     - ``AHB: one-cycle ERROR response at 0x1c0``
   * - 11
     - ``hresp`` is cleared in the second ERROR cycle
     - ``ahb``, ``resets``
     - ``AHB: ERROR response at 0x00c ended as OKAY``
   * - 12
     - ``bridge_closed`` is never set out of reset
     - ``ahb``, ``resets``
     - The first core register transfer never ends.
   * - 13
     - ``bridge_closed`` resets to 0
     - ``ahb``, ``resets``
     - The first core register transfer after a fabric reset never ends.
   * - 14
     - ``bridge_closed`` stuck at 1
     - ``ahb``, ``resets``
     - The first core register transfer never ends.
   * - 15
     - The held write data loads in every wait state, not only before the
       request rises
     - none of twelve
     - Equivalent under AHB-Lite, argued below.
   * - 16
     - ``REVISION`` minor field 0x03
     - ``ahb``, ``resets``
     - ``REVISION: 0x010 read 0x00000103``
   * - 17
     - ``vdec_revision_ties``: every low tie replaced by the high tie
     - ``ahb``, ``resets``
     - ``REVISION: 0x010 read 0x000001ff``
   * - 18
     - ``STATUS.CORE_RESET`` inverted
     - ``ahb``, ``resets``
     - ``STATUS.CORE_RESET stays set after the core reset ended``
   * - 19
     - ``STATUS.CORE_RESET`` read from ``bridge_closed``, one edge late
     - ``resets``
     - ``STATUS read at fabric edge 3 after core_rst_n fell: CORE_RESET 0,
       expected 1``
   * - 20
     - ``vdec_cfg_bridge``: armed without the request seen low
     - none of twelve
     - Equivalent in RTL simulation, argued below.
   * - 21
     - Armed without ``closed_seen``
     - ``ahb``
     - ``CHAN_CFG write 0x00000155 to 0x100, core reset of 0.5 ns after 0/8
       fabric cycles: 0x100 reads 0x00000155 after the core reset, expected
       0 after ERROR``
   * - 22
     - ``u_closed_sync`` resets to 1
     - ``ahb``
     - As 21.
   * - 23
     - ``closed_seen`` resets to 1
     - ``ahb``
     - As 21.
   * - 24
     - ``closed_seen`` follows ``closed_sync`` and does not hold
     - ``ahb``, ``resets``
     - The first core register transfer never ends.
   * - 25
     - ``vdec_register_block``: the core half's ``bridge_closed`` tied to 1
     - ``ahb``
     - ``CHAN_CFG write 0x0000019b to 0x100, core reset of 0.5 ns after 0/8
       fabric cycles of 10.3 ns: 0x100 reads 0x0000019b after the core
       reset, expected 0 after ERROR``
   * - 26
     - Armed on the request seen high, not low
     - none of twelve
     - Equivalent, argued below.
   * - 27
     - ``u_request_sync`` resets to 1
     - none of twelve
     - Equivalent, argued below.
   * - 28
     - An access does not disarm
     - none of twelve
     - Equivalent, argued below.
   * - 29
     - A start is not blocked by the acknowledge
     - none of twelve
     - Equivalent, argued below.
   * - 30
     - The acknowledge is held whatever the request
     - ``ahb``, ``resets``
     - The second core register transfer never ends.
   * - 31
     - The fabric-reset flag does not reset the synchronizers and the arming
     - none of twelve
     - Differs only within the outcomes that the interface allows, argued
       below.
   * - 32
     - A start is not blocked by the fabric-reset flag
     - none of twelve
     - As 31.
   * - 33
     - ``acknowledge`` loses its reset
     - none of twelve
     - As 31.
   * - 34
     - The read data is taken at the start of the access
     - ``ahb``, ``resets``
     - ``CHAN_CFG: 0x100 read 0x00000000, expected 0x00000056``
   * - 35
     - The read data is cleared by the core reset, as in release 1.1
     - ``ahb``
     - ``CHAN_CFG read of 0x100, core reset of 0.5 ns after 33/8 fabric
       cycles: ended OKAY with 0x00000000, not the 0x0000015d held before
       the reset``
   * - 36
     - ``vdec_channel_regs``: a microcode write acknowledged like a
       ``CHAN_CFG`` write, as in release 1.1
     - ``ahb``
     - Only ``bench: core resets of 2500.0 ns missed phases of the
       clocks``, a check of the sweep. Equivalent, argued below.
   * - 37
     - A microcode write acknowledged after one cycle of ``read_wait``, not
       four
     - none of twelve
     - Equivalent, argued below.
   * - 38
     - A microcode write acknowledged after three cycles
     - ``ahb``
     - Only ``bench: core resets of 1.5 ns missed phases of the clocks``, a
       check of the sweep. Equivalent, argued below.
   * - 39
     - ``CHAN_CFG`` is not cleared by the core reset
     - ``ahb``, ``resets``
     - ``0x100 reads 0x00000055 after the core reset, expected 0``
   * - 40
     - ``BYTE_ORDER`` is not cleared by the core reset
     - ``ahb``, ``resets``
     - ``0x100 reads 0x00000100 after the core reset, expected 0``
   * - 41
     - ``PUNCT_SEGS`` is not cleared by the core reset
     - ``resets``
     - ``PUNCT_SEGS after a core reset: 0x104 read 0x00000001, expected
       0x00000000``
   * - 42
     - ``pending`` loses its reset, so that a held access can write in the
       reset
     - ``ahb``
     - ``CHAN_CFG write 0x0000019d to 0x100, core reset of 0.5 ns after 24/8
       fabric cycles: 0x100 reads 0x0000019d after the core reset``

Of the 42 mutants, 25 are caught by a check of the design, and two (36 and
38) only by the bench's check that its placements met every phase of the
clocks. That check guards the sweep, not the design, and fails when a change
in the wait states moves the placements. With the testbench of commit
``9bbe432`` mutant 38 passed it and mutant 26 failed it instead. Only
mutants 1 and 5 were proved. The 15 survivors, and 36 and 38, fall into the
following groups.

* Mutants 1 and 5 change terms that never decide the request. A request falls
  only at an edge at which its transfer also ends, on the acknowledge or on
  the flag, and a transfer taken while the flag is set never raises its
  request. A miter of ``vdec_ahb_slave`` and each mutant, started in reset
  with the unreset data phase flop equal, was proved equal on every output in
  every cycle by property-directed reachability (SymbiYosys with ABC
  ``pdr``). The same miter fails within four cycles on mutants 9 and 18. The
  proof covers the fabric half alone, with every input free, the acknowledge
  and the core-reset flag included. The miter is not kept in the repository.
* Mutants 2, 3 and 4 move the edge at which the request falls, one fabric
  edge after ``bridge_closed`` rises or at the first edge after a fabric
  reset. The core half arms only after it has seen ``bridge_closed`` and
  then the request low, so it takes no stale request, and only the edge at
  which it arms moves.
* Mutants 20, 26, 28 and 29 remove guards that have a twin.
  ``bridge_closed`` and the request change at the same fabric edge and pass
  through identical synchronizers, so the core half sees the request low at
  the same core edge as the bridge closed. The wait for that low sample
  covers two synchronizers that resolve a cycle apart, which RTL simulation
  does not model. After an access the acknowledge blocks a start while the
  request is high, and the core half arms again only once the request is
  low, at the edge at which the acknowledge falls, so either guard alone
  keeps a request from being taken twice. Mutant 26 arms one core cycle
  later, on the next request.
* Mutant 27 keeps the acknowledge up while the fabric-reset flag is set and
  until the third core edge after the flag clears, which is no later than
  the sixth core edge after ``fabric_rst_n`` rises. The fabric half's
  acknowledge synchronizer is held clear until the fourth fabric edge after
  the rise, so it never sees that acknowledge.
* Mutants 31 to 33 change outcomes only among those that :doc:`interface`
  allows under Requests that meet. With 31 and 32 the core half can take a
  request of a fabric side that is entering reset. The write then takes
  effect once, and any later transfer reaches the core half only after it.
  With 33 an acknowledge raised before a core reset survives the reset, so
  some transfers whose access was done before the reset end OKAY in place of
  ERROR. The rule that the core side takes no request of the reset fabric
  side after it has seen the reset cannot be told apart at the ports from
  the outcomes of the row.
* Mutants 36 to 38 move the acknowledge of a microcode write earlier. The
  earliest of them, in the cycle after the access, is raised at the core
  edge at which the spine register takes the word. An acknowledge that is
  raised shows that the core domain was not in reset at that edge. The
  engine, whose reset follows the core domain's by one cycle, then takes the
  word at the next edge and writes it at the edge after into the microcode,
  which has no reset. Only the wait of a microcode write changes, from 9 to
  as few as 7 fabric cycles, which the interface gives as about ten.
* Mutant 15 changes the held write data only while ``hwdata`` is held
  stable, as AHB-Lite requires of the master in wait states.

Mutants 25 and 35 survived all twelve runs of the testbench of commit
``9bbe432``. Both break rules of :doc:`interface` that the part did not
reach then. The reads met by a core reset, which the testbench of release 1.2
adds to ``bridge_resets``, catch mutant 35, and the core resets with the
fabric clock at 10.3 ns catch mutant 25. The read at the fourth fabric edge
after a fabric reset alone was added with them. Each new check was seen to
fail: the read value on mutant 35, the slow clock trials on mutant 25, the
end of a read with its bound lowered by three edges, and the two counts with
the trials confined to the first fabric cycle of the window.

Full line and branch coverage of the changed modules (see Coverage) did not
reveal mutants 25 and 35, and it does not separate the survivors above,
because it counts statements and branches and not the terms of a condition
such as the arming of the core half.

The mutants of the changed modules were run on the RTL only, not on the
netlists.

Coverage
~~~~~~~~

Line and branch coverage are measured on the RTL over all sign-off runs
together, with each module's instances counted as one.

.. list-table:: Coverage, against bars of 90%
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - ``vdec_top``
     - 99.8% (983 of 985)
     - 99.5% (435 of 437)
   * - ``vdec_engine``, tested where it stands
     - 99.5% (400 of 402)
     - 98.8% (163 of 165)

One exclusion applies at both levels: the engine's read of its ``CHAN_CFG``
copy (address 16), because the top reads only microcode words from an engine
and answers ``CHAN_CFG`` from its own register. The branches left are the
reversal buffer passing on a word in a cycle in which it does not emit, and
the ``else`` of the survivor memory's word registers, which are clocked only
while their enable is set, so that only a raised ``scan_en`` reaches it.
The figures come from sign-off's coverage group in the clean-clone CI run of
commit ``abf7016`` (the top's were the same at ``9bbe432``).

Sign-off gives no figure for each file, and none of the points that it
reports as missed lies in the modules that release 1.2 changed. Counted from
the coverage data of the same run with the testbench of release 1.2, with the
instances of a module merged, every point of those modules is hit:

.. list-table:: Coverage of the changed modules
   :header-rows: 1

   * - Module
     - Line points
     - Branch points
   * - ``vdec_ahb_slave``
     - 25 of 25 (79 source lines)
     - 20 of 20
   * - ``vdec_cfg_bridge``
     - 5 of 5 (30 source lines)
     - 8 of 8
   * - ``vdec_channel_regs``
     - 21 of 21 (97 source lines)
     - 50 of 50
   * - ``vdec_revision_ties``
     - none
     - 2 of 2
   * - ``vdec_register_block``
     - none
     - none

``vdec_register_block`` holds only instances and assignments.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

CI runs coverage and mutants at both levels through the Makefile targets
``signoff-coverage-LEVEL`` and ``signoff-mutants-LEVEL``, beside
``signoff-bench-LEVEL``, each with its own output folder. On 4 threads
coverage takes about 1.5 minutes at each level, and mutants about 4 minutes
on the engine and 8 minutes on the top. The mutants of each top run in a
lane of their own beside the other gates, so a clean-clone run of
``.ci/run`` at ``dafcedb`` (release 1.4) took 14 minutes for its 39 gates,
the gate bench of release 1.4 (``bench-gates``, 22 seconds) and the bad
cases of used spares among them, the top's mutants in 7.7 minutes on 4
threads; release 1.3's run at ``c20b92c`` had 41 gates with the fixed top's
lane. CI also runs the model's tests under
pytest (``model-tests``, about 20 seconds), which ``.ci/run`` installs when
it is missing, and the bad cases of the pin table, the hand-off SDC and a
floorplan that names the withdrawn macro. The ECO stages stay in the flow for
the next change, so CI also gives their scripts three bad cases: a stale
patch (``eco-source-negative``), a layout that misses five of the six
targets judged under an ECO's keys (``check-targets-eco-negative``), and
hand-off views of an ECO whose cell is not named ``vdec_top``
(``handoff-cell-negative``).

Release 1.1
-----------

Release 1.1 added the byte order and ``REVISION`` as an ECO of the top of
release 1.0. Its RTL and testbench changes were patches in ``eco/`` that make
applied to a copy, and the ECO level ``vdec_top_eco1`` had its own sign-off
configuration and a CI lane for its bench, coverage and mutants. Release 1.2
folds those patches into ``rtl/``, ``tb/`` and ``design.json``, so the byte
order parts above are ordinary runs of the bench, sign-off's groups of the
top cover them, and CI has no ECO lane. Release 1.1 and its ECO level are
rebuilt from commit ``4606ee6``, and its results (run 56) are given in
:doc:`release`.

Release 1.3
-----------

Release 1.3 adds ``CORE_READY``, bit 8 of ``IRQ_STATUS`` and of
``IRQ_ENABLE``, and sets ``REVISION`` to 0x0000_0103, as a fix in metal only
on the routed top of release 1.2. As in release 1.1, the changes of the RTL
and of the testbench are patches that make applies to a copy, and ``rtl/``,
``tb/`` and ``design.json`` stay those of release 1.2.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``eco/rtl.patch``
     - ``vdec_ahb_slave``: ``CORE_READY``, its enable and ``REVISION``.
   * - ``eco/tb.patch``
     - ``REVISION_VALUE`` becomes 0x0000_0103, and the bench gains the
       second part ``core_ready``.
   * - ``eco/design.patch``
     - The run ``+test=dab`` becomes ``+test=dab +then=core_ready``.

``make eco-src`` applies the three patches in ``build/vdec_top_eco2/src``,
and the sign-off level ``vdec_top_eco2`` runs the bench from there. Sign-off
allows twelve runs, so the new checks are a second part of the ``dab`` run,
whose first part is unchanged. The other runs are unchanged apart from the
value of ``REVISION`` that they expect. They read ``IRQ_STATUS`` on bits 7
to 0 only and never set bit 8 of ``IRQ_ENABLE``, so the ``CORE_READY`` that
every core reset now sets, the one at power-up included, does not reach
their checks.

Core ready
~~~~~~~~~~

The ``core_ready`` part holds ``CORE_READY`` to :doc:`interface` (Core
ready, and the rows of Requests that meet marked release 1.3). It places
reset pulses as ``bridge_resets`` does, with every pin change at least 60 ps
from a rising edge of either clock, so the edge counts of the interface hold
exactly. Edge k is the kth rising edge of ``fabric_clk`` after a pin
changed, and a transfer at edge k is one whose address phase completes
there. ``CORE_READY`` is set at edge 4 after ``core_rst_n`` rises, the edge
from which ``STATUS.CORE_RESET`` reads 0, and a read at edge k returns the
register as that edge leaves it. A write of a fabric register takes effect
at the edge that ends its data phase, one edge after its address phase. The
part checks this first through ``irq``, with an ``IRQ_ENABLE`` write that
sets bit 8 while ``CORE_READY`` is set and an ``IRQ_STATUS`` write that
clears it. The bench samples ``irq`` at every falling edge of ``fabric_clk``
and books each change on the rising edge before it, so it sees every edge at
which ``irq`` rises or falls.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Step
     - Trials
     - Checks
   * - Start
     - 1
     - After the core reset that begins the part, ``IRQ_STATUS`` reads
       0x0000_0100 and ``irq`` stays low with ``IRQ_ENABLE`` at 0.
       ``REVISION`` reads 0x0000_0103. ``IRQ_ENABLE`` written with all ones
       reads 0x0000_01FF, and ones written to bits 31 to 9 of ``IRQ_STATUS``
       change nothing.
   * - Every bit
     - 1
     - After a core reset, a frame of two beats and then a beat outside a
       frame on each channel set all nine bits of ``IRQ_STATUS``
       (0x0000_01FF). A write of 0 to bits 8 to 0 leaves them. Then for each
       bit k from 0 to 8, ``IRQ_ENABLE`` holds bit k alone and ``irq`` must
       be high, and after a write of bit k alone to ``IRQ_STATUS`` only bit k
       has cleared and ``irq`` is low.
   * - Plain core reset
     - 40, five kinds at each eighth of a fabric period
     - ``core_rst_n`` is low for four fabric periods, so that the rise has
       the phase of the fall. One transfer follows at edge 3 or 4 after the
       rise. ``IRQ_STATUS`` reads 0 at edge 3 and 0x0000_0100 at edge 4,
       ``STATUS.CORE_RESET`` reads 1 at edge 3 and 0 at edge 4, and a
       ``CHAN_CFG`` read at edge 4 ends OKAY and reads 0. With
       ``IRQ_ENABLE`` at 0x1FF ``irq`` rises once, at edge 4, and with 0x0FF
       it stays low. A write of 0xFFFF_FEFF to ``IRQ_STATUS`` leaves the bit
       and ``irq``, and a write of 0x100 clears both at the edge that ends
       its data phase.
   * - Fabric reset alone
     - 16, pulses of 1.5 and 13.3 ns at each eighth, half of them with
       ``CORE_READY`` set before
     - ``IRQ_STATUS`` in the first transfer that the domain serves (edge 4
       after ``fabric_rst_n`` rises) ends OKAY and reads 0, and
       ``IRQ_ENABLE`` reads 0. Where ``irq`` was high it falls at edge 3
       after the fall, where the domain enters reset. With ``IRQ_ENABLE``
       then at 0x1FF, ``irq`` stays low for 32 fabric cycles, and
       ``IRQ_STATUS`` and ``STATUS`` still read 0.
   * - Core reset inside a fabric reset
     - 48, six pulse pairs at each eighth
     - ``fabric_rst_n`` is low for 13.3 ns (six fabric cycles).
       ``core_rst_n`` falls with it for 4.4, 13.3, 15.6 or 22.2 ns, or two
       fabric edges later for 4.4 or 13.3 ns, so it rises 4 or 2 edges
       before ``fabric_rst_n``, at the same edge, or 1, 2 or 4 edges after
       it. ``CORE_READY`` is expected when ``STATUS.CORE_RESET`` still reads
       1 at edge 4 after ``fabric_rst_n`` rises, that is when ``core_rst_n``
       rises at least one edge after ``fabric_rst_n``, and then from edge 4
       after ``core_rst_n`` rises. ``IRQ_STATUS`` must read 0 at edge 4
       after ``fabric_rst_n`` rises. A read at edge 3 or 4 after
       ``core_rst_n`` rises, or at once where the bus is busy then, must show
       the bit from edge 4 on. 32 fabric cycles later ``IRQ_STATUS`` and
       ``irq`` (``IRQ_ENABLE`` at 0x1FF) must show the bit set exactly where
       it is expected, with one rise of ``irq``.
   * - Two close core pulses
     - 8, the first pulse at each eighth
     - Two pulses of ``core_rst_n``, 0.5 ns each and 2.2 ns apart from fall
       to fall. The bench checks that the second fall comes at most one
       fabric edge after the first rise, so that the periods in which
       ``STATUS.CORE_RESET`` reads 1 overlap or abut, and that the second
       rise comes at a later fabric edge than the first. With ``IRQ_ENABLE`` at
       0x100, ``irq`` must rise once, at edge 4 after the second rise, and be
       low at every edge before it. The bit cannot be cleared between the two
       sets that a faulty design would make, because they lie one edge apart
       at most, so the edge at which ``irq`` rises is the check: a bit set
       after the first pulse raises ``irq`` at least one edge early. Once
       cleared, the bit must stay clear and ``irq`` low for 32 fabric cycles.
   * - A set meeting a write
     - 72, three writes ending at edge 3, 4 or 5 after the rise, at each
       eighth
     - See the table below. A write that ends at edge 4 meets the set, and
       each of the three writes must meet it at least once, or the run
       fails. The bench counts these trials and the phases of their rises.

.. list-table:: A set of ``CORE_READY`` at edge 4 and a write ending at edge 3, 4 or 5
   :header-rows: 1

   * - Write, and ``IRQ_ENABLE`` before it
     - Edge 3
     - Edge 4, the set wins or ``irq`` follows the written enable
     - Edge 5
   * - ``IRQ_STATUS`` 0x100, enable 0x100
     - ``irq`` rises at 4, the bit stays set
     - ``irq`` rises at 4, the bit stays set
     - ``irq`` rises at 4 and falls at 5, the bit is clear
   * - ``IRQ_ENABLE`` 0x100, enable 0
     - ``irq`` rises at 4
     - ``irq`` rises at 4
     - ``irq`` rises at 5
   * - ``IRQ_ENABLE`` 0, enable 0x100
     - ``irq`` stays low
     - ``irq`` stays low
     - ``irq`` rises at 4 and falls at 5

In every trial ``irq`` must rise and fall only at the edges given, and
``IRQ_STATUS`` and ``IRQ_ENABLE`` are then read back.

The part leaves out the following:

* Pin changes within 60 ps of a clock edge, where a domain or the flag can
  take a change one edge later.
* Slower fabric clocks. Every pulse of the part runs with ``fabric_clk`` at
  2.222 ns.
* ``CORE_READY`` with ``scan_mode`` at 1, and events that arrive while the
  fabric domain is in reset.
* Traffic on the symbol and output buses during the pulses.

Results of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

The results below are those of the sources of commit ``e10d218`` with the
three patches of ``eco/``, after ``make eco-src``, which printed ``eco
source PASS: 3 patches applied in build/vdec_top_eco2/src``. Sign-off ran
each group with its own output folder:
``signoff run -j 4 signoff/vdec_top_eco2.toml --only lock,design,bench``,
then ``--only coverage`` and ``--only mutants``.

.. list-table:: ``vdec_top_eco2``, patched RTL and testbench
   :header-rows: 1

   * - Group
     - Result
     - Figures
   * - lock, design, bench
     - pass
     - All twelve runs end ``BENCH PASS`` in Verilator. 4.0 bits per cycle,
       max latency 1,054 cycles and 4,381 cycles, as in release 1.2. The runs
       take 11.4 s of processor time, against 11.7 s for release 1.2.
   * - coverage
     - pass
     - Lines 99.8% (985 of 987), branches 99.5% (435 of 437). The points
       missed are those of release 1.2, in the reversal buffer and the
       survivor memory.
   * - mutants
     - pass
     - 30 of 30 drawn mutants caught, and one more proved equivalent. 20 of
       20 in control logic caught, and one set aside by rule. Two of the
       draws lie in ``vdec_ahb_slave``, the held write data loaded on the
       inverted condition (caught by ``ahb``) and ``accept`` stuck at 1
       (caught by ``standards_a``).

The same twelve runs also pass in the four-state simulator, run as
``make bench`` runs it but with ``--design
build/vdec_top_eco2/src/design.json``. There the ``core_ready`` part prints
the following, and takes 16,537 core cycles:

.. code-block:: text

   core ready: 40 core resets, rises at 8 of 8 fabric phases
   core ready: 16 fabric resets alone, CORE_READY clear after each
   core ready: core resets inside fabric resets, core pin rising first 16, together 8, last 24; CORE_READY set 24, clear 24
   core ready: 8 pairs of 0.5 ns core pulses, each set CORE_READY once
   core ready: IRQ_STATUS write of bit 8 at the set edge in 8 of 24 trials, rises at 8 of 8 fabric phases
   core ready: IRQ_ENABLE write that sets bit 8 at the set edge in 8 of 24 trials, rises at 8 of 8 fabric phases
   core ready: IRQ_ENABLE write that clears bit 8 at the set edge in 8 of 24 trials, rises at 8 of 8 fabric phases
   core ready: 16537 core cycles

From the coverage data of the sign-off run, every point of
``vdec_ahb_slave`` is hit, 25 line points and 20 branch points, with the
patch applied.

The RTL of release 1.2 (``rtl/`` without ``eco/rtl.patch``) fails the new
run, as it must. With the patched testbench the run ``+test=dab
+then=core_ready`` ends with 517 mismatches. The first are
``IRQ_STATUS after the core reset of the second part: 0x008 read
0x00000000, expected 0x00000100`` and ``REVISION: 0x010 read 0x00000102,
expected 0x00000103``, and the ``ahb`` and ``resets`` runs fail on
``REVISION`` alone. With the testbench of release 1.2 the patched RTL passes
every run but ``ahb`` and ``resets``, which fail only on ``REVISION``
(0x0000_0103 read, 0x0000_0102 expected).

Mutants of ``vdec_ahb_slave``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off draws few mutants from one module, so every mutant that Yosys's
``mutate`` command finds on the lines that ``eco/rtl.patch`` changes in
``vdec_ahb_slave`` was also run: each inversion and each stuck-at 0 or 1 of
one bit of a cell port or a flop, 1,287 in all, on the module as Yosys reads
it after ``proc``. Each mutant was written back as Verilog, put in place of
the module in a copy of the patched RTL, and run in the four-state simulator
with the patched testbench, first in ``+test=dab +then=core_ready``, then in
``ahb`` and ``resets``, then in all twelve runs. A mutant that passed every
run was compared with the unmutated module in a miter, with all flops
starting at zero and every input free in every cycle, and SymbiYosys with
ABC ``pdr`` proved every output equal in every cycle or gave a trace.

.. list-table:: Mutants of the changed lines of ``vdec_ahb_slave``
   :header-rows: 1

   * - Outcome
     - Mutants
   * - Written back unchanged, for example a constant bit stuck at its own
       value
     - 182
   * - Caught by ``+test=dab +then=core_ready``, 217 of them in the first
       part and 772 in ``core_ready``
     - 989
   * - Caught by ``ahb`` or ``resets``, mostly bits of ``ID`` and ``STATUS``
       that the part does not read
     - 85
   * - Proved equivalent
     - 26
   * - Proved equivalent with the read multiplexer taken as a priority case
     - 4
   * - Survived, then caught by a check added for it
     - 1

The proved mutants fall into three groups.

* 15 stick a bit of the read data at 0 where every fabric register reads 0
  (bits 9, 11 to 13, 15 to 17, 19 to 21, 23, 24, 27, 29 and 31).
* 3 let a case item of the read multiplexer also match an address from
  0x014 to 0x01C, which is not a fabric register and ends with ERROR.
* 8 change the reset of the registered strobe of a fabric write or of its
  register index. The strobe resets to 0, so the index is not used until
  both have loaded out of reset, and the index resets to 0, which names
  ``ID``, so a strobe that the reset leaves set writes nothing.

The other 4 let a case item also match the address of a later item
(``STATUS``, ``IRQ_STATUS`` or ``IRQ_ENABLE``). Yosys builds the case as a
parallel multiplexer, whose output is undefined when two selects are set, so
the first proof fails. The Verilog that it writes back, which the simulators
run, gives the later item priority, and with the ``parallel_case`` pragma of
that Verilog removed the proof holds.

The survivor was the ``irq`` flop without its reset. ``irq`` then stays high
for one more fabric cycle when a fabric reset meets an enabled bit, because
the flop loads the old status and enable at the edge at which the domain
enters reset. The fabric resets of the part with ``CORE_READY`` set before
now check that ``irq`` falls at edge 3 after ``fabric_rst_n`` falls.

A first sample of 194 of these mutants, taken before the part had the step
Every bit, left three more that no run caught: a write of ``IRQ_STATUS``
that always clears bit 0, a bit 4 that a write never clears, and a bit 7
that does not hold. No run of release 1.2 catches them, and the only bit
of ``IRQ_STATUS`` that those runs write 0 to while it is set is bit 6. The
step Every bit catches all three. The counts above were made with
that step and before the check of ``irq`` at a fabric reset, which adds a
check and changes no stimulus.

The mutants were run on the RTL only, not on the netlists, and the miter
covers the module alone.

CI runs the fixed top's lock, design, bench, coverage and mutants on the
patched sources (``signoff-bench-vdec_top_eco2``,
``signoff-coverage-vdec_top_eco2`` and ``signoff-mutants-vdec_top_eco2``,
each after ``make eco-src``), beside those of release 1.2; the mutants of
each top run in a lane of their own beside the other gates. The release run
of release 1.3 (run 62) ran every sign-off check of ``vdec_top_eco2``:
bench, coverage, mutants and ``gatesim`` on its netlists passed, the last
with the fixed top's routed netlist reading ``REVISION`` as 0x0000_0103.

Release 1.4
-----------

Release 1.4 is a new implementation of both levels for less power and fewer
cells, with the ports, registers and function of release 1.3. The patches of
``eco/`` are folded into ``rtl/``, ``tb/`` and ``design.json`` (commit
``03d6e20``), so the twelve runs are those of the ``vdec_top_eco2`` level of
release 1.3, and ``+test=dab +then=core_ready`` is the fourth run at both
levels. The testbench of release 1.3 was locked before any change of the
RTL: ``tb/vdec_tb.sv``, ``vdec_tb_pkg.sv``, ``vdec_tb_ahb.sv``,
``vdec_tb_source.sv``, ``vdec_tb_sink.sv`` and ``vdec_reset_tb.sv``, and the
vectors ``tests/cases/*/{beats,expect,regs}.hex``. No locked file changes in
release 1.4, so the checks that the locked runs miss are in bench files of
their own (see Clock gates and programs). ``tb/vdec_scan_tb.sv`` follows the
chains and is not locked. ``signoff lock`` passes with these files in place
(58 of 58 locked files unchanged).

.. list-table:: RTL changes of release 1.4
   :header-rows: 1

   * - Module
     - Change
     - Commit
   * - ``vdec_sram_128x64``, ``vdec_sram_256x32``
     - The macro is clocked through a ``vdec_clock_gate`` opened by its
       ``ce_in``, with a new input ``test_enable`` as the gate's test
       enable.
     - ``89891ad``
   * - ``vdec_survivor_memory``, ``vdec_symbol_fifo``
     - ``scan_en`` is passed to the wrappers' ``test_enable``.
     - ``89891ad``
   * - ``vdec_puncture_program`` (new)
     - One channel's five ``SEG_PATTERN`` and ``SEG_CTRL`` words, with a
       clock gate of its own opened by the write strobe, and the read-back of
       the word that the segment and the control select address.
     - ``7b79fdb``
   * - ``vdec_channel_regs``
     - A program write strobe for each channel. The segment, the control
       select and the write data are shared by the four programs, and a read
       of a program word returns ``program_rdata`` of the addressed channel.
     - ``7b79fdb``
   * - ``vdec_top``
     - One program beside each channel's depuncturer in ``g_channel``, and
       ``scan_en`` to the FIFOs and the programs.
     - ``89891ad``, ``7b79fdb``

The RTL has not changed since ``7b79fdb``. Sign-off's groups on the RTL of
commit ``e2b325f`` gave the figures below in run 76, the release run, and
the same figures in run 70 at ``f9e5cf2`` and, for the engine, in runs 73
and 75.

.. list-table:: Coverage and mutants of release 1.4, run 76
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all modules
     - Mutants, control logic
   * - ``vdec_top``
     - 99.394% (984 of 990)
     - 99.085% (433 of 437)
     - 30 of 30
     - 20 of 20
   * - ``vdec_engine``, tested where it stands
     - 99.005% (398 of 402)
     - 98.182% (162 of 165)
     - 30 of 30
     - 19 of 20, with one more proved equivalent

Mutants of the changed lines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off draws few mutants from each module, so the changed lines were also
mutated by hand, as for release 1.2. Each mutant below changes one term of a
line that release 1.4 changed. It was written into its own copy of the RTL of
commit ``e11d3cd`` and run with all twelve runs in the four-state simulator
through ``tools/bench.py``, as ``make bench`` runs them. A mutant is caught
when a run fails, and the table gives the first check that failed. A mutant
that no run caught was then run with ``make bench-gates`` (see Clock gates
and programs).

.. list-table:: Mutants of the lines that release 1.4 changed
   :header-rows: 1
   :widths: 5 35 20 40

   * - No.
     - Mutant
     - Runs that fail
     - First failure, or treatment
   * - 1
     - ``vdec_sram_128x64``: gate enable tied to 1
     - none of twelve
     - Power only. Caught by the gate check.
   * - 2
     - Gate enable ``we_in``, so that a read gets no clock
     - all twelve
     - ``dec_ fields unknown while dec_valid is 1``
   * - 3
     - Gate enable ``ce_in && !we_in``, so that a write gets no clock
     - all twelve
     - As 2.
   * - 4
     - Gate test enable tied to 0
     - none of twelve
     - Same function with ``scan_en`` at 0. Caught by the gate bench in
       shift.
   * - 5
     - Gate test enable tied to 1
     - none of twelve
     - Power only. Caught by the gate check.
   * - 6
     - Macro clocked by ``clk``, past its gate
     - none of twelve
     - Power only. Caught by the gate check.
   * - 7
     - ``vdec_sram_256x32``: gate enable tied to 1
     - none of twelve
     - Power only. Caught by the gate check.
   * - 8
     - Gate enable ``we_in``
     - ``workload``, ``dab``, ``frames``, ``fifo_full``, ``backpressure``,
       ``resets``, ``noise``
     - As 2.
   * - 9
     - Gate enable ``ce_in && !we_in``
     - As 8.
     - As 2.
   * - 10
     - Gate test enable tied to 0
     - none of twelve
     - As 4.
   * - 11
     - Gate test enable tied to 1
     - none of twelve
     - Power only. Caught by the gate check.
   * - 12
     - ``vdec_survivor_memory``: the SRAMs' ``test_enable`` tied to 0
     - none of twelve
     - As 4.
   * - 13
     - The SRAMs' ``ce_in`` from ``macro_write``, so that reads are lost
     - all twelve
     - As 2.
   * - 14
     - ``vdec_symbol_fifo``: the SRAM's ``test_enable`` tied to 0
     - none of twelve
     - As 4.
   * - 15
     - The SRAM's ``ce_in`` from ``do_read`` alone
     - As 8.
     - As 2.
   * - 16
     - ``vdec_puncture_program``: gate enable tied to 1
     - none of twelve
     - Power only. Caught by the gate check.
   * - 17
     - Gate enable tied to 0
     - all twelve
     - As 2. The programs are never written.
   * - 18
     - Gate test enable tied to 0
     - none of twelve
     - As 4.
   * - 19
     - A register loads on its segment without ``write``
     - none of twelve
     - Equivalent, argued below.
   * - 20
     - A write takes the control word when ``ctrl_word`` is 0, and the
       pattern when it is 1
     - all twelve
     - ``channel 0 word 0: got data 0x00000000 count 32 last 0, expected
       0x5d7da872``
   * - 21
     - A write ignores bit 2 of the segment
     - all twelve
     - As 20.
   * - 22
     - The read-back returns the other word of the segment
     - ``resets``, ``ahb``
     - ``held register after a core reset: 0x108 read 0x00000000, expected
       0x00000003``
   * - 23
     - The read-back of a control word sets bit 19
     - none of twelve
     - Caught by the gate bench, argued below.
   * - 24
     - The read-back of a segment above 4 is 1, not 0
     - none of twelve
     - Equivalent, argued below.
   * - 25
     - The read-back inverts bit 0 of the segment
     - ``resets``, ``ahb``
     - As 22.
   * - 26
     - ``vdec_channel_regs``: the program strobe without ``segment_row``
     - none of twelve
     - Power only, argued below. Caught by the gate bench.
   * - 27
     - The program strobe ignores bit 1 of the channel
     - all twelve
     - ``channel 1 word 0: got data 0x747b7b0c count 32 last 0, expected
       0x9bc92104``
   * - 28
     - The program strobe on reads as well as writes
     - ``ahb``
     - ``SEG_PATTERN after a write refused in a long core reset: 0x1e8 read
       0x00000000, expected 0x3c2d1e0f``
   * - 29
     - ``program_segment`` is the row, not the row minus 1
     - all twelve
     - As 2.
   * - 30
     - ``program_ctrl`` tied to 0
     - all twelve
     - As 2.
   * - 31
     - ``program_ctrl`` inverted, for the write and the read-back alike
     - all twelve
     - As 20.
   * - 32
     - Bit 0 of ``program_wdata`` tied to 0
     - all twelve
     - ``channel 0 word 0: got data 0x4086cec3 count 32 last 0, expected
       0x5d7da872``
   * - 33
     - The read-back ignores bit 1 of the channel
     - ``resets``, ``ahb``
     - ``held register after a core reset: 0x188 read 0x00000003, expected
       0x00000007``
   * - 34
     - The read-back takes ``read_channel``, the channel of the previous
       access
     - ``resets``, ``ahb``
     - ``held register after a core reset: 0x108 read 0xffffffff, expected
       0x00000003``
   * - 35
     - ``vdec_top``: every program takes channel 0's write strobe
     - all twelve
     - ``channel 3 word 0: got data 0x1d097ef4 count 32 last 0, expected
       0x0da186de``
   * - 36
     - The programs' ``scan_en`` tied to 0
     - none of twelve
     - As 4.
   * - 37
     - The FIFOs' ``scan_en`` tied to 0
     - none of twelve
     - As 4.
   * - 38
     - The programs' segment loses bit 2
     - all twelve
     - As 20.

The locked runs catch 21 of the 38 mutants. ``standards_a``, ``standards_b``,
``r1_worst``, ``unterminated`` and ``ahb`` pass mutants 8, 9 and 15, so no
beat of theirs passes through a FIFO SRAM. Of the 17 survivors, the new checks
catch 15, and mutants 19 and 24 are equivalent. The survivors fall into the
following groups.

* Mutants 1, 5, 6, 7, 11 and 16 hold a gate open, which changes only power.
  A macro acts only at an edge with ``ce_in`` at 1, so one clocked at every
  edge stores and reads the same words. Only its read data differs, after a
  cycle without an access, where the kit's model makes it unknown as the
  ungated macro of release 1.3 did. The survivor memory takes macro data
  only in the cycle after a read (``issue_valid``), and the FIFO only with
  ``read_in_flight``. The program registers load only with ``write`` set.
* Mutants 4, 10, 12, 14, 18, 36 and 37 lose the test enable of a gate on the
  way from the ``scan_en`` port. ``scan_en`` is 0 in functional use, so the
  function at the ports is unchanged, but :doc:`interface` makes ``scan_en``
  the test enable of every clock gate, and a gate that stays closed in shift
  breaks that rule.
* Mutant 26 also strobes the program on writes to rows 0, 6 and 7
  (``CHAN_CFG``, ``PUNCT_SEGS``, ``FRAMES_IN``, ``FRAMES_OUT`` and
  ``CHAN_STATUS``). Their segments are 7, 5 and 6, which match no register,
  so only the program's gate opens.
* Mutant 23 is a fault at the ports. ``SEG_CTRL`` reads bit 19 as 1, where
  :doc:`interface` says that bits the tables do not list read as 0. The
  locked runs compare ``SEG_CTRL`` only under the mask 0x0007_FFFF.
* Mutant 19 is equivalent. The program registers are clocked by the gate's
  output, which rises with ``scan_en`` at 0 only at an edge before which
  ``write`` was 1, and at such an edge both conditions agree. With
  ``scan_en`` at 1 the mutant would load a register at every edge, but in
  the netlist the registers are scan flops that shift in both designs, as
  for the reversal buffer mutant of release 1.2.
* Mutant 24 is equivalent. ``program_rdata`` reaches the read data only in
  the branch of rows 1 to 5, whose segments are 0 to 4. Rows 0, 6 and 7,
  with segments 7, 5 and 6, are answered from the channel registers' own
  registers.

Two of the caught mutants were caught in one place only. Mutant 28 writes
the held data, which is 0 on a read, into the word that a read addresses.
Only ``bridge_resets`` finds it, where ``SEG_PATTERN`` 4 of channel 3 is read
after every trial with a long core reset, and the refused writes between
those reads leave the word as it was. Mutant
34 passes the read-back of the ``ahb`` run, because each program word there
is read after an access of the same channel, and fails only where a read
follows an access of another channel (after a core reset in ``resets``, and
in ``bridge_resets``). The gate bench reads every word twice, each read after
one of another channel, and catches both.

Clock gates and programs
~~~~~~~~~~~~~~~~~~~~~~~~

``make bench-gates`` runs two benches outside sign-off, which allows only the
twelve runs, in the four-state simulator. CI runs it beside ``bench``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/vdec_gate_check.sv``
     - A check of one clock gate. At every rising edge of the core clock the
       gated clock must rise exactly when the gate's enable or the top's
       ``scan_en`` port was 1 before the edge. The enable is ``ce_in`` of an
       SRAM wrapper, compared with the macro's own clock pin, or ``write`` of
       a program. ``scan_en`` is read at the top, so a test enable lost at any
       level is seen. A cycle with the enable unknown is not judged.
   * - ``tb/vdec_gate_bind.sv``
     - Binds the check into every ``vdec_sram_128x64`` (32),
       ``vdec_sram_256x32`` (4) and ``vdec_puncture_program`` (4).
   * - ``tb/vdec_gate_tb.sv``
     - The gate bench, with the design, the AHB-Lite master of the locked
       bench and no traffic on the symbol bus.

First the gate bench runs with the check bound, in the steps below. Then the
twelve runs of the locked bench run with the check bound, so every gate is
compared with its enable in every cycle of every run.

.. list-table:: Steps of the gate bench
   :header-rows: 1
   :widths: 20 80

   * - Step
     - Checks
   * - Idle
     - 64 core cycles after both resets, with every enable at 0 and every
       gate closed.
   * - Program writes
     - Every ``SEG_PATTERN`` and ``SEG_CTRL`` of the four channels written
       with its own value. Each program's gate must open exactly 10 times,
       once for each write of its own words.
   * - Other rows
     - ``CHAN_CFG`` (with ``ENABLE`` at 0), ``PUNCT_SEGS``, ``FRAMES_IN``,
       ``FRAMES_OUT`` and ``CHAN_STATUS`` of each channel written. No program
       gate may open, in these writes or in the reads of the next step.
   * - Read-back
     - Every program word read twice, in an order in which each read follows
       one of another channel. All 32 bits are compared, so the bits of
       ``SEG_CTRL`` above 18 must read as 0.
   * - Shift
     - ``scan_en`` and ``scan_mode`` at 1 for 16 core cycles. Every gated
       SRAM and program clock must rise at each edge, counted as well at the
       four programs, the four FIFO SRAMs and one survivor SRAM of each
       engine.

On the RTL of commit ``e11d3cd`` both benches pass, in about 20 seconds on 4
threads. The gate bench prints:

.. code-block:: text

   idle: 64 core cycles with every SRAM and program gate closed
   programs: 40 words written and read back twice, each gate opened only by its own writes
   scan: every gated SRAM and program clock ran at each of 16 edges with scan_en at 1
   BENCH PASS

Each new check was seen to fail on the survivors of the table above:

.. list-table:: Survivors of the locked runs in ``make bench-gates``
   :header-rows: 1
   :widths: 18 22 60

   * - Mutants
     - Runs that fail
     - First failure
   * - 1, 5, 6, 7, 11, 16
     - the gate bench and all twelve runs
     - ``clock gate vdec_gate_tb.dut.u_engine0.u_survivor_memory.bank[0].u_sram.u_gate_check:
       gated clock rose at a core edge with enable or scan_en at 0`` (for
       mutant 1, and at the gate of its own module for the others)
   * - 4, 10, 12, 14, 18, 36, 37
     - the gate bench
     - ``... gated clock stayed low at a core edge with enable or scan_en at
       1``
   * - 23
     - the gate bench
     - ``SEG_CTRL 0 of channel 0, read 1: 0x10c read 0x000a6b82, expected
       0x00026b82 under mask 0xffffffff``
   * - 26
     - the gate bench
     - ``program of channel 0: gated clock rose 5 times in accesses to other
       rows and reads``
   * - 19, 24
     - none
     - Equivalent, as argued above.

The gate bench also catches mutants 22 and 34 at the first read
(``SEG_PATTERN 0 of channel 0, read 1``) and mutant 28 at the second
(``read 2: 0x108 read 0x00000000``).

The following was not run or not analyzed for release 1.4:

* Mutants on the netlists. The mutants of the changed lines ran on the RTL
  only, and mutants 19 and 24 were argued, not proved.
* The new benches in Verilator. Both run in the four-state simulator only,
  and neither is part of sign-off.
* Shift through the chains with the gates in place. The shift step holds
  ``scan_en`` at 1 on the RTL, which has no chains, and the scan-shift check
  of the netlists does not look at the macros' clocks.
* The gates of modules that release 1.4 did not change (trellis cells,
  branch metric unit, reversal buffer, survivor memory's word registers).
* The points that sign-off's coverage misses. Against release 1.3, the top
  misses four more line points and two more branch points, and the engine
  two more line points and one more branch point. These points were not
  listed.

Release 1.6
-----------

Release 1.6 adds the 1 GHz grade with the RTL and locked testbench of
release 1.5 unchanged, so the verification of the function is that of
release 1.5. The grade's design descriptions (``designs/vdec_engine_1ghz.json``,
``designs/vdec_top_1ghz.json``) differ from the 900 MHz ones only in the
period of ``core_clk`` (1.0 ns) and the settings file they name.

* CI runs sign-off's lock, design, bench, coverage and mutants once, on the
  900 MHz levels' configurations, because both grades share the RTL and
  the bench; it runs the early sign-off on all four levels.
* In release run 94 sign-off ran the bench, gate-level simulation,
  coverage and mutants of each grade level on its own configuration. The
  twelve runs of the grade's top applied ``core_clk`` at 1.0 ns and all
  passed (``clock/core_clk``: "period_ns is 1.0; the runs applied 1.0
  ns"), with 4 bits per cycle and a largest measured latency of 1,054
  cycles. The
  grade's coverage is 99.4% of lines and 99.1% of branches at the top and
  99.0% and 98.2% in the engine, and its mutants 30 of 30 and 20 of 20 at
  the top and 30 of 30 and 19 of 20 in the engine, the survivor proved
  equivalent by sign-off, as at 900 MHz.
* The own checks of the grade ran the scan shift through the 19 chains of
  the grade's netlists, the four-state reset simulation and the reset
  structure (``make own-checks-1ghz``, run 94).

The gate bench and the clock-gate checks (``make bench-gates``) run on the
shared RTL in CI, once for both grades. The eight-cell build was not run for
release 1.6.
