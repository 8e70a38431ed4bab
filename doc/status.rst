Lichinga-MCS status
===================

Both revisions of the scheduler are signed off at every level in release
1.0.1, commit ``5365638``: the base revision and the revision ``eco``, which
adds the aged-first pick. Release 1.0, commit ``1a645fd``, has the same
layouts and an older bench. Main has since taken 18,974 cells out of the
block for release 1.1, which was not released: its pending list held the
collector's cell aim, and the release bars admit no open item.

Main then mended seven defects at the block's ports, each with a bench test
that fails without the mend (run record *Port defects*), and took the credit
need that counts queued entries, which keeps one copy a cycle when entries
each name another destination (run record *One copy a cycle with spread
destinations, on main*). That slice needs an outline of 12,130.6 um2 at its
52% utilization, against the target of 11,000, and the die around it
77,696.2 um2 against 74,000. Those goals, the cell and power aims of release
1.1, which the larger slice exceeds, and the collector's cell goal stand in
``signoff/pending``, so every level of both revisions ends in SIGNOFF OPEN
and main is not signed off. The README gives the record run and its
figures. The sections below describe release 1.1 before these changes.

Area recovery for release 1.1
-----------------------------

The testbench and its data are locked for this work, so the function cannot
change. The recovery took out hold buffers at their causes (the scan chains
stitched again in clock tree order, hold aims set from routed trials, the
router's padding of ends that already meet hold turned off), the top's slew
buffers (the router's crosstalk cures, which no limit asks for), and 4,358
synthesized cells of the collector (its comparators, counter sum and
open-request updates written as plain operators, proved equal to the
collector of release 1.0.1). The die and the slices keep their outlines,
and the collector is sized again from its cells (run record *Area recovery
for release 1.1*).

``make -j2 signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of
commit ``d7ba40e`` from 12:56 UTC on 21 December 2026 and renewed
``runs/signoff.csv``. It gave SIGNOFF PASS on ``mcs_slice`` (28 checks) and
``mcs_slice_eco`` (29), and SIGNOFF OPEN on ``mcs_collector``, whose only
open item is its cell goal (36,691 against 36,000; ``signoff/pending``), and
on ``mcs_top`` and ``mcs_top_eco``, which pass every check (28 and 29) but
``levels``, where the collector's report says OPEN. Every floorplan check
passed. The release bars admit no open item, so release 1.1 cannot be
signed off with them, at the collector or at either top, until the
collector's aim is met; no release run was made.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Aim of release 1.1
     - Release 1.0.1
     - Main
     - Met
   * - cells as routed, slice / collector / top
     - 28,488 / 41,648 / 21,299
     - 26,103 / 36,691 / 16,822
     - slice and top; the collector is 691 over its 36,000
   * - cells in the block, at most 160,000
     - 176,899
     - 157,925
     - yes
   * - hold buffers in the block, at most 4,000
     - 13,459
     - 2,118
     - yes
   * - slew buffers in the block, at most 500
     - 3,194
     - 209
     - yes
   * - power at TT, slice / collector, no rise
     - 26.084 / 7.084 mW
     - 26.072 / 6.987 mW
     - yes

Release 1.0.1
-------------

``make -j2 signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of
commit ``5365638``, with an empty ``build/`` and no ``FLOW_HOME`` in the
environment, from 02:57 to 04:37 UTC on 21 December 2026. It gave SIGNOFF
PASS with the release bars on all five levels, and every floorplan check and
own check passed (run record *Release 1.0.1*). The layouts are those of
release 1.0. The bench catches every mutant of both tops' draws (100% and
100%), and every netlist run of every level passes.

A clean run of the same command at commit ``535ffba`` had failed the netlist
simulation of both tops. The bench's return log read a cycle count that
another process stepped on the same edge, and the simulator ordered the two
differently on the RTL and on the netlist (run record *Netlist simulation of
the top: a race in the bench's cycle count*).

Release 1.0
-----------

``make -j2 signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of
commit ``1a645fd``, with an empty ``build/`` and an empty environment but for
the tools' paths, from 20:26 to 21:58 UTC on 20 December 2026. It rebuilt
both revisions from the committed files and ran ``signoff run --release`` on
every level of each. The release bars fail on any open item and hold the
main figures within 2% of ``runs/signoff.csv``. The run then took the
floorplan checks and every own check of each revision, and ended with the
line ``sign-off: both revisions, every level and every own check passed``
(run record *Release 1.0*).

The layouts it built are byte for byte those of the frozen base (commit
``b29bb89``, layouts of 14:58 to 15:06 UTC) and of the ECO on it (15:08 UTC),
the GDS files included.

SIGNOFF PASS with the release bars was given on ``mcs_slice``,
``mcs_collector`` and ``mcs_top`` of the base and on ``mcs_slice_eco`` and
``mcs_top_eco``. Every floorplan check passed, and so did every own check of
each revision: flat timing in both modes at SS and FF, the SLVT share,
utilization and channels, the decision loop's timing, the top's equivalence
proof, the ECO slice's proof against the patched RTL, the scan shift through
all eight chains, the four-state reset run on the routed netlists and the
grant-to-copy figure.

Measured layout
---------------

The die is 381.456 x 190.08 um (2:1), each slice 82.944 x 129.6 um, and the
collector 361.584 x 30.24 um. The channels and strips are 8.6 to 10.8 um
wide, and sixteen 8 um M7 bands on a 24 um pitch reserve 34% of the M7
tracks. The block holds 176,899 cells as routed in the base and 177,099 in
the revision ``eco``, counting four slices, the collector and the top (run
record *Where the cells go*, and ``runs/cell_classes.rst``). The collector
is the same in both revisions.

The SRAM views are typical only, so every path through a memory is an
estimate, with a 10% derate on the macros.

The revision ``eco`` is made by a scripted ECO on the frozen slice. ``make
eco-mcs_slice`` edits the routed slice, and ``make eco-mcs_top`` then keeps
the top's layout and re-times and re-merges it with the ECO slice (run
record *Aged-first ECO on the frozen base, and the sign-off of the revision
eco*).

Changes since the freeze
------------------------

Netlist freeze of the base revision was declared at commit ``b29bb89``. From
there the base revision's RTL, constraints and flow scripts change only for a
reason from a report, a review or a failing test, and ``make`` rebuilds the
base databases exactly.

Since the freeze the flow writes each GDS with fixed date records. A rebuilt
collector GDS that differed from the judged one in its dates alone had
failed the ``levels`` check of the revision ``eco`` (commit ``5835c7a``).
The IR analyses now feed every M7 strap and M6 row that the top joins to a
partition (commits ``acb1523`` and ``88f50ba``).

The commits after ``1a645fd`` add the project's own proofs of the routed
partitions to ``make signoff``. Both proofs were run on the release build at
22:00 to 22:02 UTC and found each partition equal to its RTL. The later
commits also add bench phases that catch the top's three surviving mutants
(commit ``5e40692``), and change documents and reports.

With the bench of commit ``5e40692`` the mutant checks catch 100% and 95% in
the slice of each revision (108 shown equivalent), 96.7% and 100% in the
collector (14 shown equivalent, its proof unfinished under load) and 100%
and 100% at the top of each revision. These figures come from CI at 22:32
UTC and from the checks of 22:32 to 23:06 UTC on the release build.

Closed
------

* The specification (*Lichinga-MCS plan* and *Lichinga-MCS interface*, with
  the revision ``eco``'s pick), the review table with both reviews (DR-1 to
  DR-24), the reference model and the full-size RTL of every unit.
* The self-checking testbench, run in the compiled simulator by sign-off and
  in the four-state simulator.
* The decision loop, restructured with every register kept. The plain logic
  is kept in ``reference/``, and ``make equivalence-loop`` proves the two
  equal (run record *Decision loop restructuring*). The loop keeps +83.4 ps
  at SS by its structure, and +70.8 ps after the ECO.
* Equivalence of every routed level against its RTL in one full proof, of
  the restructured loop against the plain logic, and of the ECO slice
  against the patched RTL (*Building and checking Lichinga-MCS*, section
  "Equivalence proofs", and ``tools/proofs.rst`` for the reports' lines).
* The revision ``eco``. The aged-first pick is specified in the interface,
  and its RTL, model and bench are patches in ``eco/``. The ECO edits the
  netlist of the frozen routed slice, with 50 cells added and none moved.
  The clock tree, outlines, pins and the top are unchanged, and the two new
  flops sit on the rotating pointer's clock leaf and scan chain.
* Mutants. Every survivor of the sign-off draws is caught by a bench run or
  shown equivalent (*Testbench cases*, section "Mutant survivors"). The
  draw of release 1.0 left the top's 6, 90 and 91, which the bench of
  release 1.0.1 catches in its release run.
* Netlist simulation. Every bench run passes on the synthesized and the
  final netlist of every level of both revisions from every start, and
  ``make gatesim-top`` runs the tops' part alone before a bench change lands.
* Hand-off views of both revisions (``make handoff`` and ``make handoff
  HANDOFF_REVISION=eco``), each with a checked manifest of 42 files, among
  them each mode's constraints resolved to numbers, which read no file
  outside the hand-off, and the integration notes (*Lichinga-MCS
  integration notes*).
* CI (``bash .ci/run``). It covers the locked limits, the model tests, the
  testbench, mutants and coverage, the revision ``eco``'s bench, synthesis,
  the slice through global placement and its equivalence proof, the loop's
  proof, the early sign-off checks of every level, the floorplan, feed-point
  and scan checks, and the own scripts' bad inputs.

Open
----

* The collector's cell aim of release 1.1: 36,691 cells as routed against
  36,000. Eight attempts in the RTL and the layout gave no further saving
  (run records *Collector recovery* and *Area recovery for release 1.1*);
  the rest is timing repair on the return offers and awards. Since the
  release bars admit no open item, the collector does not pass them.
* The collector keeps +37.3 ps of setup at sign-off against +48.5 ps in
  release 1.0.1. The worst path runs from the input ``credit_release[195]``
  into ``g_dest[3].u_dest.above_high``, whose clock arrives 55.6 ps before
  that of the register that the input budget counts from, in the tree of
  the new, lower strip. The rewritten logic is not on the path.
* Sign-off's mutant draws leave survivors under the locked bench: the
  collector's 12 (all, the slice order's compare in ``earlier``), 105 and
  109 (control, ``shortfall`` and ``available_reach``), and the revision
  ``eco``'s slice 0 (all, bit 1 of the rotating pointer's difference in
  ``rotating_ahead``), which release 1.0.1's draw of the same RTL did not
  hold. The bench is locked for this work, so no bench run was added; each
  level still catches over its bars.
