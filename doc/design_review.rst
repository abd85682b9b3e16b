Design review
=============

The plan was checked against the requirements before design work began, by
working concrete cases through it: area and pins against the floorplan, timing
budgets across the partition edge and the corners, the clock and power plans,
and the decoder's own hazards. Each finding below has a failing case that was
worked out step by step, and the plan was corrected before the RTL was
written. The last column names the test or run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A rate 7/8 stream carries 14 steps per 16-value beat, so a block's
       first step can sit at beat position 13 and is written 13 cycles after
       its beat. With a fixed pipeline of 1,048 cycles the latency reached
       1,061, before input-bus and merger arbitration (up to 3 cycles each).
     - high
     - Budget rows for beat position, bus arbitration and merger
       arbitration; the fixed pipeline cut to at most 14 cycles by the FIFO
       bypass and the oldest-word-first merger. DAB's PI 1, nine values in
       eight steps, puts a block's first step up to 14 cycles after its
       beat, so the total is 1,058 of 1,060.
     - Bench runs ``workload`` and ``r1_worst`` (``max_latency_cycles``)
   * - R2
     - An 802.11 frame of 12,096 steps ends 64 steps into a block. With
       frames started only on block boundaries the next frame waited 192
       cycles, a 24-step SIGNAL frame wasted 232, and the FIFOs filled after
       a few packets.
     - high
     - Frames start at any step. Each frame's last step is marked beside the
       survivor memory and a pointer that crosses the mark restarts from
       state 0. After the last frame the engine pads until that frame has
       left.
     - Bench run ``frames`` (back-to-back and short frames, latency per
       frame)
   * - R3
     - DAB protection level 1-A at 64 kbit/s uses PI 24, then PI 23 on the
       last three groups and a tail vector. With one pattern per channel the
       frame expects 6,168 values against the 6,144 sent, and every value
       from step 1,447 on lands in the wrong place.
     - high
     - A puncture program of up to five segments per channel (pattern,
       period, length), restarted by each frame's first beat.
     - Bench run ``dab`` (protection level 1-A and FIC frames)
   * - R4
     - The decode pointer traced block P-2 from the state that the merge of
       P-1 reached. That merge ends at the oldest end of P-1, so P-2 would be
       traced from the wrong end and decoding would not be bit-exact.
     - high
     - In period P the decode pointer traces block P-3 from the state that
       the merge of P-2 reached in period P-1; block P-2 waits.
     - Every bench run, bit-exact against the model
   * - R5
     - Block P+1 is written into the macro pair of block P-3. The decode
       pointer reads the oldest word of P-3 in the last cycle of period P and
       the writer writes the same address in the first cycle of P+1, so with
       a pipelined read the word is overwritten before it is read.
     - medium
     - The macro that holds a block's first half alternates on each pass
       through the rotation, which leaves 128 cycles between the last read
       and the first write of a macro.
     - Survivor-memory assertions, on in every bench run; ``write_map``,
       ``read_map`` and ``second_read_map`` hold the macro pins to the map,
       and ``tests/test_memory_map.py`` checks its distances
   * - R6
     - With eight cells a step takes two cycles, so four blocks of 256 steps
       take 2,048 cycles and the latency is about 2,080 cycles.
     - medium
     - With eight cells the block is 128 steps and the throughput halves.
       The latency this gave still missed the bound at rate 7/8 (R14).
     - Eight-cell run (``make bench-eight-cell``), outside the sign-off
       bench
   * - R7
     - ``core_rst_n`` is held low for 1 us while a microcode word is being
       written. The fabric half waits for an acknowledge that never comes,
       then ends OKAY into a freshly reset engine.
     - medium
     - A core-reset flag synchronized into the fabric domain ends core
       transfers with ERROR and abandons one in flight; a fabric-reset flag
       in the core domain drops a request whose fabric half was reset.
     - Bench run ``resets``

Refinements of the specification
--------------------------------

The specification refines the plan in several places (frame marks, padding,
output word slots, the parser's rules, the FIFO's frame-end queue). These
refinements were checked in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R8
     - A channel fed with one-beat frames at the full bus rate fills its
       four-entry frame-end queue after four beats, and then holds the bus
       for every channel.
     - low
     - None. Short frames are throttled by the engine's 16 frame marks in
       any case, and a held bus is the stated head-of-line behaviour. The
       limit is stated in the interface.
     - Bench run ``frames``
   * - R9
     - A frame whose first beat arrives while its engine pads starts at the
       next step, so where its blocks begin, and with noise some of its
       decoded bits, depend on the arrival cycle. A model that assumes
       back-to-back frames then disagrees with the RTL.
     - low
     - None in the design: both results are correct decodings. The bench
       offers each channel's frames back to back or after the engine has
       stopped, and the specification states the rule.
     - Every bench run, bit-exact against the model
   * - R10
     - ``fabric_rst_n`` rises and the master starts a transfer in the next
       cycle, while the slave is still held by its reset synchronizer. With
       ``hreadyout`` high, as AHB-Lite asks during reset, the transfer is
       dropped and ends OKAY with no effect.
     - medium
     - ``hreadyout`` is 0 during the fabric reset and its synchronizer
       release, so the transfer waits. This departs from the AHB-Lite rule
       that ``HREADYOUT`` is high in reset; the integration notes say so.
       It did not cover a transfer that the bus completes during the reset
       (R13).
     - Bench run ``resets``

Second review
-------------

