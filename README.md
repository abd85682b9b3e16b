# Cordillera-VDEC

Cordillera-VDEC is a programmable Viterbi decoder for the satellite and
terrestrial modem SoC, in ASAP7 at 900 MHz. Four engines each decode one
channel of a rate 1/2 to 1/4 convolutional code with constraint length 5 to 7
and any generators (CCSDS and DVB-S streams, IEEE 802.11 BCC, DAB at rate
1/4) at one trellis step per cycle, so the block delivers 4 decoded bits per
cycle, 3.6 Gbit/s. Soft symbols enter on a 64-bit stream at the west edge,
decoded bits leave on a 32-bit stream at the east edge, and an AHB-Lite slave
holds the configuration and microcode. Each engine is a hardened partition
(`vdec_engine`, eight 128x64 SRAMs of survivor memory), placed four times in
the top (`vdec_top`, four 256x32 FIFO SRAMs).

![The routed top of release 1.2 with its four engines](runs/vdec_top_routed.png)

**Status: release 1.3, not signed off as a whole.** Release 1.3 is a fix in
metal only of the routed top of release 1.2: it adds the interrupt
`IRQ_STATUS.CORE_READY` for software that resets the core domain alone, and
`REVISION` reads 0x0000_0103. Every cell of release 1.2 keeps its master and
place; three spare sets near the register block hold the three new
registers and fifteen gates, and only M1 to M5 and V1 to V4 change
(sign-off level `vdec_top_eco2`, frozen against the routed top of 1.2). The
fixed top passes every check of sign-off but the static IR-drop check, as
the top of 1.2 does (`SIGNOFF OPEN`, 29 checks passed, `frozen` and `equiv`
among them); the engines are those of release 1.2 (`SIGNOFF PASS`). The
figures of release 1.3 come from run 62, `make signoff` from a clean
checkout of commit `f7522c0` with 8 threads and `--record`, which rebuilt
both levels of release 1.2 byte for byte as run 61 built them and then the
fix. Releases 1.0 and 1.1 are rebuilt from commit `4606ee6` with the locked
limits of `vdec_top_eco2` added, byte for byte as run 56 built them (run
63). Later commits change documents, run records, pending rows, log
excerpts and the picture script of the fix, which `make signoff` does not
run; a clean-clone `.ci/run` at `c20b92c` passed 41 of 41 gates in 15
minutes.

Release 1.2 implements both levels again from the RTL: the byte order and revision register of
release 1.1 now in the RTL, a register write in flight at a core reset that
never takes effect after it, `REVISION` 0x0000_0102 from tie cells that a
fix in metal only can change, and spare cells in both levels for such fixes.
The pins, outline, grid and constraints are those of release 1.0. The engine
is signed off (`SIGNOFF PASS`). The top passes every check of sign-off but
the static IR-drop check (`SIGNOFF OPEN`, 28 checks passed), which draws each
engine's current at one point on each of its supply pins and reads 1.78%
(VDD) and 2.28% (VSS) against the top's 1.4%. The project's own check, with
each engine's current drawn along its pins as the engine's own run draws it,
reads 1.19% and 1.22% in the top and 1.44% and 1.38% with the engine's own
drop, within 2%. The figures of release 1.2 come from run 61, `make signoff`
from a clean checkout of commit `abf7016` with 8 threads and `--record`;
those of release 1.1 from run 56 (commit `4606ee6`, which also rebuilds
release 1.0 byte for byte) and those of release 1.0 from run 47 (commit
`f065ae2`). The releases are described in [doc/release.rst](doc/release.rst).

## Targets and results

Each figure names the run that made it; the runs, their commits and records
are in [runs/runs.rst](runs/runs.rst), the last ones in
[runs/fix_1_3.rst](runs/fix_1_3.rst), [runs/respin.rst](runs/respin.rst),
[runs/eco1.rst](runs/eco1.rst) and [runs/closure.rst](runs/closure.rst).
Releases 1.0 and 1.1 share the engine, and so do releases 1.2 and 1.3.

