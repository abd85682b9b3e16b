# Cordillera-VDEC

Cordillera-VDEC is a programmable Viterbi decoder for the satellite and
terrestrial modem SoC, in ASAP7, in two speed grades: 900 MHz and 1 GHz. Four engines each decode one
channel of a rate 1/2 to 1/4 convolutional code with constraint length 5 to 7
and any generators (CCSDS and DVB-S streams, IEEE 802.11 BCC, DAB at rate
1/4) at one trellis step per cycle, so the block delivers 4 decoded bits per
cycle, 3.6 Gbit/s at 900 MHz and 4.0 Gbit/s at 1 GHz. Soft symbols enter on a 64-bit stream at the west edge,
decoded bits leave on a 32-bit stream at the east edge, and an AHB-Lite slave
holds the configuration and microcode. Each engine is a hardened partition
(`vdec_engine`, eight 128x64 SRAMs of survivor memory), placed four times in
the top (`vdec_top`, four 256x32 FIFO SRAMs).

![The routed top of the 1 GHz grade of release 1.6 with its four engines](runs/vdec_top_1ghz_routed.png)

Release 1.6 adds a 1 GHz speed grade of the block (4.0 Gbit/s), beside the
900 MHz grade of release 1.5, as a drop-in for it: function, RTL, locked
testbench, register map, `REVISION` (0x0000_0103), ports, pin places,
outlines, floorplan, bump plan and power grid are those of release 1.5. The
grade is built by the same flow from its own constraints and settings, in
the sign-off levels `vdec_engine_1ghz` and `vdec_top_1ghz`, which build the
modules `vdec_engine` and `vdec_top` under their own names. The
specification gives its targets, paths and remedies in
[doc/specification.rst](doc/specification.rst) (Release 1.6 1 GHz speed
grade), and [runs/speed_grade.rst](runs/speed_grade.rst) records the grade
from its first measurement to the release run.

**Status of the 900 MHz grade: signed off, release 1.5 unchanged.**
`vdec_engine` and `vdec_top` give `SIGNOFF PASS` in the release run of 1.6,
and their layouts and views are those of release 1.5 byte for byte, so no
mask of that grade changes.

**Status of the 1 GHz grade: signed off, release 1.6.** `vdec_engine_1ghz`
and `vdec_top_1ghz` give `SIGNOFF PASS` in the same release run, with
`signoff/pending` empty, and the own checks of both grades pass. At
1.000 ns sign-off reads +30.5 ps of setup in the engine and +30.3 ps at the
top, with +9.9 and +10.2 ps of hold at the fast corner; the block draws
129.56 mW on the workload. The grade closed without the fallback of a
slower period, so no estimate of one is given. The 900 MHz grade's routed
top is pictured in [runs/vdec_top_routed.png](runs/vdec_top_routed.png).

After the release run, `signoff run --release` passed on both levels of the
grade, the record check included, and `make handoff handoff-readback
RUN=94` built the 48 views of the four levels, read them back in 18 of 18
sessions, and found both LEFs of the grade equal to the 900 MHz grade's and
the 24 views of the 900 MHz grade equal to release 1.5's byte for byte
([doc/release.rst](doc/release.rst), Release 1.6).

The figures of release 1.6 come from run 94, `make signoff THREADS=8
SIGNOFF_ARGS=--record` from a clean checkout of commit `f9e57ad` (96
minutes), which built all four levels from the RTL, signed them off one at
a time and ran the own checks of each grade. Later commits change only
documents, run records and the run record's `runs/signoff.csv`, which
`make signoff` does not use.

Release 1.5 (commit `797e76d`, run 81) widened the top's M8 power straps so
that sign-off's static drop at the top passes, and signed off both levels.
Release 1.4 (commit `e2b325f`, run 76) implemented both levels again for
less power and fewer cells, with every SRAM clocked through its own clock
gate and a recovery stage after routing. Releases 1.2 and 1.3 (a fix in
metal only of the top of 1.2, sign-off level `vdec_top_eco2`) are built from
commit `e6b6f3b`, and releases 1.0 and 1.1 from commit `4606ee6` with the
locked limits of `vdec_top_eco2` added; their figures come from runs 61 and
62, 56 and 47. The releases are described in
[doc/release.rst](doc/release.rst).

## Targets and results

