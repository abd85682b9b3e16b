The 1 GHz grade
===============

Release 1.6 implements both levels again with ``core_clk`` at 1.000 ns, in
the sign-off levels ``vdec_engine_1ghz`` and ``vdec_top_1ghz``, beside the
900 MHz levels of release 1.5. This record follows the grade from the first
measurement to the runs that closed it. The FIFO SRAMs' clock branches and
the ``REVISION`` tie pairs are recorded in :doc:`grade_clock`, and the own
checks of the grade with the reference arrival of flat timing in
:doc:`grade_own_checks`. The release run is run 94 (:doc:`runs`).

Levels
------

The grade's levels build the modules ``vdec_engine`` and ``vdec_top`` from
the same RTL, with their own constraints (``constraints/vdec_*_1ghz.sdc``),
settings (``flow/settings/vdec_*_1ghz.tcl``, which source the 900 MHz files),
design descriptions (``designs/vdec_*_1ghz.json``, the same testbench at a
1.0 ns clock) and sign-off configurations. The flow takes a level's settings
from ``LEVEL`` and its module from ``DESIGN``. The grade's engine takes every
pin from ``flow/settings/vdec_engine_pins.tcl``, written by
``flow/pin_freeze.py`` from the routed engine of release 1.5 (run 81's
build), in place of the pin placement after a first global placement.

With these changes the 900 MHz levels were built again at commit 7e7ed35
(run 87): every view of both levels equals run 81's byte for byte (DEF, GDS,
LEF, the three Liberty views, netlist and SPEF).

Measurement at 1.000 ns
-----------------------

Both levels were synthesized, placed and routed at 1.000 ns with the flow of
release 1.5 and the engine's scan ports at 50% outside as in release 1.5
(run 86). ``flow/path_classes.tcl`` reported the worst path of each class at
placement; the table is in :doc:`../doc/specification` (Release 1.6 1 GHz
speed grade, Paths at 1.000 ns). The tightest classes were the top's
functional scan path (+34.9 ps) and the engine's branch metrics and
add-compare-select (+71.6 and +81.1 ps). The flow's figures after routing:

::

  vdec_engine_1ghz  cts  worst slack max 24.93   route  11.25   final 16.20   hold 10.27
  vdec_top_1ghz     cts  worst slack max 28.71   route  21.24   final 31.52   hold 11.40

The engine's worst routed path was ``step_valid`` to an ``entry`` register,
which carries three hold buffers (112 ps) of the input's hold repair, and the
top's was ``u_engine3/scan_out[3]`` to ``scan_out[15]``, whose segment in the
top took 135.6 ps.

Remedies
--------

The specification stated each remedy with its expected gain (commit
e63318c) before the runs below.

Functional scan budget. The grade's engine constraints give its scan ports
650 ps outside (65%), which leaves the top 150 ps for its segment. The engine
was placed and routed again (run 88). Its scan-port class at placement went
from +166.2 ps (50%) to +113.7 ps (65%), better than the +16 ps expected,
because the flow's repair now works on these paths. The top's worst path at
placement moved off the scan path (+34.9 to +121.9 ps).

Vt, sizing, placement and RTL. Not run. Sign-off read +30.5 ps on the
engine (run 91) and +30.3 ps on the top (run 92) at the slow corner, with
hold +9.9 and +10.2 ps at the fast corner, so no path needed a remedy. The
flow's own repair raised the SLVT share to 2.7% of the engine's cells and
4.2% of the top's (0.4% and 2.1% at 900 MHz), against 28% allowed.

FIFO SRAM clocks and tie pairs. Each FIFO SRAM's clock gate takes a chain of
``BUFx12f`` from the root buffer's net, with the count whose arrival comes
nearest the registers' mean less 120 ps. Over three seeds the SRAM clocks
came within 19 ps of their target where the tap had left them 63 to 131 ps
late, and the hold buffers at the FIFO SRAMs' inputs fell from 239, 242 and
570 to 62, 0 and 38 (runs 83 and 84, :doc:`grade_clock`). The release's
placement (seed 1) has three buffers in each branch and the SRAM clocks at
272.6 to 275.1 ps for 268.3 ps at the clock tree stage.

Recovery stage
--------------

The recovery stage runs in the grade only if its power share falls by more
than the spread between seeds while slack holds its 40 ps margin. It was
run on three placements of both levels with the scan split in place and
the FIFO SRAMs on the tap (run 88 for seed 1, run 90 for seeds 2 and 3).
Power is the flow's figure at the slow corner with the timer's default
activity, before and after the stage.

