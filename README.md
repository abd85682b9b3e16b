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

![The routed top of the 1 GHz grade of release 1.7 with its four engines](runs/vdec_top_1ghz_routed.png)

Release 1.7 mends two defects of the function and two checks, and
implements and signs off both grades again. An engine now pauses an open
frame whose input has stopped while a complete frame of its channel waits to
be traced, so the complete frame's words leave
([doc/specification.rst](doc/specification.rst), Frames and padding), and
`CHAN_STATUS` no longer shows a channel idle while its beat waits in the
input buffer ([doc/interface.rst](doc/interface.rst)). The engine levels'
sign-off runs the testbench's twelve runs, and both tops hold the
`fabric_clk` data nets to the 150 ps transition limit that stands in for a
crosstalk analysis. The engine gains the input `step_idle`, so its pins and
LEF change; the top's pins, outline, floorplan, bump plan, power grid,
register map and `REVISION` (0x0000_0103) are those of release 1.6
([doc/release.rst](doc/release.rst), Release 1.7).

**Status: both grades signed off, release 1.7.** `vdec_engine` and
`vdec_top` (900 MHz) and `vdec_engine_1ghz` and `vdec_top_1ghz` (1 GHz) give
`SIGNOFF PASS` in release run 97, with `signoff/pending` empty, and the own
checks of both grades pass. The figures below come from run 97, `make
signoff THREADS=8 SIGNOFF_ARGS=--record` from a clean checkout of commit
`69bee24` (74 minutes), which built all four levels from the RTL, signed
them off one at a time and ran the own checks of each grade. Later commits
add own testbench cases, documents, layout pictures and the run record's
`runs/signoff.csv`, none of which `make signoff` uses.

After the release run, `signoff run --release` passed on all four levels,
the record check included, and `make handoff handoff-readback RUN=97` built
the 48 views of the four levels, read them back in 18 of 18 sessions, and
found both LEFs of the 1 GHz grade equal to the 900 MHz grade's and the
top's LEF equal to release 1.6's byte for byte
([doc/release.rst](doc/release.rst), Release 1.7).

## Targets and results

Each figure names the run that made it; the runs, their commits and records
are in [runs/runs.rst](runs/runs.rst), release 1.7's in
[runs/release_1_7.rst](runs/release_1_7.rst). The figures of releases 1.0 to
1.6 are in [doc/release.rst](doc/release.rst).

| Target | Required | 900 MHz grade, run 97 | 1 GHz grade, run 97 |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.111 ns (1 GHz grade: 1.000 ns), setup slack >= 0 | +50.0 ps (engine), +55.0 ps (top) | +29.2 ps (engine), +54.3 ps (top) |
| Hold, every corner | >= 0 | +10.0 ps (engine), +8.4 ps (top), fast corner | +13.3 ps (engine), +8.4 ps (top), fast corner |
| Throughput, sustained workload | 4 bits per cycle | 4.000 (3.6 Gbit/s) | 4.000 (4.0 Gbit/s) |
| Latency, input pins to output pins | <= 1,060 cycles | 1,054 measured on the workload; 1,058 by the specification's budget | as the 900 MHz grade |
| Decoded bits | bit-exact to the model, every standard | the locked testbench passes unchanged, all twelve runs, at both levels | the same with `core_clk` at 1.0 ns |
| Flat timing, top with the four routed engines | slack >= 0, both modes, slow and fast | func setup +41.8 ps, hold +9.8 ps; shift +369.5 / +9.8 ps | func setup +36.4 ps, hold +8.3 ps; shift +253.1 / +8.3 ps |
| Power, sustained workload | stated | 25.98 mW each engine, 116.51 mW the block | 28.71 mW each engine, 129.13 mW the block |
| Static IR drop | 0.6% engine + 1.4% top (1 GHz grade: 0.4% + 1.6%), 2% in all | engine 0.141% / 0.164%, top 0.992% / 1.275% (VDD / VSS, sign-off); 1.44% in all; 0.72% / 0.70% by the own check | engine 0.185% / 0.180%, top 1.096% / 1.411%; 1.60% in all; 0.82% / 0.77% by the own check |
| Transition of nets into and over the engines | <= 150 ps on the top's data nets of both clocks | 0 pins over, worst 138.9 ps; `fabric_clk` paths +181.9 ps setup and +10.7 ps hold, at most 97.6 ps on them | 0 pins over, worst 124.8 ps; `fabric_clk` paths +232.1 ps and +10.6 ps, at most 80.1 ps on them |
| SLVT share | <= 28% of cells | 0.5% (engine), 1.4% (top) | 1.0% (engine), 3.7% (top) |
| Engine utilization | 53% | 53.0%, spares included | 52.5% |
| Outline and pins | frozen at RTL freeze | 405.648 x 185.760 um; every top pin at its place in the pin table (own check `pin-table-check`); the engine's pins placed anew for `step_idle` | the same, both LEFs equal to the 900 MHz grade's (hand-off check) |
| Cells | corrected plan 30,093, 17,150 and 137,522 | synthesized 30,722 and 17,682; placed 34,287 per engine, 24,188 top, 161,336 in all | synthesized 29,329 and 17,459; placed 33,203 per engine, 24,176 top, 156,988 in all |
| Spare cells | a complete set within 18 um (engine) and 28 um (top) of every design cell | 16.04 um and 27.46 um | 16.01 um and 27.68 um |
| Coverage | 90% of lines and branches | 98.3% / 98.1% (top), 96.4% / 95.7% (engine) | as the 900 MHz grade |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (top); 28 of 30, 16 of 20 (engine); survivors listed below | as the 900 MHz grade |

