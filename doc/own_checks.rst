Own checks
==========

The sign-off command judges each level on its own. Eight checks of the
project cover what it leaves out: timing across the two levels, a shift
through every scan chain, a four-state simulation of reset, the structure of
the reset synchronizers, the static drop across the two levels with each
engine's current where the engine draws it, the targets of the requirements
that it does not measure, and, from release 1.2, the reach of the spare
cells and the top's pins against the pin table of :doc:`integration`, which
holds the pins of release 1.0. Each prints one ``PASS`` or
``FAIL`` line and fails when an input is missing or cannot be read. A target
that is missed goes into ``signoff/pending`` under the key that the check
prints, which has no colon because the item belongs to the project.

.. list-table::
   :header-rows: 1

   * - Make target
     - Script
     - Key in ``signoff/pending``
   * - ``flat-timing``
     - ``flow/flat_timing.tcl`` with ``flow/timing_gaps.tcl`` (and
       ``flow/flat_parasitics.tcl`` before routing)
     - ``flat-timing``
   * - ``scan-shift``
     - ``flow/scan_shift.py`` with ``tb/vdec_scan_tb.sv``
     - ``scan-shift``
   * - ``reset-check``
     - ``flow/reset_check.py`` with ``tb/vdec_reset_tb.sv``
     - ``reset-check``
   * - ``reset-structure``
     - ``flow/reset_structure.py``
     - ``reset-structure``
   * - ``check-targets``
     - ``flow/check_targets.py``
     - ``targets-*``, one key per target
   * - ``ir-check``
     - ``flow/ir_check.py`` with ``flow/ir_grid.tcl``
     - ``ir-check``
   * - ``spare-check``
     - ``flow/spare_check.py``
     - ``spare-check``
   * - ``pin-table-check``
     - ``flow/pin_table.py``
     - ``pin-table-check``
   * - ``own-checks``
     - all eight
     -

Layouts
-------

``OWN_STAGE`` selects the layouts that the checks read.

.. list-table::
   :header-rows: 1

   * - ``OWN_STAGE``
     - Netlists
     - Parasitics
     - DEF
   * - ``final`` (default)
     - ``build/LEVEL/final.v``
     - ``build/LEVEL/final.spef``, both corners
     - ``build/LEVEL/final.def``
   * - ``signoff``
     - ``build/signoff/LEVEL/layout/final.v``
     - ``build/signoff/LEVEL/parasitics/SS.spef`` and ``FF.spef``
     - ``build/signoff/LEVEL/layout/final.def``
   * - ``placed``
     - ``build/own/flat/LEVEL/placed.v``
     - placement estimates, ``build/own/flat/LEVEL/slow.spef``
     - ``build/LEVEL/placed.def``

Before routing, ``flow/flat_parasitics.tcl`` writes the placed netlist of a
level without its taps and estimates the parasitics of every net from the
placement. The estimate is made without the constraints, because nets held
constant by a case analysis would otherwise be left out. The slow and fast
corners share the estimate, because ASAP7 has a single RC set. Clocks are
ideal at this stage, and hold figures mean little before the clock tree is
built.

Flat timing
-----------

The engine netlist is linked into the four instances ``u_engine0`` to
``u_engine3`` of the top netlist, and each copy gets the engine's parasitics
by ``read_spef -path``. The top's constraints (``constraints/vdec_top.sdc``)
are read once for each of the four runs: ``func`` and ``shift`` at the slow
and fast corners, one session each. Clocks are propagated on routed layouts.
The port budgets then count from the mean clock arrival at the top's
registers, as at the top's sign-off, where the engines are timing views. The
engine registers and the SRAMs are kept out of that mean, because they
would move every port budget of the top. An output budget counts from the
reference register's late arrival for setup and its early arrival for hold,
with no reconvergence credit, as sign-off's timer counts it; the router's
timer would take the early arrival for setup and add the credit, which read
40 ps below sign-off on a scan output of release 1.5
(:doc:`../runs/grade_own_checks`).

``make flat-path FLAT_PATH_TO=PORT FLAT_PATH_THROUGH=PIN`` times one path
in functional mode at the slow corner and prints its slack in flat timing
and in the flow's routed database of the top, to set the timers side by side.

