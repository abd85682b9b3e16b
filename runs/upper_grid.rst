Upper power grid of the top (release 1.5)
=========================================

Release 1.5 widens the top's M8 power straps so that sign-off's static-drop
check passes at the top. On the top of release 1.4 (run 76) the check read
1.120% on VDD and 1.434% on VSS against 1.4%, both at the engines' nodes.
One attempt closed it: 2.0 um M8 straps with the densest M8 to M9 cuts.

Split before the change
-----------------------

Run 77 split the drop of run 76's layout by layer with ``make ir-split``
(``flow/ir_split.py``, own checks), which scales one layer group at a time by
0.9 and 1.1 and takes the change of the drop at a node. The shares of each
node add up to its drop within 0.24%. The table is in
:doc:`../doc/specification` (Release 1.5 upper power grid). Lines of the
report, sign-off's model:

::

  VSS worst: u_engine0 (115.05, 143.10), 10.023 mV (1.432%)
    M6               4.190 mV   41.8%
    M8               4.150 mV   41.4%
    M7               0.515 mV    5.1%
    M9               0.460 mV    4.6%
    V8               0.295 mV    2.9%
    V6               0.260 mV    2.6%
    V7               0.150 mV    1.5%
    sum             10.025 mV  residual +0.02%
    remedy M8-2.0um: 9.000 mV (1.286%) at this node, +1.023 mV

The own model reproduces sign-off's figures at its nodes (10.023 against
10.04 mV on VSS, 7.839 against 7.85 mV on VDD). M8 carries about 40% of each
worst node in both models. The other 40% at sign-off's nodes is the M6 pin
between the analysis's single node and the nearest M7 strap, a path that the
layout does not have. M6 is the engines' pin layer, and every other layer
holds 0.52 mV or less, so M8 is the one layer of the top alone whose change
can take off the 0.24 mV by which VSS was over.

The split ran beside the first build of the new grid (run 79), and its
estimate was committed to the specification (``4c6feb0``) while that
build's first valid sign-off check of power and drop was running, before
its figure was read. An ir check run alone on that build before then had
counted the engines at no power (below), and told nothing about them.

``make ir-mechanism``, the path walk of earlier records, failed on this
layout: sign-off's current files give a segment's current without its
direction, and the walk from ``u_engine0`` closed on itself over M7 and M8
after 102 steps with 10.6 mV already counted, more than the node's drop. Its
crash on the rails' width (``KeyError: 'M2'``) was mended on the way, and the
walk now keeps to the pins' layer and above, but the split replaces it.

Attempt 1: 2.0 um M8 straps
---------------------------

The M8 straps went from 1.6 to 2.0 um at the same 6.25 um pitch and 1.0 um
spacing, and the M8 to M9 cut pitch from 0.114 to 0.097 um, drawn by the
grid generator at 0.098 um (20 x 16 cuts at a crossing against 14 x 14). The
M7 to M8 arrays grew from 21 x 7 to 26 x 7 cuts.

The first build (run 79, in a work tree) set the M8 offset 0.4 um lower,
which moved only the lower strap of each pair, so the pair's centre sat 0.2
um below its bump row (VSS at 23.3 um, VDD at 26.3 um). It stopped in the
recovery stage:

::

  Error: recover.tcl, 184 recover: the recovery added cell hold46272

