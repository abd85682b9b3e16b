Interface
=========

Cordillera-VDEC (``vdec_top``) takes soft symbols on a 64-bit stream at the
west edge, decodes four channels in four engines, and returns decoded bits on
a 32-bit stream at the east edge. An AHB-Lite slave in the fabric clock domain
holds the configuration, the puncture programs and the microcode. This page
gives everything that is visible at the ports and registers. The algorithm and
the exact schedule are in :doc:`specification`.

The page describes releases 1.3 and 1.4, which have the same ports,
registers and function. What release 1.1 added to release 1.0 is marked
"(release 1.1)", what release 1.2 changes "(release 1.2)", and what release
1.3 adds "(release 1.3)"; everything else holds for every release.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 900 MHz (1.111 ns). Clocks the data path, the FIFOs and the
       four engines.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous. The core domain enters reset at
       the third ``core_clk`` edge after the fall and leaves it at the fourth
       edge after the rise (see Reset of one domain alone).
   * - ``fabric_clk``
     - in
     - Fabric clock, 450 MHz (2.222 ns), asynchronous to ``core_clk``. Clocks
       the AHB-Lite slave and its registers. The crossings between the two
       clocks hold with ``core_clk`` at 900 MHz and the fabric clock at
       450 MHz or slower. The clock may stop between cycles, and no cycle is
       shorter than 2.222 ns. The crossings are a four-phase handshake and
       toggles, so events that come during a pause are reported when the
       clock runs again, and a reset takes effect only while its clock
       runs.
   * - ``fabric_rst_n``
     - in
     - Fabric reset, active low, asynchronous. The fabric domain enters reset
       at the third ``fabric_clk`` edge after the fall and leaves it at the
       fourth edge after the rise.

Every other input is sampled on the rising edge of its clock, and every output
is driven by a flip-flop. No path runs combinationally from an input port to
an output port.

Symbol input (west edge, ``core_clk``)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``sym_valid``
     - in
     - A beat is offered.
   * - ``sym_ready``
     - out
     - The block takes a beat at a rising edge where ``sym_valid`` and
       ``sym_ready`` are both 1. Driven by a flip-flop.
   * - ``sym_data[63:0]``
     - in
     - Sixteen soft values of 4 bits, the first in bits 3:0, the second in
       bits 7:4, and so on.
   * - ``sym_chan[1:0]``
     - in
     - Channel of the beat, which is also the engine that decodes it.
   * - ``sym_first``
     - in
     - The beat is the first of a frame.
   * - ``sym_last``
     - in
     - The beat is the last of a frame.
   * - ``sym_count[4:0]``
     - in
     - Number of soft values in a beat that has ``sym_last`` set, 1 to 16
       (0 is taken as 16). Every other beat carries 16 values, and its
       ``sym_count`` is ignored.

A soft value is an unsigned 4-bit number: 0 is the most confident 0 and 15 the
most confident 1. A frame is one or more beats of one channel, the first with
``sym_first`` and the last with ``sym_last`` (a frame of one beat has both).
Beats of different channels may be interleaved in any order.

A beat is taken and discarded, and the channel's ``PROTOCOL`` event is raised,
when its channel is not enabled, when it has ``sym_first`` set while the
channel has a frame open, or when it has ``sym_first`` clear while the channel
has no frame open. A beat is judged by these rules when it reaches the head
of the two-entry input buffer behind the pins, against ``ENABLE`` and the
frame state of that cycle, not in the cycle that takes it. It waits there
while an earlier beat of another channel holds the bus.

Each channel has a FIFO of 128 beats and can hold at most four frame ends in
it. A beat whose channel FIFO has no room holds the bus: ``sym_ready`` falls
for every channel until that FIFO has room (head-of-line blocking). While the
core domain is in reset ``sym_ready`` is 0.

Decoded output (east edge, ``core_clk``)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``dec_valid``
     - out
     - A word is offered. Driven by a flip-flop.
   * - ``dec_ready``
     - in
     - The receiver takes the word at a rising edge where ``dec_valid`` and
       ``dec_ready`` are both 1. A word stays unchanged while ``dec_ready`` is
       0.
   * - ``dec_data[31:0]``
     - out
     - Decoded bits. With ``CHAN_CFG.BYTE_ORDER`` at 0, as in release 1.0,
       the word's decoded bits are in step order from bit 0, and bits at and
       above ``dec_count`` are 0. With ``BYTE_ORDER`` at 1 each byte is
       reversed (release 1.1, see Byte order).
   * - ``dec_chan[1:0]``
     - out
     - Channel of the word.
   * - ``dec_count[5:0]``
     - out
     - Number of decoded bits in the word, 1 to 32.
   * - ``dec_last``
     - out
     - The word holds the last decoded bit of a frame.

