Specification
=============

Cordillera-VDEC is a programmable Viterbi decoder with four engines. Each
engine decodes one channel of a rate 1/n convolutional code (n = 2 to 4,
constraint length K = 5 to 7, any generators) at one trellis step per core
cycle, so the block delivers four decoded bits per cycle, 3.6 Gbit/s at
900 MHz. It serves the CCSDS and DVB-S streams, IEEE 802.11 BCC and DAB at
rate 1/4. The ports and registers are in :doc:`interface`.

The top level (``vdec_top``) holds the AHB-Lite register block, the input
stage and parser, one soft-symbol FIFO and one depuncturer per channel, the
output merger and the four engines ``u_engine0`` to ``u_engine3``. Each engine
(``vdec_engine``) holds a branch metric unit, an array of ``TRELLIS_CELLS``
trellis cells, the survivor memory with its traceback pointers, and the
bit-reversal buffer.

Code and trellis
----------------

The decoder works on a 64-state trellis for every K. The encoder state before
step t is s_t = (u_{t-1}, ..., u_{t-6}) with u_{t-1} in bit 5 and u_{t-6} in
bit 0. Step t takes input bit u_t and moves to

    s_{t+1} = (u_t << 5) | (s_t >> 1).

The two predecessors of state s are p0 = (2s) mod 64 and p1 = p0 + 1, and the
input bit of a branch into s is bit 5 of s. The encoder register of a branch
from p into s is r = (bit5(s) << 6) | p, so bit 6 of r is the newest input and
bit 0 the oldest. Output j of the branch is the parity of g_j & r, inverted
where the code inverts that output. A generator is written in the usual octal
form with its most significant tap on the newest input; a generator of K < 7
bits is shifted left by 7 - K, so that the taps on the 7 - K oldest bits are
zero and the code runs unchanged on the 64-state trellis.

The branch label of a branch is the 4-bit word of its expected outputs, output
j in bit j. The microcode of an engine is the label of both branches into each
of the 64 states (``MICROCODE`` in :doc:`interface`). Software computes it
from the generators. Label bits j >= n are never used, because the
depuncturer erases those values.

Branch metrics
--------------

A step carries four soft values v_0 to v_3 (4 bits, unsigned) and four erase
flags. The metric of label L is

    BM(L) = sum over j of (erased_j ? 0 : (bit_j(L) ? 15 - v_j : v_j)),

a 6-bit number from 0 to 60. All 16 metrics are computed for every step.

Add, compare, select
--------------------

Path metrics are 10-bit numbers, PM(s), and all arithmetic on them is modulo
1,024. For each state s, with labels L0 and L1 of its branches from p0 and p1:

    A = PM(p0) + BM(L0),  B = PM(p1) + BM(L1)

    d(s) = 1 if (B - A) mod 1024 >= 512, else 0

    PM'(s) = d(s) ? B : A

so a tie keeps the branch from p0. The decision word of the step holds d(s)
in bit s.

The first step of a frame does not read the path metric registers. It uses
start metrics instead: for a terminated frame (``CHAN_CFG.TERMINATED``) 0 for
state 0 and 128 for every other state, and for an unterminated frame 0 for all
states. The modulo compare stays exact because the spread of the metrics is
at most 128 + 60t for the first steps t and at most 6 x 60 = 360 after six
steps, so two candidates never differ by more than 488.

With 16 cells, cell i computes states 2i, 2i + 1, 2i + 32 and 2i + 33 from
predecessors 4i to 4i + 3, which it holds (two radix-2 butterflies). The new
metrics go over the shuffle-exchange links to the cells that hold those states
for the next step. The array is free to arrange registers in any way that
gives the same decision words and metrics.

Blocks and the survivor memory
------------------------------

Steps are numbered from 0 after a core reset, counting every step the engine
takes, frames and padding alike. A block is B consecutive steps, B = 256 with
16 cells. Block b holds steps bB to bB + B - 1, and block period P is the time
in which block P is written.

The survivor memory keeps the decision words of the last four blocks, 1,024
steps, on eight single-port ``fakeram7_128x64`` macros (memory map below).
Three streams use it:

* the writer writes the decision word of each step as the trellis gives it;
* the merge pointer traces each block from its last step down to its first,
  starting from state 0, and keeps the state it reaches (the state before
  the block's first step);
* the decode pointer traces block b from its last step down to its first,
  starting from the state that the merge of block b+1 reached, and gives the
  decoded bits to the reversal buffer.

A pointer that holds the state s_{t+1} after step t reads the decision word
D_t and steps back to

    s_t = ((2 s_{t+1}) mod 64) | bit_{s_{t+1}}(D_t).

The decoded bit of step t is bit 5 of s_{t+1}. When step t is the last step of
a frame, a pointer replaces s_{t+1} by 0 before it uses D_t, so the last step
of every frame decodes from state 0. This makes back-to-back frames
independent: a frame's bits never depend on the steps after its last step.

Each pointer reads at most one step per cycle, and it runs whenever its next
block is ready, whether or not a step is written in that cycle:

* The merge of block b starts once block b is complete, or, while block b is
  still being written, once a frame's last step has been written in it. It
  then starts at the latest such step, because the pointer loads state 0
  there anyway, and so reaches the same state as the merge of the whole
  block.
* The full decode of block b starts in the cycle after the last read of the
  merge of block b+1, once the decode of block b-1 has ended and a reversal
  buffer is free.
* A block that holds no frame step is neither merged nor decoded, since its
  merge would serve only the decode of a block of padding.

At the line rate the writer leads, and the pointers keep the schedule of the
plan: in block period P the merge pointer traces block P-1 and the decode
pointer block P-3, one step in each cycle in which a step of block P is
written. When the writer stalls inside a frame the pointers run on to the
end of what is ready. So the decode of a block never waits for steps after
the block above it, except for the merge that gives its start state.

That merge needs the block above to be complete, or to hold a frame's last
step. A frame whose last step t lies in block b, followed by a frame whose
input stops or slows, would therefore wait for steps of the next frame. The
survivor memory keeps, for each of the four blocks in it, the last frame end
written in the block and whether an open frame has waited for a step since.
When the decode pointer is free for block b, the merge of block b+1 has not
ended, and block b holds such an end t, the pointer decodes block b in part:
it starts at t, in state 0, reads and codes the steps from t down, and the
reversal buffer clears the codes above t. The full decode of block b later
starts from the merge of block b+1 as usual and ends at step t+1, and the
reversal buffer clears the codes up to t. Every step is thus decoded by the
same traceback as without the stop, its bit is the same, and the frame's
words are the same. The two decodes together take the 256 cycles of one
full decode, and the part runs while the pointer would wait for the merge,
so the decode pointer is never later than it would be without the part.
After a frame's last step with no further input the engine pads, which
is not a wait, so the words of a frame followed by padding leave on the
schedule above.

A merge of block m waits until the full decode of block m-3 has started,
since the state it keeps for block m-1 replaces the one that decode starts
from, and so the merge pointer is never more than three blocks ahead. The
engine starts block p only once the full decode of block p-4 has ended, or
ends within the three cycles before the first write of block p (16 cells;
with eight cells, once the decode of block p-3 has started). Block p is
written into the pair of block p-4, and new frames take the marks that the
decode of block p-4 frees.

The macro output goes through an 8:1 bank select into a 64-bit register,
and the state loop picks the bit of the current state from that register in
the next cycle. A read is issued two cycles before its word is used. The
state in which a merge ends is kept for the decode of the block below, one
register for each parity of the block number.

From release 1.4 each macro is clocked through a clock gate of its own,
inside the wrapper ``vdec_sram_128x64`` and opened by the macro's chip
enable, so a macro sees a clock edge only in a cycle that writes or reads it:
at most three of the eight in any cycle. The macro's read data is unknown
after a cycle that does not read it, gated or not, and no logic uses it
then. ``scan_en`` holds every gate open while the chains shift.

Memory map
~~~~~~~~~~

Each engine holds its survivor memory in eight ``fakeram7_128x64`` macros,
``u_survivor_memory.bank[0].u_sram`` to ``bank[7].u_sram``, each behind the
wrapper ``vdec_sram_128x64``. Macros 2p and 2p + 1 form pair p. Step t is
stored in macro m(t) at address a(t):

    m(t) = 2 x ((t / B) mod 4) + (((t / (B/2)) mod 2) XOR ((t / 4B) mod 2))

    a(t) = t mod (B/2)

with B = 256 (addresses 0 to 127) in the 16-cell build and B = 128
(addresses 0 to 63, the upper half of every macro unused) in the eight-cell
build. Block b lives in pair b mod 4, half a block in each macro of the pair.
Which macro of the pair takes the block's first half changes with each pass
through the four pairs, so the map repeats every 8B steps. The engine's
11-bit step number wraps at a multiple of that period.

.. list-table:: Macro of each half block
   :header-rows: 1

   * - Block b mod 8
     - Steps, 16 cells (t mod 2048)
     - Steps, 8 cells (t mod 1024)
     - Macro of the first half, second half
   * - 0
     - 0-127, 128-255
     - 0-63, 64-127
     - 0, 1
   * - 1
     - 256-383, 384-511
     - 128-191, 192-255
     - 2, 3
   * - 2
     - 512-639, 640-767
     - 256-319, 320-383
     - 4, 5
   * - 3
     - 768-895, 896-1023
     - 384-447, 448-511
     - 6, 7
   * - 4
     - 1024-1151, 1152-1279
     - 512-575, 576-639
     - 1, 0
   * - 5
     - 1280-1407, 1408-1535
     - 640-703, 704-767
     - 3, 2
   * - 6
     - 1536-1663, 1664-1791
     - 768-831, 832-895
     - 5, 4
   * - 7
     - 1792-1919, 1920-2047
     - 896-959, 960-1023
     - 7, 6

At the line rate with 16 cells the three streams run in step slots. Slot i
of block period P (i = 0 to 255) is the cycle in which the decision word of
step PB + i is written, and the pointers' reads of the slot come in the same
cycle:

* the writer writes step PB + i at address i mod 128;
* the merge pointer reads step PB - 1 - i, which lies in block P-1;
* the decode pointer reads step (P-2)B - 1 - i, which lies in block P-3.

The writer is 2i + 1 steps ahead of the merge pointer, and the merge pointer
is exactly 2B = 512 steps ahead of the decode pointer, so both read address
127 - (i mod 128). The three streams are in pairs P mod 4, (P-1) mod 4 and
(P-3) mod 4, which differ in every slot, so each macro sees at most one
access in any cycle. When the writer stalls the pointers run ahead of their
slots, each with an address of its own.

A pointer that traces the block being written, in a merge from a frame's
last step or in a decode in part, reads steps that are already written but
can meet the writer on one macro. It then waits for that cycle, because the
macro has a single port and the write cannot wait in the trellis pipeline.

.. list-table:: Macros in use, 16 cells
   :header-rows: 1

   * - P mod 8
     - Slots 0-127: writer, merge, decode
     - Slots 128-255: writer, merge, decode
   * - 0
     - 0, 6, 2
     - 1, 7, 3
   * - 1
     - 2, 1, 4
     - 3, 0, 5
   * - 2
     - 4, 3, 6
     - 5, 2, 7
   * - 3
     - 6, 5, 1
     - 7, 4, 0
   * - 4
     - 1, 7, 3
     - 0, 6, 2
   * - 5
     - 3, 0, 5
     - 2, 1, 4
   * - 6
     - 5, 2, 7
     - 4, 3, 6
   * - 7
     - 7, 4, 0
     - 6, 5, 1

Block P+1 is written into the pair that the decode pointer reads in period
P. The decode pointer reads the second half of block P-3 in slots 0 to 127
and its first half in slots 128 to 255. Blocks P-3 and P+1 lie on different
passes, so the first half of block P+1 goes to the macro that the decode
pointer left at slot 127 of period P, and the writer enters it at slot 0 of
period P+1. The second half goes to the macro left at slot 255, entered at
slot 128. In both cases the writer's first write to a macro comes 129 slots
after the decode pointer's last read of it, and every word is read by the
decode pointer 129 to 383 slots before it is written again. The engine
starts a block only when the decode four blocks below has ended, so this
order holds however late the decode is. The 128 slots between them keep it
at the line rate for a read issued later than its slot, as the plan's read
pipeline was (R5 in :doc:`design_review`).

With eight cells the engine writes at most every other cycle. At the line
rate the merge of block P-1 takes the first B cycles of period P and the
decode of block P-2 the next B, one read in each cycle (see Eight-cell build
below), so around write i of period P (step PB + i, i = 0 to 127) come the
reads of steps PB - 1 - 2i and PB - 2 - 2i. The writer is in pair P mod 4,
and the reads in pair (P-1) mod 4 during the merge (writes 0 to 63) and in
pair (P-2) mod 4 during the decode (writes 64 to 127).

.. list-table:: Macros in use, 8 cells: writer, reader
   :header-rows: 1

   * - P mod 8
     - Writes 0-31
     - Writes 32-63
     - Writes 64-95
     - Writes 96-127
   * - 0
     - 0, 6
     - 0, 7
     - 1, 4
     - 1, 5
   * - 1
     - 2, 1
     - 2, 0
     - 3, 6
     - 3, 7
   * - 2
     - 4, 3
     - 4, 2
     - 5, 1
     - 5, 0
   * - 3
     - 6, 5
     - 6, 4
     - 7, 3
     - 7, 2
   * - 4
     - 1, 7
     - 1, 6
     - 0, 5
     - 0, 4
   * - 5
     - 3, 0
     - 3, 1
     - 2, 7
     - 2, 6
   * - 6
     - 5, 2
     - 5, 3
     - 4, 0
     - 4, 1
   * - 7
     - 7, 4
     - 7, 5
     - 6, 2
     - 6, 3

At the line rate a write and a read in one cycle always lie in different
pairs. With a write in every other cycle, the writer's first write to a
macro comes at least 321 cycles after the last decode read of it, and so
does every rewrite of a word. A stall only adds to these distances.

The plan assumed four ``fakeram_256x64`` macros per engine, which the memory
release withdrew. Their map was m(t) = (t / 256) mod 4 and a(t) = t mod 256:
one block in each macro, in the same rotation, so the three streams also fell
on three different macros in every slot. Block P+1, however, went into the
macro that the decode pointer had just read, and it rewrote address 0 in
slot 0 of period P+1, one slot after the decode pointer read that address in
slot 255 of period P. Each 256x64 macro now stands as one pair of 128x64
macros, and the alternating half adds the 128 slots of distance. The total
of 65,536 bits and the decode latency are unchanged.

Each rule of the map is checked in simulation by an assertion in
``vdec_survivor_memory``, which every bench run evaluates, and against the
reference model (``survivor_location``, ``pointer_schedule`` and
``sweep_schedule``, the line-rate slots) by a model test.

.. list-table:: Rules of the survivor memory and their checks
   :header-rows: 1

   * - Rule
     - Assertion
     - Model test
   * - Step t is written to macro m(t) at address a(t), and no other macro is
       written in that cycle (both builds)
     - ``write_map``
     - ``test_memory_map``; ``test_sixteen_cell_map_table`` and
       ``test_eight_cell_map_table`` (the tables above)
   * - Each read of a step goes to macro m(t) at address a(t)
     - ``merge_map``, ``decode_map``
     - ``test_sixteen_cell_streams_keep_their_distance``,
       ``test_sweep_memory_hazards``
   * - The two pointers never read one macro in one cycle, and a read whose
       word is used never meets a write
     - ``single_access``, ``merge_map``, ``decode_map`` (the macro enabled
       for a read is the read's own, and the write keeps the port)
     - ``test_pointer_schedule``
   * - A merge of the block being written reads only written steps
     - ``merge_written``
     -
   * - At the line rate the first write to a macro comes 129 slots (16
       cells) or 321 cycles (8 cells) after the decode pointer's last read of
       it
     - ``write_map`` and the decode reads' maps hold the RTL to the model's
       map
     - ``test_sixteen_cell_decode_read_leads_every_write``,
       ``test_eight_cell_decode_read_leads_every_write``
   * - No frame step is written again before the decode pointer has passed
       it (both builds)
     - ``decode_before_write``
     - ``test_pointer_schedule``, ``test_sweep_memory_hazards``

The model tests are in ``tests/test_model.py``, ``tests/test_eight_cell.py``
and ``tests/test_memory_map.py``. A map that keeps the rotation but not the
alternating half still decodes bit-exact at the line rate, because every read
comes no later than its slot. Only ``write_map`` and the read maps and the
model tests of the tables and distances tell it from the stated map.
``test_withdrawn_map_left_one_step`` gives the old map's distance of one
slot.

Eight-cell build
~~~~~~~~~~~~~~~~

With ``TRELLIS_CELLS`` = 8 each cell holds eight states and an engine takes
one step every two cycles, computing half of the states in each cycle, so
throughput halves. The block length is B = 128 steps and a block period is
still 256 cycles. The memory map above applies with B = 128, so half of
each macro is unused. Output slots stay 32 steps long, so a block with one
frame leaves as four words.

The pointers are those of the full-rate build and read one step per cycle
each, so a block of 128 steps is merged or decoded in 128 cycles, half a
block period. The merge of block P-1 takes the first half of period P. The
decode of block P-2 starts from the state that merge reached and takes the
second half, and its bits go to the reversal buffer. So block b is decoded
in period b + 2 and not b + 3, which saves a block period of latency.

The state rule at a frame's last step is the same as at full rate. Every
block is still decoded from the merge of the block after it, so the decoded
bits are those of the full-rate schedule with B = 128, and only their timing
changes. At the line rate the decode of block b ends with period b + 2, and
its words leave at the start of period b + 3. The macros that each write and
read use at the line rate are given under Memory map.

A frame whose last step lies in block b keeps its entry in the engine's count
of frames until the end of period b + 3, as at full rate, although its decode
has ended a period earlier and its marks are free. The mark store and the
padding of an idle engine therefore follow the same rules in both builds.

Latency is three block periods (768 cycles) of buffering plus the pipeline
and the waits of the full-rate budget, with two changes. The second select
cycle of the array adds one cycle on the input side, and a beat that
completes 15 steps (DAB PI 1) takes 30 cycles, so a block's first step can be
written up to 28 cycles after its beat.

.. list-table:: Latency budget with eight cells
   :header-rows: 1

   * - Item
     - Cycles
   * - Survivor buffering
     - 768
   * - Input side, with the second select cycle
     - at most 9
   * - Traceback read pipeline
     - 3
   * - Output side
     - at most 3
   * - Position of a block's first step in its beat, DAB PI 1
     - up to 28
   * - Input bus arbitration
     - up to 3
   * - Merger arbitration
     - up to 3
   * - Total
     - 817 of the 1,060 allowed

By the same budget the full-rate schedule needed 1,024 cycles of buffering
and 1,072 cycles in all. Shorter blocks would also meet the bound, but the
merge depth is at least B steps, and at rate 7/8 a shorter merge costs
decoding gain. The reference model (``run_engine``) gave the bit error rates
below for the CCSDS K = 7 code on 998,400 bits per point. The soft values
have an amplitude of 6 and Gaussian noise of deviation sigma on the 4-bit
scale, and Eb/N0 = 36 / (2 R sigma^2) for code rate R.

.. list-table:: Bit error rate against block length
   :header-rows: 1

   * - Rate, Eb/N0
     - B = 64
     - B = 96
     - B = 128
     - B = 256
   * - 7/8, 5.90 dB
     - 1.8e-3
     - 5.4e-5
     - 3.0e-5
     - 3.0e-5
   * - 7/8, 5.35 dB
     - 4.7e-3
     - 4.0e-4
     - 1.6e-4
     - 1.0e-4
   * - 7/8, 4.83 dB
     - 8.5e-3
     - 1.3e-3
     - 6.3e-4
     - 5.7e-4
   * - 1/2, 3.52 dB
     - 1.08e-4
     - 1.07e-4
     - 1.07e-4
     - 1.07e-4

Near a bit error rate of 1e-4 at rate 7/8, blocks of 96 steps lose about
0.4 dB against 256 and blocks of 64 more than 1 dB, while 128 loses about
0.14 dB. At rate 1/2 the block length makes no difference. These figures come
from one seed for each point, with Eb/N0 taken before the 4-bit quantization
and the losses read off by interpolation; the script that ran the model for
them was a one-off and is not kept.

Frames and padding
------------------

A frame's first step (``step_first``) starts the path metrics afresh and a
frame's last step (``step_last``) is marked for the pointers. The engine
records each frame's first and last step numbers beside the survivor memory,
one entry per frame, up to 16 frames in flight. The engine counts a frame
whose last step lies in block b until it takes the last step of block period
b + 3, and the entry is freed when the full decode of block b has read it,
which is never later. A frame's first step waits while 16 frames are
counted, and meanwhile the engine takes padding steps, which move the count
on. Frames shorter than about 64 steps are therefore limited to 16 in four
blocks. A step that belongs to no frame is padding.

When a frame's last step has been taken and the next step is not ready, the
engine takes a padding step in every cycle, with all four values erased, until
the next frame's first step is ready or until it has taken the last step of
block period b + 3, b being the block of the frame's last step. It then stops
with its step number at a block boundary. So a frame that follows an
idle engine starts on a block boundary, and a frame whose first step is ready
when the previous frame ends follows it with no padding. A frame whose first
step arrives while the engine pads starts at the next step. With the FIFO
empty and the bus free, a beat's first step is in the engine's input register
four cycles after the beat is taken, five for the east engines.

Within a frame a stall takes no step, so a frame's steps stay consecutive
whatever the pace of its beats, and its bits and its split into words are
those of the same frame given at the line rate. An earlier frame that is
complete does not wait for the stalled frame: the pointers run on without
writes, and the decode in part (see Blocks and the survivor memory) gives
its last block, so its words leave within the cycles they take when no frame
follows it. This holds when the next frame's input stops, comes slower than
the line rate, or waits behind another channel's full FIFO.

Padding steps run through the trellis like other steps. Their decoded bits are
dropped.

Output words
------------

The decode pointer produces a block's B bits last step first into one of two
bit-reversal buffers, and the completed block leaves as words, in step order,
at the start of the next block period while the other buffer fills.

The words of a block are formed from its 32-step slots (steps bB + 32q to
bB + 32q + 31). Within a slot, each maximal run of consecutive steps of one
frame gives one word: bit i is the decoded bit of the run's i-th step, the
count is the run's length, bits above the count are 0, and the word is the
frame's last when the run ends with the frame's last step. Padding steps give
no word. A block with one frame therefore leaves as eight words of 32 bits.
These are the engine's words, and ``dec_data`` carries them unchanged while
the channel's ``CHAN_CFG.BYTE_ORDER`` is 0. With ``BYTE_ORDER`` at 1 the
merger reverses each byte (release 1.1, see Output merger).

The engine takes no step of a new block period while the output buffer that
this period will fill still holds words that have not left, so back-pressure
stalls the engine at most once a block period and loses nothing.

Output merger
-------------

The merger takes one word per cycle from the four engines and registers it at
the east pins. It serves the word that has waited longest at its inputs, and
between words that have waited equally long it takes the channels in turn,
starting after the last channel served. A block's first word, which carries
its longest-waiting bit, therefore waits at most three cycles.

The output register has a skid entry beside it, so a word granted while the
register holds a word that waits finds room. In release 1.1 the merger applies
the byte order of :doc:`interface` as a word enters the output register. The
word that the register is to load, from the skid entry or from the grant,
passes 32 two-input multiplexers that choose between the word as the engine
made it and the word with each byte reversed. Only then does it reach the
register's hold, which keeps a waiting word. The select is the
``BYTE_ORDER`` flop of that word's channel, as sampled by the clock edge that
loads the register. A waiting word is therefore never reversed again, and the
skid entry holds words as the engine made them.

Depuncturer and puncture programs
---------------------------------

Each channel's depuncturer reads soft values from its FIFO in order and builds
steps of four values with erase flags. It runs a puncture program of up to
five segments (``PUNCT_SEGS``, ``SEG_PATTERN`` i, ``SEG_CTRL`` i), restarted at
segment 0 and period step 0 by each frame's first beat.

The program's registers (five patterns of 32 bits and five controls of 19
bits) stand beside the depuncturer that reads them, in
``g_channel[c].u_program``, behind a clock gate that a write of the program
opens. The channel registers hold the AHB-Lite access and drive one write
strobe for each channel with a shared segment number and data word, and each
program returns the word that the held access addresses, so a read of a
program register sees one 32-bit word from each channel.

For step j of the period in segment i, output k (k < N) takes the next value of
the frame when bit 4j + k of the segment's pattern is 1, and is erased when it
is 0. Outputs k >= N are always erased. The period step wraps after
``PERIOD`` + 1 steps. A segment ends after ``LENGTH`` steps and the next
segment starts at its period step 0; a length of 0, and the last segment of the
program, last until the end of the frame.

The frame's last step is the one that takes its last value. Outputs of that
step still waiting for a value are erased. The depuncturer then appends steps
with every value erased, and the last of them carries ``step_last``:

* 7 - K steps for a terminated frame, so that the 64-state trellis ends in
  state 0;
* six steps for an unterminated frame. The pointers load state 0 at a frame's
  last step, and after six erased steps the path metric of state 0 is the
  smallest metric of the frame's end states, so the traceback from state 0
  reaches the frame's best end state (the lowest such state on a tie, by the
  tie rule of add-compare-select) and the frame's last bits are decoded from
  it.

