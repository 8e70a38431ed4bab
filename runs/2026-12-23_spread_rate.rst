One copy a cycle with spread destinations
=========================================

*Lichinga-MCS interface*, section "Performance", and the requirements ask for
one copy record per slice per cycle while credits last. A slice whose entries
each name a new destination falls short of that with one to three busy sets.
A bench with two more checks (commit ``a443cf7`` on the branch
``spread-rate``) shows it on the RTL of main:

.. code-block:: text

   BENCH FAIL cycle 17610: slice 0 in arrangement 0, one destination an entry on one queue of set 0, issued 36 copies in 128 cycles with credits banked, one a cycle required
   BENCH FAIL cycle 19030: slice 2 in arrangement 2, one destination an entry on one queue each of sets 2 and 3, issued 72 copies in 128 cycles with credits banked, one a cycle required
   BENCH FAIL cycle 55134: slice 0 with busy sets 1, 2 and 3 on random queues and a new destination in every entry issued 110 copies in 128 cycles, one a cycle required

All 16 windows of 200 entries on one or two sets failed (36 copies with one
busy set, 72 with two), and 6 of the 8 three-set drains on random queues
failed on one or two lanes (110 to 127 copies).

A mend was made and reviewed on the branch, and every bench run passes with
it, but the slice it gives does not fit the outline that the specification's
limits set (section "Outline"). Main keeps the RTL of ``e59ebde``, and the
branch keeps the mend and its tests.

Cause
-----

A slice asked for a destination's credits only for its presented heads, their
next entries and the landing entry. With one busy set a slot copies every
cycle, so an entry is shown 2 to 3 cycles before its copy, and the request
loop takes 5. The rule that raised the need to 6 for a destination that two
presented entries named, or that the last copy took, helps only entries that
share destinations.

Mend on the branch
------------------

The credit unit counts the queued entries of each destination in an 8-bit
counter, which rises on an enqueue and falls on the destinations that a copy
or a drop takes from the decision register. While one to three sets are busy,
the need is that count capped at 7, less the entry still held in the decision
register. With none or all four sets busy the need is the presented entries'
count, as before, so that a slice with every set busy takes no credits from
the other slices for entries deep in its queues. The count replaces the rule
of 6. The 64 counters share one clock gate, which opens in a cycle in which an
entry comes or goes.

Four rules were simulated before this one, each on the full bench:

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Need from the count
     - Result
   * - at most 2, whatever the sets
     - the workload's preloaded drain moved 505 of 512 records and the
       backpressure run's full rate 255 of 256, because at the first grant
       every slice asked for two credits of each destination that it
       queued, ahead of its heads
   * - at most 1, whatever the sets
     - one set on random queues gave 123 to 126 copies, where a destination
       came back within 5 entries
   * - at most 2, one to three busy sets
     - two three-set drains on random queues gave 127 on one lane, where one
       destination was copied three times in five cycles
   * - at most 7, one to three busy sets
     - every bench run passes

Two more trials were not kept. Without the early read of the slot that the
decision likely picks, the workload's drain on random queues at seed 4 moved
511 of 512 records, so the early read stays. A clock gate for each
destination's counter, opened only when that destination's count changes,
gave 28,888 synthesized cells where one shared gate gives 27,748.

Two set-ups of the bench leaned on the old rule and were changed in the
branch's bench commit, with their checks unchanged. The high-water wave rounds queued all
61 rounds in one queue of each slice, which made the set busy, so the slices
asked for the wave's destinations before the wave. Each round is now queued
just before it. The starved-queue case ended its traffic when the last
starved entry finished. With the count, the slice holds the flowing
destination's credit, drops the last starved head and copies the entry
behind it before the set finishes another entry, so the bound had nothing to
be judged against. The set-mate now keeps flowing for 48 cycles more. Both
pass on the RTL before and after the fix.

Review of the count
-------------------

A review of the count, given the requirements, the plan and the interface,
ran four cases on the RTL of ``43b5485`` (DR-33 to DR-36 of the branch's
*Lichinga-MCS design review*):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Case
     - ``43b5485``
     - ``0faf4c1``
   * - slice 0's heads wait on ungranted destinations, ten entries behind
       one name destination 5, 4 credits of 5 granted, then a head naming 5
       enters slice 1
     - slice 0 holds the 4 credits about 1,970 cycles, the head in slice 1
       is dropped at cycle 2,255
     - the head in slice 1 is copied 14 cycles after it arrives
   * - a set of 150 entries naming a new destination each beside one, two
       or three sets whose heads wait on an ungranted destination
     - 85, 85 and 41 copies in 128 cycles
     - 128, 128 and 128
   * - a credit granted against the open request of a dropped entry while
       another set reads, ``RETURN_TIMEOUT`` 16
     - back 192 cycles after its grant
     - back 22 cycles after its grant
   * - a turn given with one busy set
     - one credit released and asked again
     - the same, listed on the branch (DR-36)

Commit ``0faf4c1`` of the branch adds two guards and narrows one rule. A head that has taken
no copy and no drop for 15 cycles is stalled. Its set does not count as busy,
and the read guess skips it. A destination whose open requests have waited 7
cycles without an award is scarce, and its need follows the presented
entries. The last credit is kept during a read only for a destination that a
queued entry names, as a floor of 1 instead of an OR into bit 0. A stall limit
of 7 cycles was tried first: the workload's preloaded drain then moved 508 of
512 records, because heads with up to 8 destinations waiting out the first
request loops were taken for stalled.