A frame delivers one decoded bit for each step that its engine ran for it,
including the code's tail steps and the erased steps appended to it, so every
frame ends with six zero bits whatever its constraint length. For an
unterminated frame these are six appended steps, which let its last bits be
decoded from its best end state (see :doc:`specification`, Depuncturer and
puncture programs); they take six engine cycles, which the line rate of the
channel must allow. The words of one channel leave in step
order. The split of a frame's bits into words follows the 32-step slots of the
survivor memory's blocks (see :doc:`specification`), so a frame's first and
last words, and the words next to a block boundary of the frame, can be
shorter than 32 bits. While the core domain is in reset ``dec_valid`` is 0.

Byte order (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~

Each channel's ``CHAN_CFG.BYTE_ORDER`` sets the order of the bits in its
words. With ``BYTE_ORDER`` at 1, decoded bit i of a word (i = 0 to
``dec_count`` - 1, in step order) leaves at bit

    j = 8 floor(i / 8) + 7 - (i mod 8)

of ``dec_data``, so the first bit of each byte is at the byte's most
significant position, as byte-oriented outer decoders take it. The map is its
own inverse: bit j holds decoded bit 8 floor(j / 8) + 7 - (j mod 8), and is 0
when that number is ``dec_count`` or more. For example:

* ``dec_count`` = 3: bits 7, 6 and 5 hold decoded bits 0, 1 and 2, and every
  other bit is 0;
* ``dec_count`` = 12: bits 7 to 0 hold decoded bits 0 to 7, bits 15 to 12
  hold decoded bits 8 to 11, and bits 11 to 8 and 31 to 16 are 0;
* ``dec_count`` = 32: all four bytes are reversed.

``dec_count``, ``dec_chan`` and ``dec_last`` are the same in both orders, and
the order has no effect on decoding. A word takes its order from the value of
its channel's ``BYTE_ORDER`` at the ``core_clk`` edge that loads the word into
the output register, the flop that drives ``dec_data``. That edge begins the
first cycle in which the word is offered (``dec_valid`` rises for it, or it
follows a word that was taken). A write that lands at that same edge takes
effect from the next word that is loaded. A change of ``BYTE_ORDER`` while
words flow is covered under Requests that meet, which gives the rule at the
ports.

AHB-Lite slave (north edge, ``fabric_clk``)
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``hsel``
     - in
     - Slave select.
   * - ``haddr[11:0]``
     - in
     - Byte address.
   * - ``htrans[1:0]``
     - in
     - NONSEQ and SEQ start a transfer; IDLE and BUSY do not.
   * - ``hwrite``
     - in
     - 1 for a write.
   * - ``hsize[2:0]``
     - in
     - Only 32-bit transfers (2) are accepted.
   * - ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``
     - in
     - Ignored. Each beat of a burst is a transfer of its own.
   * - ``hwdata[31:0]``
     - in
     - Write data, in the data phase.
   * - ``hready``
     - in
     - The previous transfer on the bus has ended.
   * - ``hrdata[31:0]``
     - out
     - Read data, valid in the last cycle of the data phase.
   * - ``hreadyout``
     - out
     - 0 inserts a wait state.
   * - ``hresp``
     - out
     - 1 for ERROR, given in two cycles as AHB-Lite requires.
   * - ``irq``
     - out
     - Level interrupt: any bit set in both ``IRQ_STATUS`` and
       ``IRQ_ENABLE``.

A transfer is taken when ``hsel``, ``hready`` and ``htrans[1]`` are 1. While
the fabric domain is in reset ``hreadyout`` is 0. A transfer whose address
phase the bus completes while the fabric domain is in reset, or whose data
phase is open when the reset begins, waits and ends with ERROR once the
reset has ended, so no transfer is answered OKAY without having been served.
A transfer ends with ERROR when its ``hsize`` is not 2, when ``haddr[1:0]`` is not 0, or when
its address is not in the register map. Fabric registers answer with no wait
state. A write to a fabric register takes effect at the ``fabric_clk`` edge
that ends its data phase, and a read returns the value that the register
holds after the edge that completes its address phase. Core registers are reached through a request and acknowledge handshake
across the clock domains, one transfer at a time, and answer after about ten
fabric cycles of wait states. A core register transfer ends with ERROR when
the core-reset flag (``STATUS.CORE_RESET``) is set at its address phase, or
is seen before the core side's acknowledge has crossed (Requests that meet). A write to a read-only register is ignored and ends OKAY.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Shift enable of every chain, and test enable of every clock gate.
   * - ``scan_mode``
     - in
     - 1 in test: bypasses the reset synchronizers.
   * - ``scan_in[18:0]``
     - in
     - Chain inputs.
   * - ``scan_out[18:0]``
     - out
     - Chain outputs.

Chains 4e to 4e+3 run inside engine e, chains 16 and 17 through the core flops
of the top, and chain 18 through the fabric flops. Both scan ports are held at
0 in functional use.

Register map
------------

Every register is 32 bits wide. Bits that the tables do not list read as 0
and must be written as 0. Release 1.0 stated no such rule and ignored bits
31:8 of ``CHAN_CFG``. A driver written for release 1.0 that writes bit 8 of
``CHAN_CFG`` as 1 gets byte-reversed words from release 1.1 (see Byte order),
so it must write bits 31:8 as 0.

Fabric registers, reset by ``fabric_rst_n`` (``ID`` and ``REVISION`` are
constants):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x56444543
   * - 0x004
     - ``STATUS``
     - RO
     - [0] ``CORE_RESET``: the core-reset flag. It is set from the third
       ``fabric_clk`` edge after ``core_rst_n`` falls to the fourth after it
       rises.
   * - 0x008
     - ``IRQ_STATUS``
     - RW1C
     - [3:0] ``FRAME_DONE``: the last word of a frame of channel c has left.
       [7:4] ``PROTOCOL``: a beat of channel c was discarded.
       [8] ``CORE_READY`` (release 1.3): the core domain has left a reset
       (see Core ready). Writing 1 clears a bit. A ``FRAME_DONE`` or
       ``PROTOCOL`` event sets its bit within eight ``fabric_clk`` cycles
       after the frame's last word is taken or the discarded beat is judged.
       This holds for a second event of the same bit too, which waits for
       the first one's toggle to return.
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - [8:0] enables of the ``IRQ_STATUS`` bits (bit 8 from release 1.3).
   * - 0x010
     - ``REVISION`` (release 1.1)
     - RO
     - 0x0000_0103: [15:8] major revision, 1, and [7:0] minor revision, 3.
       [31:16] are 0. Release 1.2 reads 0x0000_0102 and release 1.1
       0x0000_0101. Release 1.4 reads 0x0000_0103, as release 1.3.

``REVISION`` is not affected by either reset and can be read from the first
transfer that the fabric domain serves after a fabric reset. Addresses 0x014
to 0x0FC end with ERROR in releases 1.1 and 1.2.

From release 1.2 the eight bits of the minor revision come from tie cells
that the layout keeps under their own names
(``u_register_block.u_ahb_slave.u_revision_minor``, see
:doc:`integration`). Synthesis gives each bit a pair of tie cells, one high
and one low, but the routed top of 1.2 holds only the cell of each pair that
drives its bit (the low cells of bits 0 and 2 to 7 and the high cell of
bit 1), because the scan stitching of 1.2 removes tie cells that have no
load. A fix made in metal only on the layout of 1.2 sets the next minor
revision by wiring each bit that changes to a tie cell of the other value
that is there. Release 1.3 wires bit 0 to the high cell of bit 1, so software
can tell the fix from release 1.2. The major revision and the upper bits are
constants of the logic.

``REVISION`` names the register map and the function that software sees.
Release 1.4 changes neither, only the power and the layout, so it keeps
0x0000_0103, and the release notes tell it from release 1.3 by its views. Its
routed top holds both tie cells of every pair of the minor revision, each
under its own name, the cell that does not drive its bit without a load.

In release 1.0 the address 0x010 is not in the register map, and a transfer
to it ends with ERROR. A processor usually takes an ERROR response as a bus
fault, so software that reads 0x010 to tell the releases apart needs a
bus-error handler for release 1.0. A probe that does not fault in either
release uses ``CHAN_CFG`` of a channel that holds no frame (before the
channel is first enabled, for example): write it with bit 8 set and its other
fields as they are, read it back, and write the old value again. Bit 8 reads
back as 0 in release 1.0 and as 1 in release 1.1.

Core registers, through the handshake, for channel c = 0 to 3. Those marked
"cleared" are reset by ``core_rst_n``; the others hold their values through a
core reset and are unknown after power-up.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x100 + 0x40c
     - ``CHAN_CFG``
     - RW
     - cleared
     - [0] ``ENABLE``. [1] ``TERMINATED``: frames start in state zero and end
       in state zero. [4:2] ``K``, 5 to 7 (others act as 7). [7:5] ``N``,
       values for each step, 2 to 4 (others act as 4).
       [8] ``BYTE_ORDER`` (release 1.1): 0 sends decoded bit i of a word at
       ``dec_data[i]``, and 1 reverses each byte (see Byte order). The engine
       does not use it. In release 1.0 bit 8 reads as 0 and a write to it has
       no effect.
   * - 0x104 + 0x40c
     - ``PUNCT_SEGS``
     - RW
     - cleared
     - [2:0] number of segments of the puncture program, 1 to 5 (0 acts as 1,
       above 5 as 5).
   * - 0x108 + 0x40c + 8i
     - ``SEG_PATTERN`` i
     - RW
     - held
     - Pattern of segment i (i = 0 to 4). Bit 4j + k is 1 when output k of
       step j of the period is sent, and 0 when it is punctured.
   * - 0x10C + 0x40c + 8i
     - ``SEG_CTRL`` i
     - RW
     - held
     - [15:0] ``LENGTH`` in steps (0: to the end of the frame). [18:16]
       ``PERIOD`` in steps, minus one.
   * - 0x130 + 0x40c
     - ``FRAMES_IN``
     - RO
     - cleared
     - [15:0] frames started on the channel, modulo 65,536.
   * - 0x134 + 0x40c
     - ``FRAMES_OUT``
     - RO
     - cleared
     - [15:0] frames whose last word has left, modulo 65,536.
   * - 0x138 + 0x40c
     - ``CHAN_STATUS``
     - RO
     - cleared
     - [0] ``FRAME_OPEN``: a frame has started and its last beat has not
       arrived. [1] ``ENGINE_IDLE``: no taken beat of the channel waits in
       the input buffer and the engine holds no step of any frame. After a
       frame it rises a few cycles after both the engine has taken the last
       step of block period b + 3, b being the block of the frame's last
       step, and the frame's last word has left. At full rate the two
       coincide. With eight cells it is about one block period after the
       last word. [2] ``FIFO_EMPTY``.
   * - 0x800 + 0x40c + 4w
     - ``MICROCODE`` w
     - RW
     - held
     - Branch labels of states 4w to 4w+3 of engine c (w = 0 to 15). Byte b
       holds state s = 4w + b: [3:0] the label of the branch from state
       2s mod 64, [7:4] that of the branch from state 2s mod 64 + 1.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write to ``CHAN_CFG`` that changes ``TERMINATED``, ``K`` or ``N``, or
       to a puncture register or the microcode, of a channel that holds a
       frame
     - The new value is used from some step of that frame on, and the frame's
       decoded bits are undefined. Every later frame is decoded with the new
       value. The channel never stalls because of it. Write these registers
       while ``CHAN_STATUS`` shows no open frame and an idle engine, read
       after the channel's last beat has been taken.
   * - Write to ``CHAN_CFG`` of a channel that holds a frame, with
       ``ENABLE``, ``TERMINATED``, ``K`` and ``N`` written with the values
       they hold, so that only ``BYTE_ORDER`` can change (release 1.1)
     - The frame is decoded exactly as without the write. When
       ``BYTE_ORDER`` changes, its words switch order once, at a word
       boundary, as the next row states.
   * - Write that changes ``BYTE_ORDER`` while words of the channel wait or
       flow at the pins (release 1.1)
     - A word that is offered (``dec_valid`` 1, ``dec_ready`` 0) never
       changes, and every word is wholly in one order. A word first offered
       before the address phase of the write is in the old order, and one
       first offered after the transfer has ended OKAY is in the new order.
       A word first offered during the transfer may be in either order.
   * - Clearing ``ENABLE`` while a frame is open
     - Beats judged after the write takes effect are discarded as
       ``PROTOCOL``, a beat taken earlier that still waits in the input
       buffer included. Beats already in the FIFO are decoded, and the
       frame's decoding does not change. The frame stays open until its
       remaining beats arrive after ``ENABLE`` is set again, or until a core
       reset.
   * - Beat for a channel whose FIFO has no room
     - The beat waits on the bus, and no beat of any channel is taken until
       that FIFO has room.
   * - ``dec_ready`` held at 0
     - The word waits. Engines stall once their output buffers are full, the
       FIFOs then fill, and ``sym_ready`` falls. No word and no beat is lost.
   * - Two engines offer words in one cycle
     - The word that has waited longer leaves first; between words that have
       waited equally long, the channels take turns.
   * - New frame on a channel while its last frame is still in the engine
     - The new frame starts at the step after the last one, with no gap, as
       long as its first beat reaches the engine before the engine runs out
       of steps (see :doc:`specification`, Frames and padding). With the
       channel's FIFO empty and the bus free, a beat's first step is in the
       engine's input register four cycles after the beat is taken (five
       for ``u_engine2`` and ``u_engine3``). A first beat taken later than
       that before the cycle of the step after the last one starts after
       padding, and its start step, and with it its split into words,
       depends on the cycle in which it is taken.
   * - A frame's input stops while an earlier frame of its channel waits in
       the engine
     - The earlier frame's words leave no later than if no frame had
       followed it, whether the open frame's input stops, comes slower than
       the line rate, or waits behind another channel's full FIFO. The open
       frame stalls its engine in each cycle without a step and goes on when
       its beats come, with the same bits and the same split into words as
       at the line rate. A bit of the open frame needs the steps of the rest
       of its block and of the next block after it (256 to 511 steps with 16
       cells), or the frame's last step, before it can leave. While the
       frame's input is stopped or slow its words wait for those steps, and
       the latency bound is not met for them (a listed miss in the README).
   * - Core reset while a core register transfer is in flight, for a
       ``core_rst_n`` pulse of any length and at any phase of ``fabric_clk``
       (release 1.2)
     - The transfer ends exactly once, at the latest at the fourth
       ``fabric_clk`` edge after ``STATUS.CORE_RESET`` rises. It ends OKAY
       only when the core side finished the access before the core domain
       entered reset. An access that had not finished by then ends with
       ERROR, and so can one that finished just before the reset, when the
       reset clears its acknowledge before that has crossed. A write that
       ends with ERROR has taken effect before the core domain left reset,
       or not at all. No write takes effect after the core domain has left
       reset. A read that ends OKAY returns the value read before the
       reset. After the reset ``CHAN_CFG`` (``BYTE_ORDER``
       included) and ``PUNCT_SEGS`` read as 0 whatever the response. A
       puncture pattern or length, or a microcode word, reads the written
       value after a transfer that ended OKAY, and either the written value
       or the old one after a transfer that ended with ERROR. A microcode
       write is acknowledged only once the engine holds the word.
   * - Fabric reset while a core register transfer is in flight
     - The data phase waits while the fabric domain is in reset and ends with
       ERROR after it. A write has taken effect once, before the fabric
       domain left reset, or not at all, and the register then keeps that
       value. The core side takes no request of the reset fabric side after
       it has seen the reset.
   * - ``core_rst_n`` and ``fabric_rst_n`` falling together while a core
       register transfer is in flight
     - The transfer ends exactly once, with ERROR unless it ended OKAY
       before the fabric domain entered reset. The core reset clears what it
       clears, and a write never takes effect after the core domain has left
       reset.
   * - AHB transfer whose address phase the bus completes while the fabric
       domain is in reset
     - ``hreadyout`` is 0, so the data phase waits. It ends with ERROR once
       the reset has ended (a wait state, then the two ERROR cycles), and a
       write has no effect.
   * - Core register transfer in the first fabric cycles after a core reset
       ends
     - ERROR while ``STATUS.CORE_RESET`` is still 1 (until the fourth
       ``fabric_clk`` edge after ``core_rst_n`` rises), then served
       normally.
   * - Beat in the first cycle after a core reset ends
     - A beat offered in the cycle that ends at the fourth ``core_clk`` edge
       after ``core_rst_n`` rises is not taken, because ``sym_ready`` is
       still 0. ``sym_ready`` can rise at that edge, so a beat is taken at
       the fifth edge at the earliest. Once taken, it is discarded as
       ``PROTOCOL``, because the reset cleared ``ENABLE``.
   * - AHB transfer in the first cycle after a fabric reset ends
     - An address phase that the bus completes at the fourth ``fabric_clk``
       edge after ``fabric_rst_n`` rises, or later, is served normally. One
       completed at an earlier edge falls in the reset and ends with ERROR.
   * - ``CORE_READY`` set at the edge at which a write of ``IRQ_STATUS``
       with bit 8 set takes effect (release 1.3)
     - The set wins: the bit stays 1, as for the other ``IRQ_STATUS`` bits
       when an event meets a write that clears it.
   * - ``CORE_READY`` set at the edge at which a write of ``IRQ_ENABLE``
       takes effect (release 1.3)
     - ``irq`` follows the written enable at that edge: it rises there if
       the write sets bit 8, and stays low for ``CORE_READY`` if it clears
       it.
   * - Core reset inside a fabric reset (release 1.3)
     - ``CORE_READY`` is set only if the core-reset flag is still set at the
       edge at which the fabric domain leaves reset (the fourth
       ``fabric_clk`` edge after ``fabric_rst_n`` rises), and then at the
       edge at which ``STATUS.CORE_RESET`` reads 0. A core reset whose flag
       clears at that edge or earlier is not reported. At power-up, with
       ``core_rst_n`` released after ``fabric_rst_n``, the bit is therefore
       set once the core domain leaves reset.

