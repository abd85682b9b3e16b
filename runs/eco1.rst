ECO of release 1.1
==================

Release 1.1 adds ``CHAN_CFG.BYTE_ORDER`` and the ``REVISION`` register as a
functional ECO of the routed top of release 1.0 (:doc:`../doc/specification`,
Release 1.1 ECO). The RTL and testbench changes are patches in ``eco/``;
``flow/eco.mk`` synthesizes the patched top and edits the release's routed
database in seven stages, each with its own checkpoint in
``build/vdec_top_eco1``: record, target, patch, place, repair, route and
finish. Runs 48 to 56 belong to it.

Runs
----

Run 48 tried the release top's ``tool:`` row again with signoff 1.6d
(``--only power,ir``): 1.788% on VDD and 2.293% on VSS, as in run 47, so
``vdec_top:ir`` stays open for the same cause.

The first ECO pass (run 49) gave the router's netlist update the patched
synthesis as it comes. The update pairs registers by name, so every scan flop
of the release became a plain flop again and the chains went:

.. code-block:: text

   [INFO ECO-0022] Registers, blocks and cells that pair by name: 4 come, 0 go, 3853 change their kind, ...
   [INFO ECO-0023] Of 238455 cells 4845 go and 3999 come; 100 pins of cells that stay change nets; ...

The target stage now gives the patched netlist the release's register masters
and its three chains, read from the routed top (``flow/eco_record.tcl``,
``flow/eco_target.tcl``), and the update then changes 13 register inputs,
brings 46 gates, and keeps every register's kind. Two faults of the update
remained. It made the reversal multiplexers by tying one pin of each term of
32 release AO33 cells high, with one tie cell a pin (64 tie cells), and it
took out two release cells whose registers it formed anew: ``_26854_``, the
AO21 that holds ``dec_data[31]``, and ``_26966_``, an AO332 of the read data
``hrdata[8]``. The repair on global-route estimates also worked on the whole
top: 113 buffers on 99 nets and 96 hold buffers, nearly all on release paths
that had been signed off on extracted wires.

Run 50 shared the patch's tie cells (up to eight pins within 10 um), and held
the release's cells and the nets that no new cell reaches during repair: 132
cells added, 2 removed. In run 51 (124cb8e) a removed release cell takes its
function back where its master can compute the new driver's function from
that cell's inputs and constants, or from them and the new cell with some pins
tied (``flow/eco_revive.py``): ``_26966_`` embeds the new AO32, and
``_26854_`` keeps its place as the AO21 behind the new cell. Sign-off's layout
checks on run 51 failed in two places:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed
           fail listed: 2 frozen.except names that match no change: _26854_, _26966_
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: haddr[2], haddr[3]

The first was the configuration, which still excepted the two revived cells.
The second came from the update, which had put three new pins on the port nets
ahead of their buffers; pins of new cells on an input's own net now move
behind its buffer. Setup read +44.4 ps against the release's +96.6 ps, on
``dec_ready`` to ``u_output_merger.last_served[0]``. The update had put the
new cells' pins on the root net of ``pin_free``, a signal that repair had
buffered into a tree, while the pins that they replaced stood on its leaves:

.. list-table::
   :header-rows: 1

   * - Net of the ``pin_free`` tree
     - Loads, release
     - Loads, run 51
     - Loads, run 53
   * - ``remap8695`` (INVx1, the root)
     - 2
     - 18
     - 2
   * - ``rebuffer1719`` (BUFx5)
     - 24
     - 35
     - 24

Run 52 (2d494bf) moved new pins within the tree, but only new cells' pins,
and only to nets that were nearer than their own: +55.2 ps. Run 53 (8945481)
moves every pin that is new on an overloaded net of a release buffer tree,
release pins that the update moved included, to the nearest net of the tree
that holds fewer loads than in the release. No buffer of a tree drives more
than it did, and setup is +92.8 ps.

The ECO's first hook also sat among the release's stage inputs, so make
rebuilt both levels of release 1.0 from the floorplan once. The rebuild was
byte-identical to run 47 (DEF and GDS of both levels compared), and the ECO's
hooks are now inputs of its own stages alone.

