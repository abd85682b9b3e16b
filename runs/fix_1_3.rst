Fix of release 1.3 in metal only
================================

Release 1.3 adds ``IRQ_STATUS.CORE_READY`` and sets ``REVISION`` to
0x0000_0103 on the routed top of release 1.2, with spare cells and the metal
layers alone (:doc:`../doc/specification`, Release 1.3 fix in metal only).
The stages were built up on the main build of release 1.2, whose layouts are
those of run 61; run 62 is the release run.

Difference
----------

The first difference took 512 random patterns. It found ``irq`` and the
three new registers, but not ``hrdata[8]``: a read of ``IRQ_STATUS`` needs
``hsel``, ``hready``, ``htrans[1]``, a read, ``hsize`` 2 and ``haddr``
0x008 at once, which uniform patterns meet about once in 500,000. The
patterns were raised to 131,072 and the buses given small values in half of
them, so 7 patterns met the read, then to 262,144 with small values in three
of four. ``hrdata[8]`` was found by both means, the second also through its
reach to a new register, which now makes any register a target whatever its
patterns show.

Taken whole, the targets' cones held 20 cells of the patched netlist and read
36 nets of release 1.2, most of them for ``irq``, whose OR of enabled bits
the patched synthesis built anew with the ninth bit inside. Synthesized onto
the spare kinds this needed five sets at best, the farthest 98 um from the
register block. Taking a changed register's old data input and adding only the
products that the new function lacks cut it to 8 cells and 12 nets:

.. code-block:: text

   difference: 3 new registers, 2 registers with a new data input
   difference: u_register_block.u_ahb_slave.hrdata[8]$_DFFE_PP_ takes its old data input | 2 products of 4 nets
   difference: u_register_block.u_ahb_slave.irq$_DFF_P_ takes its old data input | 1 products of 2 nets
   difference: 8 cells of the patched netlist, 12 nets of the release (3 inverted), 5 data inputs

The products of ``hrdata[8]`` rest on the patterns that met the reads.
Sign-off's ``equiv`` proves the fixed top equal to the patched RTL's
netlist, which holds them to account.

Sets
----

.. code-block:: text

   assign: build/vdec_top_eco2/patch_1.v: 14 cells on 6 sets
   assign: build/vdec_top_eco2/patch_2.v: 14 cells on 5 sets
   assign: build/vdec_top_eco2/patch_3.v: 16 cells on 4 sets
   assign: build/vdec_top_eco2/patch_4.v: 15 cells on 3 sets
   assign: build/vdec_top_eco2/patch_5.v: 22 cells on 5 sets
   assign: set 31 at (206.2, 176.5) um, 7.0 um from the change
   assign: set 28 at (206.2, 149.5) um, 26.1 um from the change
   assign: set 25 at (206.2, 122.5) um, 53.1 um from the change

A set holds one AOI22, one OAI22 and one AO22, so a netlist rich in AOI21
or AND2 needs a set for each. The try that left those to NAND2, NOR2 and
inverters where it could fitted three sets, the least that three flops
need. Swapping members shortened the nets' boxes from 548.7 to 398.5 um.

Edit
----

The revision's cells, listed from the routed top of release 1.2 by the
edit stage, are the low cells of bits 0 and 2 to 7 and the high cell of
bit 1; bit 0's one load moved to the high cell of bit 1. The three flops
took ``clknet_leaf_7_fabric_clk`` (``core_reset_last``, its driver 2.4 um
away) and ``clknet_leaf_4_fabric_clk`` (``irq_enable[8]`` 16.4 um,
``irq_status[8]`` 43.4 um). The fabric chain was traced from ``scan_in[18]``
through the port buffers and the repair's inverter pairs on its links; a
first trace stopped at ``hrdata[7]``, whose output buffer the link shares,
until only the chain's own output port ended it. The flops went in between
``irq_enable[1]`` and ``core_busy``, and the chain holds 134 flops (131).

Route
-----

