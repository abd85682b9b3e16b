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
(`SIGNOFF PASS`, run 14). The top is routed to GDS and has been through a
whole sign-off run, with the open items listed below and in
`signoff/pending`.

## Targets and results

Each figure names the run that made it; the runs and the commits they were
made at are in [runs/runs.rst](runs/runs.rst). Layout figures are from the
engine's passing run 14 and the top's run 19 on the current grid (run 13 was
the whole run on the first grid), bench figures from sign-off's bench at
commit `0d9e029`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.111 ns, setup slack >= 0 | +104.9 ps (engine), +30.6 ps (top) | sign-off runs 14 and 19 |
| Hold, fast corner | >= 0 | +12.5 ps (engine), +12.9 ps (top) | sign-off runs 14 and 19 |
| Throughput, sustained workload | 4 bits per cycle | 4.000 | bench `workload` |
| Latency, input pins to output pins | <= 1,060 cycles | 1,054 | bench `workload`, `r1_worst` |
| Decoded bits | bit-exact to the model, every standard | 11 runs pass | bench |
| Flat timing, top with the four routed engines | slack >= 0, both modes, slow and fast | setup +6.3 ps, hold +10.3 ps (func); shift +854.7 / +10.3 ps | own check `flat-timing`, run 16 |
| Static IR drop | 0.6% engine + 1.4% top, 2% in all | 0.26% (engine); top 1.61% VDD, 1.83% VSS (**miss**) | sign-off run 14; top: power and IR run alone, run 18 |
| SLVT share | <= 28% of cells | 1.6% (engine), 11.4% (top) | own check `check-targets` on the routed layouts |
| Engine utilization | 53% | 49.9% (**miss**, outline derived again at RTL freeze) | sign-off run 11 |
| Outline | about 2.2:1, channels <= 12 um | 415.15 x 190.08 um (2.18:1), channels 11.77 and 11.88 um; engine 183.06 x 88.02 um | own check `check-targets` |
| Cells | 27,000 per engine, 13,000 top, 121,000 in all | 30,101 per engine, 17,369 top, 137,773 in all after synthesis; 163,164 placed with clock, hold and repair buffers | synthesis; sign-off placement |
| Coverage | 90% of lines and branches | 99.8% / 99.5% (top), 99.5% / 98.7% (engine) | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (top); 29 of 30, 19 of 20 (engine) | sign-off mutants |

## What is open

Every item below stands in `signoff/pending` with its figure and cause.

- **Top static IR drop.** Run alone without the locked line described next,
  power and IR drop gave 3.83% on VDD and 7.39% on VSS against the top's share
  of 1.4% on the first grid. M8 and M9 straps every 6.25 um, centred on the
  bump rows, bring it to 1.61% and 1.83% (run 18, `runs/top_grid.rst`); the
  rest is the engines' 165 mW spreading through M8 and M9 between bumps, and
  needs the bump map or the split of the 2% settled with the chip. The
  top's layout with this grid passes sign-off's placement, grid, routing,
  macros, electrical, slack, lvs and clocks (run 19); its drc has not been
  run.
- **Top power and IR checks do not run.** The locked limits of the top give a
  power for `fakeram7_128x64`, which sits inside the engines and not in the
  top's layout, and the sign-off command refuses a power for a macro that the
  layout does not hold. The line belongs in the engine's limits only, where it
  already is.
- **Top record.** The top's last whole sign-off run (run 13) predates the
  fix of the engine's assertions for random start states; its netlist
  simulations (run 15) and its check of the engine's level (run 17) pass
  alone since. The recorded figures follow a whole run once power and IR
  drop run at the top.
- **Engine utilization.** 49.9% on the routed engine against 53%, because the
  first-cut outline allowed 12% growth to routing where 2.5% came. The
  outline that 53% gives (engine 177.5 x 85.5 um, top 404.1 x 185.1 um) is
  derived in the specification at RTL freeze and is the next pass's.
- **Cell counts.** The engine is 11% and the top 34% over the plan's
  estimates after synthesis, inside the ceilings; placed, the top holds
  29,556 cells, most of them clock, hold and repair buffers.

- **The whole chain in one go.** `make signoff` builds both levels to GDS
  and runs the sign-off command and the own checks; its stages have been run
  one by one (runs 1 to 18), but not yet as one run from a clean checkout.
  CI takes about 25 minutes, over its aim of 20, most of it in mutants.

RTL is frozen (see the specification): a change now needs a reason from a
report, a review or a failing test, named in its commit.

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
| `make bench` | The eleven testbench runs in the simulator |
| `make bench-eight-cell` | The eight-cell build of the engines, outside sign-off |
| `make placed-engine placed-top` | Synthesis to detailed placement of each level |
| `make final-engine final-top` | Through routing, fill and GDS |
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command at both levels and the own checks |
| `make own-checks` | Flat timing, scan shift, four-state reset simulation and the targets |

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