Reset of one domain alone
-------------------------

A reset pin is asserted asynchronously, but each domain enters and leaves
reset on edges of its own clock. A core reset takes effect at the third
``core_clk`` edge after ``core_rst_n`` falls (the fourth when the fall is
close to an edge). Beats taken up to that edge and words not yet taken are
lost, and from it on ``sym_ready`` and ``dec_valid`` are 0 until the domain
leaves reset, at the fourth ``core_clk`` edge after ``core_rst_n`` rises (the
fifth when the rise is close to an edge). The fabric domain enters and leaves
reset in the same way on ``fabric_clk``, and each domain's reset flag follows
the other domain's pin by the same edge counts of its own clock.

A reset pulse must be long enough to clear both capture flops of its pin
(the domain's own synchronizer and the other domain's flag). The kit gives
no minimum pulse width for their reset pin, so pulses shorter than 0.5 ns,
the shortest that the testbench applies, are outside this specification.

A core reset clears the FIFOs, the depuncturers, the engines, the output
merger, ``CHAN_CFG``, ``PUNCT_SEGS`` and the counters, and sets
``STATUS.CORE_RESET``. A write to ``CHAN_CFG`` or ``PUNCT_SEGS`` that is in
flight at the reset never takes effect after it (see Requests that meet).
``CHAN_CFG.BYTE_ORDER`` (release 1.1) is cleared with the rest of
``CHAN_CFG``, so it reads as 0 after the reset, and the words of later
frames leave in order 0 until it is written again. Beats and words in flight are lost. The puncture patterns and
lengths and the microcode are held. The fabric registers are not affected.

