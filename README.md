# Cordillera-VDEC

Cordillera-VDEC is a programmable Viterbi decoder for the satellite and
terrestrial modem SoC, in ASAP7, in two speed grades: 900 MHz and 1 GHz.
Four engines each decode one channel of a rate 1/2 to 1/4 convolutional code
with constraint length 5 to 7 and any generators (CCSDS and DVB-S streams,
IEEE 802.11 BCC, DAB at rate 1/4) at one trellis step per cycle, so the
block delivers 4 decoded bits per cycle, 3.6 Gbit/s at 900 MHz and
4.0 Gbit/s at 1 GHz. Soft symbols enter on a 64-bit stream at the west edge,
decoded bits leave on a 32-bit stream at the east edge, and an AHB-Lite slave
holds the configuration and microcode. Each engine is a hardened partition
(`vdec_engine`, eight 128x64 SRAMs of survivor memory), placed four times in
the top (`vdec_top`, four 256x32 FIFO SRAMs).

![The routed top of the 1 GHz grade of release 1.8 with its four engines](runs/vdec_top_1ghz_routed.png)

Release 1.8 replaces the pause of release 1.7. The survivor memory's read
pointers no longer read only together with a write: they trace each block
as soon as it is ready, and a block that holds a complete frame's last step
is decoded in part while the next frame of the channel waits for input. A
complete frame therefore leaves within the latency bound whatever the next
frame does (it stops, comes slowly, or waits behind another channel's full
FIFO), and a frame's bits and words are those of the model for the same
frame without stops ([doc/specification.rst](doc/specification.rst), Blocks
and the survivor memory, Frames and padding). The engine loses its input
`step_idle`, so its pins and LEF change; the top's pins, outline, floorplan,
bump plan, power grid, register map and `REVISION` (0x0000_0103) are those
of release 1.7 ([doc/release.rst](doc/release.rst), Release 1.8).

