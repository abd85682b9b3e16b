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

![The routed top with its four engines](runs/vdec_top_routed.png)

**Status: not signed off.** The engine partition is signed off
(`SIGNOFF PASS` in `make signoff` from a clean checkout, run 28). The top
passes every check that runs, drc, lvs and slack among them, but its power
and IR-drop checks cannot run under the locked limits (see What is open), so
the top and the design are not signed off.

## Targets and results

Each figure names the run that made it; the runs, their commits and records
are in [runs/runs.rst](runs/runs.rst). Run 28 is `make signoff` from a clean
checkout of commit `ed9d2f7`, with 8 threads; its layouts are byte-identical
to runs 20 (engine) and 26 (top). Later commits change tests, documents, the
CI target and one RTL comment, and a clean-clone CI run at `8c1eb4a` passed
all 27 gates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.111 ns, setup slack >= 0 | +65.1 ps (engine), +64.5 ps (top) | sign-off, run 28 |
| Hold, fast corner | >= 0 | +9.7 ps (engine), +12.3 ps (top) | sign-off, run 28 |
| Throughput, sustained workload | 4 bits per cycle | 4.000 | sign-off bench, run 28 |
| Latency, input pins to output pins | <= 1,060 cycles | 1,054 (16 cells); 812 in the eight-cell build | sign-off bench, run 28; `make bench-eight-cell`, run 32 |
| Decoded bits | bit-exact to the model, every standard | every bench run passes | sign-off bench, run 28 |
| Flat timing, top with the four routed engines | slack >= 0, both modes, slow and fast | func setup +41.7 ps, hold +10.5 ps; shift +844.9 / +10.5 ps | own check `flat-timing`, run 28 |
| Static IR drop | 0.6% engine + 1.4% top, 2% in all | 0.30% (engine); top not run (locked limit); diagnostic 2.95% at the engines' point loads (**open**) | sign-off, run 28; diagnostic in `runs/second_pass.rst` |
| SLVT share | <= 28% of cells | 1.0% (engine), 10.7% (top) | own check `check-targets`, run 28 |
| Engine utilization | 53% | 52.5% | sign-off, run 28 |
| Outline | about 2.2:1, channels <= 12 um | 405.65 x 185.76 um (2.18:1), channels 11.83 and 11.88 um; engine 178.25 x 85.86 um | own check `check-targets`, run 28 |
| Cells | 27,000 per engine, 13,000 top, 121,000 in all | synthesized 30,093 per engine and 17,150 top; placed 33,210 per engine and 29,203 top, 162,043 in all (**top over the project's 1.5 times ceiling**) | sign-off, run 28 |
| Coverage | 90% of lines and branches | 99.8% / 99.5% (top), 99.5% / 98.8% (engine) | sign-off coverage, run 28 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 (top); 30 of 30, 19 of 20 (engine, the survivor shown equivalent) | sign-off mutants, runs 29 and 30 |

## What is open

Every item below stands in `signoff/pending` with its figure and cause.

- **Top power and IR checks do not run.** The locked limits of the top give a
  power for `fakeram7_128x64`, which sits inside the engines and not in the
  top's layout, and the sign-off command refuses a power for a macro that
  the layout does not hold. The line belongs in the engine's limits only,
  where it already is. Without it, power passes (187.4 mW) and the static
  drop reads 2.95% on VDD and 2.97% on VSS, at the centres of the engines,
  where the analysis draws each engine's 41.4 mW at a single point; the top's
  own drop elsewhere is at most 0.76%. The IR-drop sum of the two levels
  waits on the same check.
- **Cells at the top.** 29,203 placed cells against an estimate of 13,000.
  6,486 are buffers that the router's repair adds against crosstalk on nets
  into and over the engines. Turning them off gave 22,923 cells (run 25),
  but sign-off does not analyze crosstalk, so they stay.

The second review of the plan (R11 to R14 in
[doc/design_review.rst](doc/design_review.rst)) changed the reset
synchronizers, the AHB slave's answer to transfers that a reset strands, the
end of unterminated frames and the eight-cell read schedule; each change
names its failing test, and the RTL is otherwise frozen.

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`), OpenROAD and KLayout, Verilator, Python 3.11,
and the sign-off command `signoff`, which is the project's sign-off: only
`SIGNOFF PASS` at both levels signs the design off. The tools that synthesize,
place and route, simulate and check equivalence, their versions and the step
each runs, are in [tools/README.rst](tools/README.rst); the rest of the
repository calls them through `tools/tools.mk`.

| Command | What it does |
|---|---|
| `make test` | The CI gates (run by `.ci/run`): sign-off's lock, design, bench, coverage and mutants at both levels, the engine through placement with its stage checks, equivalence of the placed netlist, the early sign-off runs, the floorplan and scan checker, and the negative cases |
| `make bench` | The twelve testbench runs in the simulator |
| `make bench-eight-cell` | The eight-cell build of the engines, outside sign-off |
| `make placed-engine placed-top` | Synthesis to detailed placement of each level |
| `make final-engine final-top` | Through routing, fill and GDS |
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command at both levels and the own checks (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
| `make own-checks` | Flat timing, scan shift, four-state reset simulation, reset structure and the targets |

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
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [runs/runs.rst](runs/runs.rst): the table of runs and their records.