The recovery ends with a hold pass of its own. Its sizing took a scan input
(``g_spine_config[0].u_spine_config.cfg_wdata[10]``) from 15.98 ps of hold to
5.76 ps, and the pass inserted a buffer there, which the stage cannot place
and refuses. The stage now takes such buffers out again and reports their
count, and the routed hold repair of the finish stage decides on them (the
engine's recovered database came out the same byte for byte). In the
release run the stage took out none, at either level. The build then
finished, and sign-off's power and ir checks alone read 0.979% on VDD and
1.280% on VSS, with hold +5.9 ps and the electrical and slack checks passing.
An ir check run alone first read 0.249% and 0.551%, with the worst nodes at a
FIFO SRAM: that build folder held no sign-off run of the engine, and the
ir check run without the power check counted the engines at no power. Every
later run judged the power and ir checks together, with the engine's
sign-off run in place.

The offset was then set to centre each pair on its row (3.67 um, VSS at 23.5
um and VDD at 26.5 um), and run 80 built the top in the main build from the
content of commit ``797e76d``. Its sign-off checks of power, drop, slack and
electrical passed:

::

  PASS  electrical   13 of 13 items passed, 138 s
  PASS  slack        39 of 39 items passed, 138 s
  PASS  power        4 of 4 items passed, 273 s
  PASS  ir           2 of 2 items passed, 492 s
  figures: power_mw=116.46 period_ns=1.111 setup_slack_ns=0.055113 hold_slack_ns=0.008638
  drop/VDD: 0.99057 % (at most 1.4), 6.93 mV at u_engine3 (305.127, 44.976)
  drop/VSS: 1.2721 % (at most 1.4), 8.9 mV at u_engine0 (115.048, 143.1)

The gain, 0.91 mV on VDD and 1.14 mV on VSS at sign-off's nodes, is a little
above the 0.80 and 1.02 mV expected from the split, which scaled the
resistance of the old shapes and left out the top's own cells, placed again.

The global placement of both builds already differs from release 1.4's,
although the grid is its only changed input, so every cell of the top is
placed again. The flow's own report after recovery gives 17.9 ps of setup
on the path from ``u_engine2``'s ``scan_out[3]`` to the port
``scan_out[11]``, where sign-off gives the same arrival (849.7 ps) and +57.9
ps in functional mode at the slow corner. The 40 ps between them lie in the
required time: the output budget is referred to a register at the clock's
mean arrival, and the flow's report and sign-off chose different registers
of channel 2's program (``control[38]`` and ``control[51]``). This was not
traced further.

Split after the change
----------------------

Run 82 split the drop of run 80's layout, which is the release run's, the
same way.

.. list-table:: Drop at the worst nodes by layer (mV), release 1.4 (run 77) and 1.5 (run 82)
   :header-rows: 1

   * - Layer
     - Sign-off's model, VDD, 1.4 / 1.5
     - Sign-off's model, VSS, 1.4 / 1.5
     - Own model, VDD at the engine pins, 1.4 / 1.5
     - Own model, VSS at a FIFO SRAM, 1.4 / 1.5
   * - M1 to M5, V1 to V5
     - 0.00 / 0.00
     - 0.01 / 0.01
     - 0.02 / 0.02
     - 0.75 / 0.73
   * - M6
     - 2.81 / 2.53
     - 4.19 / 3.85
     - 0.82 / 0.74
     - 0.60 / 0.54
   * - V6
     - 0.36 / 0.38
     - 0.26 / 0.28
     - 0.10 / 0.10
     - 0.14 / 0.14
   * - M7
     - 0.59 / 0.52
     - 0.52 / 0.45
     - 0.37 / 0.33
     - 0.32 / 0.26
   * - V7
     - 0.17 / 0.15
     - 0.15 / 0.13
     - 0.08 / 0.08
     - 0.07 / 0.06
   * - M8
     - 3.16 / 2.76
     - 4.15 / 3.57
     - 1.89 / 1.64
     - 2.15 / 1.79
   * - V8
     - 0.25 / 0.18
     - 0.30 / 0.26
     - 0.25 / 0.23
     - 0.19 / 0.17
   * - M9
     - 0.52 / 0.42
     - 0.46 / 0.36
     - 1.13 / 0.97
     - 0.45 / 0.37
   * - Drop
     - 7.84 / 6.93
     - 10.02 / 8.89
     - 4.63 / 4.07
     - 4.66 / 4.04

The worst nodes are the same in both releases. M8's share fell by 0.40 mV
(VDD) and 0.58 mV (VSS) at sign-off's nodes, and by 0.25 and 0.37 mV in the
own model. The other layers' shares fell too: a share is the layer's
resistance times the drop's sensitivity to it, and that sensitivity depends
on the rest of the grid. M8 still holds about 40% of each node.

Before and after
----------------

The release run (run 81, commit ``797e76d``) against the release run of
release 1.4 (run 76). The engine is the same byte for byte, so only the top
and the block differ.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 76)
     - Release 1.5 (run 81)
   * - Sign-off's drop at the top, VDD / VSS
     - 1.120% / 1.434%
     - 0.991% / 1.272%
   * - Own check ``ir-check``, worst in the top, VDD / VSS
     - 4.63 mV (0.66%) / 4.68 mV (0.67%)
     - 4.07 mV (0.58%) / 4.04 mV (0.58%)
   * - Top and engine drops added on the worst rail
     - 1.60%
     - 1.44%
   * - Top setup / hold at sign-off, worst of both modes and corners
     - +51.2 / +5.4 ps
     - +55.1 / +8.6 ps
   * - Flat timing, func slow: setup / hold
     - +39.3 / +30.3 ps
     - +18.5 / +25.4 ps
   * - Flat timing, func fast: setup / hold
     - +276.7 / +8.0 ps
     - +255.0 / +8.8 ps
   * - Flat timing, shift slow: setup / hold
     - +279.6 / +30.3 ps
     - +157.2 / +25.4 ps
   * - Flat timing, shift fast: setup / hold
     - +719.6 / +8.0 ps
     - +597.9 / +8.8 ps
   * - Block power on the workload
     - 116.32 mW
     - 116.46 mW
   * - Top cell area / wire length
     - 3,264.0 um2 / 256,983 um
     - 3,333.3 um2 / 260,495 um
   * - Top placed cells (taps and fill left out)
     - 23,134
     - 24,119
   * - Hold buffers / slew buffers / rebuffers at the top
     - 883 / 1,193 / 3,007
     - 1,595 / 1,466 / 3,022
   * - Hold buffers at the FIFO SRAMs' inputs
     - 68
     - 459