.. list-table::
   :header-rows: 1

   * - Try
     - Nets rerouted
     - Layers changed
     - Violations left
   * - Signal and clock layers set to M2 to M4 for the session
     - 5,471, every net with wire above M4 routed anew
     - M1 to M7
     - 43,346
   * - Layer range on the changed nets only, their wires taken up
     - 43, one net not changed moved aside
     - M1 to M7 (old wires of ``net10008``, a net of ``hwdata[8]``, and of
       the chain's link, taken up)
     - 0
   * - Nets that only gained pins keep their wires; inputs and chain link
       taken from nets with no wire above M4 where one exists
     - 42, one net not changed moved aside (``net5547``)
     - M1 to M5, V1 to V4
     - 0
   * - Every other net held as a special net while the router works
     - 41, all with changed pins
     - M1 to M5, V1 to V4
     - 0, also on the whole layout checked afterwards
   * - As above, with the changed nets kept to M2 and M3
     - 41
     - M1 to M5, V1 to V4 (the nets that gain pins are joined on their M4
       wires); 951 changed pieces of M2 wire against 336
     - 0

The 41 nets of run 62 (``build/vdec_top_eco2/wires.txt``): the 18 new nets
of the spares' outputs (``eco_*``, among them the data inputs of ``irq``,
``hrdata[8]`` and the three new registers, and the new registers' outputs
``eco_n__03774_``, ``eco_n__03791_`` and ``eco_n__03792_``), nine nets of
release 1.2 that the difference reads (``_13190_``, ``_13525_``,
``_13529_``, ``_13533_``, ``_13563_``, ``_13568_``, ``net10010``, and the
old data inputs ``_13632_`` of ``hrdata[8]`` and ``_17854_`` of ``irq``),
the two clock leaves, three scan-enable nets (``net10111``, ``net10112``,
``net10116``), the chain's link ``_02588_``, the six tie nets of sets 25,
28 and 31, and ``u_revision_minor.value[0]`` and ``value[1]``.

The range M2 to M4 is kept: M2 to M3 changes the same masks with far more
wire on M2, the most crowded layer of the channel.

Every net that carries ``hwdata[8]`` has wire on M5 to M7, so the branch to
``net10010`` is left to the router, which joins it to the net's M5 wire
with one via. The other 40 nets route on M2 to M4. The route takes 20
seconds on 8 threads.

.. code-block:: text

   nets rerouted: 41 (41 nets with changed pins)
   layers whose wires differ: M1 140, M2 336, M3 301, M4 69, M5 6, V1 140, V2 152, V3 127, V4 2
   nets whose pins did not change, moved aside by the router: 0
   masks: 9 GDS layers change: 19/0 M1 drawing, 20/0 M2 drawing, 21/0 V1 drawing, 25/0 V2 drawing, 30/0 M3 drawing, 35/0 V3 drawing, 40/0 M4 drawing, 45/0 V4 drawing, 50/0 M5 drawing

Sign-off's ``frozen`` first failed on every layer of the table: its
``layers`` list names the layers that must stay as they are, not those that
may change, so the table now holds V0, V5 to V9, M6 to M9 and the pad layer,
and the specification names the layers that the fix uses.

.. figure:: vdec_top_eco2_spares.png
   :width: 40%

   The channel between the engines from (188, 112) to (226, 186) um on the
   fixed top, with the wires of the fix's 41 nets alone (``make eco-image``,
   run 62's layout); the register block lies at the north end.

Paths
-----

Each top on its own extraction (``make eco-paths``), setup at the slow
corner and hold at the fast one:

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.2
     - Release 1.3
   * - into ``irq``
     - +257.4 / +70.1 ps
     - +214.2 / +82.2 ps
   * - into ``hrdata[8]``
     - +283.8 / +60.0 ps
     - +252.3 / +72.1 ps
   * - into the spare flops
     - none
     - +394.7 / +72.9 ps
   * - from the spare flops
     - none
     - +1,745.9 / +21.0 ps

Not checked
-----------

The stages ran on the layouts of release 1.2 only. The difference's method
was not tried on a change that alters a register's data input other than by
OR or AND with new terms, nor on a change of an output port's logic, which
it refuses.