A second reading of the plan and the requirements, after the first full pass,
gave the cases below. Each was turned into a test or check and run on the
design as it stood; the last column names it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - ``core_rst_n`` falls just before a ``fabric_clk`` edge while a
       microcode write waits. The core-reset flag fell asynchronously into
       the AHB state, ``hreadyout`` and ``hresp`` flops, so some could see it
       at that edge and others one edge later, and a flop could go
       metastable, with nothing to recover the slave. The fabric-reset flag
       into the core and both synchronizer outputs reached synchronous logic
       in the same way.
     - medium
     - Each reset synchronizer keeps one capture flop for the asynchronous
       assertion and passes both edges through two flops of the receiving
       clock before any logic reads it. A domain enters reset at the third
       edge of its clock after the pin falls.
     - Netlist check ``reset-structure`` (fails on the old synchronizer);
       bench run ``resets`` with the new edge counts
   * - R12
     - An unterminated frame ends in state 45 and the next frame of the
       channel follows at once. Every frame's last step loads state 0 into
       the pointers, so the last bits of an unterminated frame were decoded
       from state 0 and were wrong even without noise; a model test had
       left out the last 40 bits of such frames and hid it.
     - high
     - The depuncturer appends six erased steps to an unterminated frame, as
       it appends 7 - K to a terminated one. State 0 after them carries the
       smallest end metric, so the traceback reaches the frame's best end
       state whatever follows. Their bits (0) are delivered, and the line
       rate counts them.
     - Bench run ``unterminated`` (the same frames with gaps of 0 to 1,400
       cycles); model tests ``test_high_snr_every_standard`` on every bit
       and ``test_unterminated_frame_decodes_from_its_end_state``
   * - R13
     - A master addresses a write to the slave while ``fabric_rst_n`` is low,
       or in the cycles before the release has passed the synchronizer, and
       another slave drives ``hready`` high. The bus completes the address
       phase, the slave in reset misses it, and the data phase ended OKAY
       after the release, with the write lost. A reset falling inside a data
       phase ended the same way. R10 held ``hreadyout`` low but could not
       prevent either.
     - medium
     - Two flops outside the functional reset follow ``hready`` and record a
       data phase that the reset strands. After the reset it ends with the
       two-cycle ERROR response. A transfer is now taken on ``hready``
       alone, so one in the first cycle after the release is served.
     - Bench run ``resets``, with a bus model in which another slave drives
       ``hready`` outside this slave's data phases
   * - R14
     - With eight cells a rate 7/8 beat of 14 steps takes 28 cycles, so a
       block's first step that is last in its beat waits 26 cycles and the
       latency reaches 1,070 cycles against 1,060.
     - medium
     - With eight cells one read pointer, using the second cycle of each
       step, merges block P-1 from state 0 and then decodes block P-2 from
       the state it reached, so the latency is three block periods and the
       budget 815 cycles. The decoded bits are unchanged, and the 16-cell
       netlist is identical.
     - Eight-cell run ``eight_cell_worst`` (block starts at beat position
       13 while the other engines end blocks), 812 cycles; 1,067 before

Budgets that close
------------------

The same pass recomputed the budgets that needed no change: add, compare and
select at the slow corner with low-Vt cells, scan flops and 5% derate at about
0.84 ns of 1.081 ns; the traceback read through the bank select at about
0.47 ns; the state loop at about 0.35 ns; the path-metric spread of at most
360 and the compare span of 420 against the 512 that 10 bits allow; an engine
of 163 x 79 um at 53% with 4,000 um2 of cells and 2,890 um2 of macros; scan
chains of about 800 flops. Whether the 0.6% IR-drop share holds inside an
engine depends on the strap pitch and is settled by the sign-off run.

Release 1.1
-----------