The drop fell on both rails at sign-off's nodes (0.91 and 1.14 mV) and in
the own check (0.56 and 0.64 mV at the worst nodes), which is the real gain:
the own check draws each engine's current along its pins, as the layout
does. Timing holds at both levels.

The top has 985 more placed cells. Most of them are hold buffers at the
FIFO SRAM of channel 3, 354 of the 459: the timed tap of that macro found
no net above its leaf within the tap's 110 ps transition bound, so its clock
stayed at the leaf, 458 ps against the 271.5 ps aimed at, and the routed
hold repair padded its data inputs. Release 1.4 listed this form of the tap
as a weakness (on its seed 3 up to 426 hold buffers stood there). The
symbol inputs took 108 hold buffers more (287 against 179) and the flow
273 slew buffers more, with the placement new. Flat timing at the slow
corner lost 20.8 ps and stays met. Its worst path is the one from
``u_engine2``'s ``scan_out[3]`` to the port ``scan_out[11]`` named above
(+18.5 ps).

Hold at the fast corner was read from sign-off's report of the ten worst
paths. In release 1.4 the worst were the symbol inputs into the input stage
(``sym_data[38]`` to ``u_input_stage.entry_data[0][38]``, +5.4 ps). In
release 1.5 no symbol input is among the ten; the worst is inside channel
1's depuncturer (``value_total[1]`` to ``u_output_stage.main_step[1]``,
+8.6 ps), then a write of a program register from the channel
registers (+10.3 ps) and an event synchronizer (+11.3 ps). The symbol
inputs took the 108 hold buffers more named above.

The top's abstract LEF is the same as release 1.4's byte for byte: the
supply pins on M9 did not move and the blockages cover whole layers.

What was not run
----------------

No change below M8 was tried, since the first attempt closed the drop.
Current density and electromigration on the wider straps were not judged;
the kit has no current limits. The M8 to M9 cut pitch is the generator's
0.098 um, not the kit's 0.097 um, one cut fewer across a 1.6 um strap than
the densest array.