The branch's bench checks the first three cases in the aging, broadcast and
credits runs (commit ``c732bdb``). Each fails on ``43b5485`` and passes on
``0faf4c1``.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - main (``e59ebde``)
     - branch (``0faf4c1``)
   * - spread-destination windows, one busy set
     - 36 copies
     - 128 copies
   * - spread-destination windows, two busy sets
     - 72 copies
     - 128 copies
   * - three-set drains on random queues, lanes below 128
     - 8 lanes in 6 of 8 rounds
     - none
   * - ``copies_per_cycle`` (workload)
     - 4.000
     - 4.000
   * - ``sustained_copies_per_cycle`` (workload)
     - 1.001
     - 1.003
   * - slice synthesized, cells
     - 24,293
     - 28,789
   * - slice synthesized, logic cells without buffers
     - 13,622
     - 15,911
   * - slice synthesized, inverters
     - 4,259
     - 5,745
   * - slice synthesized, registers
     - 6,133
     - 6,853

The synthesized figures come from ``make synth-mcs_slice`` on eight threads
on 23 December 2026. The registers added are 512 for the counts, 192 for the
waits on awards and 16 for the stall counts. At ``43b5485`` the slice
synthesized to 27,748 cells with 6,645 registers. Every bench run passes at
its own seed on ``0faf4c1``, and the broadcast, aging, credits, workload,
backpressure, ordering, dead-destination, limits, core_reset and latency runs
at seeds 1 to 5. A layout of the slice alone from that commit (flow report of
01:15 UTC) met setup with 21.4 ps at SS and hold with 13.3 and 11.3 ps at SS
and FF.

Outline
-------

The slice's outline is sized from its synthesized cells, the scan flops'
growth and the memories, at the 52% utilization of the requirements
(``flow/floorplan.py``). The specification's limit on the slice outline is
11,000 um2, which with the slice width of 82.944 um allows a height of 132.57
um, a placed area of 5,478 um2. Main's slice needs 5,422 um2 (3,711 of cells,
447 of scan growth and 1,264 of memories) and 131.49 um, so 56 um2 are left,
the area of about 150 scan flops with no logic.

The branch's slice needs 6,050 um2, a height of 146.34 um and an outline of
12,138 um2. The top can then no longer place its slices: in its die of
381.456 x 190.08 um the slices' lower edge falls to y = -2.16 um, and the
floorplan of the top stops with ``Cannot place u_slice0``. Keeping the 2:1
outline of the requirements, the slices would have to widen to about 86 um
(86 x 141 um) and the die to about 393.7 x 196.8 um, 77,500 um2 against the
limit of 74,000 um2.

Any mend of this kind needs more than those 56 um2:

* A count of the queued entries of each destination needs 8 bits for each of
  64 destinations, 512 flops or 187 um2 before any logic.
* Showing 3 more entries of a busy slot, the fewest that cover the 5-cycle
  loop at one copy a cycle with one busy set, needs 3 pending masks of 64
  bits, 192 flops or 70 um2, before the descriptors and pointers that the
  slot must hold to avoid reading the entries twice.
* A 2-bit count that saturates at 3, which undercounts a destination named by
  more than 3 queued entries, synthesized to 3,895 um2 of cells, 183 um2
  above main, and leaves such destinations at the old rate.

The mend therefore stays on the branch until the slice outline, and the top
die with it, may grow, or area elsewhere in the slice is recovered for it.

A weakness on main
------------------

The review's third case also holds on main, whose slice keeps the last
credit of every destination in each cycle after a read starts. With
``RETURN_TIMEOUT`` at 16, a credit granted against the open request of a
dropped entry stays in the slice while another of its sets reads, and comes
back 192 cycles after its grant, where the interface gives ``RETURN_TIMEOUT``
+ 40 (56). The branch mends it with the queued count, which main lacks. It is
listed in the README and the review table (DR-33).

Record run of main
------------------

With the six aims of release 1.1 added to the pending list (commit
``d3cd57a``), ``make -j2 signoff SIGNOFF_FLAGS=--record`` ran on a clean
checkout of that commit from 01:39 to 03:10 UTC. It rebuilt the layouts of
the record run of ``ecb28ad``, and ``runs/signoff.csv`` came out the same.
Every own check passed. The verdicts:

.. code-block:: text

   SIGNOFF OPEN mcs_slice (not signed off): 27 passed; open: goals
   SIGNOFF OPEN mcs_slice_eco (not signed off): 28 passed; open: goals
   SIGNOFF OPEN mcs_collector (not signed off): 26 passed; open: goals
   SIGNOFF OPEN mcs_top (not signed off): 27 passed; open: levels, goals
   SIGNOFF OPEN mcs_top_eco (not signed off): 28 passed; open: levels, goals

The mutants check caught 50 of 50 in the slice, 50 in the ``eco`` slice (one
equivalent) and 50 in the collector (three equivalent), and 48 of 50 in both
tops, where 20 and 104 survive as before. The base hand-off is byte for byte
that of ``ecb28ad``. The ``eco`` slice's resolved constraints again differ
in the order of two derating lines. The bench's runs took 54 to 59 s in
sign-off's simulator.