| Target | Required | Release 1.0, run 47 | Release 1.1, run 56 | Release 1.2, run 61 | Release 1.3, run 62 |
|---|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.111 ns, setup slack >= 0 | +65.1 ps (engine), +96.6 ps (top) | +65.1 ps (engine), +92.8 ps (top) | +112.5 ps (engine), +129.8 ps (top) | +112.5 ps (engine), +130.4 ps (fixed top) |
| Hold, every corner | >= 0 | +9.7 ps (engine), +12.3 ps (top, fast corner) | +9.7 ps (engine), +12.3 ps (top) | +16.7 ps (engine), +10.7 ps (top, fast corner) | +16.7 ps (engine), +10.7 ps (fixed top, fast corner) |
| Throughput, sustained workload | 4 bits per cycle | 4.000 | 4.000, also with channels 1 and 2 in byte order 1 | 4.000, as release 1.1 | 4.000 |
| Latency, input pins to output pins | <= 1,060 cycles | 1,054 (16 cells); 812 in the eight-cell build (run 32) | 1,054 | 1,054 | 1,054 |
| Decoded bits | bit-exact to the model, every standard | every bench run passes | every bench run passes, both byte orders | every bench run passes, register writes under core resets of 0.5 ns to 2.5 us included | every bench run passes, `CORE_READY` under core, fabric and nested resets included |
| Flat timing, top with the four routed engines | slack >= 0, both modes, slow and fast | func setup +75.0 ps, hold +10.5 ps; shift +358.9 / +10.5 ps | func setup +75.8 ps, hold +10.5 ps; shift +358.1 / +10.5 ps | func setup +90.5 ps, hold +10.8 ps; shift +767.3 / +10.8 ps | func setup +90.5 ps, hold +10.8 ps; shift +730.3 / +10.8 ps |
| Power, sustained workload | stated | 41.43 mW each engine, 187.47 mW the block | as release 1.0 | 41.14 mW each engine, 186.18 mW the block | 41.14 mW each engine, 186.19 mW the block |
| Static IR drop | 0.6% engine + 1.4% top, 2% in all | engine 0.26% / 0.30%; top 1.79% / 2.29% by sign-off (**open**, `tool:`), 1.19% / 1.21% by the own check; in all 1.44% / 1.39% by the own check, 2.04% / 2.59% by sign-off's figures (**open**) | as release 1.0 (**open**) | engine 0.26% / 0.30%; top 1.78% / 2.28% by sign-off (**open**, `tool:`), 1.19% / 1.22% by the own check; in all 1.44% / 1.38% by the own check, 2.03% / 2.57% by sign-off's figures (**open**) | as release 1.2: top 1.78% / 2.28% by sign-off (**open**, `tool:`), 1.19% / 1.22% by the own check; in all 1.44% / 1.38% by the own check (**open** on sign-off's figures) |
| Transition of nets into and over the engines | <= 150 ps (derived in the specification) | 0 pins over | 0 pins over | 0 pins over (sign-off's electrical check) | 0 pins over |
| SLVT share | <= 28% of cells | 1.0% (engine), 11.4% (top) | 1.0% (engine), 11.4% (top) | 1.5% (engine), 5.5% (top) | as release 1.2 |
| Engine utilization | 53% | 52.5% | the engine of 1.0 | 53.2%, spares included | the engine of 1.2 |
| Outline and pins | frozen at RTL freeze | 405.648 x 185.760 um (2.18:1), channels 11.83 and 11.88 um; engine 178.254 x 85.860 um | unchanged (sign-off frozen) | unchanged; every pin at its place of release 1.0 (own check `pin-table-check`) | unchanged (sign-off frozen: base layers, ports, pins, pin order, outline) |
| Cells | requirements' estimate 27,000 per engine, 13,000 top, 121,000 in all; corrected plan 30,093, 17,150 and 137,522 | synthesized 30,093 and 17,150; placed 33,210 per engine (1.10 of the plan), 24,678 top (1.44), 157,518 in all (1.15), within 1.5 times | top synthesized 17,326, placed 24,806 (1.45), 157,646 in all (1.15) | synthesized 30,093 and 17,443; placed 34,662 per engine (1.15), 24,823 top (1.45), 163,471 in all (1.19), spares included | those of release 1.2; no cell added, removed, moved or resized |
| Spare cells | every design cell within reach of a complete set (specification, Spare cells) | | | 60 sets per engine, worst cell 16.0 um from a set (18 um allowed); 33 sets at the top, 26.3 um (28 um) | sets 25, 28 and 31 used; 1,734 cells near them 100.85 um from a free set (101 um allowed), the rest 26.3 um (28 um) |
| ECO: cells added, moved, removed; nets rerouted | 1.1: at most 160, 0, 0 and 500 nets; 1.3: 0, 0, 0, none resized, at most 45 nets | | 128, 0, 0; 275 | | 0, 0, 0 and none resized; 41 nets rerouted (at most 45), masks M1 to M5 and V1 to V4 |
| Coverage | 90% of lines and branches | 99.8% / 99.5% (top), 99.5% / 98.8% (engine) | 99.8% / 99.5% (ECO top) | 99.8% / 99.5% (top), 99.5% / 98.8% (engine) | 99.8% / 99.5% (fixed top) |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 (top); 30 of 30, 19 of 20 (engine, the survivor proved equivalent by sign-off) | 30 of 30, 20 of 20 (ECO top) | 30 of 30, 20 of 20 (top); 30 of 30, 19 of 20 (engine, as 1.0); 42 mutants of the changed modules, the two real survivors killed by new trials | 30 of 30, 20 of 20 (fixed top) |

The cell plan is corrected in [doc/specification.rst](doc/specification.rst)
(Size): with 16 trellis cells, the only setting that decodes 4 bits per
cycle, the first synthesis of the frozen RTL gave 30,093 cells an engine and
17,150 at the top. The locked ceilings of sign-off stand.

## What is open

Every item below stands in `signoff/pending` with its figures and cause.
The fixed top of release 1.3 carries the same two items under its own keys
(`vdec_top_eco2:ir`, `targets-ir-drop-eco2`), with the same figures, since
the fix changes no cell and no layer of the grid.

- **The top's static IR-drop check (`vdec_top:ir`, `tool:`).** Sign-off's
  analysis ties each engine's current to the middle of each of its M6 supply
  pins, while the layout draws it along the whole pin, which the top crosses
  with M7 every 5.4 um. The check reads 1.78% (VDD) and 2.28% (VSS) at those
  nodes on the top of release 1.2 (run 61), as on the tops of 1.0 and 1.1,
  and read the same when it was tried again with signoff 1.6d (runs 48 and
  61); before the M7 straps over the engines were doubled it read 2.95% and
  2.97%, and 10 to 14 mV of the 20.7 mV was the M6 between the node and the
  nearest strap. The own check `ir-check` stands in, reading 1.19% and 1.22%
  in the top ([doc/own_checks.rst](doc/own_checks.rst)).
- **The IR-drop sum of the levels (`targets-ir-drop`).** On sign-off's
  figures it is 2.03% (VDD) and 2.57% (VSS) against 2%; by the own check it
  is 1.44% and 1.38%. Three changes of the top's grid went into it: the M8
  and M9 mesh at a 6.25 um pitch under the bumps (run 19), the M7 pairs over
  the engines doubled (run 44), and the check with the engines drawn where
  they draw ([runs/closure.rst](runs/closure.rst)).

The placement region for the channel registers that the plan of release 1.2
asked for was tried and not kept: none cut the targeted buffer classes while
the write path's slack held ([runs/respin.rst](runs/respin.rst)).

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`), OpenROAD and KLayout, Verilator, Python 3.11,
and the sign-off command `signoff`, which is the project's sign-off: only
`SIGNOFF PASS` at every level signs the design off. The tools that synthesize,
place and route, simulate and check equivalence, their versions and the step
each runs, are in [tools/README.rst](tools/README.rst); the rest of the
repository calls them through `tools/tools.mk`.

| Command | What it does |
|---|---|---|
| `make test` | The CI gates (run by `.ci/run`): sign-off's lock, design, bench, coverage and mutants at both levels and on the fixed top of 1.3 (its patched sources), the engine through placement with its stage checks and spare check, equivalence of the placed netlist, the early sign-off runs, the floorplan and scan checker, the model's tests, and the negative cases |
| `make bench` | The twelve testbench runs in the simulator |
| `make bench-eight-cell` | The eight-cell build of the engines, outside sign-off |
| `make placed-engine placed-top` | Synthesis to detailed placement of each level |
| `make final-engine final-top` | Through routing, fill and GDS |
| `make signoff` | Both levels of release 1.2 from a clean checkout to GDS, then the fix of release 1.3 on its top, the sign-off command on the engine, the top and the fixed top, and the own checks on both tops (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`); releases 1.0 and 1.1 are built by `make signoff` at commit `4606ee6` with the locked limits of `vdec_top_eco2` added (doc/release.rst) |
| `make own-checks`, `make own-checks-eco` | Flat timing, scan shift, four-state reset simulation, reset structure, the targets, the static drop with the engines spread over their pins, the spare cells' reach and the pin table, on the top of 1.2 and on the fixed top of 1.3 |
| `make eco-final eco-gds eco-views eco-wires eco-paths` | The fix of release 1.3 in metal only on the routed top of release 1.2, from the patches in `eco/`: difference, synthesis onto the spare kinds, choice of sets, edit, route, extraction, views, the wiring report and the changed paths |
| `make handoff handoff-readback RUN=name` | Every hand-off view of the engine, the top and the fixed top in `build/handoff/`, the spare-cell lists, the fix's list of changed masks, the manifest, and the read-back of the views in OpenROAD |
| `make image-vdec_top`, `make image-vdec_engine` | The pictures of the routed levels, as committed in `runs/` |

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
- [doc/release.rst](doc/release.rst): releases 1.3, 1.2, 1.1 and 1.0, their views and open items.
- [runs/runs.rst](runs/runs.rst): the table of runs and their records.
