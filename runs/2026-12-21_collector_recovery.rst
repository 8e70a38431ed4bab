Collector recovery
==================

The collector's timing rebuild of release 1.0 took it from 25,712 to 37,642
cells after synthesis, and it holds 41,648 cells as routed in release 1.0.1.
This record breaks those cells down by structure, reads how much slack each
structure keeps after routing, and recovers what synthesis can build smaller
with every register kept. The plan's section *Credit collector* states the
aim that followed. All runs are at four threads, in the build folder
``/var/cache/lichinga/collectorbuild`` on 21 December 2026.

Breakdown
---------

``make collector-breakdown`` counts each cell for the structures whose
registers it feeds, shared evenly where it feeds several, and reads the
endpoint slack of a sign-off run. Release 1.0.1 is its synthesized netlist
(rebuilt at 09:13, 37,642 cells as in the release) and the release run's
routed netlist and sign-off reports. The recovered collector is commit
``375bea0``, synthesized at 09:31 and routed at 09:33, with its sign-off
timing in ``build/so_coll_1``.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Structure
     - Synthesis, 1.0.1
     - Synthesis, now
     - Routed, 1.0.1
     - Routed, now
     - Endpoint slack, 1.0.1 (ps)
     - Endpoint slack, now (ps)
   * - counters (base, added, awarded)
     - 5,161
     - 4,992
     - 5,599
     - 5,433
     - +93.7
     - +94.0
   * - return offers
     - 13,303
     - 10,475
     - 14,256
     - 11,306
     - +48.5
     - +43.5
   * - awards, open requests, pointers
     - 9,473
     - 8,159
     - 10,165
     - 9,059
     - +54.6
     - +44.7
   * - idle timers and clock gates
     - 4,007
     - 4,227
     - 4,164
     - 4,354
     - +103.2
     - +143.3
   * - settings, four copies
     - 246
     - 247
     - 354
     - 338
     - +136.2
     - +141.2
   * - pick
     - 3,107
     - 3,069
     - 3,407
     - 3,381
     - +60.2
     - +103.0
   * - return word
     - 2,344
     - 2,114
     - 3,015
     - 2,851
     - +112.7
     - +64.7
   * - clock tree and scan enable
     - 0
     - 0
     - 685
     - 674
     -
     -
   * - collector
     - 37,642
     - 33,284
     - 41,648
     - 37,398
     - +48.5
     - +43.5

In release 1.0.1 the offers, the awards and the pick kept under 61 ps, and
the router's timer on the final netlist gave the paths leaving the counters
+27.2 ps, the awards +29.2 ps, the pick +46.8 ps and the settings +57.2 ps
(its worst path reads +27.2 ps where sign-off reads +48.5 ps). Those
structures kept their form. Three trials on the structures with room
recovered nothing: two settings copies in place of four (placement at
09:22: 41,538 cells, +20.9 ps, against 41,461 and +25.5 ps), one adder a
stream for the return word (80 cells more after synthesis), and a pick
whose set-bit counts ripple (below).

The change
----------

One destination, synthesized alone, has 572 cells. With a stand-in of a
few gates in place of each part in turn, the early part of the high-water
offer (the comparison of the counter base with the window around
``HIGH_WATER`` and the 5-bit margin) came to 84 of them and the threshold
matrix to 53. The rebuild had written the comparisons as a tree of greater
and equal flags. From ``>=`` synthesis builds the same comparison in 46
cells fewer a destination, 2,641 fewer in the whole collector, whose
estimated slack moved by 1 ps. Written plainly, the counter's sum (a 5-bit
low part with a carry into an incremented or decremented upper part) and
the open-request updates (increment, decrement or hold) saved 35 and 16
cells more a destination.
Commit ``375bea0`` writes all three as plain operators. No register and no
next-state function changes.

Keeping the comparison tree for the idle timer alone gave 34,329 cells
instead of 33,284, and writing the counter thresholds from the whole sum
gave 35,284, so both stayed as committed. The figures of synthesis move by
hundreds of cells with small changes of the source, so only whole-collector
runs through placement decided.

Proof
-----

``make equivalence-collector`` (09:31, ``build/equivalence_collector``)
synthesized the collector of release 1.0.1 from ``reference/`` and the
current one, proved each netlist equal to its RTL, and then proved the two
netlists equal register by register::

    equivalence collector: plain_rtl: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), ...
    equivalence collector: restructured_rtl: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), ...
    equivalence collector: registers: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register; the control rule is a best-effort guard, no clock-crossing sign-off