.. list-table:: Recovery over three seeds (flow's extraction, slow corner)
   :header-rows: 1

   * - Level and seed
     - Setup before (ps)
     - Cells resized
     - Power before (mW)
     - Power saved (mW)
   * - Engine, seed 1
     - +26.41
     - 0
     - 36.841
     - 0
   * - Engine, seed 2
     - +34.76
     - 0
     - 35.592
     - 0
   * - Engine, seed 3
     - +15.00
     - 0
     - 34.721
     - 0
   * - Top, seed 1
     - +26.75
     - 0
     - 34.533
     - 0
   * - Top, seed 2
     - +16.15
     - 0
     - 34.770
     - 0
   * - Top, seed 3
     - -13.52
     - 2,521
     - 34.300
     - 0.666, setup after -10.95

The spread between seeds is 2.12 mW on the engine and 0.47 mW on the top.
The stage sized no cell of the engine on any seed. On the top it sized
cells on seed 3 alone, for 0.67 mW, on a placement whose setup stood at
-11 ps against the 40 ps margin. Neither condition holds, so both grade
levels set ``recover_power 0`` and the stage passes the routed database on
(``flow/recover.tcl``). The 900 MHz levels run it as before.

Seed 3 of the top misses setup in the flow's figures on the functional scan
inputs (``scan_in[14]`` to ``u_engine3``, -37.9 ps after routing, with the
FIFO SRAMs on the tap). The release's placement is seed 1, on which the
path has slack. With the clock branches seed 3 reads +35.3 ps at the end
of the flow (:doc:`grade_clock`).

Sign-off before the release run
-------------------------------

.. list-table:: Sign-off of the grade's levels before the release run
   :header-rows: 1

   * - Run
     - Level
     - Verdict
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Drop
     - Power (mW)
   * - 89
     - ``vdec_engine_1ghz``
     - FAIL: drc, lvs, record
     - +30.5
     - +9.9
     - 0.18%
     - 28.81
   * - 91
     - ``vdec_engine_1ghz``
     - FAIL: record
     - +30.5
     - +9.9
     - 0.15% / 0.18%
     - 28.81
   * - 92
     - ``vdec_top_1ghz``
     - FAIL: levels, record
     - +30.3
     - +10.2
     - 1.10% / 1.41%
     - 129.56

Run 89 read a GDS streamed before the engine was placed and routed again
with the split, so sign-off found 744,212 shapes of the database missing
from it and failed drc and lvs. The make target of the GDS had not been
asked for after the rebuild. Run 91 read a GDS made from the same database
and passed every check but ``record``, since ``runs/signoff.csv`` had no row
for the grade. Run 92's ``levels`` check failed only because the engine's
run (91) said FAIL on ``record``. The release run records both levels.

Own checks of the grade passed on runs 91 and 92 (``make
own-checks-1ghz``): flat timing func +30.3 / +10.0 ps and shift +221.6 /
+10.0 ps, scan shift through 19 chains, the reset simulation and structure,
the targets (SLVT 2.7% and 4.2%, utilization 52.3%, channels 11.83 and
11.88 um, 33,053 and 23,726 cells), the drop check (0.79% and 0.77% in all
at the engine pins), spares (16.01 and 27.62 um) and the grade's pin table.

Scan path across the levels
---------------------------

``make flat-path FLAT_PATH_TO=scan_out[11] FLAT_PATH_THROUGH=u_engine2/scan_out[3]``
sets the path of S2 beside itself in each timer.

.. list-table:: ``u_engine2`` ``scan_out[3]`` to ``scan_out[11]``, func, slow corner
   :header-rows: 1

   * - Timer
     - Release 1.5 (run 81's layouts)
     - 1 GHz grade (run 92's layouts)
   * - Flow's routed database
     - +17.9 ps
     - +152.5 ps
   * - Flat timing, flow's extraction
     - +60.2 ps
     - +190.5 ps
   * - Flat timing, sign-off's extraction
     - +64.1 ps
     - +198.3 ps
   * - Sign-off
     - +57.9 ps
     - not among its reported paths; at least +98.3 ps, its worst output
       path (run 94)

The flow's database still refers output budgets to the early arrival of its
reference register with reconvergence credit, so it reads about 38 ps
below flat timing on this path. Sign-off reports the worst path of each
group only. On the grade's top its worst output path in functional mode at
the slow corner is ``u_engine1/scan_out[1]`` to ``scan_out[5]`` at +98.3 ps
(run 94), so this path has at least that much; its own figure was not
read.

Release run
-----------

Run 94 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean
checkout of ``f9e57ad`` (96 minutes). It built the four levels from the RTL
and signed each off: ``vdec_engine``, ``vdec_top``, ``vdec_engine_1ghz``
and ``vdec_top_1ghz`` all give ``SIGNOFF PASS``, and the own checks of both
grades pass. The grade's layouts are those of runs 91 and 92 (the same
setup, hold, power, drop and cell counts), and the 900 MHz levels' GDS, LEF
and Liberty files carry release 1.5's SHA-256 sums.

.. list-table:: Release run 94, the 1 GHz grade
   :header-rows: 1

   * - Level
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Drop, VDD / VSS
     - Power (mW)
     - Cells, synthesized / placed
   * - ``vdec_engine_1ghz``
     - +30.5
     - +9.9
     - 0.155% / 0.181%
     - 28.81
     - 29,190 / 33,053
   * - ``vdec_top_1ghz``
     - +30.3
     - +10.2
     - 1.100% / 1.414%
     - 129.56 the block
     - 17,320 / 23,726

Flat timing of the grade reads +30.3 ps setup and +10.0 ps hold in
functional mode, +221.6 and +10.0 ps in shift mode, and the targets, drop
check (0.79% and 0.77% in all), spares (16.01 and 27.62 um) and the grade's
pin table pass. The release bars (``signoff run --release``) and the
hand-off are in :doc:`../doc/release` (Release 1.6).

Not run or not judged
---------------------

- Vt, sizing, placement and RTL remedies, because no path needed them.
- Seeds of the engine with the split and no recovery: the release's engine
  is seed 1, and the seeds of run 90 had the recovery stage in.
- The flow's reports keep their own reference convention. Only flat timing
  was changed to sign-off's.
- The FIFO SRAMs' branch target is set at the slow corner alone. At the fast
  corner the branch leads the registers by about 45 ps, and the remaining
  hold buffers at the SRAMs are on write data (:doc:`grade_clock`).