A run fails on any of the following:

* negative setup or hold slack;
* a driver with loads whose net has no parasitics (tie cells aside);
* an unclocked register or an untimed endpoint (``check_setup``), inputs
  that the design leaves unconnected and unused spare flops aside;
* a cell without a timing view other than taps, fillers and decaps.

The unclocked check guards shift mode, in which ``scan_en`` holds the test
enable of every clock gate at 1. A timer that passes no clock edge through
such a gate would leave the gated registers untimed without an error.

The spare flops keep their clock on a tie net until a fix uses them.
``flow/timing_gaps.tcl`` tells the unused ones by their connections, with
the rule of the scan-shift check below, and leaves out their pins. A used
spare flop is timed like any other register, so one left on its tied clock
is an unclocked register and fails the run, which names it. Each run prints
the unused spare flops left out and how many used spare flops are timed.

Each run writes ``build/own/flat/MODE.CORNER.txt`` with its figures and the
five worst paths of each group for setup and hold.

Each run also measures the insertion delay and skew of every clock, late
and rising with the derates of sign-off, at four groups of sinks: the top's
registers, the engines' registers, the engines' survivor SRAMs and the top's
FIFO SRAMs, whose clocks come through their own gates. It writes them to
``build/own/flat/MODE.CORNER.clocks.txt``, prints one line a group, and fails
on a clock that reaches no register or a sink without an arrival.

Scan shift
----------

The testbench ``vdec_scan_tb`` holds ``scan_en`` and ``scan_mode`` at 1, runs
both clocks at 10 ns and drives a random bit into each of the 19 chains in
every cycle. ``scan_in`` changes and ``scan_out`` is sampled on the falling
edge. Once a chain has shifted for its length, the next 256 bits at
``scan_out`` must equal the bits shifted in exactly that many cycles earlier.
Every flop drives the next one from its ``QN`` pin, so a chain of odd length
returns its input inverted. The simulation is four-state and starts with
every flop unknown. A broken or short chain therefore shows as unknown or
wrong bits. On a miss the bench reports the delay and polarity at which the chain
does return the pattern.

The top and engine netlists are simulated together, and the engine chains
are shifted from the top's ports. Chain lengths come from
``build/vdec_engine/scan_chains.txt`` (chains 4e to 4e+3 of engine e) and
``build/vdec_top/scan_chains.txt`` (chains 16 to 18).

Before the simulation the check counts, in each netlist, the scan flops that
must be on a chain: every scan flop but the unused spare flops. A spare flop
(``spare_N_flop``) is unused while its ``CLK``, ``D``, ``SE`` and ``SI`` are
on tie nets of its own set (``spare_N_tie_low_out`` or
``spare_N_tie_high_out``) and its ``QN`` is open or on a net that reaches
nothing else. The name gives only the set. A used spare flop counts toward
the chains, and one whose ``SE`` or ``SI`` is still tied fails the check as a
flop on no chain. The count must equal the sum of the chain lengths, and the
check prints the used and unused spare flops of each level.

The kit models only its RVT cells. The LVT and SLVT models are the RVT ones
renamed at run time under ``build/own/scan/cells``. The clock gate and the
SRAMs use the models in ``sim/`` (``ICGx1_ASAP7_75t_L.sv`` for the gate).

Reset structure
---------------

An asynchronously cleared flop can fall inside a setup window, and RTL
simulation cannot show what the logic behind it then does.
``flow/reset_structure.py`` reads the top's gate-level netlist, finds every
flop with an asynchronous clear or set, and follows its output through
buffers and inverters. Each such flop must reach exactly one load, the data
pin of a flop on its own clock net. The check fails when it reads no cell or
finds no asynchronous flop. CI runs it on the synthesized netlist
(``reset-structure-synth``) and the own checks on the layout's netlist. The
negative case ``tests/cases/reset_async_fanout`` is a synchronizer whose
capture flop reaches a reset gate, as in the register block before the
second review (R11 in :doc:`design_review`), and ``reset-structure-negative``
must see it refused.