Run 54 was the ECO's whole sign-off on the layout of run 53, before its
pending rows existed: 29 checks passed, ir failed as on the release's top
(the tool row now lists it), and record had no row yet.

Run 55, the first release run from a clean checkout of a87cc67, built and
signed off both levels of release 1.0 as run 47 had, then stopped at the
ECO's synthesis: the stamp of that stage hashed the release's operator
choices before the stage that writes them had run, which a build that
already held them never showed. The stamp now waits for them, and the ECO
rebuilt from an empty folder came out byte-identical (DEF, GDS and netlist).
Run 56 is the release run (:doc:`../doc/release`).

Cells and nets
--------------

Sign-off's frozen figures of run 54: 128 cells added, 0 moved, 0 removed,
0 resized, 275 nets rerouted. Every start cell keeps its place, and fill is
not counted. The layout's own count of the added cells:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Purpose
   * - AO33x2
     - 32
     - reversal multiplexers, each with ``pin_free`` folded in
   * - INVx1, INVx2
     - 15
     - select polarity, decode
   * - AO32, AO21, AO221, AO331, OA21, AND2, OR2, OR4, NOR2, NAND2
     - 26
     - ``BYTE_ORDER`` write enables, the read of bit 8, the select of the
       word's channel, the decode of 0x010 and the ``REVISION`` read data
   * - SDFHx1
     - 4
     - ``u_channel_regs.byte_order[0]`` to ``[3]``
   * - TIEHI, TIELO
     - 10
     - constant pins of the tied release cells
   * - BUFx2, BUFx3, BUFx4f, BUFx5
     - 41
     - repair of the patch's nets: the select's fan-out of 32, and the write
       enables and read-back of the four flops, which lie about 140 um east of
       the ``CHAN_CFG`` write decode

The four flops were placed beside channel 3's puncture program, next to
their loads, and each took the clock net and scan enable of the nearest flop
that the core clock reaches through no gate. They follow
``u_channel_regs.g_program[3].pattern[13]`` on chain 17, which is now 1,866
flops long; ``g_channel[3].u_depuncturer.pattern[4]`` is the one release flop
whose scan input changed. 499 fillers of the release gave way and 71 new ones
fill the gaps beside the new cells.

Paths
-----

``make eco-paths`` times the paths into the output register in both tops,
each on its own extraction (setup at the slow corner, hold at the fast one).
The reversal multiplexers cost the spine's word registers 93 ps of their
640 ps of setup slack, and the select (from the merger's registers) the most,
246 ps. ``dec_ready`` loses 5 ps, on the ``pin_free`` tree:

.. list-table::
   :header-rows: 1

   * - Start (to ``dec_data``)
     - Setup, release (ps)
     - Setup, ECO (ps)
     - Hold, release (ps)
     - Hold, ECO (ps)
   * - Spine's word registers (west engines)
     - 640.0
     - 546.7
     - 85.2
     - 109.2
   * - East engines' outputs
     - 639.1
     - 526.8
     - 65.4
     - 90.4
   * - Output merger's own registers
     - 423.8
     - 178.0
     - 53.6
     - 76.6
   * - ``dec_ready``
     - 91.3
     - 86.1
     - 68.2
     - 68.1
   * - ``BYTE_ORDER`` flops
     - none
     - 441.9
     - none
     - 113.3
   * - Into the ``BYTE_ORDER`` flops
     - none
     - 143.6
     - none
     - 75.8

Sign-off's figures of the whole top: setup +96.6 ps (run 47) and +92.8 ps
(run 54), hold +12.3 ps in both, on release paths. The worst setup path of
the ECO is ``dec_ready`` to ``u_output_merger.dec_last``, a release path.

What was not run
----------------

The netlist update is the router's own and its choices are not repeated by
hand; the sign-off equivalence check (``equiv``) proves the final netlist
equal to the patched synthesis, and ``rtl`` proves it against the patched
RTL. No metal-only variant of the ECO was tried: the change needs new flops.
