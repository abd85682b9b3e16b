Integration notes
=================

Cordillera-VDEC is delivered as one hard block, ``vdec_top``, which contains
four copies of the hardened engine partition ``vdec_engine``. ``make`` builds
every view from the repository and the installed tools; this page states what
the chip needs to know to place, connect, time and program the block.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Where make writes it
   * - GDS, the top merged with the engine's
     - ``build/vdec_engine/final.gds``, ``build/vdec_top/final.gds``
       (``make gds-engine gds-top``)
   * - Abstract (LEF)
     - ``build/vdec_engine/vdec_engine.lef``, ``build/vdec_top/vdec_top.lef``
   * - Timing views, slow, typical and fast, each written in a session of its
       own from constraints without driving cells
     - ``build/LEVEL/LEVEL_CORNER.lib`` (``make views-engine views-top``)
   * - Routed netlist and parasitics
     - ``build/LEVEL/final.v``, ``build/LEVEL/final.spef``
   * - Routed database and DEF, and those of every earlier stage
     - ``build/LEVEL/STAGE.odb`` and ``.def``
   * - Constraints
     - ``constraints/vdec_top.sdc`` and ``constraints/vdec_engine.sdc``, one
       file per level; the mode comes from ``VDEC_MODE`` or
       ``SIGNOFF_MODE`` (``func`` or ``shift``)
   * - Memory map of the survivor memory
     - :doc:`specification`, Memory map
   * - Kit set-up (run-time ASAP7 platform without the withdrawn 256x64
       macro)
     - ``flow/kit_setup.py``, ``make kit``

The Liberty of the SRAM macros is typical only; timing through them carries a
10% derate and its figures are estimates.

Clocks and resets
-----------------

``core_clk`` (1.111 ns) and ``fabric_clk`` (2.222 ns) are asynchronous. The
core clock enters at the middle of the north edge and the fabric clock in its
north-west part. Both resets are asynchronous inputs, synchronized inside the
block; each must stay low for at least one cycle of the slower clock. A
domain enters reset at the third edge of its own clock after its pin falls
and leaves it at the fourth edge after the pin rises, so a reset takes effect
only while its clock runs.

``hreadyout`` is 0 while the fabric domain is in reset, up to the fourth
fabric edge after ``fabric_rst_n`` rises. A transfer that the bus starts to
this slave in that time, or whose data phase the reset interrupts, waits and
ends with ERROR after the reset. This departs from the AHB-Lite rule that
``HREADYOUT`` is high during reset, and a bus that checks the rule must allow
for it. A bus whose own reset is ``fabric_rst_n`` never sees the difference,
because no transfer reaches the slave while the master is in reset.

An event raised in the last few core cycles before a core reset can be lost,
because both halves of the event crossing are cleared while either domain is
in reset.

Programming
-----------

A channel is set up while it is disabled: the puncture program
(``PUNCT_SEGS``, ``SEG_PATTERN`` and ``SEG_CTRL``), then the microcode, then
``CHAN_CFG`` with ``ENABLE`` set. The microcode holds the expected outputs of
both branches into each of the 64 states, computed from the generators as
:doc:`specification` describes (``model/vdec_model.py``,
``labels_from_code`` and ``microcode_words``, does it). Change a channel's
registers only while ``CHAN_STATUS`` shows no open frame and an idle engine.

Frames
------

* A terminated frame (``TERMINATED`` = 1) starts and ends in state 0, and its
  last six decoded bits are the tail, 0.
* An unterminated frame starts with all states equal. Its last step is still
  decoded from state 0, so its last 30 or so bits are not reliable; a
  continuous stream is best sent as one long frame.
* An IEEE 802.11 SIGNAL field and the DATA that follows can be one frame with
  a two-segment program (rate 1/2 for 24 steps, then the DATA rate), or two
  frames when both use rate 1/2.
* A frame whose first beat arrives while its engine pads starts at the next
  step; decoding is correct, but where its blocks begin depends on the arrival
  cycle.

Physical
--------

The block is 405.648 x 185.760 um (aspect 2.18), the outline frozen at RTL
freeze (see :doc:`specification`, RTL freeze). It is a rectangle long west to
east, with ``sym_`` pins on the west edge, ``dec_`` pins on the east edge,
and AHB-Lite, ``irq``, scan, clocks and resets on the north edge. Signals use
M1 to M7, and M8 and M9 carry power only. The static IR-drop budget of 2% per rail is shared as 1.4% at the top
and 0.6% inside an engine.

The top's grid is fed at M9 straps from the bumps, one feed point for each
rail every 50 um. With the engines at 41.4 mW each (their own sign-off) the
top's drop still exceeds its 1.4% share (see ``runs/top_grid.rst``); the
bump map or the share between the levels must be settled with the chip.
