Runs
====

One row for each run that decided something. Slack is setup at the slow
corner (SS, 0.63 V, 100 C) with 5% derate, 10% on the SRAM views and 30 ps
uncertainty; before the clock tree it is taken with ideal clocks, and hold is
not judged. A dash marks a figure that the stage reached does not give.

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