**Status: all four levels give `SIGNOFF PASS` in release run 103, but the
latency target is missed for a frame whose own input stops or slows, so the
design is not signed off on that target.** A bit decoded bit-exact to the
model needs the later steps of its own frame (up to two blocks after it, or
the frame's last step), so while a frame's input is stopped or slow its own
words wait for them. That miss stands in `signoff/pending` with its figure
(3,886 cycles after a stop of 3,000 cycles, `make bench-stop-latency`, run
101). A complete frame ahead of such a frame, and every frame at the line
rate, meets the bound. The figures below come from run 103, `make signoff
THREADS=8 SIGNOFF_ARGS=--record` from a clean checkout of commit `2d56663`
(77 minutes), which built all four levels from the RTL, signed them
off one at a time and ran the own checks of each grade. Later commits add
documents, layout pictures and the run record's `runs/signoff.csv`, none of
which `make signoff` uses.

After the release run, `make handoff handoff-readback RUN=103` built the 48
views of the four levels, read them back in 18 of 18 sessions, and found
both LEFs of the 1 GHz grade equal to the 900 MHz grade's
([doc/release.rst](doc/release.rst), Release 1.8).

## Targets and results

Each figure names the run that made it; the runs, their commits and records
are in [runs/runs.rst](runs/runs.rst), release 1.8's in
[runs/release_1_8.rst](runs/release_1_8.rst). The figures of releases 1.0 to
1.7 are in [doc/release.rst](doc/release.rst).

| Target | Required | 900 MHz grade, run 103 | 1 GHz grade, run 103 |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.111 ns (1 GHz grade: 1.000 ns), setup slack >= 0 | +50.6 ps (engine), +67.1 ps (top) | +13.3 ps (engine), +33.1 ps (top) |
| Hold, every corner | >= 0 | +10.4 ps (engine), +11.0 ps (top), fast corner | +9.6 ps (engine), +8.0 ps (top), fast corner |
| Throughput, sustained workload | 4 bits per cycle | 4.000 (3.6 Gbit/s) | 4.000 (4.0 Gbit/s) |
| Latency, input pins to output pins | <= 1,060 cycles | 1,054 measured on the workload; 1,058 by the specification's budget; a complete frame followed by a stopped, slow or held frame within the bound (own benches); **missed** for the own bits of a frame whose input stops or slows: 3,886 cycles (run 101, `signoff/pending`) | as the 900 MHz grade |
| Decoded bits | bit-exact to the model, every standard | the locked testbench passes unchanged, all twelve runs, at both levels; a frame with stops gives the model's words for the frame without them (own benches) | the same with `core_clk` at 1.0 ns |
| Flat timing, top with the four routed engines | slack >= 0, both modes, slow and fast | func setup +39.7 ps, hold +10.3 ps; shift +238.9 / +10.3 ps | func setup +35.6 ps, hold +8.6 ps; shift +264.5 / +8.6 ps |
| Power, sustained workload | stated | 25.50 mW each engine, 114.72 mW the block | 28.15 mW each engine, 126.76 mW the block |
| Static IR drop | 0.6% engine + 1.4% top (1 GHz grade: 0.4% + 1.6%), 2% in all | engine 0.138% / 0.161%, top 0.974% / 1.252% (VDD / VSS, sign-off); 1.41% in all; 0.70% / 0.68% by the own check | engine 0.155% / 0.177%, top 1.075% / 1.382%; 1.56% in all; 0.77% / 0.75% by the own check |
| Transition of nets into and over the engines | <= 150 ps on the top's data nets of both clocks | 0 pins over, worst 124.4 ps; the scan-enable tree repaired as well, worst 253.3 ps in the engine against the kit's 320 ps | 0 pins over, worst 122.4 ps; worst 316.3 ps in the engine against 320 ps |
| SLVT share | <= 28% of cells | 0.4% (engine), 2.8% (top) | 2.1% (engine), 7.5% (top) |
| Engine utilization | 53% | 53.7%, spares included | 53.7% |
| Outline and pins | frozen at RTL freeze | 405.648 x 185.760 um; every top pin at its place in the pin table (own check `pin-table-check`); the engine's pins placed anew without `step_idle` | the same, the engine's pins taken from the 900 MHz engine |
| Cells | corrected plan 30,093, 17,150 and 137,522 | synthesized 31,589 and 17,494; placed 35,156 per engine, 24,642 top, 165,266 in all | synthesized 30,959 and 17,443; placed 34,842 per engine, 22,973 top, 162,341 in all |
| Spare cells | a complete set within 18 um (engine) and 28 um (top) of every design cell | 15.98 um and 27.62 um | 16.04 um and 27.41 um |
| Coverage | 90% of lines and branches | 99.4% / 99.4% (top), 99.2% / 99.2% (engine), the locked runs with the own stop benches | as the 900 MHz grade |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (top); 30 of 30, 20 of 20 (engine); the survivor listed below | as the 900 MHz grade |

The cell plan is corrected in [doc/specification.rst](doc/specification.rst)
(Size); the locked ceilings of sign-off stand.

## What is open

`signoff/pending` holds one row, `bench-stop-latency`: the latency of a
frame whose own input stops or slows (above). Misses and weaknesses of
release 1.8, listed with the rest in [doc/release.rst](doc/release.rst):

- The latency miss above, which no design can remove while a frame's bits
  must not depend on the gaps in its input (design review W3).
- Sign-off allows twelve runs of a bench, so its bench and its release bars
  use the locked runs alone; the own benches of stopped frames count for
  coverage and mutants as extra benches but not at a release, and the
  sign-off case runs (`bench-stop-cases`) are own CI gates.
- Sign-off's mutant draw at both tops leaves one survivor of the control
  class, `decode_limit` of `u_engine3` loaded in every cycle: the tops' own
  benches never write a frame end while a block is decoded in part. The
  engine's `resume` run with a short next frame catches it, and the
  engine's draw has no survivor.
- The own stop cases exempt the late frame from the locked bench's bound
  by holding the bus after it; `make bench-stop-latency` holds it to the
  bound and fails, as listed.
- A channel whose FIFO is empty takes beats back to back only for a few
  beats, then one every four cycles while its FIFO writes, and the interface
  does not state a channel's input rate.
- `REVISION` still reads 0x0000_0103, so software cannot tell release 1.8
  from 1.7 by it; the views and the manifest tell them apart.
- The FIFO SRAMs' clock branches of the 1 GHz top are set at the slow corner
  alone; placement seeds other than seed 1 were not run for release 1.8,
  and the flow's own timing reports keep their early-arrival reference for
  output budgets.
- Vt, sizing and placement remedies were not run, because no path needed
  them; releases 1.0 to 1.7 were not built again for release 1.8, and the
  ECO own checks `eco-masks-negative`, `eco-wires-negative` and
  `eco-route-check-negative` were not run, because they need the build of
  release 1.3's fix.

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
| `make bench-stop bench-stop-cases bench-stop-eight-cell` | The own runs of stopped and slow frames and of a beat held in the input buffer, on the top, and their negative runs in `bench-stop-negative` (CI) |
| `make bench-engine-stop` | The engine alone in both builds, with a frame's steps stopped, stalled and resumed, against the model and against the first frame's timing alone (CI) |
| `make bench-stop-latency` | Every word of the stop cases against the latency bound, the late frames' own words included; fails with the listed miss (outside CI) |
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
settings file. It also runs the own benches of stopped frames and held
beats. The early sign-off runs on every level, the grade's two included,
and the grade's engine is synthesized and placed in CI as the 900 MHz
engine is. The bench at 1.0 ns, coverage and mutants of the grade's own
configurations run in `make signoff` (run 103). A clean-clone `.ci/run` of commit `2d56663`, the release run's,
passed 53 of 53 gates in 15 min 52 s beside it (run 104).

The ECO stages of `flow/eco.mk` (a fix in metal only from patches in `eco/`,
the method of release 1.3) stay in the tree, outside the build and CI, for
the next change, and refuse to start while `eco/` holds no patch. They run
at commit `e6b6f3b`, whose `eco/` holds the patches of release 1.3's fix
(`vdec_top_eco2`), and release 1.1's ECO (`vdec_top_eco1`) at `4606ee6`.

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
- [doc/release.rst](doc/release.rst): releases 1.8 to 1.0, their views, open items and the figures of earlier releases.
- [runs/runs.rst](runs/runs.rst): the table of runs and their records.