Each figure names the run that made it; the runs, their commits and records
are in [runs/runs.rst](runs/runs.rst), the last ones in
[runs/speed_grade.rst](runs/speed_grade.rst), [runs/grade_clock.rst](runs/grade_clock.rst), [runs/grade_own_checks.rst](runs/grade_own_checks.rst),
[runs/upper_grid.rst](runs/upper_grid.rst), [runs/recovery.rst](runs/recovery.rst), [runs/top_census.rst](runs/top_census.rst),
[runs/fix_1_3.rst](runs/fix_1_3.rst), [runs/respin.rst](runs/respin.rst),
[runs/eco1.rst](runs/eco1.rst) and [runs/closure.rst](runs/closure.rst).
Releases 1.0 and 1.1 share the engine, and so do releases 1.2 and 1.3, and releases 1.4 and 1.5. The 900 MHz grade of release 1.6 is release 1.5, built again in run 94 with the same layouts byte for byte and the same sign-off figures.

| Target | Required | Release 1.6, 1 GHz grade, run 94 | Release 1.5, 900 MHz grade, runs 81 and 94 | Release 1.4, run 76 | Release 1.0, run 47 | Release 1.1, run 56 | Release 1.2, run 61 | Release 1.3, run 62 |
|---|---|---|---|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.111 ns (1 GHz grade: 1.000 ns), setup slack >= 0 | +30.5 ps (engine), +30.3 ps (top) at 1.000 ns | +47.4 ps (engine), +55.1 ps (top) | +47.4 ps (engine), +51.2 ps (top); 65.1 and 78.6 ps spent against release 1.2 | +65.1 ps (engine), +96.6 ps (top) | +65.1 ps (engine), +92.8 ps (top) | +112.5 ps (engine), +129.8 ps (top) | +112.5 ps (engine), +130.4 ps (fixed top) |
| Hold, every corner | >= 0 | +9.9 ps (engine), +10.2 ps (top, fast corner) | +9.4 ps (engine), +8.6 ps (top, fast corner) | +9.4 ps (engine), +5.4 ps (top, fast corner) | +9.7 ps (engine), +12.3 ps (top, fast corner) | +9.7 ps (engine), +12.3 ps (top) | +16.7 ps (engine), +10.7 ps (top, fast corner) | +16.7 ps (engine), +10.7 ps (fixed top, fast corner) |
| Throughput, sustained workload | 4 bits per cycle | 4.000 (4.0 Gbit/s) | 4.000 | 4.000 | 4.000 | 4.000, also with channels 1 and 2 in byte order 1 | 4.000, as release 1.1 | 4.000 |
| Latency, input pins to output pins | <= 1,060 cycles | 1,054 (1.054 us) | 1,054 | 1,054 | 1,054 (16 cells); 812 in the eight-cell build (run 32) | 1,054 | 1,054 | 1,054 |
| Decoded bits | bit-exact to the model, every standard | the locked bench passes unchanged with `core_clk` at 1.0 ns, all twelve runs | the locked bench of release 1.3 passes unchanged, all twelve runs | the locked bench of release 1.3 passes unchanged, all twelve runs | every bench run passes | every bench run passes, both byte orders | every bench run passes, register writes under core resets of 0.5 ns to 2.5 us included | every bench run passes, `CORE_READY` under core, fabric and nested resets included |
| Flat timing, top with the four routed engines | slack >= 0, both modes, slow and fast | func setup +30.3 ps, hold +10.0 ps; shift +221.6 / +10.0 ps | func setup +18.5 ps, hold +8.8 ps; shift +157.2 / +8.8 ps (run 81); func setup +36.9 ps in run 94, with output budgets referred as sign-off refers them | func setup +39.3 ps, hold +8.0 ps; shift +279.6 / +8.0 ps | func setup +75.0 ps, hold +10.5 ps; shift +358.9 / +10.5 ps | func setup +75.8 ps, hold +10.5 ps; shift +358.1 / +10.5 ps | func setup +90.5 ps, hold +10.8 ps; shift +767.3 / +10.8 ps | func setup +90.5 ps, hold +10.8 ps; shift +730.3 / +10.8 ps |
| Power, sustained workload | stated | **28.81 mW each engine, 129.56 mW the block** (SRAMs at 1.78 and 1.56 mW) | 25.94 mW each engine (the engine of 1.4), **116.46 mW the block** | **25.94 mW each engine** (SRAMs 12.80 fixed and 5.45 Liberty, logic and clock 7.69), **116.32 mW the block** (engines 103.77, FIFO SRAMs 5.60 fixed and 1.48 Liberty, the top's logic and clock 5.47); aims 30.9 and 139.6 mW met | 41.43 mW each engine, 187.47 mW the block | as release 1.0 | 41.14 mW each engine, 186.18 mW the block | 41.14 mW each engine, 186.19 mW the block |
| Static IR drop | 0.6% engine + 1.4% top (1 GHz grade: 0.4% + 1.6%), 2% in all | engine 0.155% / 0.181%; top **1.100% / 1.414% by sign-off (passes)**; in all 1.59% on sign-off's figures, 0.79% / 0.77% by the own check | engine 0.16%; top **0.99% / 1.27% by sign-off (passes)**, 0.58% / 0.58% by the own check; in all 1.44% on sign-off's figures | engine 0.16%; top 1.12% / 1.43% by sign-off (VSS **open**, `tool:`), 0.67% by the own check; in all 1.60% on sign-off's figures, met | engine 0.26% / 0.30%; top 1.79% / 2.29% by sign-off (**open**, `tool:`), 1.19% / 1.21% by the own check; in all 1.44% / 1.39% by the own check, 2.04% / 2.59% by sign-off's figures (**open**) | as release 1.0 (**open**) | engine 0.26% / 0.30%; top 1.78% / 2.28% by sign-off (**open**, `tool:`), 1.19% / 1.22% by the own check; in all 1.44% / 1.38% by the own check, 2.03% / 2.57% by sign-off's figures (**open**) | as release 1.2: top 1.78% / 2.28% by sign-off (**open**, `tool:`), 1.19% / 1.22% by the own check; in all 1.44% / 1.38% by the own check (**open** on sign-off's figures) |
| Transition of nets into and over the engines | <= 150 ps (derived in the specification) | 0 pins over | 0 pins over | 0 pins over | 0 pins over | 0 pins over | 0 pins over (sign-off's electrical check) | 0 pins over |
| SLVT share | <= 28% of cells | 2.7% (engine), 4.2% (top) | 0.4% (engine), 2.1% (top) | 0.4% (engine), 2.7% (top) | 1.0% (engine), 11.4% (top) | 1.0% (engine), 11.4% (top) | 1.5% (engine), 5.5% (top) | as release 1.2 |
| Engine utilization | 53% | 52.3%, spares included | 52.7%, the engine of 1.4 | 52.7%, spares included | 52.5% | the engine of 1.0 | 53.2%, spares included | the engine of 1.2 |
| Outline and pins | frozen at RTL freeze | those of release 1.5; both LEFs equal release 1.5's byte for byte (hand-off check); every pin at its place in the grade's pin table (own check `pin-table-check`) | unchanged; every pin at its place of release 1.0 (own check `pin-table-check`); the top's LEF is 1.4's byte for byte | unchanged; every pin at its place of release 1.0 (own check `pin-table-check`) | 405.648 x 185.760 um (2.18:1), channels 11.83 and 11.88 um; engine 178.254 x 85.860 um | unchanged (sign-off frozen) | unchanged; every pin at its place of release 1.0 (own check `pin-table-check`) | unchanged (sign-off frozen: base layers, ports, pins, pin order, outline) |
| Cells | requirements' estimate 27,000 per engine, 13,000 top, 121,000 in all; corrected plan 30,093, 17,150 and 137,522 | synthesized 29,190 and 17,320; placed 33,053 per engine, 23,726 top, 155,938 in all | placed 33,880 per engine, **24,119 top (985 more than 1.4, of them 354 hold buffers at one FIFO SRAM)**, 159,639 in all | synthesized 30,169 and 17,273; placed 33,880 per engine (2.3% fewer than release 1.2), **23,134 top (6.8% fewer; aim 23,580)**, 158,654 in all | synthesized 30,093 and 17,150; placed 33,210 per engine (1.10 of the plan), 24,678 top (1.44), 157,518 in all (1.15), within 1.5 times | top synthesized 17,326, placed 24,806 (1.45), 157,646 in all (1.15) | synthesized 30,093 and 17,443; placed 34,662 per engine (1.15), 24,823 top (1.45), 163,471 in all (1.19), spares included | those of release 1.2; no cell added, removed, moved or resized |
| Spare cells | every design cell within reach of a complete set (specification, Spare cells) | 60 sets per engine, 16.01 um (18 um allowed); 33 sets at the top, 27.62 um (28 um) | 60 sets per engine, 15.98 um (18 um allowed); 33 sets at the top, 27.57 um (28 um) | 60 sets per engine, worst cell 15.98 um from a set (18 um allowed); 33 sets at the top, 27.62 um (28 um) |  |  | 60 sets per engine, worst cell 16.0 um from a set (18 um allowed); 33 sets at the top, 26.3 um (28 um) | sets 25, 28 and 31 used; 1,734 cells near them 100.85 um from a free set (101 um allowed), the rest 26.3 um (28 um) |
| ECO: cells added, moved, removed; nets rerouted | 1.1: at most 160, 0, 0 and 500 nets; 1.3: 0, 0, 0, none resized, at most 45 nets | no ECO | no ECO | no ECO |  | 128, 0, 0; 275 |  | 0, 0, 0 and none resized; 41 nets rerouted (at most 45), masks M1 to M5 and V1 to V4 |
| Coverage | 90% of lines and branches | 99.4% / 99.1% (top), 99.0% / 98.2% (engine) | 99.4% / 99.1% (top), 99.0% / 98.2% (engine) | 99.4% / 99.1% (top), 99.0% / 98.2% (engine) | 99.8% / 99.5% (top), 99.5% / 98.8% (engine) | 99.8% / 99.5% (ECO top) | 99.8% / 99.5% (top), 99.5% / 98.8% (engine) | 99.8% / 99.5% (fixed top) |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 (top); 30 of 30, 19 of 20 (engine, the survivor proved equivalent by sign-off) | 30 of 30, 20 of 20 (top); 30 of 30, 19 of 20 (engine, as 1.4) | 30 of 30, 20 of 20 (top); 30 of 30, 19 of 20 (engine, the survivor proved equivalent by sign-off) | 30 of 30, 20 of 20 (top); 30 of 30, 19 of 20 (engine, the survivor proved equivalent by sign-off) | 30 of 30, 20 of 20 (ECO top) | 30 of 30, 20 of 20 (top); 30 of 30, 19 of 20 (engine, as 1.0); 42 mutants of the changed modules, the two real survivors killed by new trials | 30 of 30, 20 of 20 (fixed top) |

The cell plan is corrected in [doc/specification.rst](doc/specification.rst)
(Size): with 16 trellis cells, the only setting that decodes 4 bits per
cycle, the first synthesis of the frozen RTL gave 30,093 cells an engine and
17,150 at the top. The locked ceilings of sign-off stand.

## What is open

Nothing stands in `signoff/pending`: all four levels sign off in run 94,
`vdec_engine` and `vdec_top` (the 900 MHz grade) and `vdec_engine_1ghz` and
`vdec_top_1ghz` (the 1 GHz grade).

Weaknesses of release 1.6, listed with the rest in
[doc/release.rst](doc/release.rst):

- The FIFO SRAMs' clock branches of the 1 GHz top are set at the slow
  corner alone. At the fast corner they lead the registers by about 45 ps
  where the slow corner's lead is about 130 ps, and 62 hold buffers remain
  on the release's placement (seed 1), on the write data from FIFO control
  ([runs/grade_clock.rst](runs/grade_clock.rst)).
- On placement seed 3 of the 1 GHz top with the FIFO SRAMs on the timed tap,
  the flow read -37.9 ps on the functional scan input `scan_in[14]` to
  `u_engine3`; with the clock branches that seed read +35.3 ps. The release
  uses seed 1.
- The flow's own timing reports still refer output budgets to the early
  arrival of their reference register, so they read about 38 ps below flat
  timing and sign-off on the engines' functional scan outputs. Only flat
  timing was changed to sign-off's reference.
- The S2 path `u_engine2` `scan_out[3]` to `scan_out[11]` is not among
  sign-off's reported paths on the grade's top; its slack there is known
  only to be at least the worst output path's +98.3 ps (run 94).
- The engine's seeds with the scan budget and no recovery stage were not
  run; the recovery decision rests on seeds that ran with the stage in.
- Vt, sizing, placement and RTL remedies were not run, because no path
  needed them; releases 1.0 to 1.4 were not built again for release 1.6.
- The ECO own checks `eco-masks-negative`, `eco-wires-negative` and
  `eco-route-check-negative` were not run for release 1.6; they need the
  build of release 1.3's fix.
- The recovery stage of the 900 MHz grade spends setup down to its 40 ps
  margin for less than 0.1 mW an engine, and the 900 MHz top keeps channel
  3's FIFO SRAM at its leaf behind 354 hold buffers and its tie pairs about
  240 um apart (release 1.5, unchanged).

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`), OpenROAD and KLayout, Verilator, Python 3.11,
and the sign-off command `signoff`, which is the project's sign-off: only
`SIGNOFF PASS` at every level signs the design off. The tools that synthesize,
place and route, simulate and check equivalence, their versions and the step
each runs, are in [tools/README.rst](tools/README.rst); the rest of the
repository calls them through `tools/tools.mk`.

| Command | What it does |
|---|---|
| `make test` | The CI gates (run by `.ci/run`): sign-off's lock, design, bench, coverage and mutants at both levels, the engine through placement with its stage checks and spare check, equivalence of the placed netlist, the early sign-off runs on all four levels, the floorplan and scan checker, the model's tests, and the negative cases |
| `make bench` | The twelve testbench runs in the simulator |
| `make bench-gates` | The check of the SRAMs' and puncture programs' clock gates, bound into the twelve runs, and the gate bench |
| `make bench-eight-cell` | The eight-cell build of the engines, outside sign-off |
| `make placed-engine placed-top` | Synthesis to detailed placement of each level (`PLACE_SEED=n` draws another placement) |
| `make final-engine final-top` | Through routing, the recovery stage, fill and GDS |
| `make signoff` | All four levels (both grades) from a clean checkout to GDS, the sign-off command on each level, one at a time, each grade's engine before its top, and the own checks of each grade (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`); earlier releases are built at their own commits (doc/release.rst) |
| `make own-checks`, `make own-checks-1ghz` | Flat timing, scan shift, four-state reset simulation, reset structure, the targets, the static drop with the engines spread over their pins, the spare cells' reach and the pin table, on the 900 MHz grade and on the 1 GHz grade |
| `make flat-path FLAT_PATH_TO=pin FLAT_PATH_THROUGH=pin` | One path in flat timing and in the flow's routed database, to set the timers' figures side by side |
| `make synth-engine-1ghz`, `make placed-engine-1ghz`, `make final-top-1ghz`, ... | Every stage of the 1 GHz grade's levels, in their own build folders |
| `make ir-split` | The top's static drop at its worst nodes split by layer, in sign-off's model and the own check's (`IR_REMEDY` adds a remedy's resistances) |
| `make power-split`, `make census` | The power of each routed level by class and unit, from its sign-off run, and the cells that the flow added by class and path |
| `make handoff handoff-readback RUN=name` | Every hand-off view of both grades' engines and tops in `build/handoff/`, the spare-cell lists, the manifest with the grade's LEFs compared with the 900 MHz grade's, and the read-back of the views in OpenROAD |
| `make image-vdec_top`, `make image-vdec_engine`, `make image-vdec_top_1ghz` | The pictures of the routed levels, as committed in `runs/` |

