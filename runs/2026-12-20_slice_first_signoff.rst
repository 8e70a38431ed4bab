First full sign-off run of the slice
====================================

``signoff run signoff/mcs_slice.toml`` was run once on the routed slice of
02:14 UTC (RTL of commit ``e63c883``), started by ``make signoff`` at about
02:25 and finished after 3,258 s. It is not signed off::

   SIGNOFF FAIL mcs_slice (not signed off): 23 passed; failed: mutants,
   gatesim, structure, ir, record; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults

Among the 23 checks that passed are slack (36 items, setup +43 ps and hold
+4.8 ps over every mode and corner), clocks, electrical, sdc, constrained,
exceptions, corners, parasitics, equiv, rtl, crossings, routing, lvs, drc,
placement, grid, macros, power (26.0 mW on the workload), bench and
coverage. The five that did not:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Check
     - What it reported
     - Cause and next step
   * - structure
     - ``copy_queue[5]`` is a constant output not listed under ``[[allow]]``
     - With 24 queues the top bit of the local index is always 0. It is
       listed with its reason from commit ``7e11305``, after the run began.
   * - gatesim
     - every run fails from random and all-ones starts on
       ``mcs_collector_return.sv:229: Assertion failed``
     - The collector runs as RTL in the slice's gate-level runs, and its
       assertion fires on the random state before the reset has acted. The
       assertions must wait for the reset to have been applied.
   * - mutants
     - 22 of 30 caught, against 26 (survivors in the slice's credit need,
       the slot's drop flag for another queue and its overdue prefetch)
     - The testbench needs runs that make these visible at the ports.
   * - ir
     - ``power.sources: ['M6', 2.36, 131.193] lies on no wire of VSS``
     - A feed point did not lie on a routed VSS strap. The points were
       renewed from the routed levels in commit ``e63c883``, which no ir
       check has judged yet.
   * - record
     - ``runs/signoff.csv has no row for mcs_slice``
     - Needs a passing run with ``--record``.

The collector's and the top's full runs were not started in this session.