The code's own tail steps and the appended steps are decoded like the rest and
their bits are delivered. They are all 0, because state 0 at the end of six
steps means that the six inputs were 0. Every frame therefore ends with six
zero bits. The appended steps take engine cycles like any other step, so the
line rate of a channel counts them.

.. list-table:: Puncture programs of the standards
   :header-rows: 1

   * - Code
     - Segments
   * - CCSDS and DVB-S, rate 1/2, 2/3, 3/4, 5/6, 7/8
     - One segment, period 1, 2, 3, 5 or 7 steps, length 0
   * - IEEE 802.11, rate 1/2, 2/3, 3/4
     - One segment, period 1, 2 or 3, length 0
   * - DAB, protection profile with two puncturing vectors
     - Segment 0: the first vector, period 8, length 32 L1. Segment 1: the
       second vector, period 8, length 32 L2. Segment 2: the tail vector,
       period 6, length 6
   * - DAB fast information channel
     - The same, with its two vectors (PI 16 and PI 15) and the tail vector

Input stage and FIFOs
---------------------

Beats are registered at the west pins behind a two-entry skid buffer, so
``sym_ready`` comes from a flip-flop. The parser checks each beat against its
channel's state (see :doc:`interface`) and passes it to that channel's write
buffer. Each FIFO is one ``fakeram7_256x32`` macro: a beat is two words, so the
FIFO holds 128 beats. The macro is single-port, and its controller alternates
write and read slots; a slot that its owner does not use goes to the other
side. Behind the write buffer of two words, the read side holds a window of two
words for the depuncturer and one word for the macro's read data, because a
rate 1/4 step can straddle two words and strict alternation would otherwise
miss a step. When the FIFO is empty the read window is loaded straight from the
write buffer, so a beat paced at the line rate does not wait for a macro write
and read. A last beat of eight values or fewer takes one FIFO word. The count
of a frame's last beat is kept in a queue of four frame ends beside the macro;
an entry is freed when the frame's last word enters the read window.

From release 1.4 the macro is clocked through a clock gate inside the
wrapper ``vdec_sram_256x32``, opened by the macro's chip enable, so a FIFO
that a channel paced at the line rate keeps empty draws no clock power in its
macro. Each channel's puncture program is held beside its depuncturer in
``vdec_puncture_program`` (Depuncturer and puncture programs).

Clocks, resets and test
-----------------------

``core_clk`` drives the data path. ``fabric_clk`` drives only the AHB-Lite
slave and its registers. The two domains meet in the register block only:

* configuration, microcode and status use a four-phase request and
  acknowledge handshake with data held stable while the request is up;
* events (frame done, protocol) cross as toggles into two-stage
  synchronizers;
* the core-reset flag is carried into the fabric domain by a reset
  synchronizer on ``fabric_clk``, and the fabric-reset flag into the core
  domain by one on ``core_clk``; with ``bridge_closed`` they keep a request
  from being taken across a reset of either domain (Configuration bridge
  under reset).

Functional flops have synchronous resets, because the kit's scan flops have no
asynchronous reset. Each reset synchronizer (``vdec_reset_sync``) has one
capture flop, cleared asynchronously by the reset pin, followed by two plain
flops of the receiving clock. The capture flop can fall at any point of a
cycle, so no synchronous logic reads it. Both edges of a reset pass the two
plain flops, so every flop of a domain sees its reset, and its release, at
the same edge:

* a domain enters reset at the third rising edge of its clock after its reset
  pin falls, or at the fourth when the fall comes within a flop's setup window
  of the first edge;
* it leaves reset at the fourth rising edge after the pin rises (the fifth
  when the rise comes within the capture flop's recovery window): that is the
  first edge at which its flops take new values;
* a reset flag follows its pin by the same number of edges of the other
  clock.

The capture flops are the only asynchronous flops. ``scan_mode`` bypasses the
synchronizers, and the capture flops stay off the scan chains. Clock gates are
the kit's ICG cells behind ``vdec_clock_gate``, with the test enable on
``scan_en``. From release 1.4 every SRAM macro is clocked through such a gate
of its own, opened by the macro's chip enable.

Configuration bridge under reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.2 a register write that is in flight when the core domain
alone is reset never takes effect after that reset, for any pulse length and
phase (:doc:`interface`, Requests that meet). Both halves of the bridge take
part, because each half alone sees the other's reset only some edges late.
The timing below assumes the clocks of :doc:`interface`, ``fabric_clk`` at
450 MHz or slower and ``core_clk`` at 900 MHz.

The fabric half (``vdec_ahb_slave``) raises the request of a transfer at most
once, and never at the edge at which ``bridge_closed`` falls. It drops the
request when the acknowledge arrives or when it sees the core-reset flag,
and never raises it again for that transfer. A waiting
transfer that sees the flag ends at that edge: OKAY when the acknowledge has
crossed, ERROR otherwise. A flop of the fabric domain, ``bridge_closed``, is
set at every edge at which the fabric half sees the core-reset flag and while
the fabric domain is in reset. The request is dropped at the same edge at
which ``bridge_closed`` rises, so a request that was raised before the
fabric half knew of a reset is gone once ``bridge_closed`` has been seen.

The core half (``vdec_cfg_bridge``) takes a request only when it is armed.
Its reset, and the fabric-reset flag, disarm it. It is armed again after it
has seen ``bridge_closed`` set through its own synchronizer since that reset,
and then the request low. Both synchronizers reset to 0, which for
``bridge_closed`` means "not seen" and so cannot arm the bridge; the request's
reset value counts for nothing, because it is read only after
``bridge_closed`` has been seen. Each access disarms the bridge again, so a
request is taken once, and the next one only after the four-phase handshake
has brought the request low. Because the request stays low for at least one
fabric cycle after ``bridge_closed`` falls, a request sample taken one core
cycle after a sample that shows the bridge closed always reads low, and the
bridge always arms. The core half's read data has no reset, so a read whose
acknowledge was raised before a core reset and crosses after it still
returns the value read.

The margins follow from the edge counts of Reset of one domain alone. The
core domain enters reset at its third edge after ``core_rst_n`` falls, at
most 3.33 ns later. The fabric half sees the flag at its third edge, at least
4.44 ns later. A request that the fabric half raises while it does not yet
know of the reset is either taken before the core domain enters reset, as
any access done before the reset, or it finds the core half disarmed and is
dropped at the edge at which ``bridge_closed`` rises. The flag, and with it
``bridge_closed``, stays set for at least one fabric cycle (two core cycles),
which the core half's synchronizer always samples. After a long reset the core
domain leaves reset at most 5.55 ns after the pin rises, while the flag
clears at least 6.67 ns after it, so ``bridge_closed`` is still set when the
core half comes out of reset and arms it. A fabric reset works the same way:
the core half is disarmed by the fabric-reset flag at its third edge, and the
fabric half clears its request, and sets ``bridge_closed``, when its own reset
takes effect at its third edge.

The event toggles of both sides are cleared while either domain is in
reset, so a toggle that one domain's reset clears is never taken as an event
by the other.

A microcode write is acknowledged four core cycles after its access starts,
as a microcode read is, when the engine already holds the word. An
acknowledge therefore always means that the access is complete, and a
transfer that ends OKAY was served in full before any later reset.

Engine ports
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock.
   * - ``rst_n``
     - in
     - Synchronous reset, active low, from the top's synchronizer.
   * - ``step_valid``, ``step_ready``
     - in, out
     - Step handshake. ``step_ready`` comes from a flop. The engine can take
       up to three steps that it cannot use yet (a frame's first step that
       waits for a mark entry, or the first step of a block period that
       waits for its output buffer), so the handshake does not mark the
       cycle in which the trellis takes a step.
   * - ``step_sym[15:0]``
     - in
     - Four soft values, value k in bits 4k+3:4k.
   * - ``step_erase[3:0]``
     - in
     - Erase flag of each value.
   * - ``step_first``, ``step_last``
     - in
     - First and last step of a frame.
   * - ``out_valid``, ``out_ready``
     - out, in
     - Word handshake. ``out_valid`` comes from a flop.
   * - ``out_data[31:0]``, ``out_count[5:0]``, ``out_last``
     - out
     - Word, as ``dec_data`` with ``BYTE_ORDER`` at 0, ``dec_count`` and
       ``dec_last``.
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[4:0]``, ``cfg_wdata[31:0]``
     - in
     - Register access, one cycle. Addresses 0 to 15 are the microcode words,
       16 is ``CHAN_CFG`` (only ``TERMINATED`` is kept, so ``BYTE_ORDER``
       never reaches the engine). Writes to addresses 17 to 31 have no
       effect.
   * - ``cfg_rdata[31:0]``
     - out
     - Read data, from a flop, in the second cycle after a read. A read of
       address 16 returns ``TERMINATED`` in bit 1 and 0 in every other bit,
       and addresses 17 to 31 read as 0.
   * - ``stat_idle``
     - out
     - The engine holds no step of any frame. After a
       frame it rises a few cycles after both the engine has taken the last
       step of block period b + 3, b being the block of the frame's last
       step, and the frame's last word has left. At full rate the two
       coincide. With eight cells it is about one block period after the
       last word.
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - Scan. ``scan_out`` is tied to 0 in the RTL and driven by the chains
       after stitching.

Every engine input is registered at the engine edge, except ``out_ready``,
which only selects the output register, and every output comes from a flop,
because the spine adds a register stage on the top's side. Read data appears
in the second cycle after ``cfg_valid`` and is held until the next read.

Throughput and latency
----------------------

Each engine takes one step per cycle, so four engines deliver 4 bits per
cycle, 3.6 Gbit/s at 900 MHz. The sustained workload of the bench runs all
four channels at once on long frames, one standard each, at the line rate and
with ``dec_ready`` held at 1, and measures ``bits_per_cycle`` over whole block
periods in steady state and ``max_latency_cycles``: the largest number of
cycles from the acceptance of the beat that carries a step's last soft value
to the acceptance of the word that carries its decoded bit.

The latency is set by the survivor memory. A block's first step leaves in the
block's first word, four block periods (1,024 cycles) after it was written,
and the pipeline adds a fixed number of cycles. Three waits come on top, none
of which the pipeline can remove:

* DAB's puncturing vector PI 1 sends nine values in eight steps, so a beat of
  16 values can complete 15 steps, taken one per cycle, and a block's first
  step can be written up to 14 cycles after the beat that brought it (rate
  7/8, 14 steps a beat, gives up to 13);
* a beat can wait up to 3 cycles behind other channels' beats on the shared
  input bus, and the FIFO keeps that slack;
* a block's first word can wait up to 3 cycles in the merger.

.. list-table:: Latency budget
   :header-rows: 1

   * - Item
     - Cycles
   * - Survivor buffering
     - 1,024
   * - Input side: pin register, parser, FIFO bypass, depuncturer, spine,
       engine input, branch metrics, metric select, add-compare-select
       (decision word written)
     - at most 8
   * - Traceback read pipeline
     - 3
   * - Output side: reversal buffer, spine, merger, pin register
     - at most 3
   * - Position of a block's first step in its beat, DAB PI 1
     - up to 14
   * - Input bus arbitration
     - up to 3
   * - Merger arbitration
     - up to 3
   * - Total
     - 1,058 of the 1,060 allowed

The spine register sits on the input side for the east engines and on the
output side for the west engines, so every engine has exactly one.

Floorplan
---------

The block is a rectangle long west to east, following the data flow: symbols
enter at the west edge, pass through the FIFOs in a west strip, are decoded in
a 2 x 2 array of engines, and leave through the merger in an east strip.

.. list-table:: Top level
   :header-rows: 1

   * - Region
     - Contents
   * - West strip, 24.8 um
     - Input registers and parser; the four ``fakeram7_256x32`` FIFO macros
       as two columns of two; the depuncturers
   * - Engines
     - ``u_engine0`` north-west and ``u_engine2`` north-east unmirrored,
       ``u_engine1`` south-west and ``u_engine3`` south-east mirrored about
       the x axis, so that every engine's pins face the spine
   * - Spine, 11.9 um
     - The horizontal channel between the engine rows: the east engines'
       step inputs and the west engines' words, each with one register stage,
       and the configuration bus
   * - Channel, 11.8 um
     - The vertical channel between the engine columns, carrying the core
       clock trunk from the north edge down to the spine; the register block
       at its north end
   * - East strip, 10.3 um
     - Output merger and the output pin registers

No region is fenced, and the placer puts the top's logic where its
connections draw it. In the routed top of release 1.0 the register block
stands at the north end of the vertical channel (x from 206 to 210 um), about
190 um east of its AHB-Lite pins, the channel registers and the east
depuncturers lie along the spine, and the west engines' word registers sit in
the east strip beside the merger, so those words cross 240 um of spine in one
cycle. Release 1.2 places them the same way: a region that held the register
block, the channel registers and the depuncturers together was tried and not
kept (:doc:`../runs/respin`).

The top's pins were placed by interface and edge in release 1.0, after a
first placement of the cells had ordered them. From release 1.2 every signal
pin keeps the layer, shape and place that release 1.0 gave it
(``flow/settings/vdec_top_pins.tcl``, written by ``flow/pin_freeze.py`` from
the routed top of release 1.0), so the chip's floorplan and connections hold
for every release; the own check ``pin-table-check`` holds the routed top to
the pin table of :doc:`integration`.

The engine's outline is derived from its synthesized netlist: cell area, the
growth of the scan flops, about five hold buffers on each SRAM input, 12%
growth to routing, the macros and the taps, at 53% utilization of the core,
on a shape that makes the top 2.2 times as wide as it is tall. For the first
synthesis (:doc:`../runs/first_placement`) this gave an engine of 183.06 x
88.02 um and a block of 415.15 x 190.08 um (aspect 2.18). The outline was
derived again and fixed at RTL freeze (below).

Inside an engine the flow again runs west to east along the spine edge: the
step input and the branch metric unit at the west end, the trellis array in
the west half, kept compact so that the shuffle-exchange links stay short,
and the eight survivor macros in the east half as two rows of four. Each row
holds two facing pairs, one macro of each mirrored, so that a pair's pin edges
share an 8.6 um channel with its write drivers and bank select. Traceback and
the reversal buffer sit between the macros and the output pins at the east
end. Macros are placed unrotated or mirrored only, because their pins are on
M4.

Layers and power
~~~~~~~~~~~~~~~~

Engines route on M1 to M6 and the top on M1 to M7; M8 and M9 carry power only.
An engine's grid has M1 rails and M5 and M6 straps, M5 straps crossing the
macros' M4 supply pins, and its supply pins on M6. The top's grid has a pair
of M7 straps across the engines every 5.4 um, joined to their M6 pins (every
10.8 um elsewhere), then M8 and M9, fed from the
SoC's bumps at the M9 straps with one feed point for each rail every 50 um.
M8 and M9 carry a strap of each rail every 6.25 um, a pitch that
divides the bump pitch, so that every M9 strap lies under its rail's feed
points and each bump row has a pair of M8 straps centred on it. The M9
straps are 1.6 um wide, the size of a feed point; the M8 straps are 2.0 um
wide from release 1.5 on (1.6 um before).
The 2% static IR-drop budget is shared as 1.4% at the top and 0.6% inside an
engine, with 1.6 mW for each 128x64 macro and 1.4 mW for each 256x32 macro.

Nets over the engines
~~~~~~~~~~~~~~~~~~~~~

The top's nets into and out of the engines reach their pins over the
engines' pin band, and many of them run on M7 over the engines beside other
such nets. Sign-off does not analyze crosstalk, so these nets carry a
transition limit that bounds the delay that switching neighbours can add or
take away.

A net whose driver has resistance R and whose wire has capacitance C, of
which Cc couples to its neighbours, has a 10-to-90% transition of about
t = 2.2 R C at its loads. When both neighbours switch against it, its coupling
counts double and its delay grows by about 0.69 R Cc; when they switch with
it, the delay shrinks by as much. With the coupling ratio e = Cc / C this is

    delta = 0.69 R Cc = (0.69 / 2.2) e t = 0.31 e t.

In the top routed without sharper edges (run 34), the nets into the engines
had a coupling ratio of 0.44 at the median and 0.67 at the 90th percentile,
and 0.55 and 0.72 for those over 10 fF. With e = 0.67, delta = 0.21 t.

The engines' spine interface gives the outside 667 ps of the 1,111 ps period,
of which the spine register's clock-to-output takes about 60 ps and the
buffered wire about 200 ps (``constraints/vdec_engine.sdc``). Crosstalk may
change the wire's delay by at most 15% of that, 30 ps, in either direction,
which sets the limit:

    t <= 30 ps / 0.21 = 143 ps, taken as 150 ps (delta = 31 ps).

In the same run the paths into the engines kept at least 216 ps of setup
slack at the slow corner and 86 ps of hold slack at the fast corner, so the
allowance is covered on both sides. The top's constraints hold every data net
of ``core_clk`` and of ``fabric_clk`` to 150 ps, because a constraint cannot
single out the nets that cross the engines, and the placement and routing
repairs meet the limit by ordinary buffering. The ``fabric_clk`` nets are
the AHB-Lite nets from the pins at the north-west corner (x = 1 to 25 um) to
the register block at the north end of the vertical channel, about 90 nets
of some 190 um that run over or beside ``u_engine0``. Their 1.2 ns outside
budget leaves a wire of that length far more than 31 ps, so the same limit
covers them. The limit leaves glitches on quiet nets unbounded in
principle. Every engine input is registered at the engine edge, the engines'
reset included, so a glitch matters only when it reaches a register within
its capture window, and no analysis covers that case.

Clock tree
~~~~~~~~~~

The core clock enters at the middle of the north edge and its trunk runs down
the vertical channel to the spine, where it branches east and west to the four
engines' clock pins, which sit in the middle of each engine's spine edge. Each
engine balances its own tree; the top's tree is balanced against the clock
latency of the engine's timing view. The fabric clock reaches only the
register block at the north end of the vertical channel.

The SRAMs are kept off the tree builder's macro tree, which would clock them
well ahead of the registers. Each SRAM's clock gate is taken off the tree
before it is built and then placed beside the macro's clock pin, sized up to
``ICGx4`` for the pin's 25 fF (the design's ``ICGx1`` takes 67 ps at the
fast corner), and fed by a buffer of its own, a copy of the nearest leaf
buffer whose input is taken two levels above that leaf
(``memory_clock_levels``). The two levels set the macro's clock against its
gate's delay and the 50 ps of hold that its inputs need, without taking so
much from the hold of its read data: in the engine, the tree stage added
455 hold buffers with two levels, 731 with one and 793 with three.
The top chooses each FIFO SRAM's tap by its timed arrival: of the nets from
the leaf's input up to six levels above it, the one whose arrival at the
macro's clock pin comes nearest 120 ps ahead of the registers' mean at the
slow corner (``memory_clock_lead``), passing over any net whose wire would
bring more than 110 ps of transition to the tap's buffer
(``memory_clock_slew``), which keeps the 150 ps limit of the constraints.
Their read data has about 190 ps of hold to spare and their inputs come from
FIFO control beside them, so the lead costs nothing. A fixed count of levels
reached nets 200 to 300 um away, whose wires clocked the SRAMs late in two
placements of three and, in the third, broke the transition limit.

