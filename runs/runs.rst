Runs
====

One row for each run that decided something. Slack is setup at the slow
corner (SS, 0.63 V, 100 C) with 5% derate, 10% on the SRAM views and 30 ps
uncertainty; before the clock tree it is taken with ideal clocks, and hold is
not judged. From the clock tree on, clocks are propagated, and hold is the
worst over the slow and fast corners. A dash marks a figure that the stage
reached does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - 9cac320
     - vdec_engine
     - detailed placement
     - +104.8
     - 0
     - -
     - -
     - -
     - 30,101 cells, 6,875.6 um2 synthesized; die 183.06 x 88.02 um, 49%
       placed
     - :doc:`first_placement`
   * - 2
     - 9cac320
     - vdec_top
     - detailed placement, engines as abstracts
     - +80.7
     - 0
     - -
     - -
     - -
     - 17,369 cells; die 415.15 x 190.08 um, aspect 2.18
     - :doc:`first_placement`
   * - 3
     - work tree after 48c018e
     - vdec_engine
     - final, GDS; signals M2 to M6
     - +78.6
     - 0
     - +12.4
     - none
     - 0
     - die 183.06 x 88.02 um
     - :doc:`first_route`
   * - 4
     - work tree after 48c018e
     - vdec_top
     - global route failed at the spine
     - -
     - -
     - -
     - 143% at the spine
     - -
     - die 415.15 x 190.08 um
     - :doc:`first_route`
   * - 5
     - work tree after 48c018e
     - vdec_engine
     - global route failed, signals held to M5
     - -164.4 (global route)
     - -
     - -
     - 154% beside the SRAMs
     - -
     - -
     - :doc:`first_route`
   * - 6
     - work tree after 48c018e
     - vdec_engine
     - final, GDS, views; M6 band for the top
     - +91.2
     - 0
     - +12.6
     - none
     - 0
     - 50% utilization
     - :doc:`first_route`
   * - 7
     - work tree after 48c018e
     - vdec_top
     - final, GDS, against run 6
     - +45.8
     - 0
     - +10.2
     - none
     - 0
     - 90% with engines
     - :doc:`first_route`
   * - 8
     - work tree after 48c018e
     - vdec_engine
     - final, GDS, views; SRAM clocks on ungated leaves
     - +104.9
     - 0
     - +12.6
     - none
     - 0
     - 33,474 placed cells, 49.9%
     - :doc:`first_route`
   * - 9
     - work tree after 48c018e
     - vdec_top
     - final, GDS, against run 8
     - +20.7
     - 0
     - +12.7
     - none
     - 0
     - 90% with engines
     - :doc:`first_route`
   * - 10
     - work tree after 48c018e
     - vdec_engine
     - sign-off of run 6: 19 passed, 9 failed
     - +91.7
     - 0
     - +12.5
     - none
     - 0
     - -
     - :doc:`engine_signoff`
   * - 11
     - work tree after 48c018e
     - vdec_engine
     - sign-off of run 8: 26 passed, gatesim and record failed
     - +104.9
     - 0
     - +12.5
     - none
     - 0
     - 33,474 placed cells, 49.9%
     - :doc:`engine_signoff`
   * - 12
     - work tree after 48c018e
     - vdec_top
     - sign-off of run 9, stopped after gatesim: structure, crossings, electrical, sdc, power, ir, gatesim failed
     - -
     - -
     - -
     - none
     - 0
     - -
     - :doc:`top_signoff`
   * - 13
     - work tree after 48c018e
     - vdec_top
     - sign-off after port buffers, crossings and port entries: lock, power, ir, gatesim failed
     - +46.0
     - 0
     - +8.8
     - none
     - 0
     - 90% with engines
     - :doc:`top_signoff`
   * - 14
     - 0d9e029
     - vdec_engine
     - whole sign-off of run 8 with ``--record``: SIGNOFF PASS
     - +104.9
     - 0
     - +12.5
     - none
     - 0
     - 33,474 placed cells, 49.9%
     - :doc:`engine_signoff_pass`
   * - 15
     - 0d9e029
     - vdec_top
     - netlist simulations alone on the layout of run 9: 22 of 22 pass
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`engine_signoff_pass`
   * - 16
     - fc43e1d
     - vdec_top with four engines
     - flat timing of runs 8 and 9, both modes, slow and fast
     - +6.3
     - 0
     - +10.3
     - -
     - -
     - -
     - :doc:`../doc/own_checks`
   * - 17
     - 0d9e029
     - vdec_top
     - lock and levels alone, against run 14: pass
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`engine_signoff_pass`
   * - 18
     - work tree after 2a18c09
     - vdec_top
     - M8 and M9 straps every 6.25 um; power and IR drop alone, then route with the gate at 7%
     - +5.1 (router)
     - 0
     - +13.1 (router)
     - none
     - 0
     - IR drop 1.61% VDD, 1.83% VSS
     - :doc:`top_grid`
   * - 19
     - 8dca478
     - vdec_top
     - layout of run 18 rebuilt with the gate in force; sign-off placement, grid, routing, macros, electrical, slack, lvs and clocks alone: all pass
     - +30.6
     - 0
     - +12.9
     - none
     - 0
     - 90% with engines
     - :doc:`top_grid`
   * - 20
     - 70515f6
     - vdec_engine
     - final, GDS and views on the frozen outline (growth to routing 1.03)
     - +68.8 (router)
     - 0
     - +10.5 (router)
     - none
     - 0
     - die 178.254 x 85.860 um, 52% (router)
     - :doc:`second_pass`
   * - 21
     - 70515f6
     - vdec_top
     - final, GDS and views on the engine of run 20; own checks (flat timing, scan shift, reset simulation, reset structure) pass
     - +36.8 (router)
     - 0
     - +12.2 (router)
     - none
     - 0
     - die 405.648 x 185.760 um; 29,061 cells
     - :doc:`second_pass`
   * - 22
     - 70515f6
     - vdec_engine
     - whole sign-off with record: SIGNOFF PASS
     - +65.1
     - 0
     - +9.7
     - none
     - 0
     - 52.5%; IR 0.30%; 41.4 mW
     - :doc:`second_pass`
   * - 23
     - 70515f6
     - vdec_top
     - sign-off's layout checks, drc and levels on run 21: drc fails M6.AUX.3 at 12 points
     - +41.3
     - 0
     - +12.0
     - none
     - 12
     - 90% with engines
     - :doc:`second_pass`
   * - 24
     - work tree after 70515f6
     - vdec_top
     - west strip 12 um wider, to global route: stopped by the 7% gate (-82.6 ps after repair); not adopted
     - -82.6 (global route)
     - -
     - -
     - -
     - -
     - die 417.744 um wide; 21,127 cells placed
     - :doc:`second_pass`
   * - 25
     - work tree after 70515f6
     - vdec_top
     - the router's crosstalk cures off in the route stage, to detailed route; not adopted
     - -14.5 (routed, before the final repair)
     - -
     - +11.0 (router)
     - none
     - -
     - 22,923 cells against 29,061
     - :doc:`second_pass`
   * - 26
     - a5e47a8
     - vdec_top
     - FIFO rows snapped between M6 pairs; final, GDS and views
     - +41.0 (router)
     - 0
     - +12.8 (router)
     - none
     - -
     - 29,203 cells
     - :doc:`second_pass`
   * - 27
     - a5e47a8
     - vdec_top
     - sign-off's drc, placement, routing, lvs, slack, electrical, macros and clocks on run 26: all pass
     - +64.5
     - 0
     - +12.3
     - none
     - 0
     - 90% with engines
     - :doc:`second_pass`
   * - 28
     - ed9d2f7
     - both
     - make signoff from a clean checkout (8 threads) with record: engine SIGNOFF PASS; top 27 checks pass, power and ir open on the locked limit, record asks for its pending row to go; own checks pass but check-targets (cell count, IR sum)
     - +65.1 (engine), +64.5 (top)
     - 0
     - +9.7 (engine), +12.3 (top)
     - none
     - 0
     - layouts byte-identical to runs 20 and 26
     - :doc:`second_pass`
   * - 29
     - 4644fa4
     - vdec_engine
     - sign-off's mutants group after the mark_release case: 30 of 30, 19 of 20 in control logic; the survivor (a reversal-buffer slot enable) is equivalent with scan_en at 0
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`../doc/verification`
   * - 30
     - ec4fbde
     - vdec_top
     - sign-off's mutants group after the merger_turns case and the slow-fabric phase: 30 of 30, 20 of 20
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`../doc/verification`
   * - 31
     - ec4fbde
     - both
     - sign-off's bench and gatesim groups with the final testbench on the layouts of runs 20 and 26: pass at both levels
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`second_pass`
   * - 32
     - ec4fbde
     - vdec_engine, eight cells
     - make bench-eight-cell: eight_cell and eight_cell_worst pass bit-exact, latency 801 and 812 cycles against 1,060 (1,067 on eight_cell_worst before R14)
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`../doc/design_review`
   * - 33
     - 0862e89
     - vdec_top
     - sign-off power and ir on the rebuilt layout of run 26, before the engine's run: engines counted at 0 W, 21.6 mW, drop 0.67% VDD and 1.23% VSS (the top alone)
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`closure`
   * - 34
     - work tree after 0862e89
     - vdec_top
     - final, router's extraction; crosstalk cures off, no transition limit: engine pins up to 195 ps
     - +35.5
     - 0
     - +11.0
     - none
     - 0
     - 21,921 cells
     - :doc:`closure`
   * - 35
     - work tree after 0862e89
     - vdec_top
     - final, router's extraction; cures off, 100 ps on core_clk data nets: 4 pins at their limit
     - +12.9
     - 0
     - +10.9
     - none
     - 0
     - 27,766 cells
     - :doc:`closure`
   * - 36
     - 0862e89
     - vdec_engine
     - whole sign-off of the rebuilt engine: SIGNOFF PASS, 41.43 mW, drop 0.26% VDD and 0.30% VSS
     - +65.1
     - 0
     - +9.7
     - -
     - 0
     - die 178.254 x 85.860 um
     - :doc:`closure`
   * - 37
     - work tree after 0862e89
     - vdec_top
     - final, router's extraction; cures off, 150 ps on core_clk data nets (adopted in a974e66, b9cc1b1)
     - +66.4
     - 0
     - +13.2
     - none
     - 0
     - 24,866 cells
     - :doc:`closure`
   * - 38
     - work tree after b9cc1b1
     - vdec_top
     - final, router's extraction; run 37 with the AHB-Lite slave's registers fenced under their pins: no gain
     - +61.5
     - 0
     - +11.1
     - none
     - 0
     - 24,938 cells
     - :doc:`closure`
   * - 39
     - work tree after b9cc1b1
     - vdec_top
     - final, router's extraction; run 37 with hold repaired on global routes only: no gain
     - +61.6
     - 0
     - +13.4
     - none
     - 0
     - 24,876 cells
     - :doc:`closure`
   * - 40
     - work tree after 0862e89
     - vdec_top
     - sign-off power and ir on run 37 with the engine's run: 187.16 mW; drop 2.953% VDD and 2.970% VSS at the engines' nodes
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`closure`
   * - 41
     - f3424bc
     - vdec_engine
     - whole sign-off after the memory-map assertions: SIGNOFF PASS, figures as run 36
     - +65.1
     - 0
     - +9.7
     - -
     - 0
     - -
     - :doc:`closure`
   * - 42
     - work tree after fd2151b
     - vdec_top
     - own IR check on run 37 with run 40's power: engine pins 1.73% VDD and 1.70% VSS, over 1.4%
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`closure`
   * - 43
     - work tree after fd2151b
     - vdec_top
     - whole sign-off with --record on run 37: 26 checks passed, ir open; stopped before drc when run 44 replaced the layout
     - +91.6
     - 0
     - +12.6
     - -
     - -
     - -
     - :doc:`closure`
   * - 44
     - work tree after fd2151b
     - vdec_top
     - final with M7 pairs over the engines every 5.4 um (adopted in d7c44c8); sign-off power and ir: 187.47 mW, 1.788% VDD and 2.293% VSS; own IR check 1.19% and 1.09% at the engine pins
     - +71.1
     - 0
     - +12.3
     - none
     - 0
     - 24,678 cells
     - :doc:`closure`
   * - 45
     - 717fe60
     - vdec_engine
     - whole sign-off on the final GDS, written without time stamps: SIGNOFF PASS
     - +65.1
     - 0
     - +9.7
     - -
     - 0
     - -
     - :doc:`closure`
   * - 46
     - 717fe60
     - vdec_top
     - sign-off's layout checks on the final top (drc, grid, routing, lvs, slack, electrical, clocks, placement, macros): all pass
     - +96.6
     - 0
     - +12.3
     - -
     - 0
     - die 405.648 x 185.760 um
     - :doc:`closure`
   * - 47
     - f065ae2
     - both
     - release run: make signoff from a clean checkout with --record; engine SIGNOFF PASS, top SIGNOFF OPEN (ir, tool:), own checks pass but targets-ir-drop (listed); then make handoff handoff-readback RUN=47
     - +96.6
     - 0
     - +12.3
     - -
     - 0
     - 24,678 top cells, 33,210 each engine
     - :doc:`closure`
   * - 48
     - 1395c02
     - vdec_top
     - sign-off's power and ir again with signoff 1.6d (the tool row tried again): 1.788% and 2.293%, as run 47
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`eco1`
   * - 49
     - working tree
     - vdec_top_eco1
     - first ECO pass: the netlist update on the plain patched synthesis turned 3,853 scan flops back into plain flops; not signed off
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`eco1`
   * - 50
     - working tree
     - vdec_top_eco1
     - target netlist with the release's scan, ties shared, release held in repair; frozen and goals: 132 cells added, 2 removed
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`eco1`
   * - 51
     - 124cb8e
     - vdec_top_eco1
     - removed release cells revived; sign-off's layout checks: frozen (listed) and electrical (port buffers) fail
     - +44.4
     - 0
     - +12.3
     - -
     - -
     - 132 added, 0 removed, 274 nets rerouted
     - :doc:`eco1`
   * - 52
     - 2d494bf
     - vdec_top_eco1
     - pins behind port buffers, new pins within buffer trees; frozen, equiv, electrical, slack, clocks pass
     - +55.2
     - 0
     - +12.3
     - -
     - -
     - 129 added, 0 removed, 267 nets rerouted
     - :doc:`eco1`
   * - 53
     - 8945481
     - vdec_top_eco1
     - every new pin on an overloaded tree net moved; frozen, equiv, electrical, slack pass
     - +92.8
     - 0
     - +12.3
     - -
     - -
     - 128 added, 0 moved or removed, 275 nets rerouted
     - :doc:`eco1`
   * - 54
     - 73e191e
     - vdec_top_eco1
     - whole sign-off of the ECO on the layout of run 53: 29 passed, ir (tool row not yet listed) and record (no row) fail
     - +92.8
     - 0
     - +12.3
     - -
     - 0
     - 24,806 top cells
     - :doc:`eco1`
   * - 55
     - a87cc67
     - all three
     - first release run of 1.1 from a clean checkout: engine PASS and top OPEN as run 47, then the ECO's synthesis stopped (its stamp hashed the release's choices before they were written)
     - +96.6
     - 0
     - +12.3
     - -
     - 0
     - -
     - :doc:`eco1`
   * - 56
     - 4606ee6
     - all three
     - release run of 1.1: make signoff from a clean checkout with --record; engine SIGNOFF PASS, top and ECO top SIGNOFF OPEN (ir, tool:), own checks pass on both tops but the listed IR-drop sums; then make handoff handoff-readback RUN=56
     - +92.8
     - 0
     - +12.3
     - -
     - 0
     - ECO top 24,806 cells, 128 added
     - :doc:`eco1`
   * - 57
     - 029b7f1
     - vdec_engine
     - whole sign-off of the engine with its 60 spare sets (layout byte-identical to the release's): 28 passed, record fails (figures of a new layout)
     - +112.5
     - 0
     - +16.7
     - -
     - 0
     - 34,002 cells and 660 spares, 53.2% utilization
     - :doc:`respin`
   * - 58
     - 161f656
     - vdec_top
     - placement regions for the channel registers, register block and depuncturers, at placed and at final over three seeds of global placement; none kept
     - +43 to +69 (mean at final)
     - 0
     - +10 to +12
     - -
     - -
     - 4,688 to 5,111 rebuffers
     - :doc:`respin`
   * - 59
     - 2fd2650 with the centred region
     - vdec_top
     - global routing of the region centred on the channel: GRT-0116, up to 165% near (183.5, 78.7) um
     - -
     - -
     - -
     - 3% of the die over 100%
     - -
     - -
     - :doc:`respin`
   * - 60
     - d11ba28
     - vdec_top
     - whole sign-off of the first top of 1.2, stopped after 23 checks had passed and ir was open: its pins had moved from 1.0's places (189 of 257), found by pin-table-check, and the pins were frozen (af7b817)
     - +52.7 (flow)
     - 0
     - +13.4 (flow)
     - -
     - -
     - 25,759 cells and 363 spares
     - :doc:`respin`
   * - 61
     - abf7016
     - both
     - release run of 1.2: make signoff from a clean checkout with --record; engine SIGNOFF PASS, top SIGNOFF OPEN (ir, tool:), own checks pass but the listed IR-drop sum; then make handoff handoff-readback RUN=61
     - +129.8
     - 0
     - +10.7
     - -
     - 0
     - engine 34,662 cells (660 spares), top 24,823 (363 spares)
     - :doc:`respin`
   * - 62
     - f7522c0
     - both and the fix
     - release run of 1.3: make signoff from a clean checkout with --record; release 1.2 rebuilt byte for byte as run 61 (engine SIGNOFF PASS, top SIGNOFF OPEN on ir), then the fix in metal only (vdec_top_eco2 SIGNOFF OPEN on ir, 29 passed, frozen and equiv among them), own checks of both tops pass but the listed IR-drop sums; then make handoff handoff-readback RUN=62
     - +130.4
     - 0
     - +10.7
     - -
     - 0
     - fixed top: 0 cells added, removed, moved or resized; 41 nets rerouted on M1 to M5
     - :doc:`fix_1_3`
   * - 63
     - 4606ee6
     - both and the ECO of 1.1
     - rebuild of releases 1.0 and 1.1 with the locked limits of vdec_top_eco2 added: make signoff without --record; layouts byte for byte those of run 56; engine SIGNOFF PASS, top SIGNOFF OPEN on ir, ECO of 1.1 open on ir and failed on record only (the commit's runs/signoff.csv predates run 56)
     - +96.6
     - 0
     - +12.3
     - -
     - 0
     - as run 56
     - :doc:`../doc/release`

   * - 64
     - 36de53b and its trials
     - vdec_engine
     - final, GDS; SRAMs behind clock gates; the clock tree stage's tap one, two or three levels up and ICGx1 or ICGx4 at each SRAM; routed hold margin 10 and 6 ps
     - +93.5
     - 0
     - +9.9
     - -
     - 0
     - hold buffers at the tree stage 455 (620 in release 1.2); none from the routed repair (617 with a 10 ps margin)
     - :doc:`recovery`
   * - 65
     - 36de53b
     - vdec_engine
     - whole sign-off without --record: goals fail (die one site wider than the frozen outline), record fails on the new power
     - +102.6
     - 0
     - +10.2
     - -
     - 0
     - 26.15 mW; die 15,310 um2 against at most 15,305
     - :doc:`recovery`
   * - 66
     - 3cda70f
     - vdec_engine
     - whole sign-off without --record with the outline held: 28 checks pass, record fails on the new figures alone
     - +117.6
     - 0
     - +7.4
     - -
     - 0
     - 26.02 mW
     - :doc:`recovery`
   * - 67
     - 975866f to 57bb463 (census branch)
     - vdec_top
     - placement and final on the netlist of release 1.2, seeds 1 to 5: global placement without its timing buffers, FIFO macros at the strip's ends, and trials not kept
     - +36.3 to +123 (placed)
     - -
     - -
     - -
     - -
     - routed cells 25,308 to 24,143 on the seeds' mean
     - :doc:`top_census`
   * - 68
     - e42df1f (recover branch)
     - both
     - the recovery stage on copies of the routed levels of release 1.2, then the final stage; sign-off slack and power only
     - +50.3 (engine), +75.2 (top), sign-off
     - 0
     - +16.2, +10.2
     - -
     - 0
     - 0.09 mW an engine and 0.12 mW of the top's own cells saved
     - :doc:`recovery`
   * - 69
     - 7b79fdb to f9e5cf2
     - vdec_top
     - final, one layout a change: programs beside their depuncturers, no buffers kept from global placement, FIFOs at the strip's ends, skew bound, hold margin 8 ps, FIFO SRAMs' tap three and six levels up, early tap of the symbol inputs (not kept), revision ties kept
     - +94.5
     - 0
     - +9.6
     - -
     - 0
     - 24,793 to 23,422 cells with the macros
     - :doc:`recovery`
   * - 70
     - f9e5cf2 (design of e11d3cd)
     - both
     - whole sign-off without --record on the main build: engine 28 checks pass and record fails on the new figures; top 27 pass, open on ir, levels and record fail on the engine's and its own new figures
     - +53.1 (engine), +111.3 (top)
     - 0
     - +8.0, +9.5
     - -
     - 0
     - 25.95 mW an engine, 116.67 mW the block; 33,941 and 23,414 placed cells
     - :doc:`recovery`
   * - 71
     - f9e5cf2
     - both
     - final and views at placement seeds 1 to 3, sign-off's power alone, 4 threads
     - +24.5 to +94.5 (top), +42.5 to +45.9 (engine)
     - 0
     - +9.1 to +11.7
     - -
     - 0
     - top 23,262 to 23,575 placed cells, engine 25.85 to 25.97 mW
     - :doc:`recovery`
   * - 72
     - 6481aa8 and its trials (clock tree branch)
     - vdec_engine
     - clock tree stage of releases 1.0, 1.2 and f9e5cf2 over placement seeds 1 to 8, and trials of the tree builder's options
     - +22.3 to +79.2 (tree stage)
     - -
     - +10.0
     - -
     - -
     - clock buffers 370.5 on average with BUFx4 leaves, 335.9 without
     - :doc:`clock_tree_census`
   * - 73
     - e11d3cd
     - both
     - make signoff from a clean checkout with --record, stopped during the top's sign-off when the engine's clock tree changed; layouts byte for byte those of run 70, engine SIGNOFF PASS
     - +53.1 (engine)
     - 0
     - +8.0
     - -
     - 0
     - as run 70
     - :doc:`recovery`
   * - 74
     - 8974bb9, 1018e07 and e2b325f
     - both
     - final at placement seeds 2 and 3 for each form of the FIFO SRAMs' tap (six levels, timed, timed within 110 ps of transition), 4 threads; seed 1 of each at 6 and 8 threads on the main build
     - +37.1 to +44.9 (top)
     - 0
     - +6.6 to +11.1
     - -
     - -
     - top 23,114 to 24,029 placed cells over the forms and seeds; 23,134, 23,525 and 23,505 in the release's form
     - :doc:`recovery`
   * - 75
     - 8974bb9
     - both
     - make signoff from a clean checkout with --record: engine SIGNOFF PASS; top SIGNOFF FAIL on electrical alone (the FIFO SRAMs' tap buffers at 168 ps of transition against 150), open on ir; own checks pass
     - +47.4 (engine), +45.4 (top)
     - 0
     - +9.4, +0.1
     - -
     - 0
     - 25.94 mW an engine, 116.32 mW the block; top 23,230 placed cells
     - :doc:`recovery`
   * - 76
     - e2b325f
     - both
     - release run of 1.4: make signoff from a clean checkout with --record, 47 minutes; engine SIGNOFF PASS, top SIGNOFF OPEN on ir alone, own checks pass; then make handoff handoff-readback RUN=76
     - +47.4 (engine), +51.2 (top)
     - 0
     - +9.4, +5.4
     - -
     - 0
     - 25.94 mW an engine, 116.32 mW the block; 33,880 and 23,134 placed cells
     - :doc:`recovery`
   * - 77
     - 4c6feb0 on the layout of run 76
     - vdec_top
     - make ir-split: the drop at the worst nodes split by layer in both models, and the drop expected with 2.0 um M8 (36 analyses, three side by side)
     - -
     - -
     - -
     - -
     - -
     - sign-off's model 7.84 / 10.02 mV (VDD / VSS), M8 3.16 / 4.15 mV of it; expected 1.005% / 1.286% with 2.0 um M8; own model 0.662% / 0.665%, expected 0.588% / 0.588%
     - :doc:`upper_grid`
   * - 78
     - e2b325f
     - both
     - rebuild of release 1.4 under today's lock: make signoff from a clean checkout, 52 minutes; engine SIGNOFF FAIL on record alone, top SIGNOFF FAIL on levels (the engine's FAIL) and record, open on ir; own checks pass; layouts byte for byte those of run 76
     - +47.4 (engine), +51.2 (top)
     - 0
     - +9.4, +5.4
     - -
     - 0
     - 25.94 mW an engine, 116.32 mW the block; record misses because runs/signoff.csv at e2b325f holds release 1.2's figures
     - :doc:`../doc/release`
   * - 79
     - 4c6feb0 with 2.0 um M8 (offset 3.47 um), work tree
     - vdec_top
     - final; the recovery stage first stopped on a hold buffer of its own repair; sign-off power and ir, then slack, electrical and clocks, each alone
     - +46.8 (flow)
     - 0
     - +5.9
     - -
     - -
     - drop 0.979% / 1.280%
     - :doc:`upper_grid`
   * - 80
     - content of 797e76d, main build
     - vdec_top
     - final; sign-off power, ir, slack and electrical alone
     - +55.1
     - 0
     - +8.6
     - -
     - -
     - drop 0.991% / 1.272%; 116.46 mW the block; own ir-check 0.58% / 0.58%
     - :doc:`upper_grid`
   * - 81
     - 797e76d
     - both
     - release run of 1.5: make signoff from a clean checkout with --record, 52 minutes; engine and top SIGNOFF PASS, own checks pass; then make handoff handoff-readback RUN=81 (9 of 9), and signoff run --release on each level
     - +47.4 (engine), +55.1 (top)
     - 0
     - +9.4, +8.6
     - -
     - 0
     - drop 0.991% / 1.272%; 116.46 mW the block; 33,880 and 24,119 placed cells
     - :doc:`upper_grid`
   * - 82
     - 4c6feb0 tools on the layout of run 80
     - vdec_top
     - make ir-split on release 1.5's top, both models
     - -
     - -
     - -
     - -
     - -
     - sign-off's model 6.93 / 8.89 mV, M8 2.76 / 3.57 mV of it; own model 0.582% / 0.577%
     - :doc:`upper_grid`
   * - 83
     - 7e7ed35
     - vdec_top_1ghz
     - final, seeds 1 to 3, the engine's views of the grade held; FIFO SRAMs on the timed tap
     - +26.7, +19.1, +34.0
     - 0
     - +9.1, +7.3, +8.9
     - -
     - 0
     - 24,347, 23,923 and 23,814 cells; SRAM clocks 63 to 131 ps after the target; 239, 242 and 570 hold buffers at the FIFO SRAMs
     - :doc:`grade_clock`
   * - 84
     - b655c6c
     - vdec_top_1ghz
     - final, seeds 1 to 3, as run 83; FIFO SRAMs on clock branches of their own, tie pairs side by side
     - +36.5, +14.0, +35.3
     - 0
     - +10.0, +9.4, +11.7
     - -
     - 0
     - 23,734, 24,074 and 23,942 cells; SRAM clocks 18 ps early to 6 ps late; 62, 0 and 38 hold buffers at the FIFO SRAMs
     - :doc:`grade_clock`
   * - 85
     - b655c6c
     - vdec_engine, vdec_top
     - make views-engine, final-top and gds-top with the shared scripts changed
     - -
     - -
     - -
     - -
     - -
     - final.def and final.gds of the top equal to release 1.5's byte for byte
     - :doc:`grade_clock`
   * - 86
     - 7e7ed35, the engine's scan ports at 50%
     - vdec_engine_1ghz, vdec_top_1ghz
     - placement and final with the flow of release 1.5 at 1.000 ns; worst path by class at placement
     - +71.6, +34.9 (placed); +16.2, +31.5 (final)
     - 0
     - +10.3, +11.4
     - -
     - 0
     - 29,198 and 17,328 cells synthesized
     - :doc:`speed_grade`
   * - 87
     - 7e7ed35
     - vdec_engine, vdec_top
     - make views and GDS of both 900 MHz levels with the grade's levels added to the flow
     - +39.3, +17.9 (flow)
     - 0
     - +9.6, +8.8
     - -
     - 0
     - every view equal to run 81's byte for byte
     - :doc:`speed_grade`
   * - 88
     - 7e7ed35
     - vdec_engine_1ghz, vdec_top_1ghz
     - final, the engine's scan ports at 65%
     - +16.2, +26.8 (flow)
     - 0
     - +10.3, +9.1
     - -
     - 0
     - scan-port class at placement +113.7 ps; recovery sized no cell (seed 1)
     - :doc:`speed_grade`
   * - 89
     - e63318c
     - vdec_engine_1ghz
     - sign-off on a GDS streamed before run 88
     - +30.5
     - 0
     - +9.9
     - -
     - failed (stale GDS)
     - FAIL: drc, lvs, record; 28.81 mW, drop 0.18%
     - :doc:`speed_grade`
   * - 90
     - e63318c
     - vdec_engine_1ghz, vdec_top_1ghz
     - recover, seeds 2 and 3, the recovery stage in
     - +34.8, +15.0; +16.2, -13.5 (flow)
     - -
     - +10.1, +10.7; +8.7, +9.0
     - -
     - 0
     - recovery sized 0, 0; 0 and 2,521 cells (0.67 mW at -11 ps)
     - :doc:`speed_grade`
   * - 91
     - 245ca27
     - vdec_engine_1ghz
     - final with the recovery left out, then a whole sign-off
     - +30.5
     - 0
     - +9.9
     - -
     - 0
     - FAIL: record alone; 28.81 mW, drop 0.15% / 0.18%, 33,053 placed cells
     - :doc:`speed_grade`
   * - 92
     - fbb2535
     - vdec_top_1ghz
     - final with the FIFO SRAMs' branches, tie pairs and no recovery, then a whole sign-off and make own-checks-1ghz
     - +30.3
     - 0
     - +10.2
     - -
     - 0
     - FAIL: levels, record; 129.56 mW the block, drop 1.10% / 1.41%, 23,726 placed cells; own checks pass
     - :doc:`speed_grade`
   * - 93
     - fbb2535
     - all
     - clean-clone .ci/run beside run 92's sign-off
     - -
     - -
     - -
     - -
     - -
     - 46 of 46 gates in 19 min 9 s
     - :doc:`speed_grade`
   * - 94
     - f9e57ad
     - all four
     - release run of 1.6: make signoff from a clean checkout with --record, 96 minutes; vdec_engine, vdec_top, vdec_engine_1ghz and vdec_top_1ghz SIGNOFF PASS, own checks of both grades pass; then signoff run --release on each grade level and make handoff handoff-readback RUN=94
     - +47.4, +55.1 (900 MHz); +30.5, +30.3 (1 GHz)
     - 0
     - +9.4, +8.6; +9.9, +10.2
     - -
     - 0
     - 900 MHz levels byte for byte release 1.5; 1 GHz: 28.81 and 129.56 mW, drop 0.18% and 1.10% / 1.41%, 33,053 and 23,726 placed cells
     - :doc:`speed_grade`
   * - 95
     - f9e57ad
     - all
     - clean-clone .ci/run beside run 94
     - -
     - -
     - -
     - -
     - -
     - 47 of 47 gates in 19 min 56 s
     - :doc:`speed_grade`
   * - 96
     - 75bf17b
     - all
     - clean-clone .ci/run of the release's documents, alone
     - -
     - -
     - -
     - -
     - -
     - 47 of 47 gates in 17 min 7 s
     - :doc:`speed_grade`
   * - 97
     - 69bee24
     - all four
     - release run of 1.7: make signoff from a clean checkout with --record, 74 minutes; vdec_engine, vdec_top, vdec_engine_1ghz and vdec_top_1ghz SIGNOFF PASS, own checks of both grades pass; then signoff run --release on each level and make handoff handoff-readback RUN=97
     - +50.0, +55.0 (900 MHz); +29.2, +54.3 (1 GHz)
     - 0
     - +10.0, +8.4; +13.3, +8.4
     - -
     - 0
     - 900 MHz: 25.98 and 116.51 mW, 34,287 and 24,188 placed cells; 1 GHz: 28.71 and 129.13 mW, 33,203 and 24,176
     - :doc:`release_1_7`
   * - 98
     - 208b20a
     - all
     - clean-clone .ci/run beside run 97
     - -
     - -
     - -
     - -
     - -
     - 51 of 51 gates in 16 min 50 s
     - :doc:`release_1_7`
   * - 99
     - ffc1813
     - all
     - clean-clone .ci/run with the own pause cases and their words check, beside signoff run --release of run 97
     - -
     - -
     - -
     - -
     - -
     - 53 of 53 gates in 16 min 21 s
     - :doc:`release_1_7`
   * - 100
     - 5fb8294
     - all
     - clean-clone .ci/run of the release's documents, manifest and read-back, alone
     - -
     - -
     - -
     - -
     - -
     - 53 of 53 gates in 16 min 19 s
     - :doc:`release_1_7`
   * - 101
     - cea4c47
     - vdec_top (RTL)
     - make bench-stop-latency: the workload and the five stop cases on the locked bench, every word held to 1,060 cycles, exempt frames included; fails on the stopped and slow frames' own words, the miss listed in signoff/pending
     - -
     - -
     - -
     - -
     - -
     - workload 1,054 cycles; 3,886, 3,774, 2,527, 1,652 and 1,673 cycles on the late frames
     - :doc:`release_1_8`
   * - 102
     - cea4c47
     - all four
     - release run of 1.8, make signoff from a clean checkout with --record, stopped after vdec_top failed: vdec_engine SIGNOFF PASS, vdec_top SIGNOFF FAIL on electrical (13 pins of the scan-enable tree over 320 ps at SS, worst 327 ps), vdec_engine_1ghz SIGNOFF PASS
     - +50.6 (engine)
     - 0
     - +10.4 (engine)
     - -
     - 0
     - engine 25.50 mW, 31,589 synthesized and 35,156 placed cells, 53.7%
     - :doc:`release_1_8`
   * - 103
     - 2d56663
     - all four
     - release run of 1.8: make signoff from a clean checkout with --record, 77 minutes; vdec_engine, vdec_top, vdec_engine_1ghz and vdec_top_1ghz SIGNOFF PASS, own checks of both grades pass; then make handoff handoff-readback RUN=103
     - +50.6, +67.1 (900 MHz); +13.3, +33.1 (1 GHz)
     - 0
     - +10.4, +11.0; +9.6, +8.0
     - -
     - 0
     - 900 MHz: 25.50 and 114.72 mW, 35,156 and 24,642 placed cells; 1 GHz: 28.15 and 126.76 mW, 34,842 and 22,973
     - :doc:`release_1_8`
   * - 104
     - 2d56663
     - all
     - clean-clone .ci/run beside release run 103
     - -
     - -
     - -
     - -
     - -
     - 53 of 53 gates in 15 min 52 s
     - :doc:`release_1_8`