The last job paired 4,006 registers (3,942 flops and 64 clock gates) with
none left over, and compared 8,367 points in 13 s. The 768 open-request
flops kept their names but lost the enable in the names that synthesis
gives them (``$_SDFFE_PP0P_`` became ``$_SDFF_PP0_``), which the checker
paired as renamed. Since every register's next state and every output are
equal for every state, the two collectors are equal cycle for cycle at
their ports from any common state, reset included.

``make bad-input-equivalence-collector`` ran the same proof on a copy whose
lower window edge compares with ``<=`` (09:40). It ended NOT-EQUIVALENT
(``registers: Verdict: NOT-EQUIVALENT (exit 1)``). The registers no longer
paired one to one, and the checker found a trace, whatever the designs
power up in, on which ``credit_return_data[0]`` differs in its 12th cycle.

Function
--------

``signoff run signoff/mcs_collector.toml -j 4 --only
design,bench,coverage,mutants --out build/so_coll_func`` (09:34 to 09:50)
passed every check: lines and branches 100%, the bench's 15 items, and
mutants 96.7% of all and 90% of control, against 85% and 70%. The mutants
are drawn from the RTL, which changed, so the draw is new. Release 1.0.1 had
caught 100% and 100%. The three survivors lie in logic that this change
does not touch::

    survivor 12 (all): rtl/mcs_collector_destination.sv:162: bit 1 of 'SLICE_BITS'(unsigned'(j)) - pointer' stuck at 0 ... in the logic of g_dest[8].u_dest.earlier
    survivor 105 (control): rtl/mcs_collector_destination.sv:154: g_dest[44].u_dest.available_reach[4] stuck at 0 in '!available_reach[k]', in the logic of g_dest[44].u_dest.shortfall
    survivor 109 (control): rtl/mcs_collector_destination.sv:147: 'counter_reach[k - 1] & grant' stuck at 0, in the logic of g_dest[50].u_dest.available_reach

The top's bench, ``signoff run signoff/mcs_top.toml -j 4 --only
design,bench --out build/so_top_bench`` (09:58 to 10:01), passed its 16
items, with 4.000 copies a cycle and 7 cycles from grant to copy, as in
release 1.0.1.

Layout
------

The floorplan derives the outline from the synthesized area, so the
collector is now 359.856 x 28.89 um (361.584 x 30.24 um before), and the
same sizing makes each slice 82.512 x 130.41 um and the die 379.728 x
190.08 um. Only the collector was laid out here, with the slice's
synthesis statistics of release 1.0.1.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 12 12 12 14

   * - Stage
     - Cells, 1.0.1
     - Cells, now
     - Setup, 1.0.1 (ps)
     - Setup, now (ps)
     - Hold SS/FF, 1.0.1 (ps)
     - Hold SS/FF, now (ps)
   * - placement
     - 41,461
     - 36,902
     - +25.5
     - +34.4
     -
     -
   * - clock tree
     - 41,365
     - 36,868
     - +31.2
     - +33.3
     - +23.9 / +10.0
     - +25.2 / +10.0
   * - global route
     - 41,648
     - 37,398
     - +15.5
     - +25.3
     - +22.4 / +10.0
     - +28.8 / +10.0
   * - routed
     - 41,648
     - 37,398
     - +27.2
     - +21.9
     - +22.9 / +9.9
     - +24.8 / +9.2

Utilization is 50.4% after placement and 50.3% routed, inside the window of
47% to 53%, with no router violation. SLVT is 11.4% of the cells (8.2%
before). The routed cell area is 4,713.2 um2 against 5,026.0 um2.

Timing at sign-off
------------------

``signoff run signoff/mcs_collector.toml -j 4 --only timing,electrical --out
build/so_coll_1`` (09:34 to 09:53) passed all eight checks, but the
collector keeps less than in release 1.0.1:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0.1
     - Now
     - Change
   * - setup, SS
     - +48.5 ps
     - +43.5 ps
     - -5.0 ps
   * - hold, SS
     - +24.8 ps
     - +28.8 ps
     - +4.0 ps
   * - hold, FF
     - +9.6 ps
     - +9.3 ps
     - -0.3 ps
   * - clock skew
     - 18.3 ps
     - 23.9 ps
     - +5.6 ps

The worst setup paths are a release input into ``above_high`` (+43.5 ps,
``credit_release[196]`` to ``g_dest[4]``), a path from ``count_added``
through the margin's adder into ``above_high`` (+44.1 ps) and an award
output (+44.7 ps, ``award[63]``). The same three kinds of path were the
worst in release 1.0.1, and the paths through the rewritten comparators
gained (the counter base into ``above_high`` keeps +56.3 ps, against
+48.5 ps). The loss follows the clock tree, whose skew grew by 5.6 ps
within the tree builder's bound of 30 ps: on the worst path the capturing
register's clock arrives 53 ps before the reference register of the input
budget. The worst hold at FF is a scan shift path into a scan input
(``g_dest[8].u_dest.count_awarded[0]``), which the flow's hold repair sets,
as in release 1.0.1 (+9.6 ps on the same kind of path).

A second netlist, the same with the pick's set-bit counts rippling (126
cells fewer after synthesis), routed at 09:56 to 37,369 cells with +31.3 ps
in the flow's report but +7.9 ps of hold at FF and 2 overflows at global
route, so it was not kept.