The ECO of release 1.1 was reviewed in the same way before its layout was
signed off, from the requirements, the interface and specification of the
change and the RTL patch, read with the frozen RTL that the patch touches.
The short core reset of F1, a word held at the pins in byte order 1 and the
decode of 0x010 to 0x018 were simulated on a copy of the patched RTL outside
the repository. The byte map, the last words of every length, the order in
which a write of ``BYTE_ORDER`` takes effect, the read of 0x010 after a
fabric reset, and the latency and throughput were found sound.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A ``CHAN_CFG`` write of 0x101 to channel 0 is in flight when
       ``core_rst_n`` falls for 0.5 ns (fabric 450 MHz, core 900 MHz). The
       configuration bridge clears its request during the core reset, but
       starts the access again as the core domain leaves reset, because the
       fabric half drops the request only when it sees the core-reset flag,
       three fabric edges after the fall. The write lands after the reset,
       the transfer ends with ERROR, and ``CHAN_CFG`` reads back 0x101
       (``BYTE_ORDER`` and ``ENABLE`` set) where the interface promised 0.
       A 1.5 ns pulse gives the same result, and pulses of 3, 5 and 8 ns
       read back 0. ``ENABLE``, ``TERMINATED``, ``K`` and ``N`` behave the
       same way, in release 1.0 as well.
     - medium
     - Documents only. The interface states that a write that ends with
       ERROR may take effect after the reset has ended, so that a register
       marked "cleared" can hold the written value, and that software that
       needs the cleared value writes the register again. The RTL is not
       changed, because release 1.0 behaves the same way for every core
       register write and the ECO changes no function of release 1.0.
       Fixed in the RTL of release 1.2 (rows S1 and S2 below).
     - No bench run. The ``resets`` runs of both releases reset the core
       during a write only while a ``MICROCODE`` write is in flight, for
       eight fabric cycles or more, and the short pulse was simulated only
       on the copy of the RTL
   * - F2
     - The specification put a two-input multiplexer at each data input of
       the output register. ASAP7 has no enable flop, so the hold of the
       register of release 1.0 is a multiplexer that feeds the flop's output
       back to its data input. A reversal placed after that hold would
       reverse a waiting word again at every edge: a raw word 0x000000AB of
       count 8 in byte order 1 with ``dec_ready`` at 0 would read 0xD5,
       0xAB, 0xD5, and the select would follow the next word's channel.
     - medium
     - None in the design. The RTL reverses the word that the register is
       to load, before the hold, and the equivalence checks prove the ECO's
       routed netlist equal to the patched RTL. The specification now
       places the multiplexers before the hold.
     - Sign-off's ``rtl`` and ``equiv`` checks of ``vdec_top_eco1``. The
       bench's check that a word stays unchanged while ``dec_ready`` is 0,
       with words of both orders held at the pins while words of other
       channels wait behind them (ECO bench, run ``backpressure``)
   * - F3
     - A driver reads 0x010 at boot to tell the releases apart, as the
       interface advised. On release 1.0 the read ends with ERROR, which an
       AHB-Lite processor usually takes as a bus fault (a hard fault where
       bus faults are not enabled), so the driver stops on the release that
       it was meant to detect.
     - medium
     - The interface and the integration notes state that a read of 0x010
       needs a bus-error handler on release 1.0, and give a probe that
       faults in neither release: on a channel that holds no frame, write
       ``CHAN_CFG`` with bit 8 set and its other fields as they are, read it
       back (1.0 gives bit 8 at 0, 1.1 at 1), then restore it.
     - ECO bench, run ``ahb`` (``REVISION``, and ``CHAN_CFG`` bit 8 written
       and read back). Bit 8 of release 1.0 reads 0 by its RTL, and no run
       checks it
   * - F4
     - The interface of release 1.0 listed ``CHAN_CFG[7:0]`` only and gave
       no rule for the other bits, and the RTL ignored bits 31:8. A driver
       of release 1.0 that writes ``CHAN_CFG`` with bit 8 set (a stray mask
       or a packed structure) gets byte-reversed words on release 1.1, so
       "nothing else changes" does not hold for it.
     - low
     - A rule in the interface that bits not listed read as 0 and must be
       written as 0, and a note that drivers of release 1.0 must write
       ``CHAN_CFG[31:8]`` as 0.
     - A rule for software. The bench compares the listed bits of every
       register it reads, and no run checks that the other bits read as 0
   * - F5
     - The interface gave a word the order of ``BYTE_ORDER`` when the word
       is first offered. A write that lands at core edge E changes
       ``BYTE_ORDER`` from 0 to 1. A word loaded into the output register at
       E is first offered in the cycle that E begins, while ``BYTE_ORDER``
       already holds 1, yet it leaves in order 0, because the register
       sampled the old value. The rule at the ports (old order before the
       write's address phase, new order after its OKAY end) is not affected.
     - low
     - The interface takes the value of ``BYTE_ORDER`` at the ``core_clk``
       edge that loads the word into the output register.
     - ECO bench, run ``backpressure`` (order changes while words wait at
       the pins and while they flow, checked against the rule at the ports)
   * - F6
     - The specification gave no budget for the select of the
       multiplexers. It starts at four flops in the channel registers and
       ends at the output register in the east strip, through a 4:1 select
       and a buffer tree of 32 loads. Either this path or the write and
       read-back paths of the four flops must cross much of the 405.6 um
       die in one ``core_clk`` cycle, and the specification mentioned
       neither. No failure was shown, because release 1.0 already closes
       ``frame_done`` from a merger flop to the enables of the
       ``FRAMES_OUT`` counters, a path of similar depth across the die.
     - low
     - The specification names the path (Release 1.1 ECO), and the ECO's
       timing run gives its setup and hold slack at both corners.
     - Sign-off's ``slack`` check of ``vdec_top_eco1`` at the slow and fast
       corners, and the own check ``flat-timing`` on the ECO
   * - F7
     - The four new flops join the top's core chains, so the lengths of
       release 1.0 (1,862 each) no longer hold, and scan patterns and chain
       descriptions made for release 1.0 no longer fit the block. Neither
       the interface nor the integration notes said so, and the lengths of
       release 1.1 were open.
     - low
     - The integration notes give the lengths of release 1.1 and state that
       scan patterns must be generated again from the netlist of release
       1.1. Chain 17 grows to 1,866 flops, an even length, so it still
       returns its input true.
     - Own check ``scan-shift`` on the ECO (``make own-checks-eco``), which
       shifts every chain at the length of the ECO's chain file

Release 1.2
-----------

The plan of release 1.2 was reviewed from the requirements, the plan and the
design of release 1.1 (rows S1 to S5). The change to the configuration
bridge that fixes F1 was then reviewed on its own, from the requirements, the
plan and the specification and interface of the change alone, before its
testbench runs were written (rows B1 to B9). The review worked resets of
0.5 ns to microseconds at many phases, back-to-back resets, fabric resets and
both resets through the specification edge by edge. It found the fix of S1
and S2 sound, the order of the two domains' reset edges as the specification
computes it, a request raised at most once and never taken twice, and
microcode writes ending OKAY only once the engine holds the word.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A ``CHAN_CFG`` write of 0x101 is in flight, its acknowledge raised,
       when ``core_rst_n`` is low for 0.5 ns between two fabric edges. The
       fabric half sees the flag at one edge, answers neither OKAY nor
       ERROR, drops the request and raises it again for the same transfer
       once the flag clears. The core half takes it 11 ns after the reset;
       the transfer ends OKAY and the register reads 0x101. A 1.5 ns pulse
       does the same.
     - high
     - The outcome is stated, not a rule of one side (Configuration bridge
       under reset): a transfer ends once, OKAY only with its access done
       before the reset, its request rises at most once, and no write takes
       effect after the reset. Both halves changed.
     - Bench run ``ahb``, second part ``bridge_resets``: pulses of 0.5, 1.5,
       3, 5 and 8 ns and 2.5 us at every eighth of the fabric period during
       ``CHAN_CFG`` and microcode writes, each followed by reads
   * - S2
     - With the reset from 0.1 to 0.6 ns the core half's request
       synchronizer reads 0 at its first edge out of reset although the
       fabric's request stayed 1, so a rule of "request seen low since the
       reset" is met by the reset value, and the stale write lands.
     - medium
     - The core half reads the request only after it has seen
       ``bridge_closed`` through its own synchronizer, so the reset value
       never arms it.
     - Bench run ``ahb``, ``bridge_resets``: the 0.5 ns pulses at every
       quarter of the core period
   * - S3
     - Spare flops placed with the floorplan exist when the chains are
       stitched. A spare with a tied clock stops the stitching, and a
       clocked spare with its enable tied low breaks every chain that holds
       it in the scan-shift check.
     - medium
     - Spare flops are on no clock and no chain. Stitching, the chain counts
       and the scan-shift check leave ``spare_*`` out by name and state how
       many they left out (Spare cells).
     - Own check ``scan-shift`` through every chain of both levels
   * - S4
     - The lock holds ``vdec_top_eco1.limits.toml``, which the commit of
       release 1.0 lacks, so ``make signoff`` there fails its lock check.
     - medium
     - Releases 1.0 and 1.1 are rebuilt from the design files of 1.1,
       commit 4606ee6, whose release run rebuilt 1.0 byte for byte
       (:doc:`release`).
     - Run 56
   * - S5
     - The 240 repeaters of the census class "channel registers -> logic of
       channel registers" are on the registers' own write data and read-back,
       shared with ``CHAN_CFG``, ``BYTE_ORDER`` and the engines'
       configuration. Moving the four programs next to their depuncturers in
       the west strip makes those nets longer.
     - low
     - The region is derived from the census as the register block, the
       channel registers and the depuncturers together, and kept only if the
       targeted classes shrink and the write path's slack holds.
     - Buffer census and write-path slack before and after, on the placed
       top (:doc:`../runs/respin`)
   * - B1
     - After a 0.5 ns core reset ``bridge_closed`` is set for one fabric
       cycle. A read whose request rose at the edge at which
       ``bridge_closed`` falls would be seen high by every core sample after
       the one that shows the bridge closed, so the core half would never
       arm and the read would hang the bus.
     - high
     - None needed in the logic, where a request rises one edge after an
       address phase that already sees the flag clear. The fabric half now
       also refuses to raise a request while ``bridge_closed`` is set, and
       the specification states the rule and the one-cycle margin that
       follows from it.
     - Bench run ``ahb``, ``bridge_resets``: a read and a write at the third
       and fourth fabric edges after each short pulse, at eight phases
   * - B2
     - A microcode read is acknowledged at −2.172 ns and ``core_rst_n``
       falls at 0. The core reset clears the core half's read data at
       2.272 ns, the acknowledge crosses anyway and the read ends OKAY with
       0.
     - medium
     - The core half's read data has no reset. The interface states that a
       read that ends OKAY returns the value read before the reset.
     - Bench run ``ahb``, ``bridge_resets``: ``CHAN_CFG`` and microcode
       reads met by core resets of 0.5 and 8 ns, each read that ends OKAY
       checked against the value held before the reset
   * - B3
     - The AHB-Lite section said that a core register transfer ends with
       ERROR when the core-reset flag rises before it ends, and the rows of
       Requests that meet said OKAY when the acknowledge has crossed. A
       testbench written from one fails a design built to the other.
     - medium
     - One rule in both places: ERROR when the flag is set at the address
       phase or seen before the acknowledge has crossed.
     - Bench run ``ahb``, ``bridge_resets``: every pulse length reaches
       both endings, and each is checked against the same rule
   * - B4
     - A 0.5 ns core reset clears a ``FRAME_DONE`` toggle that stands at 1.
       If only the core side were cleared, the fabric side would take the
       change as an event and set ``IRQ_STATUS``.
     - medium
     - None in the logic, which clears the toggles of both sides while
       either domain is in reset, from release 1.0 on; a fabric edge that
       could take the change sees the fabric side already held in reset.
       The specification now states it.
     - Bench run ``resets``, which checks ``IRQ_STATUS`` across core and
       fabric resets in mid-traffic; the short pulses of ``bridge_resets``
       run with no frame traffic
   * - B5
     - With ``core_clk`` at 200 MHz a 0.5 ns core reset sets
       ``bridge_closed`` for one fabric cycle that the core half samples
       before its own reset clears its synchronizer, so it never arms. The
       interface claimed that the crossings hold at any ratio of the clocks.
     - low
     - The interface and the integration notes state the clocks that the
       crossings are designed for: ``core_clk`` at 900 MHz and
       ``fabric_clk`` at 450 MHz or slower.
     - Bench run ``ahb`` (fabric clock at 2.222, 4.6 and 10.3 ns)
   * - B6
     - A core reset released 15 ps before a fabric edge clears the flag at
       the fifth fabric edge, so a read at the fourth gets ERROR where a row
       said "served normally".
     - low
     - The rows give the fourth edge and the fifth when the rise falls in
       the capture flop's recovery window, as Reset of one domain alone
       does.
     - Bench run ``ahb``, ``bridge_resets``, which keeps every pin change
       60 ps clear of both clocks
   * - B7
     - Each engine registers its reset at its own edge, so a microcode
       write in the engine's input register can land one core edge after
       the top entered reset, against the sentence "no write takes effect
       after the core domain has entered reset".
     - low
     - The rows now say that no write takes effect after the core domain
       has left reset, which is what F1 asks; a microcode write cut by the
       reset ends with ERROR and may hold either value.
     - Bench run ``ahb``, ``bridge_resets`` (microcode words after ERROR
       read the old or the written value)
   * - B8
     - A runt pulse on ``core_rst_n`` can clear the core domain's capture
       flop but not the fabric's, so the fabric half never sees the flag.
     - low
     - The interface states that a pulse must clear both capture flops and
       that pulses shorter than 0.5 ns are outside the specification,
       because the kit gives no minimum pulse width for their reset pin.
     - Not covered: the bench applies no pulse shorter than 0.5 ns
   * - B9
     - The interface page still said that it described release 1.1, the
       row of both resets gave ERROR "after the fabric reset" also for a
       transfer that ended before it, and "together" was not defined.
     - low
     - Page and rows corrected: both pins falling together, ERROR unless
       the transfer ended OKAY before the fabric domain entered reset.
     - Bench run ``ahb``, ``bridge_resets``: both resets from one fall with
       the core rising before, with and after the fabric

Release 1.3
-----------

The plan of release 1.3 was reviewed from the requirements, the plan and the
design of release 1.2 (interface, register block, configuration slave, spare
cells, scan stitching and own checks), by working cases through the new
section (rows T1 to T3). The review also worked the setup of the new
AHB-Lite paths, input hold, the clock stub of a spare flop, the gate count
(about 18, within three sets), the fabric chain's polarity and equivalence
with renamed registers, and found them sound.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The fix takes the flops of the three sets nearest the register block
       and keeps their names, as ``base_layers`` requires. The spare check
       still finds 33 complete sets and passes, the hand-off list offers the
       used cells as free, the scan-shift check counts 3,863 chained flops
       against 3,866 in the chain file and fails, and flat timing drops the
       used flops' clock pins by name, so a used flop left on its tied clock
       is not seen. Once the used sets are known, the nearest complete set
       to the register block is far beyond the 28 um of the specification,
       and no fix in metal only can restore it.
     - high
     - A spare is used when any of its pins is off its own tie nets or any
       output has a load, and the spare check, the hand-off list, the
       scan-shift check and flat timing decide by that. The fixed top states
       its own spare target: the used sets listed, a complete free set
       within 101 um for the 1,734 cells near them (100.85 um measured), and
       28 um held everywhere else (:doc:`specification`, Release 1.3 fix in
       metal only).
     - Own checks ``spare-check``, ``scan-shift`` and ``flat-timing`` on the
       fixed top (run 62); ``spare-used-negative``,
       ``scan-shift-used-negative`` and ``flat-timing-unclocked-negative``
       on bad inputs (a used set counted free, a used flop off its chain, a
       used flop unclocked)
   * - T2
     - Synthesis keeps both cells of each ``REVISION`` pair, but the scan
       stitching removes every tie cell without loads that is not named
       ``spare_*``, so the routed top of release 1.2 holds only the eight
       cells that drive a bit. For 0x02 the high cell of bit 0 is gone, and
       ``base_layers`` allows no new cell. The interface and integration
       notes of release 1.2 promised both cells of every pair.
     - medium
     - The edit stage lists the cells of ``u_revision_minor`` from the
       routed top of release 1.2 and wires bit 0 to the high cell of bit 1.
       The notes of release 1.2 say what its layout holds. The flow of the
       next new implementation must keep the pairs; the flow that builds
       release 1.2 stays as it is (listed weakness).
     - The edit stage's list of the revision cells (run 62, and the DEF of
       the fix); bench reads of ``REVISION`` 0x0000_0103 on the patched RTL
       and, by sign-off's ``gatesim``, on the fixed top's netlist; ``equiv``
       of the fixed top against the patched RTL
   * - T3
     - The core-reset flag's synchronizer is reset by ``core_rst_n`` only,
       so ``core_active`` stays 1 through a fabric reset. A last-value flop
       that stores ``core_active`` and is cleared by the fabric reset sees a
       rise at the first edge after a fabric reset alone, and
       ``IRQ_STATUS`` reads 0x0000_0100 in the first transfer. A last-value
       flop cleared to "flag set" misses a core reset whose flag clears
       during a fabric reset. Two core pulses of 0.5 ns 2.2 ns apart give
       one flag pulse, so the bit is set once for two core resets.
     - medium
     - The flop holds the flag's last value and is cleared to "flag clear".
       The rule is stated on the flag: the bit is set at the edge at which
       the flag is seen clear after it was seen set since the fabric domain
       last left reset, and core resets closer than the flag's synchronizer
       count as one (:doc:`interface`, Core ready).
     - Bench run ``dab``, second part ``core_ready``: a fabric reset alone
       with ``IRQ_STATUS`` read in the first transfer after it, a core reset
       inside a fabric reset in each order of release, two 0.5 ns core
       pulses 2.2 ns apart, and a set meeting a write that clears it