Reset simulation
----------------

The testbench ``vdec_reset_tb`` simulates the RTL of ``vdec_top`` in four
states with the simulator of ``tools/tools.mk``. Both resets start unknown
and fall at time 0, so the synchronizers see a falling edge as at power-up.
A domain enters reset at the third rising edge of its clock. From that edge
on, ``sym_ready`` and ``dec_valid`` are sampled on every falling edge of
``core_clk`` and ``hreadyout``, ``hresp`` and ``irq`` on every falling edge of
``fabric_clk``. A single unknown sample
fails the run. The engines' ``step_ready`` and ``out_valid`` are seen only
through these ports.

.. list-table::
   :header-rows: 1

   * - Step
     - Stimulus
   * - Power-up
     - Both resets low, ``fabric_rst_n`` released after 8 fabric cycles and
       ``core_rst_n`` 4 core cycles later
   * - Traffic
     - A read of ``ID``, a read of ``CHAN_STATUS`` 0 and a first beat on a
       disabled channel
   * - Core reset alone
     - ``core_rst_n`` low for 4 core cycles, then a read of ``CHAN_STATUS`` 0
   * - Fabric reset alone
     - ``fabric_rst_n`` low for 3 fabric cycles, then a read of ``ID`` and a
       beat

A transfer or beat that is not taken within 200 cycles also fails the run.

Static drop across the levels
-----------------------------

Sign-off's ir check analyzes the top with each engine as a single instance.
The analysis gives an instance one node at the middle of its supply pins and
ties that node with 1 milliohm links to the middle of each pin shape. Each
engine's 59.2 mA on a rail therefore enters the top's grid at 15 points on
VDD and 16 on VSS, all on one line across the middle of the engine, and each
share runs along 2.7 to 8.1 um of 0.288 um M6 pin before it meets an M7
strap. That stretch alone gave 10 to 14 mV of the 20.7 mV (VDD) and 20.8 mV
(VSS) that the check reported on the layout of run 37 (run 40 in
:doc:`../runs/closure`). In the layout an engine draws its current along
the whole length of every pin, through its own M5 straps every 2.16 um. ``flow/ir_check.py``
repeats the analysis with each engine's current placed where the engine draws
it, and adds the engine's own drop.

The check runs OpenROAD's static analysis (``analyze_power_grid``, in
``flow/ir_grid.tcl``) on the routed DEF of the top, both rails in one
session. Its inputs are the same as sign-off's in all but the engines:

* Feed points: the ``power.sources`` of ``signoff/vdec_top.toml``, each a
  1.6 um square on M9 (the width of an M9 strap), held at 0.7 V on VDD and
  0 V on VSS.
* Resistances: the platform's figures in ``setRC.tcl``, turned into ohms a
  square at each layer's minimum width. M8 and M9 take M7's 0.401 ohm a
  square, which is above the platform's extraction figures for them and is
  what sign-off uses.
* The top's instances: the power of each instance in the top's sign-off power
  check (``power/instances.tsv``), with ``power.macro_mw`` added to each FIFO
  SRAM.
* Engines: the supply pins of each engine are taken off the nets and replaced
  by loads that cover the same M6 shapes in pieces of 2.16 um, the engine's M5
  strap pitch. Each piece draws the share of the engine's power that the
  engine's own sign-off analysis draws from that part of the pin (the segment
  currents of its ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``), and the
  pieces of one engine add up to its ``power_mw``.

With ``--engine-mode point`` the engines are analyzed as sign-off analyzes
them. On the current layout this gives 20.66 mV on VDD at ``u_engine3`` and
20.75 mV on VSS at ``u_engine0``, where sign-off's own files read 20.67 mV and
20.79 mV at the same nodes.

Each rail is judged as follows. Percentages are of 0.7 V, the typical corner
at which sign-off takes power and drop. The two shares are the
``ir_drop_pct`` limits of the two levels' locked limits.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
   * - The top's own cells, worst instance
     - 1.4%
   * - FIFO SRAMs, worst macro
     - 1.4%
   * - Engine pins, worst piece of any engine
     - 1.4%
   * - The engine's own drop (``drop/VDD`` and ``drop/VSS`` of its sign-off
       run)
     - 0.6%
   * - Engine pins plus the engine's own drop
     - 2%