CI runs the function checks (sign-off's lock, design, bench, coverage and
mutants, and the model's tests) once, on the RTL and locked testbench that
both grades share, through the 900 MHz levels' configurations; the grade's
design descriptions differ from them only in the clock period and the
settings file. The early sign-off runs on every level, the grade's two
included, and the grade's engine is synthesized and placed in CI as the
900 MHz engine is. The bench at 1.0 ns, coverage and mutants of the grade's
own configurations run in `make signoff` (run 94). A clean-clone `.ci/run`
of commit `f9e57ad` passed 47 of 47 gates in 19 min 56 s, beside the
release run (run 95), and one of commit `75bf17b`, which adds only
documents and run records, in 17 min 7 s alone (run 96).

The ECO stages of `flow/eco.mk` (a fix in metal only from patches in `eco/`,
the method of release 1.3) stay for the next change and refuse to start
while `eco/` holds no patch.

`build/` is never committed; make it a link to a folder outside the checkout
if the work tree is small. Every stage saves its database there and is redone
only when the contents of its inputs change.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its schedule,
  memory map, frames, floorplan and clocking, and the latency budget.
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome of
  requests that meet.
- [doc/design_review.rst](doc/design_review.rst): the review's findings.
- [doc/verification.rst](doc/verification.rst) and
  [doc/own_checks.rst](doc/own_checks.rst): the testbench and the own checks.
- [doc/integration.rst](doc/integration.rst) and
  [doc/kit_setup.rst](doc/kit_setup.rst): notes for chip integration and the
  kit set-up.
- [doc/release.rst](doc/release.rst): releases 1.6, 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0, their views and open items.
- [runs/runs.rst](runs/runs.rst): the table of runs and their records.