Release 1.4
-----------

The plan of release 1.4 was reviewed from the requirements, the plan and the
design of release 1.3 (power and drop notes, buffer censuses, survivor
memory, channel registers, testbench package, run record and pending list),
by working cases through the new section (rows P1 to P5). The review also
worked the latency with a register midway in the spine (about 1,055 of 1,060
cycles), the merger's order with a west word one cycle late, the top's core
chains with their flops (about 1,946 of 2,000), the cell ceilings,
``REVISION`` against the locked bench, setup into the FIFO SRAMs with their
clock arrival moved, and the drop falling with the engines' current, and
found them sound.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Sign-off adds the fixed 1.6 mW to each macro's Liberty power. The
       128x64 Liberty charges 1.345 pJ at each clock edge, about 2.4 mW a
       macro at 900 MHz, and all eight survivor macros were clocked by
       ``core_clk`` without a gate, so the macros drew about 32 of the
       engine's 41.14 mW and its logic and clock about 9 mW. A 10% aim on
       the engine was then 45% of its logic, which no named remedy reached.
     - high
     - The split is measured with the macros' fixed and Liberty parts
       apart, and each survivor macro and each FIFO SRAM is clocked through
       a clock gate opened by its own enable (:doc:`specification`, Release
       1.4 power and area recovery). The aims are a quarter less power for
       each engine and for the block, and the saving is called an estimate
       on the kit's model.
     - ``make power-split`` on the routed levels of release 1.2 (run 62's
       sign-off runs) and of release 1.4 (release run); the locked bench
       with the gated macros in every sign-off run
   * - P2
     - The routed engine of release 1.2 is at 53.2% (7,847 of 14,739 um2)
       and the own check fails below 52.0%. A 5% cell aim (about 245 um2)
       gives 51.6% in the frozen outline.
     - medium
     - The engine's aim is power alone, its utilization held within 52 to
       54%, and area beyond that is left to a derivative with a smaller
       outline. The engine's outline is held at release 1.0's in the
       floorplan script, because the derivation from the cells grew it by
       one site.
     - Own check ``check-targets`` on the routed engine of release 1.4
   * - P3
     - 10% of 24,823 is 2,482 cells, while the named classes add to about
       1,670 (channel registers 861, west words 310, FIFO SRAM hold about
       500), and a register midway adds about 160 flops and 80 multiplexers,
       so the net gain is about 5.7% if every class vanished.
     - medium
     - The aim is 5% (23,580). The slew buffers, the input stage's path
       into FIFO control and FIFO control's own paths are named too, and a
       midway register is kept only if it removes more cells than it adds.
       It was estimated to add 566 cells for at most 200 removed, so it was
       not built (:doc:`../runs/top_census`).
     - The census of the routed top of release 1.4 against release 1.2,
       class by class (:doc:`../runs/recovery`)
   * - P4
     - The engine's 634 hold buffers appear only in the routed hold repair,
       the recovery stage runs after routing, and sign-off's power uses the
       final netlist with its parasitics, so under a placement-only rule
       these remedies would never be judged.
     - medium
     - Routed-level remedies and every power share are judged on the
       routed level over the same seeds.
     - The routed runs of each kept remedy over placement seeds 1 to 3
       (:doc:`../runs/recovery`, Seeds)
   * - P5
     - Today's lock without the testbench holds
       ``vdec_top_eco2.limits.toml``, which ``4606ee6`` lacks, and the run
       record at ``f7522c0`` has no rows for ``vdec_top_eco2``, so a
       rebuild there ends with ``record`` failed.
     - low
     - Releases 1.2 and 1.3 are rebuilt from ``e6b6f3b``, the last commit
       of release 1.3, and 1.0 and 1.1 from ``4606ee6`` with that limits
       file copied in, each under today's lock without the testbench's
       folders.
     - The rebuilds named in :doc:`release`, with the outcome of their
       lock and record checks