The check prints a ``PASS`` or ``MISS`` line for each item and rail, and the
worst piece of pin of each engine, and fails on a miss. It also fails when a
file is missing or cannot be read and when the analysis stops. The make
target ``ir-check`` reads the sign-off runs in ``IR_TOP_SIGNOFF`` and
``IR_ENGINE_SIGNOFF`` (by default ``build/signoff/vdec_top`` and
``build/signoff/vdec_engine``) and writes ``build/own/ir``. A miss goes into
``signoff/pending`` under the key ``ir-check``.

``ir-mechanism`` reads the files of the top's sign-off ir check and prints
where each engine joins the grid, the segments that carry the current away
from the worst node, and an I x R estimate along the path of largest current
from there to a feed point (``flow/ir_mechanism.py``). The files hold the
size of each segment's current but not its direction, so the walk can turn
back on itself. On the top of release 1.4 it ends in a loop of M7 and M8
segments over ``u_engine0`` and fails, and the split below replaces it.

``ir-split`` (``flow/ir_split.py``) splits the drop at the worst nodes by
layer. It runs the analysis of ``ir-check`` again with the resistance of one
layer group scaled by 0.9 and then by 1.1, and takes the share of the group
as the change of the drop divided by 0.2. A static drop is proportional to
the resistances when they all scale together, so the shares of all groups
add up to the drop, and the split fails when they miss it by more than 2%.
It runs in both models (``--engine-mode point``, sign-off's, and ``pins``),
and for each rail reports the worst node and the worst node at an engine.
``IR_REMEDY`` adds analyses with a remedy's resistance factors, for example
``IR_REMEDY=wide-m8:M8=0.8+V7=0.808+V8=0.6125``, and prints the drop that
each node would then have. The 36 analyses of a full split take about 40
minutes with three side by side. ``ir-split-negative`` runs the split of M8
alone, whose share is about 40% of the drop, and expects the failure.

The check leaves out the following:

* Dynamic drop. The powers are averages over the workload.
* Current density and electromigration.
* The inside of the engine, which is modelled by its own run. Here the pins
  of an engine are joined only through the top's grid, not through the
  engine's own M5 straps, so the drop along a pin between two M7 straps is
  somewhat overstated. The engine's own drop was found with ideal pins, and it
  is added to the worst piece of pin of any engine even where the two worst
  points lie apart.
* The bumps and the package. The feed points are ideal sources.
* Other corners and workloads.

Spare cells
-----------

``flow/spare_check.py`` reads the components and nets of a level's DEF, the
kit's LEF and the level's settings. Each set ``spare_N_*`` is judged by the
connections of its members. Their names give only the set and the kind.

.. list-table::
   :header-rows: 1

   * - Member
     - Used when
   * - Gate or flop
     - An input is not on ``spare_N_tie_low_out`` or ``spare_N_tie_high_out``
       of its own set (an open input included), or an output is on a net
   * - Tie cell
     - Its output is on a net other than its own tie net, or that net reaches
       a pin outside the set

A set is free when it holds every member that the settings name and none of
them is used. Every design cell must have a free set within
``spare_distance`` of the level's settings (18 um in the engine, 28 um at the
top), from the cell's centre to the centre of the set's farthest member in
Manhattan distance. Design cells are the placed standard cells outside the
sets. Taps, fill, decaps and macros are left out. An incomplete set is named
and serves no cell. A spare that is not fixed, a member that the settings do
not name, a missing file or an unread component or net fails the check.

A fix in metal only takes the sets nearest to its cells, so the design cells
around them lose their nearest set, and no later fix in metal can give it
back. A design cell is near a used set when its nearest complete set,
counting used sets as free, is a used one. Its distance is still taken to
the nearest free set. Where the settings give ``spare_distance_near_used``,
these cells are held to it and every other cell to ``spare_distance``.
Otherwise every cell is held to ``spare_distance``, so a level with a used
set near the design's cells fails. ``flow/settings/vdec_top_eco2.tcl`` gives
it for the fixed top of release 1.3, at 80 um until the worst distance on
that layout is measured, with the 28 um of release 1.2 for every other cell.