The other checks of the level
-----------------------------

``signoff run signoff/mcs_collector.toml -j 4 --only
lock,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,ir,drc,lvs,rebuilt,levels,goals,faults,record
--out build/so_coll_rest`` (10:02 to 10:19) passed placement, size,
structure, grid, crossings, the proofs ``equiv`` and ``rtl``, LVS, routing,
the netlist simulation (24 of 24) and DRC. Two checks failed::

    ERROR ir           0 of 2 items passed, 767 s
            error drop/VDD: power.sources: ['M6', 2.088, 28.977] lies on no wire of VDD
    FAIL  record       1 of 6 items passed, 0 s
            fail synth_cells: 33284, recorded as 37642 (within 753)

The IR feed points of the collector's sign-off configuration followed the
old outline, and their top row lay outside the new one. The floorplan check
(``scripts/check_floorplan.py`` with feeds and landings) failed the same
way, 4 of 15. Commit ``c7b6eff`` renews them from the lines that the check
prints, after which it passes 15 of 15. With them, ``signoff run signoff/mcs_collector.toml -j 4 --only ir --out
build/so_coll_ir`` (10:20 to 10:28) passed, with a worst static drop of
0.29% (2.0 mV), against 0.28% in release 1.0.1. The record check holds
the run to ``runs/signoff.csv``, which keeps the figures of release 1.0.1,
so it fails on every figure that this change moves, as intended, until a
release run records new ones.

Power
-----

``signoff run signoff/mcs_collector.toml -j 4 --only power --out
build/so_coll_power`` (09:53 to 10:00) passed, on the same workload as the
release run (8,349 ns). Power did not rise:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (mW)
     - Release 1.0.1
     - Now
     - Change
   * - ``power_mw``
     - 7.084
     - 7.000
     - -0.084
   * - ``clock_power_mw``
     - 1.998
     - 1.974
     - -0.024
   * - ``sequential_power_mw``
     - 4.404
     - 4.411
     - +0.007
   * - ``combinational_power_mw``
     - 0.683
     - 0.615
     - -0.068
   * - ``macro_power_mw``
     - 0
     - 0
     -
   * - ``leakage_power_mw``
     - 0.060
     - 0.072
     - +0.012

The leakage rose with the SLVT share. The activity comes from a run
without cell delays, so glitch power is left out in both.

What is open
------------

* Setup at SS is 5.0 ps and hold at FF 0.3 ps below release 1.0.1, so by
  the rule that no margin is lost this layout is not yet acceptable. Both
  come from the clock tree and the hold repair of the flow, which the RTL
  does not set.
* 37,398 cells as routed, about 1,400 above the 36,000 asked for.
* The new outline moves the slices and the die. The slices, the top and
  the revision ``eco`` were not laid out again. Only the slice's CI checks
  were run in the new die (its floorplan and scan checks, and its feed
  points against the top's straps, which pass), and the top's planned
  floorplan (channels, layers and bands pass).
* No single sign-off run covered every check of the collector: the checks
  above ran in four runs on the same layout, and ``record`` fails until
  ``runs/signoff.csv`` is renewed by a release run.
* The mutant draw of the new RTL leaves three survivors in unchanged logic.