Release 1.5
-----------

The plan of release 1.5 was reviewed from the requirements, the plan and the
design of release 1.4 (the top's grid script and settings, the bump plan of
its sign-off configuration, the split of the drop in the closure and grid
records, the own drop check) and the kit's technology rules, by working
cases through the new section (rows Q1 to Q4). The review also worked the
0.24 mV by which VSS was over against a fifth less M8 resistance, the
width, spacing and two-cut rules of 2.0 um M8 straps at 1.0 um spacing, the
6.25 um pitch against the 50 um bump pitch with both feed columns on their
straps, and the split of 1.4% and 0.6% with the engine at 0.16%, and found
them sound.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The routed extraction counts the supply wires above M7, and 2.0 um
       M8 straps cover 64% of the die against 51%, so the M7 signal wires
       below gain capacitance. The recovery stage and the routed hold repair
       then size cells differently, with top hold at +5.4 ps. A claim that
       only M8, V7 and V8 change would fail.
     - high
     - The top is implemented again by its flow and every mask of the top
       is called new. Cells, timing, power and drop are compared with
       release 1.4, and the top's SPEF, Liberty and netlist are listed as
       changed views beside its LEF and GDS. The global placement already
       differs from release 1.4's, because the grid is its only changed
       input.
     - Release run 81 and its comparison with run 76 in
       :doc:`../runs/upper_grid`
   * - Q2
     - V7 is already at the kit's densest cut pitch (0.078 um) at every M7
       to M8 crossing, and its share at release 1.4's current is about 0.33
       mV. A wider M6 pin in the engine re-spins the engine, against an
       engine unchanged from release 1.4.
     - medium
     - Attempts are ordered by the split: M8 width with the densest M8 to
       M9 cuts first, then a stated change below M8 whose release notes
       name the levels and masks that change. The first attempt closed the
       drop, so no change below M8 was made.
     - The split of the worst nodes by layer on the top of release 1.4 (run
       77, :doc:`specification`, Release 1.5 upper power grid)
   * - Q3
     - M9 and V8 held about 0.11 and 0.06 mV at release 1.4's current, so a
       25% wider M9 removes about 0.02 mV, under a tenth of the gap, while
       the top's M9 supply pins in the LEF move, and a strap of 1.805 um or
       more needs two cuts from above.
     - medium
     - M9 keeps its 1.6 um straps, which fit the feed points, and the supply
       pins stay those of release 1.4. M8 goes to 2.0 um and the M8 to M9
       cuts to the densest pitch.
     - The pin table (own check ``pin-table-check``) and the hand-off LEF of
       release 1.5 against release 1.4 (runs 81 and 76)
   * - Q4
     - The own check reads 0.60% (4.2 mV) at the engine pins with every
       layer included, while the M8 share at sign-off's nodes scaled to
       release 1.4's current is about 6.1 mV, so at least 1.9 mV of it exists
       only because the analysis loads each pin at one node. The real gain
       of a wider M8 is at most about 0.8 mV.
     - low
     - The specification gives each remedy's estimate in both models, and
       the release notes quote the real gain from the own check.
     - Own check ``ir-check`` on the tops of release 1.4 (run 76) and 1.5
       (run 81), and the split in both models (runs 77 and 82)

