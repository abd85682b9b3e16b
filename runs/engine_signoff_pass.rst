Engine signed off
=================

Run 14 was a whole sign-off of ``vdec_engine`` with ``--record``, both modes
and all corners, on the layout of run 8 (:doc:`first_route`) and the RTL of
commit 0d9e029, whose only change since the layout is the guard that enables
the assertions from the first reset on. Synthesis gave a netlist identical to
the one the layout was built from, so no stage after it was redone. The bench
had meanwhile been fixed to judge no word before the first reset had acted,
which was the cause of every netlist simulation failing in run 11.

::

  PASS  slack        36 of 36 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      3 of 3 items passed
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS vdec_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 14
   * - Setup slack, func, SS (ps)
     - +104.9
     - +104.9
   * - Hold slack, FF (ps)
     - +12.5
     - +12.5
   * - Static IR drop
     - 0.26%
     - 0.26%
   * - Power (mW)
     - 41.4
     - 41.4
   * - Netlist simulations passed
     - 0 of 22
     - 22 of 22
   * - Verdict
     - FAIL
     - PASS

The recorded figures are in ``runs/signoff.csv``, written by the sign-off
command. Utilization stays at 49.9% of the first-cut outline, under the 53%
target, which the sign-off command does not judge; it is a pending item of
the project's own target check.