The check prints each used set with its used members and the nets that make
them used (for example ``flop (CLK on clknet_leaf_8_fabric_clk, D on
_01416_)``), the number of design cells near used sets with the worst of
them, the worst cell elsewhere, and one ``PASS`` or ``FAIL`` line. Release 1.2
has no used set.

``--near PATTERN`` ranks the free sets nearest to the design cells whose
names match, for a fix. ``--list FILE`` writes the hand-off's spare list
(``LEVEL_spares.csv``), one row for each spare cell: set, name, kind, master,
lower-left corner in um, orientation and ``used`` or ``free``. A member of a
used set that no fix touched is listed as free and stays tied.

The spare check differs from scan shift and flat timing in one case. A
spare flop with its inputs tied and its ``QN`` on a net that reaches nothing
counts as used for the spare check, which judges what a later fix can still
take, and as unused for the other two, because it can neither shift nor
capture.

Targets
-------

``flow/check_targets.py`` reads the DEF of each level, the kit's LEF files
and the engine's abstract, and the ``report.json`` of each level's sign-off
run. A target that cannot be checked counts as missed.

.. list-table::
   :header-rows: 1

   * - Key
     - Target
     - Measured as
   * - ``targets-engine-utilization``
     - 53% within 1 point
     - Cells, taps and macros over the engine core (the rows), fill and
       decaps left out
   * - ``targets-channel-width``
     - At most 12 um
     - Gaps between the engine outlines, both columns and both rows
   * - ``targets-outline-aspect``
     - 2.0 to 2.4
     - Die width over height of the top
   * - ``targets-pin-edges``
     - ``sym_`` west, ``dec_`` east, AHB-Lite, ``irq``, scan, clocks and
       resets north
     - Nearest die edge of each signal pin of the top
   * - ``targets-slvt-share``
     - At most 28% at each level
     - SLVT cells over all standard cells, taps and fill left out
   * - ``targets-cell-count``
     - At most 1.5 times the corrected plan of 30,093 (engine), 17,150 (top)
       and 137,522 (top and four engines), see :doc:`specification`, Size
     - Standard cells, taps, fill and macros left out
   * - ``targets-ir-drop``
     - At most 2% per rail
     - Sum of the two levels' ``ir_drop_pct``, the worst rail of each

Because each level reports its worst rail, the sum bounds the drop of every
rail across the two levels.

An ECO of the top
-----------------

The checks also serve an ECO of the top. The make variables ``OWN_TOP``,
``OWN_TOP_CONFIG``, ``OWN_TOP_SIGNOFF``, ``BENCH_DESIGN``, ``OWN_TB``,
``OWN_SOURCE``, ``OWN_TARGETS`` and ``OWN`` select the ECO's top, its patched
sources and its sign-off run in place of the release's, and ``OWN_STAGE``
selects the layouts as before. ``flow/check_targets.py --eco NAME`` judges
the top's targets on the ECO's layout under keys that end in ``-NAME``, so a
miss of the ECO is listed apart from the same miss of the release, and it
leaves the engine's utilization to the release's own check.

``spare-check`` reads the top's settings from ``flow/settings/OWN_TOP.tcl``,
and the hand-off lists the spares of ``vdec_top_eco2`` when it is one of the
hand-off's levels. ``SCAN_TOP_NETLIST`` and ``SCAN_TOP_CHAINS`` give the
scan-shift check a top netlist and chain file of their own, where the ECO's
chain file is not ``build/OWN_TOP/scan_chains.txt``.

``make own-checks-eco`` runs every check this way on the fixed top of
release 1.3 (``vdec_top_eco2``, its patched sources in
``build/vdec_top_eco2/src`` and its sign-off run), after ``make own-checks``
on the release's own top; ``make signoff`` runs both. Release 1.1 was
checked the same way on its ECO top (``vdec_top_eco1``, run 56).