Release 1.6
-----------

The plan of release 1.6 was reviewed from the requirements, the plan and the
released design (the documents, constraints, settings and sign-off
configurations of release 1.5) by working cases through the new section
(rows S1 to S5): the verdicts of four levels in one run, the functional scan
path across both levels at 1.000 ns, the pin table of each grade, the pins
of an engine synthesized at another clock, and an RTL remedy against a
grade that stays as released.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Flat timing at 1.000 ns starts near -20 ps, so a miss after three
       attempts is possible. With four levels in one run, an open grade
       level would leave the whole block unsigned, the 900 MHz levels
       included, and the fallback "fastest clock that signs off" cannot be
       judged, since the grade's limits judge 1.000 ns alone.
     - high
     - The README states each grade apart. On a miss, release 1.5 stays the
       signed-off release of the 900 MHz grade, release 1.6 is the 1 GHz
       grade not signed off, and the README gives the period that the best
       slack implies as an estimate. The grade closed, so no such estimate
       is given.
     - The verdicts of all four levels in release run 94 and the README's
       status against them
   * - S2
     - Both constraint files give the scan ports half the core period
       outside in functional mode, so the engine's part and the top's wire
       to the north edge are not held against each other. At 1.000 ns
       ``u_engine2`` ``scan_out[3]`` to ``scan_out[11]`` would read about
       +2 ps at sign-off and -37 ps in flat timing, while each level passes
       alone.
     - medium
     - The specification derives the split (650 ps outside the engine's
       scan ports, 150 ps for the top's segment), the grade's engine
       constraints and sign-off configuration take it, and flat timing now
       refers output budgets to the reference register's arrival as
       sign-off does.
     - ``make flat-path`` on the grade's top (flow +152.5 ps, flat timing
       +190.5 ps, run 92; sign-off at least +98.3 ps, its worst output
       path in run 94) and on release 1.5 (flow +17.9, flat +60.2,
       sign-off +57.9), :doc:`../runs/grade_own_checks`
   * - S3
     - The pin table of the 900 MHz top states ``core_clk`` at 1,111 ps,
       the resets within 1,111 ps and the functional scan budgets at
       555.5 ps, where the grade's constraints give 1,000, 1,000 and 500 ps.
     - low
     - One pin table for each grade, each top checked against its own, and
       the grade's budgets in the integration notes.
     - ``pin-table-check`` on both tops in release run 94, and
       ``pin-table-1ghz-negative`` on a table with one changed row (CI)
   * - S4
     - The engine's flow places its pins after a global placement of its
       own netlist, so a netlist synthesized at 1.000 ns can reorder them,
       its LEF differs from release 1.5's and the top's spine routes change.
     - low
     - The grade's engine takes its pins frozen at the places of release
       1.5's routed engine (``flow/settings/vdec_engine_pins.tcl``), and
       byte-for-byte equality of LEFs is claimed only for levels whose pins
       are frozen.
     - The hand-off list, which refuses a grade whose LEF differs from the
       other grade's (release run 94, and ``handoff-grade-negative`` in CI)
   * - S5
     - The plan lets a last remedy change the RTL in both grades, which
       places and routes the 900 MHz levels again, while another line keeps
       that grade as released in release 1.5.
     - low
     - An RTL change makes a new release of the 900 MHz grade as well,
       signed off in the same run, with the masks that change named. No
       remedy changed the RTL.
     - The comparison of the 900 MHz layouts of release run 94 with run 81's

