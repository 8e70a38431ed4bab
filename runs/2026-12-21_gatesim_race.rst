Netlist simulation of the top: a race in the bench's cycle count
================================================================

The clean-checkout run of ``make -j2 signoff SIGNOFF_FLAGS=--release`` at
commit ``535ffba`` (20 December 2026, 23:43 to 01:58 UTC on 21 December)
gave SIGNOFF FAIL at ``mcs_top`` and ``mcs_top_eco`` on ``gatesim``, 22 of
24 items. Every other check of both tops, all three partitions, every
floorplan check and every own check passed. The failing items were the
credits run on the synthesized and on the final netlist, from every start.
The same failure was repeated on the main build of commit ``535ffba``
(layouts equal to those of release 1.0) with ``signoff run
signoff/mcs_top.toml --only gatesim`` on 21 December 2026 at 02:16 UTC::

    FAIL  gatesim      22 of 24 items passed, 284 s
        fail synth/test=credits,seed=8: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 91576:
          request meets award: destination 0 first returned 13 cycles after the acceptance, not 14 as
          when both grants meet the second request of slice 2
        fail final/test=credits,seed=8: (the same)

The phase came with commits ``6616475`` and ``f5dff44``, after release 1.0,
and had run on the RTL alone (bench, coverage and mutant checks).

Cause
-----

The top's netlist runs of sign-off simulate the top's own logic as a netlist
and both partitions as RTL. The design was ruled out first:

* The simulator's four-state runs of the credits run with the partitions'
  synthesized netlists in place of their RTL, alone and together, printed
  ``returned 1@14`` and BENCH PASS.
* Verilator runs of the RTL from zeros and from random starts
  (``+verilator+rand+reset+0``, ``1`` and ``2``) printed ``1@14``.
* A copy of the bench with a monitor at each falling edge of ``core_clk``
  was built twice, once on the RTL and once on the flattened synthesized top
  of the failing run. From cycle 91,530 to 91,580 it printed the enqueue
  port, both partitions' enqueue pins, and the collector's request, release,
  grant, award and return pins for destinations 0 and 32. The two traces
  are identical, line for line. The entry is accepted at cycle 91,531 and
  the return word is on the pins at cycle 91,545 in both.

So the design behaves alike, and the two runs differ in the bench's
measurement. The acceptance cycle comes from the scoreboard, which counts
its own cycles in the process that samples the ports. The return log,
another process woken by the same rising edge, stamps each return with the
count of the bench's top module, which a third process stepped at the same
edge. Which of the two runs first is left to the simulator. A second copy of
the bench printed both counts where the return is logged:

.. code-block:: text

    RTL:
    DIAG2 accept: scoreboard 91532, at negedge cycle 91532
    DIAG2 return logged: cycle 91546, scoreboard cycle 91545, destination 0
    credits: request meets award, destination 0 returned 1@14 (credits@cycle from the acceptance)
    synthesized top:
    DIAG2 accept: scoreboard 91532, at negedge cycle 91532
    DIAG2 return logged: cycle 91545, scoreboard cycle 91545, destination 0
    BENCH FAIL cycle 91576: request meets award: destination 0 first returned 13 cycles after the acceptance, ...

On the RTL the return log ran after the count's step, and on the netlist
before it. Both destinations of a pair moved alike, which is why the other
checks of the phase held. Earlier phases compare return cycles with each
other or against bounds with room, so they were not moved.

Fix
---

The bench now steps its cycle count in the clock generator, ahead of the
rising edge of ``core_clk``, so every process that the edge wakes reads the
same count in every simulator (commit ``7572b70``). The count seen by the
processes on the edge is the one that the RTL runs saw before, so the
phase's expectation of 14 cycles stands. The revision ``eco``'s bench patch
was rebuilt on the new lines with the same added and removed lines.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check (21 December 2026)
     - Bench of ``535ffba``
     - Bench of ``7572b70``
   * - ``signoff run signoff/mcs_top.toml --only gatesim``
     - FAIL, 22 of 24 (02:16 UTC)
     - PASS, 24 of 24 (02:37 to 02:45 UTC)
   * - ``make gatesim-top-eco`` (revision ``eco``)
     - FAIL, 22 of 24 (run of 23:43 UTC)
     - PASS, 24 of 24 (02:51 to 03:00 UTC)
   * - credits run on the netlists, destination 0
     - ``returned 1@13``
     - ``returned 1@14`` in all 8 runs of each top
   * - bench check of the top (RTL, 12 runs)
     - PASS
     - PASS (02:37 to 02:43 UTC)
   * - coverage of the top
     - PASS
     - PASS, 99.8% of lines and 99.5% of branches
   * - mutants of the top, all and control
     - 30 of 30 and 20 of 20 (CI, 20 December)
     - 30 of 30 and 20 of 20 (02:37 to 02:52 UTC)

``make gatesim-top`` (and ``gatesim-top-eco``) now runs sign-off's netlist
simulation of the top alone on the routed levels as they stand, and a bench
change lands only after it has passed with the bench, coverage and mutant
checks (``tests/README.rst``).

Not checked here
----------------

Tasks of the bench that wake on a rising edge and then read the count (for
example the waits before timed grants) now read one value in every
simulator. Their reads of the scoreboard's and the drivers' own fields,
which those processes update on the same edge, keep an order left to the
simulator. They were not traced one by one. All 24 netlist runs of the top
pass with the fix.