The cell plan is corrected in [doc/specification.rst](doc/specification.rst)
(Size); the locked ceilings of sign-off stand.

## What is open

Nothing stands in `signoff/pending`: all four levels sign off in run 97.
Misses and weaknesses of release 1.7, listed with the rest in
[doc/release.rst](doc/release.rst):

- Latency when a frame's input does not keep the line rate, three listed
  misses outside CI (`make bench-pause-latency`): the bits of a frame whose
  input stops wait out the 16 idle cycles before the pause (1,063 cycles in
  `pause_merge_end`); a frame that stops with no complete frame waiting
  stalls, and its taken bits wait for its input (2,547 in
  `pause_none_waiting`); a source at two thirds of the line rate never idles
  for 16 cycles, so the earlier frame's words wait for its stalls (1,838 in
  `pause_slow_source`). Words are bit-exact in all three.
- A paused frame's bits near the pause are decoded as at an unterminated end
  and start, so they can differ from those of the same frame sent without a
  pause. A beat taken within about three cycles of the idle count's end can
  still meet the pause.
- Sign-off's coverage and mutants use the locked runs, which never pause a
  frame: coverage of the engine fell from 99.0% / 98.2% to 96.4% / 95.7%,
  and six mutants of the pause survived its draw (five in the engine, one at
  the top). Applied to a copy of the RTL, each fails an own CI run
  (`bench-pause`, `bench-pause-words`), the one that holds `dec_pause`'s
  reset value at 0 taken as `dec_pause` held at 0. The engine's other
  survivor is the reversal-buffer mutant argued equivalent in
  [doc/verification.rst](doc/verification.rst).
- A channel whose FIFO is empty takes beats back to back only for a few
  beats, then one every four cycles while its FIFO writes, and the interface
  does not state a channel's input rate.
- `REVISION` still reads 0x0000_0103, so software cannot tell release 1.7
  from 1.6 by it; the views and the manifest tell them apart.
- The FIFO SRAMs' clock branches of the 1 GHz top are set at the slow corner
  alone; other placement seeds than seed 1 were not run for release 1.7, and
  the flow's own timing reports keep their early-arrival reference for
  output budgets, so they read below flat timing and sign-off on the
  engines' functional scan outputs.
- Vt, sizing and placement remedies were not run, because no path needed
  them; releases 1.0 to 1.6 were not built again for release 1.7, and the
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
| `make bench-engine-stop` | The engine alone in both builds, with a frame's steps stopped and stalled, against the model (CI) |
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
configurations run in `make signoff` (run 97). A clean-clone `.ci/run` of
commit `208b20a` passed 51 of 51 gates in 16 min 50 s beside the release
run (run 98), and one of commit `ffc1813`, with the pause cases' words
check, 53 of 53 in 16 min 21 s (run 99), and one of commit `5fb8294`, which
adds documents, the manifest and the read-back, 53 of 53 in 16 min 19 s
(run 100).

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
- [doc/release.rst](doc/release.rst): releases 1.7 to 1.0, their views, open items and the figures of earlier releases.
- [runs/runs.rst](runs/runs.rst): the table of runs and their records.