The engine's tree is built from ``BUFx8`` and ``BUFx12f`` alone. With
``BUFx4`` among its cells the tree builder split the registers behind
clock gates into leaves of about eight in some placements, a choice that
changed from one placement to the next, and the tree grew from about 330 to
between 420 and 490 buffers (:doc:`../runs/clock_tree_census`).

Scan
~~~~

Scan is full. Each engine has four chains of about 1,180 flops, and the top
two core chains of 1,862 flops and one fabric chain of 129, stitched by
location after global placement. No chain crosses a clock domain or a
partition edge, none ends on a synchronizer's first stage, and none is longer
than 2,000 flops. The scan flops of ASAP7 have only an inverted output, so the
chains invert.

In release 1.1 the four ``BYTE_ORDER`` flops join the top's core chains, each
the chain of its nearest chained flop. The fabric chain does not change,
because ``REVISION`` is a constant and holds no flop. In the ECO's layout the
four flops are placed together and join chain 17 between
``u_channel_regs.g_program[3].pattern[13]`` and
``g_channel[3].u_depuncturer.pattern[4]``, so chain 17 has 1,866 flops and
chain 16 keeps 1,862 (``build/vdec_top_eco1/scan_chains.txt``). Both lengths
are even, so both chains still return their input true.

The release run of release 1.1 (run 56) shifted every chain at these lengths
through the netlists of both levels (own check ``scan-shift``).

Spare cells
-----------

From release 1.2 both levels hold spare cells, so that a later fix of a few
gates can be made in the metal layers alone. The spares stand in sets, one
set near the centre of every tile of a square grid over the standard-cell
rows. They are placed and fixed after the power grid and before global
placement (stage ``spares``, ``flow/spares.tcl``), so that the design's cells
are placed around them, and no later step moves, resizes or removes them.

Set
~~~

A set holds what small fixes need: inverters and a buffer, two-input NAND and
NOR, an AOI and an OAI, a two-input multiplexer, a scan flop, and one tie
cell of each value. ASAP7 has no multiplexer cell, so the set holds an AO22,
which makes a multiplexer with one of the set's inverters on its select, as
synthesis builds the design's own multiplexers. The AOI22 and OAI22 also
serve as AOI21 and OAI21 with one input tied. After scan swap the design uses
only rising-edge scan flops (``SDFHx1`` to ``SDFHx4``, no ``SDFL``), so the
set holds one ``SDFHx1``, the scan twin of the design's ``DFFHQNx1``.

Every spare is LVT. The design's own cells are mostly RVT (31,303 of the
33,210 cells of the routed engine without spares), but a gate that a fix puts
into a closed path also adds the wire to reach it, and LVT is the fastest Vt
that the targets leave unrestricted. An LVT gate of size x1 slows by about
0.8 ps for each um of wire that it drives at the slow corner, against 1.0 ps
for RVT.

Each gate's inputs are tied to the tie cell that gives the lower leakage at
the slow corner, the flop's clock, data, scan data and scan enable low.
Outputs are open. The set is two rows high and 2.322 um wide, and its members
stand west to east in this order:

.. list-table:: Members of a set
   :header-rows: 1

   * - Row
     - Kind
     - Master
     - Inputs
     - Area (um2)
     - Leakage SS (nW)
     - Leakage TT (nW)
   * - lower
     - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
     - low
     - 0.365
     - 24.56
     - 2.76
   * - lower
     - ``tie_low``
     - ``TIELOx1_ASAP7_75t_L``
     -
     - 0.044
     - 0.00
     - 0.00
   * - lower
     - ``tie_high``
     - ``TIEHIx1_ASAP7_75t_L``
     -
     - 0.044
     - 0.00
     - 0.00
   * - lower
     - ``mux``
     - ``AO22x1_ASAP7_75t_L``
     - high
     - 0.131
     - 6.57
     - 0.71
   * - upper
     - ``inverter1``, ``inverter2``
     - ``INVx1_ASAP7_75t_L``
     - low
     - 0.044 each
     - 3.51 each
     - 0.52 each
   * - upper
     - ``buffer``
     - ``BUFx2_ASAP7_75t_L``
     - high
     - 0.073
     - 11.12
     - 1.36
   * - upper
     - ``nand``
     - ``NAND2x1_ASAP7_75t_L``
     - low
     - 0.087
     - 2.77
     - 0.38
   * - upper
     - ``nor``
     - ``NOR2x1_ASAP7_75t_L``
     - high
     - 0.087
     - 4.58
     - 0.29
   * - upper
     - ``aoi``
     - ``AOI22x1_ASAP7_75t_L``
     - low
     - 0.146
     - 5.54
     - 0.76
   * - upper
     - ``oai``
     - ``OAI22x1_ASAP7_75t_L``
     - low
     - 0.146
     - 5.54
     - 0.76
   * - 
     - set, 11 cells
     -
     -
     - 1.210
     - 67.70
     - 8.07

Leakage is OpenSTA's, from the kit's Liberty at SS (0.63 V, 100 C) and TT,
with the inputs at their tied values and the flop's state unknown.

Names and connections
~~~~~~~~~~~~~~~~~~~~~

Set n is made of the instances ``spare_n_KIND`` and the two nets
``spare_n_tie_low_out`` and ``spare_n_tie_high_out``, which are the only nets
that the spares add. Sets are numbered by tile, from the south-west corner row
by row. The instances are ``FIXED`` and marked dont-touch, and so are their
nets. Each tie cell drives up to 16 inputs of its own set, within 2.4 um. The
repair would split a tie net of that fanout, and the dont-touch mark keeps it
whole, with one warning for each tie.

The spare flops are on no clock and no chain until a fix uses them. Scan
stitching and the scan-shift check leave ``spare_*`` out by name and print how
many they left out, and the chain counts, lengths and limit are those of the
design's own scan flops.

Pattern
~~~~~~~

The grid of each level starts at the lower-left corner of the core. In every
tile the set takes the two free rows, clear of taps, macros and their
keep-outs, that put its centre nearest the tile's centre, with the centre
anywhere in the tile, so that a set also reaches a channel narrower than a
tile (the survivor macros' pair channels, the top's strips). A tile with no
such place, on a macro, has no set.