Release 1.7
-----------

The pause of an open frame and the idle flag that drives it were reviewed
from the requirements, the plan, the specification's section on frames and
padding, and the changed RTL and model, by working directed cases through
them in simulation (rows V1 to V4). The pause against a block-period
boundary, a release in the same write, the paused end at step 2047 with the
pause written at step 0 of the next lap, a pause after one beat, a resume
while the mark store is full, the merge pointer meeting a paused end in the
cycle it is recorded, the eight-cell build, and ``ENGINE_IDLE`` with a beat
in either input entry were worked through and hold.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The top counted cycles with ``sym_ready`` at 1 for all channels, and
       the count stays full whenever no FIFO is full. A source that sends
       each beat of a 1,500-bit frame 4 cycles late, after a 100-bit frame,
       was paused 15 times in 400 steps, each pause taking six padding steps
       and a mark entry, until a resume waited 595 cycles for a free entry
       and the frame left in 66 runs of words.
     - high
     - Each channel counts 16 cycles in a row with the bus free and nothing
       of the channel in the input entries, FIFO, depuncturer or spine.
       The specification states the count, and that a slower source that
       never leaves its channel empty for 16 cycles is not paused.
     - The review's slow case no longer pauses; ``bench-pause-cases``
   * - V2
     - The model padded every pause until all entries were free, while the
       RTL resumes as soon as the frame's next step is ready: a stop of 40
       cycles after 32 steps gave different words from word 6 on.
     - high
     - A pause in the model may be a pair, the step after which the input
       stops and the padding steps taken before the next step.
     - ``bench-pause-cases`` (a stop that ends before the entries are free)
   * - V3
     - A frame was paused one edge after its next beat was taken, because
       the idle flag came from flops two and three cycles behind the bus.
     - medium
     - The count restarts when the channel holds a taken beat, and the
       specification states that a beat taken within about three cycles of
       the count's end can still meet the pause.
     - The specification, Frames and padding
   * - V4
     - The locked testbench passes with no pause in any of its twelve runs,
       so it says nothing about the change.
     - medium
     - Own runs make pauses happen on the top and on the engine alone, in
       both builds, at block and lap boundaries, after one beat, with a
       short stop and with a long one, each against the model.
     - ``bench-pause``, ``bench-engine-pause``, ``bench-pause-cases`` and
       their negative run, in CI