Two reports of the fix hold it to its start: ``flow/eco_wires.py``
(``make eco-wires``) compares the wires of the routed top of release 1.2 and
of the fix net by net, and fails when cells, pins or special nets differ or
a net whose pins the fix did not change was routed anew;
``flow/eco_masks.py`` compares the two GDS files layer by layer, fails when
an instance of the top cell differs, and lists the masks that change for
the hand-off. The route stage ends with the router's check of the whole
layout (hook ``eco_route_check``), which fails on any violation.

The 1 GHz grade
---------------

``make own-checks-1ghz`` runs every check on the grade's levels. The make
variables ``OWN_ENGINE``, ``OWN_ENGINE_CONFIG``, ``OWN_TOP``,
``OWN_TOP_CONFIG``, ``OWN_TOP_SIGNOFF``, ``OWN_TOP_SDC``,
``OWN_TOP_SETTINGS``, ``OWN_PIN_TABLE``, ``BENCH_DESIGN``, ``OWN_TARGETS`` and
``OWN`` select the grade's layouts, sign-off runs, constraints
(``constraints/vdec_top_1ghz.sdc``), settings, pin table
(``doc/pin_table_1ghz.inc``) and design description, and the results go to
``build/own_1ghz``. ``flow/check_targets.py --grade 1ghz`` reads the
utilization, channel width, cell ceilings and the drop split (0.4% in the
engine, 1.6% at the top) from the grade's settings and limits, and names
its items with keys that end in ``-1ghz``. The drop check reads the grade's
split and SRAM power from its sign-off configurations. ``make signoff`` runs
the grade's checks after the grade's two levels.

Tests of the checks
-------------------

Each check has a bad case in ``tests/cases`` and a make target that expects
the failure and the reason for it. ``make own-negative`` runs them all.

.. list-table::
   :header-rows: 1

   * - Make target
     - Case
     - Expected failure
   * - ``flat-timing-negative``
     - ``flat_timing_uncertainty``: the top's constraints with 830 ps of
       setup uncertainty on ``core_clk``
     - Negative setup slack in ``func`` at the slow corner
   * - ``flat-timing-clock-negative``
     - ``flat_timing_idle_clock``: the top's constraints with one more clock,
       on ``hmastlock``, which clocks no register
     - The clock reaches no register
   * - ``scan-shift-negative``
     - ``scan_length_off_by_one``: chain 5 taken as one flop longer and
       chain 17 one shorter than built
     - Both chains fail, and the bench finds their true lengths
   * - ``reset-check-negative``
     - ``reset_core_skipped``: power-up without a core reset
     - ``sym_ready`` unknown
   * - ``reset-structure-negative``
     - ``reset_async_fanout``: a synchronizer whose capture flop reaches a
       reset gate
     - One load of one asynchronous flop
   * - ``check-targets-negative``
     - ``targets_miss``: a small engine and top layout with two sign-off
       reports
     - Six of the seven targets missed (all but the cell counts)
   * - ``check-targets-eco-negative``
     - ``targets_miss`` with ``--eco eco1``
     - Five of the six targets of the ECO missed, each under its ``-eco1``
       key
   * - ``ir-check-negative``
     - ``ir_engine_overload``: an engine report of 414.3 mW, ten times the
       engine's power
     - The engine pins on VDD miss
   * - ``ir-split-negative``
     - the top's layout, split with M8 alone in sign-off's model on VSS
     - The shares miss the drop by more than 2%
   * - ``spare-check-negative``
     - ``spare_set_incomplete``: an engine layout whose east set has no flop
     - One of three design cells has no complete set within 18 um
   * - ``spare-used-negative``
     - ``spare_set_used``: two sets of four members and a settings file of
       the case, the west set's flop with its ``D`` on a design net and its
       NAND driving a design cell. Both sets are complete by name.
     - The two design cells near the west set have no free set within 18 um
   * - ``scan-shift-used-negative``
     - ``spare_flop_used_unchained``: a top whose spare flop is clocked and
       drives ``irq`` with its ``SE`` and ``SI`` still tied, and chain files
       that hold the design's flops
     - The used spare flop is on no chain
   * - ``flat-timing-unclocked-negative``
     - ``spare_flop_used_unclocked``: a top whose used spare flop stays on its
       tied clock, so that every untimed pin is one of its own, checked by
       ``flow/check_gaps.tcl``, which runs the gap check of flat timing
     - The used spare flop has no clock
   * - ``flat-timing-reference-negative``
     - ``flat_timing_reference_unclocked``: the top's constraints with an
       output budget referred to a register pin that no clock reaches
     - The reference register has no late arrival of ``core_clk``
   * - ``check-targets-1ghz-negative``
     - ``targets_miss`` with the grade's keys and ``targets_grade_split``:
       drops that fit the 900 MHz grade's split (1.40% and 0.50%) but not
       the grade's 0.4% in the engine
     - The grade's drop sum, ``targets-ir-drop-1ghz``
   * - ``pin-table-1ghz-negative``
     - ``pin_table_1ghz_row``: the grade's pin table with one row changed
     - The table differs from the one generated from the case's DEF

   * - ``eco-wires-negative``
     - the fixed top's DEF with ``spare_31_flop`` moved by one site
     - The cells differ
   * - ``eco-masks-negative``
     - the fixed top's GDS with one cell instance moved by one site
     - The instances of the top cell differ, so base layers change
   * - ``eco-route-check-negative``
     - the edited top before routing, whose new nets have no wires
     - 215 routing violations