A fabric reset clears ``IRQ_STATUS`` and ``IRQ_ENABLE`` and abandons a
transfer in flight, which ends with ERROR after the reset. Decoding goes on,
and events that arrive during the reset are lost.

Core ready (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~

Software that resets the core domain alone learns that the core accepts
transfers again from ``IRQ_STATUS.CORE_READY`` (bit 8), or from ``irq`` when
``IRQ_ENABLE`` bit 8 is set, instead of polling ``STATUS.CORE_RESET``. The
bit follows the core-reset flag as the fabric domain sees it: it is set at
the ``fabric_clk`` edge at which the flag is seen clear after it was seen set
since the fabric domain last left reset. That is the edge from which
``STATUS.CORE_RESET`` reads 0, so the first transfer that reads
``STATUS.CORE_RESET`` as 0 reads ``CORE_READY`` as 1, ``irq`` rises at that
same edge when enabled, and a core register transfer whose address phase
completes there is served.

- A fabric reset clears the bit and never sets it, whatever the flag was
  before the reset. A read of ``IRQ_STATUS`` in the first transfer after a
  fabric reset alone returns 0.
- Core resets that the flag does not separate count as one. Two
  ``core_rst_n`` pulses whose flag periods overlap (for example two pulses
  of 0.5 ns 2.2 ns apart) set the bit once, at the edge at which the flag is
  seen clear after the second.
- Writing 1 to bit 8 of ``IRQ_STATUS`` clears it, and writing 0 leaves it.
  Software that enables bit 8 at start-up clears it first, since the core
  reset of power-up may have set it.
  Requests that meet gives the outcome where a set meets a write of
  ``IRQ_STATUS`` or ``IRQ_ENABLE``.
- Releases 1.0 to 1.2 read bit 8 of both registers as 0.
