First placement of both levels
==============================

Runs 1 and 2 took the full-size RTL through synthesis, floorplan, scan flop
swap, power grid, global placement with scan stitching, timing repair and
detailed placement, at the real period of 1.111 ns (commit 9cac320, 4
threads, about 45 s a level).

Size
----

.. list-table::
   :header-rows: 1

   * - Level
     - Cells after synthesis
     - Registers
     - Estimate in the plan
   * - ``vdec_engine``
     - 30,101
     - 4,710
     - 27,000
   * - ``vdec_top`` (engines as boxes)
     - 17,369
     - 3,847
     - 13,000
   * - Whole block
     - 137,773
     - 22,687
     - 121,000

The engine is 11% over its estimate and the top 34% over, both well inside
the ceilings of 54,000 and 26,000. ``TRELLIS_CELLS`` stays at 16: the array
alone is 18,000 cells at 16 and 13,000 at 8, so eight cells would bring the
engine nearer 27,000, but they halve the throughput, and the required 4 bits
per cycle (``bench_bits_per_cycle`` of at least 4.0) needs 16. At the top,
the puncture programs held for four channels are 1,020 flops, and the FIFO
read windows and spine registers most of the rest.

Timing
------

Both levels place with positive slack, clocks still ideal:

::

  vdec_engine  worst slack max 104.83   tns max 0.00
    step_valid -> step_ready             104.8
    branch metric -> cell 9 select       122.0
  vdec_top     worst slack max 80.73    tns max 0.00
    u_engine1 -> scan_out[5]             80.7

After global placement the engine read +23.8 ps; repair of the ports' paths
and the branch-metric fan-out took it to +104.8 ps. The paths that limit it
are the engine's step handshake at its input and the branch-difference
select ahead of add-compare-select, whose adder chain crosses the array.
The add-compare-select loop itself is not among the 20 worst. At the top the
worst paths are the scan outputs of the west engines, timed in func mode at
half the period, which cross the vertical channel to the north edge.

Floorplan
---------

The engine's outline is derived from the netlist in its floorplan script: 4,124
um2 of cells, 343 um2 more for the scan flops, 213 um2 for hold buffers on
the 584 SRAM inputs, 12% growth to routing, 2,889 um2 of macros and the taps,
at 53%. This gives a core of 180.9 x 85.9 um (die 183.06 x 88.02 um). At the
top the four engines, the 24.8 um west strip, the 11.8 um channel, the
11.9 um spine and the 10.3 um east strip give a die of 415.15 x 190.08 um,
aspect 2.18.

Not run
-------

Clock trees, routing, extraction, the fast corner and hold, power and IR drop
were not run; the top was placed against an abstract of the placed engine
whose timing view has ideal clocks.