``spare-used-negative``, ``scan-shift-used-negative`` and
``flat-timing-unclocked-negative`` run in CI beside
``spare-check-negative``, each in about a second. None of their faults is
seen by the rules by name of release 1.2. The last three need the fixed top
and run in ``make own-negative`` only.

Results
-------

The checks last ran in ``make signoff`` from a clean checkout of ``e2b325f``
(run 76, the release run of release 1.4), on the routed layouts with the
flow's extraction for both corners and with the sign-off runs of the same
``make signoff``. All eight pass, and ``make signoff`` ends without a failure
for the first time, because the IR-drop sum of the levels is now met.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.4
   * - Flat timing, ``func`` slow and fast
     - setup WNS 39.3 and 276.7 ps, hold WNS 30.3 and 8.0 ps
   * - Flat timing, ``shift`` slow and fast
     - setup WNS 279.6 and 719.6 ps, hold WNS 30.3 and 8.0 ps
   * - Clock arrival, ``core_clk``, slow corner (min / mean / max, skew)
     - top registers 376.9 / 397.5 / 419.6 ps (42.7), engine registers
       344.4 / 375.0 / 396.8 ps (52.4), survivor SRAMs 332.1 / 344.4 / 354.8
       ps (22.7), FIFO SRAMs 315.5 / 329.1 / 342.7 ps (27.1)
   * - Clock arrival, ``fabric_clk``, slow corner
     - 286.8 / 294.4 / 296.8 ps (10.0), 136 registers
   * - Scan shift
     - 19 chains, each returns its pattern after exactly its length; 273
       spare flops left out
   * - Reset simulation
     - 325 core and 161 fabric samples from the third edge of reset on, none
       unknown
   * - Reset structure
     - 4 asynchronous flops, each feeding one flop of its own clock
   * - Targets
     - 7 of 7 met: engine utilization 52.7%, channels 11.83 and 11.88 um,
       outline 2.18:1, pin edges, SLVT 0.4% and 2.7%, cells 33,880 and
       23,134 (158,654 in all, 1.15 of the plan), IR-drop sum 1.60%
   * - Static drop, engines spread over their pins
     - engine pins 0.66% (VDD) and 0.60% (VSS), FIFO SRAMs 0.29% and 0.67%,
       top's cells 0.55% and 0.63%; with the engine's own drop 0.80% and
       0.77%
   * - Spare cells
     - engine 15.98 um at worst (18 um allowed), top 27.62 um (28 um)
   * - Pin table
     - every pin of the routed top as in the pin table of release 1.0

The engines' registers span 52.4 ps at the slow corner across the four
copies together, each copy's tree starting at its own pin; the engine's own
sign-off gives its clock skew as 37.9 ps. The figures of releases
1.2 and 1.3 (run 62) and of release 1.0 (run 47) are in :doc:`release` and
:doc:`../runs/closure`.