The distance from a design cell to a set is taken from the cell's centre to
the centre of the set's farthest member, in Manhattan distance, because wires
run in x and y. A cell at a tile's corner lies p from the tile's centre for a
pitch p, and the farthest member lies 1.2 um beyond the set's centre, so the
pitch is the distance less 1.2 um and less a margin for sets that taps, rows
and macros push off the tile's centre. The figures come from two builds of
the same synthesized netlists (engine ``c9d4d741``, top ``b055f231``, by
their SHA-256): without spares, the engine as routed for release 1.2's
sign-off and the top placed on its views, and with spares, the engine routed
and the top placed with stage ``spares``; the routed figures are those of the
release run (run 61).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vdec_engine``
     - ``vdec_top``
   * - Distance within which every design cell has a complete set
     - 18 um
     - 28 um
   * - Pitch (``spare_pitch``)
     - 15 um
     - 27 um
   * - Tiles, sets
     - 72, 60 (12 tiles on the survivor macros)
     - 105, 33
   * - Standard-cell rows
     - 11,281 um2
     - 9,565 um2
   * - Design cells, cells per um2 of rows
     - 33,210 routed without spares, 2.94
     - 23,001 placed without spares, 2.40
   * - Rows and design cells that a set serves
     - 188 um2, 554 cells
     - 290 um2, 697 cells
   * - Worst design cell, placed
     - 15.96 um
     - 26.73 um
   * - Worst design cell, routed (run 61)
     - 16.01 um
     - 26.33 um
   * - Spare cells, area
     - 660, 72.6 um2
     - 363, 39.9 um2
   * - Leakage of the spares, SS and TT
     - 4.06 uW, 0.48 uW
     - 2.23 uW, 0.27 uW

At the engine a set serves about 550 design cells within 16 um. The top's
cells lie in strips about 10 um wide (the spine, the vertical channel, the
east strip and the west strip with its FIFO channel), so a tile holds fewer of
them and its set sits in the strip. The 28 um of the top are set by the cells
in the 0.54 um row between the west strip's FIFO macros and the engines, which
no set fits, and by the top's cell count: the routed top of release 1.0 held
24,678 cells against the own check's limit of 25,725 (Size), so the top can
spare few cells. With the whole detour of a fix at about twice the distance,
an x1 LVT spare adds about 29 ps at the engine and 45 ps at the top, at the
slow corner.

Cost
~~~~

The engine's outline is frozen, so its spares come out of the utilization
band of 53% within one point. The figures are those of the engine routed from
the same synthesized netlist without and with spares:

.. list-table::
   :header-rows: 1

   * - Engine
     - Without spares
     - With spares
   * - Utilization, routed (cells, taps and macros over the core)
     - 52.5% (7,736 of 14,739 um2)
     - 53.2% (7,847 of 14,739 um2)
   * - Utilization, placed
     - 51.3%
     - 51.8%
   * - Design cells, routed
     - 33,210
     - 34,002, and 660 spares
   * - Setup and hold slack, placed (ideal clocks, flow's estimate)
     - 98.65 ps, 8.00 ps
     - 105.64 ps, 7.50 ps
   * - Setup and hold slack, routed (flow's extraction)
     - 68.82 ps, 10.45 ps
     - 103.24 ps, 16.60 ps
   * - Setup and hold slack, sign-off's extraction
     - 65.06 ps, 9.70 ps
     - 112.52 ps, 16.70 ps
   * - Scan chains
     - 1,177, 1,178, 1,177, 1,178
     - 1,177, 1,178, 1,177, 1,178

The spares take 0.49 points of the engine's core. The other 0.26 points come
from the repairs: the clock tree of the placement with spares has 493 buffers
against 337, and the routed hold repair, which the layout without spares did
not need (10.45 ps against its margin of 10 ps), found 9.94 ps and added 634
hold buffers.

At the top the spares add 363 cells. The top was placed from one
synthesized netlist, without spares on the views of the engine without
spares, and with spares on those of the engine with spares:

.. list-table::
   :header-rows: 1

   * - Top, placed
     - Without spares
     - With spares
   * - Design cells
     - 23,001
     - 22,729, and 363 spares
   * - Setup and hold slack (ideal clocks)
     - 96.25 ps, 30.02 ps
     - 96.16 ps, 25.64 ps
   * - Scan chains
     - 1,866, 1,866, 131
     - 1,866, 1,866, 131

A fix from the spares
~~~~~~~~~~~~~~~~~~~~~

The fix of F1 (Configuration bridge under reset) served as the example of
what a fix in metal only would take from the routed top of release 1.2,
before release 1.3 made the first such fix (Release 1.3 fix in metal only). In
the routed netlist it is six flops and seven gates that serve them alone:
``requested`` and ``bridge_closed`` of the fabric half, ``armed``,
``closed_seen`` and the two stages of ``u_closed_sync`` of the core half, and
two AOI21, two NOR2, one AND3, one OA211 and one inverter. It also changes
terms of shared logic: the request's next state, the start of an access, the
select of ``hreadyout``, the reset of the response data and the wait of a
microcode write, each a rewiring or one added gate.

Each set holds one flop, so six flops take six sets. The register block lies
at the north end of the vertical channel, and the six flops of the fix stand
around (209.5, 157.4) um. ``flow/spare_check.py --near`` ranks the sets
around them as follows (layout of run 60):

.. list-table::
   :header-rows: 1

   * - Set
     - Farthest member from the centre of the six flops
     - Takes
   * - 28, in the channel
     - 11.7 um
     - a flop of the core half and the core half's gates
   * - 31, in the channel
     - 23.4 um
     - a flop of the fabric half and the fabric half's gates
   * - 25, in the channel
     - 38.7 um
     - a flop
   * - 16, in the spine
     - 68.7 um
     - a flop
   * - 17, in the spine
     - 83.8 um
     - a flop
   * - 7, in the channel south of the spine
     - 92.7 um
     - a flop

The seven gates come from the same sets, an AND3 as the set's NAND2 and an
inverter, the OA211 as its OAI22 with one input tied and an inverter. The
two stages of the synchronizer go to the two nearest sets, so that the wire
between them stays short, and the flops without a synchronizer's timing take
the farther sets. The longest new wire, about 90 um to set 7, adds some 70
to 90 ps at the slow corner (an x1 LVT gate slows by about 0.8 ps for each
um that it drives) to a path of one core or fabric period. A fix of this
size is thus possible in metal only, but each flop beyond two or three
reaches farther, because a set holds one flop.

Only the metal layers and vias change: the wires of M1 to M7 and the vias
V0 to V6, where the spares' inputs leave their tie nets and join the design's
nets and the cells that the fix replaces are cut off their outputs. The base
layers, every cell's place, the power grid on M8 and M9 and the engines stay
as they are. The minor field of ``REVISION`` moves to the next value in the
same metal change (:doc:`interface`, Register map).

Checks
~~~~~~

``flow/spare_check.py`` reads a level's DEF, the kit's LEF and the level's
settings, and fails when a design cell has no complete free set within the
level's distance. Design cells are the placed standard cells not named
``spare_*``. Taps (LEF class ``CORE WELLTAP``), fill and decaps
(``CORE SPACER``) and macros (``BLOCK``) are left out as no logic, and the
spares with their tie cells as the sets themselves. An incomplete set is named
and serves no cell, and a spare that is not fixed, a member that the settings
do not name, a missing file or an unread line fails the check. ``make
spare-check-engine`` runs it on the placed engine in CI, ``make spare-check``
on both routed levels with the own checks, and ``make spare-check-negative``
on ``tests/cases/spare_set_incomplete``, whose east set has no flop, so one
of its three cells has no complete set within 18 um.

From release 1.3 a spare is told by its connections, not by its name. A gate
or flop is used when any of its inputs is on a net other than its own set's
two tie nets, or any output is on a net. A tie cell is used when its net
reaches a pin outside its set. A set with a used member is no longer free.
The spare check, the hand-off's spare list, the scan-shift check and flat
timing all decide by this rule (:doc:`own_checks`). A level may state a
second distance for the design cells whose nearest set, counting used sets as
free, is a used one (Release 1.3 fix in metal only); every other cell keeps
the level's distance.

The hand-off lists the spare cells of each level, from its routed DEF, in
``LEVEL_spares.csv``: set, name, kind, master, lower-left corner in um,
orientation, and whether the cell is used or free.

RTL freeze
----------

The RTL is frozen at the commit that guards the assertions from the first
reset on, after the first full pass of both levels to GDS and sign-off. From
then on an RTL change needs a reason from a report, a review or a failing
test, named in its commit.

The first pass placed the engine on the first-cut outline, which allowed 12%
growth of the cell area from synthesis to routing. The routed engine
(engine sign-off, :doc:`../runs/engine_signoff`) measured:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Placed cells, without taps and fill
     - 4,797
   * - Taps
     - 61
   * - Survivor macros
     - 2,889
   * - Total
     - 7,748
   * - Core of the first pass, 180.90 x 85.86 um
     - 15,532 (49.9%)

The growth from the synthesized netlist with its scan flops and hold
buffers (4,680 um2) to the routed cells was 2.5%, not 12%. At 53% the same
cells need a core of 7,748 / 0.53 = 14,619 um2. Keeping the engine's shape
tied to the top's aspect of 2.2 (core width = 2.2 x core height - 7.99 um,
from the strips and channels of the top) gives a core of 175.4 x 83.4 um and,
with the 1.08 um margin, an engine of 177.5 x 85.5 um. The top is then
404.1 x 185.1 um (aspect 2.18), with the same strips, spine and channel.
These outlines are the frozen ones. The floorplan script reaches them with a
routing growth of 1.03, and its rounding to the site grid, to whole row pairs
and to the M5 pitch of the engine columns gives an engine of 178.254 x
85.860 um (core 176.09 x 83.70 um) and a block of 405.648 x 185.760 um
(aspect 2.18), which the second pass routed (:doc:`../runs/second_pass`).

Size
~~~~

The requirements estimate about 27,000 cells for each engine and 13,000 at
the top, 121,000 in all. Those are estimates. With ``TRELLIS_CELLS`` at 16,
the only setting that decodes 4 bits per cycle, the first synthesis of the
frozen RTL gave 30,093 cells for each engine and 17,150 at the top, and the
plan is corrected to these figures, 137,522 in all. The project keeps the
placed cells of each level within 1.5 times the corrected plan (own check
``targets-cell-count``), and the locked sign-off ceilings of 54,000 for an
engine and 26,000 for the top stand.

.. list-table::
   :header-rows: 1

   * - Level
     - Requirements' estimate
     - Corrected plan
     - Ceiling
   * - Engine
     - 27,000
     - 30,093
     - 45,139
   * - Top, without the engines
     - 13,000
     - 17,150
     - 25,725
   * - Block, top and four engines
     - 121,000
     - 137,522
     - 206,283
   * - Cells added at the top by the ECO of release 1.1
     -
     - 80 (estimate)
     - 160

Placed figures count standard cells without taps and fill. The ceilings of
the levels are those of the own check. The ECO of release 1.1 adds logic at
the top only (Release 1.1 ECO below), and its ceiling is the goal of its own
sign-off configuration, twice the estimate. The top placed 24,678 cells in
the release run of release 1.0 (run 47), so 160 more still leave it within
the own check's 25,725 and sign-off's 26,000.

Release 1.2 keeps this plan and its ceilings. Its RTL, with the byte order
and ``REVISION`` of release 1.1 folded in, the revision's tie cells and the
bridge's arming, synthesizes to 17,440 cells at the top, and the engine's
RTL is unchanged at 30,093. The spares add 660 cells to each engine and 363
at the top (Spare cells), and the placed counts of release 1.2, spares
included, stay within the ceilings.

Synthesis of the patched top gave 17,326 cells against the release's 17,150,
because it builds the whole top again. The ECO's layout added 128 cells
(run 56): 73 gates and the 4 flops that the netlist update brought, 10 tie
cells and 41 buffers of the repair (:doc:`../runs/eco1`), against the
estimate of 80 for the logic alone.

Release 1.1 ECO
---------------

Release 1.1 adds ``CHAN_CFG.BYTE_ORDER`` and the ``REVISION`` register
(:doc:`interface`) as a functional ECO of the routed top of release 1.0. The
engines, their abstract and their timing views are those of release 1.0, and
so are the ports, the pins, the outline, the floorplan and the constraints.

Change
~~~~~~

The RTL and testbench changes are patches in ``eco/``. The build copies the
release's ``rtl/`` and ``tb/`` to ``build/vdec_top_eco1/src`` and applies
the patches there (``flow/eco_source.py``), and a patch that does not apply
exactly, with no offset or fuzz, stops the build. The frozen sources are
never edited, so ``make`` still rebuilds release 1.0. The patched top is
synthesized with the registers of release 1.0 under their own names and its
operators built as in release 1.0. The ECO script then edits the routed
database of release 1.0. New cells are placed on free sites, and the nets
that change are routed again incrementally.

.. list-table:: Logic added by the ECO
   :header-rows: 1

   * - Logic
     - Where it sits
   * - Four flops for ``BYTE_ORDER``, one for each channel, with their write
       enables and the read of bit 8 of ``CHAN_CFG``
     - Channel registers (``vdec_channel_regs``), core domain, cleared by the
       core reset with the rest of ``CHAN_CFG``
   * - 32 two-input multiplexers and their select
     - Output merger (``vdec_output_merger``), between the word select and
       skid entry and the output register that drives ``dec_data``
   * - Decode of address 0x010 and the value of ``REVISION``
     - AHB-Lite slave (``vdec_ahb_slave``), fabric address decode and read
       data

The multiplexers sit on the path from the spine's word registers and the
merger's select to the output register, and the order is applied as a word
enters that register. The word at the pins must never change while it is
offered, and a multiplexer after the register would change a waiting word
whenever ``BYTE_ORDER`` is written. It would also leave ``dec_data`` driven
through logic, against the rule that every output is driven by a flip-flop
(:doc:`interface`, Clocks and resets). Before the register the order is fixed
as the word is captured, and the ports keep their flops. The multiplexers and
the buffering of their select lengthen paths from register to register inside
the core domain and add no cycle.

The select adds a path that release 1.0 does not have. It starts at the four
``BYTE_ORDER`` flops in the channel registers (``u_channel_regs.byte_order[0]``
to ``[3]``), passes the 4:1 select by the channel of the word being loaded in
the output merger and the buffer tree that drives the select inputs of the 32
multiplexers, and ends at the data inputs of the output register. It is a
single-cycle path of ``core_clk``. The channel registers and the merger in the
east strip lie apart, so either this path or the write and read-back paths of
the four flops cross a large part of the die, depending on where the flops
are placed. The data path from the spine's word registers gains one
multiplexer only.

On the routed top of release 1.1, each on its own extraction (``make
eco-paths``, layout of run 56), the select path has 441.9 ps of setup slack at
the slow corner and 113.3 ps of hold slack at the fast one, and the write of
the four flops, which the layout places beside channel 3's puncture program
about 140 um east of the ``CHAN_CFG`` write decode, has 143.6 ps and 75.8 ps.
The data path from the spine's word registers keeps 546.7 ps of setup slack
(640.0 ps in release 1.0).

The four new flops are new sinks of the core clock and join the scan chains
(Scan). A write to ``CHAN_CFG`` still reaches the engine, which keeps only
``TERMINATED``.

Targets
~~~~~~~

The ECO is signed off with ``signoff/vdec_top_eco1.toml`` (name
``vdec_top_eco1``). It includes the locked limits of that name, which are
those of the top, so every bar of release 1.0 holds for the ECO. Its
``[frozen]`` table compares the final layout with the routed top of
release 1.0, and the ECO has its own targets:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Reason
   * - Cells added
     - at most 160
     - Twice the estimate of 80 (Size). A larger count shows that the
       patched synthesis has rebuilt logic of release 1.0 instead of adding
       to it.
   * - Cells moved
     - 0
     - Every cell of release 1.0 keeps its place, so the change stays within
       the new cells and the nets that they join, and the rest of the
       placement is the one that was signed off.
   * - Cells removed
     - 0
     - Each change of function can be made by adding logic after the cells
       that hold the old function (a term added to the fabric address
       decode, a selection after the read data multiplexers, the reversal
       multiplexers before the output register), so every cell of release
       1.0 keeps its loads and its function.
   * - Nets rerouted
     - recorded, within the bound below
     - A rerouted net of release 1.0 has new parasitics and changes the
       timing of the paths through it and beside it. The bound keeps the
       change local.
   * - Bench throughput
     - 4.000 bits per cycle, as release 1.0 (run 47)
     - The engines and the merger's schedule do not change.
   * - Bench worst latency
     - 1,054 cycles, as release 1.0 (run 47)
     - The multiplexers add no register stage, and the merger serves words
       in the same order.

The bound on nets rerouted is 500. The estimate of 80 cells has about 250
nets at its pins, with nets shared between cells counted once, and the clock
and scan-enable nets that the new flops join; the bound is twice that. The
ECO rerouted 275 nets (run 56).

Counts are of standard cells without taps and fill, as under Size. Fill gives
way where a new cell is placed. A cell of release 1.0 that has to move or go
after all is named in the ECO's run record with the reason.

No cell of release 1.0 moves or goes (run 56). The netlist update took two
out at first, and both take their function back in their places
(:doc:`../runs/eco1`).
Release 1.3 fix in metal only
-----------------------------

Release 1.3 adds ``IRQ_STATUS.CORE_READY`` and its enable, and sets
``REVISION`` to 0x0000_0103 (:doc:`interface`, Core ready). It is made on the
routed top of release 1.2 in the metal layers alone: every cell of release
1.2 keeps its master, its place and its orientation, fill included, and the
new logic stands on spare cells (Spare cells). The engines, their views, the
ports, the pins, the outline and the constraints are those of release 1.2.

Logic
~~~~~

Three registers of the AHB-Lite slave are new, all on ``fabric_clk`` with
the synchronous reset of the other fabric registers:

.. list-table::
   :header-rows: 1

   * - Register
     - Next value
     - Reset value
   * - ``core_reset_last``
     - the core-reset flag (``!core_active``)
     - 0, the flag clear
   * - ``irq_status[8]``
     - set by ``core_reset_last && core_active``, cleared by a write of
       ``IRQ_STATUS`` with bit 8 set; the set wins
     - 0
   * - ``irq_enable[8]``
     - bit 8 of a write of ``IRQ_ENABLE``
     - 0

``irq`` takes bit 8 into its OR of enabled bits, and reads of ``IRQ_STATUS``
and ``IRQ_ENABLE`` return bit 8 as they return the other bits, from the
value after the edge. The core-reset flag's synchronizer is reset by
``core_rst_n`` alone and stays clear through a fabric reset, so the
last-value register must hold the flag, cleared to "flag clear": cleared to
the other value, it would miss a core reset whose flag clears during a
fabric reset, and holding ``core_active`` instead would set the bit at the
first edge after a fabric reset alone. Core resets closer together than the
flag's synchronizer give one flag period and set the bit once.

The minor field of ``REVISION`` changes in bit 0 only. The routed top of
release 1.2 holds one tie cell of each pair of ``u_revision_minor``, the one
that drives its bit, because the scan stitching of release 1.2 removes tie
cells that have no load (listed from the DEF of release 1.2 by the edit
stage: the low cells of bits 0 and 2 to 7 and the high cell of bit 1). Bit
0's load therefore moves to the high cell of bit 1, at (208.359, 169.155) um,
1.5 um from bit 0's low cell, which stays in place with no load. The flow of
the next new implementation must keep both cells of each pair, as its
synthesis already does; the flow that builds release 1.2 stays as it is.

Method
~~~~~~

The RTL and testbench changes are patches in ``eco/`` that make applies to a
copy of the sources (``build/vdec_top_eco2/src``), as for release 1.1. The
stages after synthesis, in ``flow/eco.mk``, are:

#. Difference (``flow/eco_difference.py``). The routed netlist of release 1.2
   and the patched netlist, synthesized with the operator choices and
   register names of release 1.2, are simulated on the same 262,144 random
   states: registers, macro outputs and input ports of one name take the
   same values, and buses take small values in three patterns of four so
   that address and size decoders are met. ``scan_en`` and ``scan_mode`` are
   held at 0. A register whose data input has a signature that the release
   lacks, or whose data input reaches a new register, is a target. A target
   whose new function is its old data input joined by OR (or AND) to at most
   three products of nets that the release or the new registers' logic
   already has takes only those products; every other target takes its cone
   back to nets whose signature, or its complement, the release has. Any net
   of the release with the same signature may stand for such an input.
#. Synthesis onto the spare kinds (``build/vdec_top_eco2/patch_N.v``). The
   difference is synthesized five times, each time with every cell barred
   but one set of kinds that a spare member can hold: the members
   themselves, and AND2, OR2, AOI21 and OAI21, which stand on the AO22,
   AOI22 and OAI22 with pins tied in their own set.
#. Choice of sets (``flow/eco_assign.py``). Each netlist is fitted, by a
   matching of cells to members, on the fewest free sets nearest the place
   where the change lands (the median of the changed registers and the
   input nets' pins), with one set for each new register at least. The
   netlist that needs the fewest sets is taken, and its cells and flops are
   swapped between the chosen members while the nets' boxes get shorter. Of
   the nets that carry an input, the one taken has no wire above M4 where
   one exists, and is then the nearest.
#. Edit (``flow/eco_edit.tcl``). On the routed database of release 1.2, by
   query: the revision's load moves; each used member's pins leave their tie
   nets for the difference's nets or for the tie that its kind needs; the
   changed registers' data pins move to the new nets; each new register's
   spare flop is clocked from the leaf net, among those that clock
   ``u_ahb_slave.irq*``, whose driver is nearest, takes the scan enable of
   the nearest flop of the fabric chain, and joins that chain at the link
   whose flops lie nearest, one flop after another.
#. Route (``flow/eco_route.tcl``). The nets whose pins changed are routed on
   M2 to M4; every other net is held as a special net while the router
   works, so its wires stay as they are. A net that only gained pins and has
   wire above M4 keeps its wires, and the router joins its new pins to them
   on its own layers, because a layer range would make it take the net up
   and route it whole. The whole layout is then checked with every net in
   place.
#. Finish (``flow/eco_finish.tcl``). No cell is added, moved or resized, so
   fill stays and no repair runs. The wiring is checked, extracted and
   written out.

The difference of release 1.3 (run 62) has three new registers and two
registers of release 1.2 with a new data input, ``irq`` (its old data input
OR one product of two nets) and ``hrdata[8]`` (its old data input OR two
products). It holds eight cells of the patched netlist and reads twelve nets
of release 1.2. The five syntheses gave:

.. list-table::
   :header-rows: 1

   * - Try
     - Kinds allowed
     - Cells
     - Sets needed
   * - 1
     - members, AND2, OR2, AOI21, OAI21
     - 14
     - 6
   * - 2
     - members without the AO22, AOI21, OAI21
     - 14
     - 5
   * - 3
     - members without the AO22
     - 16
     - 4
   * - 4
     - NAND2, NOR2, AOI21, OAI21, AO22, INV, BUF
     - 15
     - 3
   * - 5
     - NAND2, NOR2, INV, BUF
     - 22
     - 5

Try 4 is taken: fifteen gates (six inverters, two of them on NAND2s, four
NOR2, two of them on OAI22s, three AOI21 on AOI22s and two AO22) and three
flops, on three sets:

.. list-table::
   :header-rows: 1

   * - Set
     - From the change
     - Holds
     - Clock leaf
   * - 31, at (206.2, 176.5) um
     - 7.0 um
     - ``core_reset_last``; two inverters, NOR2, AOI21 on the AOI22, NOR2 on
       the OAI22, AO22, inverter on the NAND2
     - ``clknet_leaf_7_fabric_clk``, driver 2.4 um away
   * - 28, at (206.2, 149.5) um
     - 26.1 um
     - ``irq_enable[8]``; two inverters, NOR2, AOI21 on the AOI22, NOR2 on
       the OAI22, AO22, inverter on the NAND2
     - ``clknet_leaf_4_fabric_clk``, 16.4 um
   * - 25, at (206.2, 122.5) um
     - 53.1 um
     - ``irq_status[8]``; AOI21 on the AOI22
     - ``clknet_leaf_4_fabric_clk``, 43.4 um

The buffers and the unused members of the three sets stay on their ties.
The fabric chain (18) takes the three flops between ``irq_enable[1]`` and
``core_busy`` and grows from 131 to 134 flops. Each scan flop inverts, so
the chain now returns its input true where release 1.2 inverted it.

Targets
~~~~~~~

The fix is signed off as ``vdec_top_eco2`` (``signoff/vdec_top_eco2.toml``),
which includes the locked limits of that name, those of the top. Its
``[frozen]`` table compares the final layout with the routed top of release
1.2 as make builds it, and keeps ``base_layers`` (the same cells in the same
places, fill too), ``ports``, ``pins``, ``pin_order``, ``outline`` and
``clock_tree``, whose only new sinks are the three used spare flops. Its
``layers`` list holds every layer that the fix must leave alone: V0, and V5
to M9 and the pad layer. The fix changes M1 to M5 and V1 to V4, the fewest
masks of the ranges tried. Its nets route on M2 to M4; M2 to M3 also routes
clean but changes the same nine masks, because nets that gain pins are
joined on their own M4 wires, and it draws three times the wire on M2. M5
and V4 come in for one branch only, on ``net10010``, a net of ``hwdata[8]``
whose every carrier has wire on M5 to M7 (the router joins the new pin to
that wire, run 62).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Reason
   * - Cells added, removed, moved, resized
     - 0
     - A fix in metal only: the masks of the base layers stay.
   * - Nets rerouted
     - at most 45
     - One new net for each used spare output (15 gates and 3 flops), the
       twelve nets of release 1.2 that the difference reads, a clock leaf
       and a scan enable for each new flop, the chain's link, the two tie
       nets of each used set and the two nets of the revision's bit 0.
   * - Bench throughput and worst latency
     - 4.000 bits per cycle and 1,054 cycles, as release 1.2
     - The data path does not change.
   * - Spare cells near the used sets
     - a complete free set within 101 um
     - Once sets 25, 28 and 31 are used, the nearest free set to 1,734
       design cells around them lies farther than 28 um; the worst, 100.85
       um from ``output7482`` to set 16, is measured on the fixed top and
       held (``flow/settings/vdec_top_eco2.tcl``).
   * - Spare cells elsewhere
     - a complete free set within 28 um, as release 1.2
     - The other 22,726 design cells keep the distance of release 1.2
       (26.33 um at worst).

The paths that the fix changes, each top timed on its own extraction (``make
eco-paths``, run 62), setup at the slow corner and hold at the fast one:

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.2 setup / hold
     - Release 1.3 setup / hold
   * - into ``irq``
     - 257.4 / 70.1 ps
     - 214.2 / 82.2 ps
   * - into ``hrdata[8]``
     - 283.8 / 60.0 ps
     - 252.3 / 72.1 ps
   * - into the three spare flops
     - none
     - 394.7 / 72.9 ps
   * - from the three spare flops
     - none
     - 1,745.9 / 21.0 ps (scan link to ``spare_28_flop``)

Release 1.4 power and area recovery
-----------------------------------

Release 1.4 implements both levels again with the function of release 1.3,
for less power and fewer cells. The levels, names, outline, pins, grid,
constraints and locked limits are those of release 1.0, and the testbench of
release 1.3 is locked: every change must pass it unchanged. ``REVISION``
stays 0x0000_0103, because it names the register map and the function that
software sees, and release 1.4 changes neither. The release notes tell 1.3
from 1.4 by their views.

Start
~~~~~

The routed layouts of release 1.2 (run 61, read from the sign-off runs of
run 62 with ``make power-split`` and ``make census``) draw 41.14 mW in each
engine and 186.18 mW in the block, on the bench's ``workload`` run at 900
MHz. The split by class and unit is in the run record of the recovery
(``runs/recovery.rst``). The classes that decide the targets:

.. list-table::
   :header-rows: 1

   * - Class
     - Engine (mW)
     - Top, without the engines (mW)
   * - SRAMs, fixed part of the limits
     - 12.80 (8 x 1.6)
     - 5.60 (4 x 1.4)
   * - SRAMs, Liberty part
     - 20.42
     - 10.20
   * - Clock tree
     - 1.87
     - 1.70
   * - Registers (clock pins estimated at 2.42 and 2.97)
     - 3.41
     - 3.16
   * - Combinational
     - 2.65
     - 0.95
   * - Total
     - 41.14
     - 21.61

Each SRAM's Liberty charges about 2.42 mW at 900 MHz whether or not the
macro is enabled, and every SRAM was clocked by ``core_clk`` without a
gate. The census counts 34,662 placed cells in each engine and 24,823 at the
top, spares included. Of the engine's 1,760 hold buffers, 634 came from the
routed repair (623 of them driving only scan inputs) and 590 reach SRAM
inputs; of the top's 1,145, 465 reach the FIFO SRAMs' inputs.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Target of release 1.4
   * - Power of each engine
     - 41.14 mW
     - at most 30.9 mW, a quarter less
   * - Power of the block
     - 186.18 mW
     - at most 139.6 mW, a quarter less
   * - Placed cells at the top
     - 24,823
     - at most 23,580, 5% fewer
   * - Engine utilization
     - 53.2%
     - within 52 to 54% (own check of the targets); the engine's aim is power
       alone, and area beyond that is left to a derivative with a smaller
       outline
   * - Setup and hold, every mode and corner, both levels and flat
     - met
     - met, with the slack spent against release 1.2 stated
   * - Bench throughput and worst latency
     - 4.000 bits per cycle, 1,054 cycles
     - 4.000 bits per cycle, at most 1,060 cycles

Remedies and their expected shares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each remedy answers a class of the power split or the census, and is kept
only if its class falls and slack holds. The shares below were set down
from the measurements of release 1.2 before any sign-off run of release 1.4
gave its figures; the results stand in the run record.
The SRAM figures rest on the kit's typical-only Liberty model of the
macros, so every saving in them is an estimate.

.. list-table::
   :header-rows: 1

   * - Remedy
     - Class it answers
     - Expected share
   * - Each survivor SRAM clocked through a clock gate opened by its own
       enable
     - engine SRAMs, Liberty part (20.42 mW)
     - At most three of the eight macros are enabled in a cycle (the writer,
       the merge pointer and the decode pointer, always on different
       macros), so the part falls to about 3 x 2.55 = 7.7 mW: 12.8 mW less
       in each engine, 51 mW in the block.
   * - Each FIFO SRAM clocked the same way
     - top SRAMs, Liberty part (10.20 mW)
     - A channel paced at the line rate runs through the FIFO's bypass and
       leaves its SRAM idle, so most of the 10.2 mW: about 8 mW.
   * - SRAM clock arrival set against the launching registers (Clock
       tree), and each SRAM's gate sized for its 25 fF clock pin
     - hold buffers at SRAM inputs (590 in the engine, 465 at the top)
     - About half of them.
   * - Routed hold repair aimed at a margin that the extraction needs
     - the engine's 634 routed hold buffers, 623 on scan inputs
     - All but a few of them.
   * - Recovery stage after routing
     - cell power of paths with slack to spare
     - A few percent of the logic's power, at most 1 mW in the block.

The aims then hold with room: about 28.4 mW in each engine and 127 mW in the
block. The top's cells fall by the hold buffers at the FIFO SRAMs and
whatever the top's own classes give up (Top classes).

Results
~~~~~~~

The release run of release 1.4 (run 76) against the targets:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.4
   * - Power of each engine
     - at most 30.9 mW
     - 25.94 mW, 36.9% less than release 1.2
   * - Power of the block
     - at most 139.6 mW
     - 116.32 mW, 37.5% less
   * - Placed cells at the top
     - at most 23,580
     - 23,134, 6.8% fewer; 23,525 and 23,505 on placement seeds 2 and 3
   * - Engine utilization
     - 52 to 54%
     - 52.7%
   * - Setup and hold, both levels and flat
     - met
     - engine +47.4 / +9.4 ps, top +51.2 / +5.4 ps, flat +39.3 / +8.0 ps;
       65.1, 78.6 and 51.2 ps of setup spent against release 1.2
   * - Bench throughput and worst latency
     - 4.000 bits per cycle, at most 1,060 cycles
     - 4.000 bits per cycle, 1,054 cycles

Against the shares expected above: the survivor SRAMs' clock gates took
14.97 mW from each engine, more than the 12.8 mW expected, because the
writer and the pointers are idle in some cycles of the workload; the FIFO
SRAMs' gates took 8.72 mW from the top, about the 8 mW expected; the hold
buffers at SRAM inputs fell from 590 to 187 in the engine and from 465 to 68
at the top, more than half; the routed repair's margin took all of the
engine's 634 routed hold buffers; and the recovery stage gave less than 0.1
mW an engine at sign-off. The measurements behind these figures, and the
remedies tried and not kept, are in the run record of the recovery
(``runs/recovery.rst``).

Release 1.5 upper power grid
----------------------------

Release 1.5 widens the top's M8 power straps, so that sign-off's static-drop
check passes at the top on both rails and both levels sign off. Function,
RTL, testbench, constraints, engine, bump plan, floorplan, locked limits and
the top's M9 supply pins are those of release 1.4. ``REVISION`` stays
0x0000_0103, because the function and the register map do not change. The
top is implemented again by its flow, so every mask of the top is new, and
its LEF, GDS, netlist, SPEF and Liberty views change.

Start
~~~~~

Sign-off reads 1.120% on VDD and 1.434% on VSS on the top of release 1.4
(run 76), against the top's 1.4%. The worst node of each rail is the node at
which sign-off loads an engine, in the middle of its M6 supply pins. The
drop at the worst nodes was split by layer with ``make ir-split``
(``flow/ir_split.py``) on that layout. The split scales the resistance of
one layer group at a time by 0.9 and 1.1 and takes the change of the drop
at the node. Because a static drop is proportional to the resistances when
they all scale together, the shares add up to the drop, and each share is
also what a change of that layer takes off to first order. The split was
made in both models:

* Sign-off's model, each engine loaded at one node in the middle of each
  supply pin (the own check's ``--engine-mode point``). It reproduces
  sign-off's files: 7.839 mV on VDD at ``u_engine3`` and 10.023 mV on VSS at
  ``u_engine0``, against 7.85 mV and 10.04 mV in run 76.
* The own check's model, each engine's current drawn along its pins as the
  engine's own analysis draws it.

.. list-table:: Drop at the worst nodes of release 1.4 by layer (mV)
   :header-rows: 1

   * - Layer
     - Sign-off's model, VDD at ``u_engine3``
     - Sign-off's model, VSS at ``u_engine0``
     - Own model, VDD at ``u_engine3``'s pins
     - Own model, VSS at an engine's pins
     - Own model, VSS at a FIFO SRAM
   * - M1 to M5, V1 to V5
     - 0.00
     - 0.01
     - 0.02
     - 0.01
     - 0.75
   * - M6
     - 2.81
     - 4.19
     - 0.82
     - 0.86
     - 0.60
   * - V6
     - 0.36
     - 0.26
     - 0.10
     - 0.11
     - 0.14
   * - M7
     - 0.59
     - 0.52
     - 0.37
     - 0.56
     - 0.32
   * - V7
     - 0.17
     - 0.15
     - 0.08
     - 0.06
     - 0.07
   * - M8
     - 3.16
     - 4.15
     - 1.89
     - 1.74
     - 2.15
   * - V8
     - 0.25
     - 0.30
     - 0.25
     - 0.18
     - 0.19
   * - M9
     - 0.52
     - 0.46
     - 1.13
     - 0.75
     - 0.45
   * - Drop
     - 7.84 (1.120%)
     - 10.02 (1.432%)
     - 4.63 (0.662%)
     - 4.23 (0.604%)
     - 4.66 (0.665%)

M8 holds about 40% of every worst node in both models. In sign-off's model
M6 holds as much again: that is the stretch of engine pin between the
analysis's one node and the nearest M7 strap, which the layout does not
have, since an engine draws its current along its pins. V7, V8 and M9 hold
under 0.5 mV each at sign-off's nodes, so a change to them cannot close the
0.24 mV by which VSS is over.

Remedy and its expected gain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The M8 straps are widened from 1.6 to 2.0 um at the same 6.25 um pitch and
1.0 um spacing. Each VSS and VDD pair stays centred on its bump row, so the
straps' centre lines move 0.2 um apart (VSS at y = 23.5 um, VDD at 26.5 um,
then every 50 um), and the offset of the first centre line falls from 3.87
to 3.67 um. The M8 to M9 cuts are set to the kit's
densest pitch, 0.097 um, in place of 0.114 um; the grid generator draws them
at 0.098 um, 20 x 16 cuts at a crossing in place of 14 x 14. The M7 to M8
arrays grow with the wider strap from 21 x 7 to 26 x 7 cuts at the same
0.078 um pitch. M9, its 1.6 um straps and the supply pins stay as they are,
as do the bump plan, the M7 straps over the engines and the engines' pins.

The expected gain was found with ``make ir-split`` on the layout of release
1.4, with the resistances of the new grid: M8 times 0.8, V7 times 0.808 and
V8 times 0.6125, the ratios of width and of cut count.

.. list-table:: Expected drop of release 1.5, from the layout of release 1.4
   :header-rows: 1

   * - Node
     - Release 1.4
     - Expected
     - Gain
   * - Sign-off's model, VDD
     - 7.84 mV (1.120%)
     - 7.04 mV (1.005%)
     - 0.80 mV
   * - Sign-off's model, VSS
     - 10.02 mV (1.432%)
     - 9.00 mV (1.286%)
     - 1.02 mV
   * - Own model, VDD at the engine pins
     - 4.63 mV (0.662%)
     - 4.12 mV (0.588%)
     - 0.52 mV
   * - Own model, VSS worst (a FIFO SRAM)
     - 4.66 mV (0.665%)
     - 4.12 mV (0.588%)
     - 0.54 mV

The wider M8 covers 64% of the die in place of 51%. The extraction after
routing counts its capacitance to the M7 signal wires below, and the global
placement, whose only changed input is the grid, already places the cells
differently. The top's cells, timing and power are therefore compared with
release 1.4 in the run record.

Results
~~~~~~~

The release run of release 1.5 (run 81) against the expected gain:

.. list-table::
   :header-rows: 1

   * - Node
     - Release 1.4
     - Expected
     - Release 1.5
   * - Sign-off, VDD at ``u_engine3``
     - 1.120%
     - 1.005%
     - 0.991%
   * - Sign-off, VSS at ``u_engine0``
     - 1.434%
     - 1.286%
     - 1.272%
   * - Own check, VDD at the engine pins
     - 0.662%
     - 0.588%
     - 0.582%
   * - Own check, VSS at a FIFO SRAM
     - 0.665%
     - 0.588%
     - 0.577%

Both levels sign off. The gain is a little above the estimate, which scaled
the old shapes' resistances with the cells of release 1.4. The real gain,
read from the own check, is 0.56 mV on VDD and 0.64 mV on VSS. The top's
setup and hold at sign-off are +55.1 and +8.6 ps (+51.2 and +5.4 ps in
release 1.4), and the block draws 116.46 mW (116.32 mW). The top places
24,119 cells against 23,134, mostly hold buffers at one FIFO SRAM whose
clock tap stayed at its leaf (:doc:`../runs/upper_grid`).

Release 1.6 1 GHz speed grade
-----------------------------

Release 1.6 adds a second speed grade of the block, with ``core_clk`` at
1.000 ns at the slow corner (SS, 0.63 V, 100 C), as a drop-in for the 900 MHz
grade of release 1.5. Function, RTL, testbench, register map, ``REVISION``
(0x0000_0103), ports, pin places, outlines, floorplan, bump plan and power
grid are those of release 1.5. The grade is implemented by the same flow
from its own constraints and settings, in the sign-off levels
``vdec_engine_1ghz`` and ``vdec_top_1ghz``, which build the modules
``vdec_engine`` and ``vdec_top`` under their own names. The 900 MHz levels
``vdec_engine`` and ``vdec_top`` stay as released in 1.5, so every setting
of the grade is made in its own settings file
(``flow/settings/vdec_engine_1ghz.tcl``, ``flow/settings/vdec_top_1ghz.tcl``),
which sources the 900 MHz level's file and overrides it.

.. list-table:: Targets of the 1 GHz grade
   :header-rows: 1

   * - Item
     - 900 MHz grade
     - 1 GHz grade
   * - ``core_clk`` in functional mode
     - 1.111 ns
     - 1.000 ns
   * - Crossings and asynchronous inputs, at most
     - 1.111 ns
     - 1.000 ns
   * - ``fabric_clk``, shift clocks, uncertainties
     - 2.222 ns, 10 ns, 30, 60 and 8 ps
     - unchanged
   * - Port delays outside
     - 500 ps ``sym_``, 445 ps ``dec_``, 1.2 ns AHB-Lite
     - unchanged in ns
   * - Latency, throughput
     - 1,060 cycles, 4 bits per cycle (3.6 Gbit/s)
     - 1,060 cycles (1.06 us), 4 bits per cycle (4.0 Gbit/s)
   * - SRAM power for drop and power
     - 1.6 mW (128x64), 1.4 mW (256x32)
     - 1.78 mW and 1.56 mW
   * - Static drop, 2% per rail in all
     - 1.4% top, 0.6% engine
     - 1.6% top, 0.4% engine

The grade's engine takes every pin at its place in the routed 900 MHz
engine of the same release (``flow/settings/vdec_engine_pins.tcl``, written
by ``flow/pin_freeze.py``), as the top's pins already are, so that both LEFs
of the grade equal those of the 900 MHz grade. The file is written again
whenever the engine's ports change. The grade's top takes the
engine's views and sign-off report from the grade's engine build.

Paths at 1.000 ns
~~~~~~~~~~~~~~~~~

Both levels were synthesized and placed at 1.000 ns with the flow of
release 1.5, and ``flow/path_classes.tcl`` reported the worst path of each
class at placement, with ideal clocks and the placement's wire estimates.
Synthesis mapped the engine to 29,198 cells (30,177 at 1.111 ns) and the top
to 17,328 (17,281).

.. list-table:: Worst slack by class at placement, 1.000 ns, flow of release 1.5
   :header-rows: 1

   * - Level
     - Class
     - Slack (ps)
     - Worst path
   * - Engine
     - Add-compare-select over the shuffle-exchange links
     - +81.1
     - ``trellis_cell[11]`` label to its branch difference
   * - Engine
     - Branch metrics into the cells
     - +71.6
     - ``u_branch_metric.metric[84]`` to ``trellis_cell[7]``
   * - Engine
     - Traceback state select from the bank-selected word
     - +391.1
     - ``decode_word[47]`` to ``decode_state[0]``
   * - Engine
     - Other traceback paths
     - +108.3
     - ``decode_last`` to ``decode_state[0]``
   * - Engine
     - Survivor SRAM read
     - +456.7
     - ``bank[3]`` read data to ``decode_word[8]``
   * - Engine
     - Survivor SRAM write
     - +239.6
     - ``write_step[4]`` to ``bank[0]`` address
   * - Engine
     - Spine inputs, spine outputs
     - +102.1, +166.5
     - ``step_valid`` to ``step_ready``, ``out_valid``
   * - Engine
     - Scan ports in functional mode (50% outside)
     - +166.2
     - ``macro_written[3]`` to ``scan_out[3]``
   * - Engine
     - Reversal buffer
     - +132.5
     - ``run_steps[11]`` to ``main_word[5]``
   * - Top
     - Spine to engines, engines to spine
     - +233.3, +193.2
     - ``skid_valid`` to ``u_engine1/out_ready``, ``u_engine1/out_valid`` to ``skid_word[11]``
   * - Top
     - FIFO SRAM read, FIFO SRAM write
     - +370.1, +317.0
     - channel 2
   * - Top
     - Symbol ports in and out, decoded ports out and ready
     - +171.4, +270.4, +304.4, +207.1
     -
   * - Top
     - Crossings core to fabric, fabric to core
     - +235.9, +602.0
     - response data, held address
   * - Top
     - Resets
     - +222.6
     - ``core_rst_n`` to an event synchronizer
   * - Top
     - Functional scan path
     - +34.9
     - ``u_engine1/scan_out[3]`` to ``scan_out[7]``

After the tree and routing the same flow read +16.2 ps of setup and
+10.3 ps of hold on the engine and +31.5 ps and +11.4 ps on the top. The
engine's worst routed path is a spine input (``step_valid``) that carries
three hold buffers (112 ps) to an ``entry`` register, and the top's is the
functional scan path.

Remedies
~~~~~~~~

The remedies are taken in order of cost. Each is stated with the gain
expected of it before it is run, and the run record of the grade
(``runs/speed_grade.rst``) gives the figures before and after.

* Functional scan budget between the levels. This is a budget, not a
  remedy of slack, and is derived below. Expected: the engine's scan
  outputs lose 150 ps inside the engine (+166 ps to about +16 ps at
  placement), and the top's segment gets 150 ps against the 136 ps that
  the first routed top of the grade needs.
* Vt. SLVT is 0.4% of the engine's cells and 2.1% of the top's, against
  28% allowed. Swapping the cells of a path of eight to ten stages from
  LVT to SLVT takes about 20 to 40 ps off it. It is used only where
  sign-off shows a path short of margin, and hold is read at the fast
  corner after it.
* Sizing and timing-driven placement, the trellis array's placement and
  clock arrival on paths that are not loops follow only if Vt does not
  suffice, and the RTL last. None is expected to be needed, because every
  class has at least +34.9 ps at placement.
* FIFO SRAM clocks by construction (below). Expected: no hold buffers at
  the FIFO SRAMs' inputs on any placement seed, where release 1.5 had 354
  at channel 3, and the FIFO write path keeps about 200 ps of its +317 ps.
* ``REVISION`` tie cells side by side near the register block. No effect
  on timing.
* Recovery stage. Its power share is expected to be nil at 1.000 ns,
  because it sizes only cells with 40 ps of setup to spare, and the routed
  levels have +16.2 and +31.5 ps at their worst.

Functional scan budget
~~~~~~~~~~~~~~~~~~~~~~

In functional mode a core chain leaves an engine at its ``scan_out`` pin and
crosses the top to the north edge, where the tester has half the period
outside (500 ps). Inside the top, 1,000 ps less the uncertainty of 30 ps and
the 500 ps outside leave 470 ps from the registers' mean clock arrival to
the top's port. The engine's clock is balanced to the top's, so its
registers see about the top's mean arrival. The 470 ps must therefore hold
the engine's path from its register to its pin and the top's segment from
the pin to the port. On the first routed top of the grade the segment
took 135.6 ps (``u_engine3/scan_out[3]`` to ``scan_out[15]``, four buffers
and the port's output buffer over about 100 um). The segment gets 150 ps,
and the engine's scan ports 650 ps outside (65% of the period) in the
grade's constraints and sign-off configuration, which leaves the engine
320 ps after its uncertainty. The inputs are split alike. In shift mode the
same share gives 6.5 ns outside of 10 ns.

FIFO SRAM clocks and ``REVISION`` tie pairs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the grade's top each FIFO SRAM's clock arrival is set by construction.
The clock tree stage gives each SRAM's clock gate a chain of ``BUFx12f`` of
its own from the net of the tree's root buffer, laid along the channel
between the engine columns, west along the spine and along the west strip to
the gate, which stays beside the SRAM's clock pin
(``flow/memory_branch.tcl``, switched on by ``memory_branch_pitch`` in the
grade's settings only). The stage times chains of one buffer every 130 um
and up to five buffers more, and keeps the count whose arrival at the slow
corner comes nearest the registers' mean arrival less 120 ps, with no
transition over 110 ps at a clock input of the branch. Every count is a
branch of its own, so no placement leaves an SRAM at a leaf of the
register tree. The lead of 120 ps over the registers that launch into the
SRAM is the margin for hold at its inputs, which the repair would otherwise
buy with buffers, and the FIFO write path has the setup slack to give it
(+317 ps at placement). The target is set at the slow corner alone.

After detailed placement both tie cells of each bit of the ``REVISION``
minor field are locked side by side in the nearest free stretch of row
within three rows and 20 um of the gate that reads the bit, clear of row
ends, fixed cells and blockages, and the cells around them are legalized
(``tie_pair_cells`` in the grade's settings). A fix in metal only that
changes a bit then moves one short wire.

Results
~~~~~~~

Release run 94 (``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a
clean checkout of ``f9e57ad``) signed off all four levels. The grade's
figures, from its sign-off and own-check runs:

.. list-table:: 1 GHz grade against its targets, run 94
   :header-rows: 1

   * - Item
     - Target
     - Engine
     - Top
   * - Setup, slow corner
     - >= 0 at 1.000 ns
     - +30.5 ps
     - +30.3 ps
   * - Hold, every corner
     - >= 0
     - +9.9 ps
     - +10.2 ps
   * - Flat timing, func and shift
     - >= 0, slow and fast
     - -
     - func +30.3 / +10.0 ps, shift +221.6 / +10.0 ps
   * - Throughput, latency
     - 4 bits per cycle, <= 1,060 cycles
     - 4.000, 1,054
     - 4.000, 1,054
   * - Power on the workload
     - stated
     - 28.81 mW
     - 129.56 mW the block
   * - Static drop
     - 0.4% engine, 1.6% top, 2% in all
     - 0.155% / 0.181%
     - 1.100% / 1.414%; 1.59% in all on the worst rail by sign-off's figures, 0.79% / 0.77% by ``ir-check``
   * - SLVT share
     - <= 28% of cells
     - 2.7% (890 of 33,053)
     - 4.2% (996 of 23,726)
   * - Utilization, channels
     - 52 to 54%, <= 12 um
     - 52.3%
     - channels 11.83 and 11.88 um
   * - Cells placed
     - 1.5 times the corrected plan
     - 33,053 (29,190 synthesized)
     - 23,726 (17,320 synthesized), 155,938 in all
   * - Spares' reach
     - 18 um engine, 28 um top
     - 16.01 um
     - 27.62 um

No remedy beyond the functional scan budget, the FIFO SRAMs' clock
branches and the tie pairs was needed: no class fell short of its margin,
so the Vt, sizing, placement and RTL remedies were not run, and the
recovery stage is left out of both grade levels on the measurement in
``runs/speed_grade.rst`` (Recovery stage).