* The cell counts are above the requirements' estimates (157,925 in release
  1.1 against about 116,000). The plan states the measured size.
* ``make signoff`` runs the floorplan checks on the placed levels; the scan
  order check runs in CI on the slice's clock tree stage, not on the routed
  levels.
* Sign-off's RTL proof of the slice rests 6 of its 18,991 compare points
  (the drop counters ``u_output.stat_drop``) on 20,000 random cycles, and
  that of the top 6 of 17,237 (``u_registers.grant_increment``). The
  project's own proofs of the routed slice and top against the RTL cover
  those points in full.
* The loop's room varies with the nets kept for the ECO, from +55.8 to
  +123.2 ps over six routed slices of release 1.0.1.
* CI passed 35 of 35 steps at commit ``de4c62c`` in 2,322 s with the
  machine to itself (2,442 s at ``3b2b788`` beside a sign-off run), against
  about 20 minutes asked for. The revision ``eco``'s two bench steps (449
  and 489 s) run one after the other, while the top's function check runs
  beside them from the start.
* The bench's runs take 97 s together in the record run of release 1.1,
  over the 40 s that sign-off advises for its gate-level and mutant runs,
  which is a note and not a failure.
* The SRAM macros are the kit's abstract memories, with typical timing views
  only and no layout in the GDS (*Lichinga-MCS integration notes*, section
  "Open items").
* The resolved constraints of the hand-off keep one reference register for
  both corners, where sign-off takes the register nearest the mean clock
  arrival at each corner alone. A port's slack read one corner at a time
  then moves by up to 2.4 ps (*Lichinga-MCS integration notes*, section
  "Hand-off views").