Release 1.8
-----------

The read pointers that run ahead of the writes, and the decode in part of a
block, were reviewed from the requirements, the plan, the specification's
sections on the survivor memory and on frames, and the changed RTL, by
working cases through them in simulation: 1,600 runs of random and corner
timings against the model in both builds, with stops of 1 to 3,000 cycles
placed at block offsets 0, 127 and 128 and one either side, frames of 7 to
1,500 steps, up to 40 frames so that the mark store fills, ``out_ready``
held high in 10 to 100% of cycles, unterminated frames, and step numbers
that wrap several times. Decoded bits and words equalled the model's in
every run, no macro met a write or the other pointer on a read whose word
was used, no word was written again before its decode read, the mark store
never overflowed, and blocks of padding alone never stopped the decode
pointer. Two faults were found (rows W1 and W2), and a third limit follows
from the decode itself (W3). The own resume runs that cover W1 and W2, and
a sweep of their stops, then found three more (W4 to W6) in the repaired
RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - A frame of 1,025 steps ends at offset 0 of block 4, and the next
       frame stops after its first beat for 760 cycles. The decode pointer
       becomes free only after the next frame has resumed, so the decode in
       part, which needed an open frame waiting in that cycle, never starts,
       and the full decode of block 4 waits for block 5: the complete frame
       leaves 1,797 cycles after its beat. With the end at offset 191 and
       stops of 520 to 576 cycles, 1,550 to 1,606.
     - high
     - The decode in part starts once an open frame has waited for a step
       at any time since the latest frame end was written.
     - ``bench-engine-stop`` (``resume``), the review's cases on the
       locked bench
   * - W2
     - The same with stops of 640 to 704 cycles: the decode in part walked
       the block from its top, so the resumed writer met its reads in the
       half-block it was writing and delayed them, and the complete frame
       left after 1,095 cycles at the top (1,093 against 1,032 at the
       engine alone).
     - high
     - The decode in part starts at the frame end, and the reversal buffer
       clears the codes above it in the same cycle, so its reads and their
       stalls take at most as many cycles as the block holds below the
       writer.
     - ``bench-engine-stop`` (``resume``)
   * - W3
     - A frame whose own input stops or slows cannot meet the latency bound
       for its own bits: decoded bit-exact to the model, a bit needs the
       rest of its block and the next block of its frame, or the frame's
       last step, which come late (3,886 cycles after a stop of 3,000
       cycles, 2,527 at 0.60 of the line rate).
     - high
     - None in the design: the bits of a frame must not depend on the gaps
       in its input (row R12). The miss is
       listed in ``signoff/pending`` and the README.
     - ``bench-stop-latency`` (outside CI, fails)
   * - W4
     - The next frame stops after its first beat for 10 to 250 cycles. It
       completes the block above the frame end before the decode pointer is
       free, the merge of that block has started, and the decode in part,
       which waited for a merge not yet started, never runs: the complete
       frame's last block leaves as many cycles late as the stop (1,132
       against 1,032 at the engine alone after a stop of 100 cycles).
     - high
     - The decode in part runs whenever the full decode is not ready, and
       the full decode after it ends above the steps the part gave, so the
       two take the time of one full decode and delay nothing after them.
     - ``bench-engine-stop`` (``resume``, stops of 60 and 100 cycles)
   * - W5
     - With the engine's start of a block relaxed to wait for the decode
       four blocks down, the merge of a block of padding was skipped four
       blocks ahead of the decode, which then read the merge as not yet
       done, and both pointers stopped (the locked ``backpressure`` run's
       watchdog).
     - high
     - A merge, skipped or not, waits until the decode of the block three
       below has started.
     - Locked bench run ``backpressure``
   * - W6
     - The next frame is short and ends in the same block after its stop,
       with padding after it. Its frame end cleared the block's record of a
       wait, so the first frame's block left on the normal schedule, as
       late as the stop (1,032 cycles after its last step against 932).
     - high
     - Each block keeps the last frame end after which an open frame has
       waited, and the decode in part goes down from it.
     - ``bench-engine-stop`` (``resume`` on ``end_100_short`` and
       ``eight_cell_end_50_short``)
