One copy a cycle with spread destinations, on main
=================================================

The credit need that counts queued entries (run record *One copy a cycle
with spread destinations*) is now on main, with its tests and a third case.
The slice it gives needs more room than the outline targets allow, so the
floorplan script now widens the slices until the die's 2:1 outline holds
them, and the four outline goals stand in the pending list.

Tests before the mend
---------------------

The bench commit ``b2aaf66`` adds three cases. On the RTL of ``e59ebde``
they fail as follows:

.. code-block:: text

   BENCH FAIL cycle 17610: slice 0 in arrangement 0, one destination an entry on one queue of set 0, issued 36 copies in 128 cycles with credits banked, one a cycle required
   BENCH FAIL cycle 19030: slice 2 in arrangement 2, one destination an entry on one queue each of sets 2 and 3, issued 72 copies in 128 cycles with credits banked, one a cycle required
   BENCH FAIL cycle 69019: slice 3 with busy sets 1, 2 and 3 on random queues and a new destination in every entry issued 119 copies in 128 cycles, one a cycle required
   BENCH FAIL cycle 103012: stale request: the credit of destination 22 that served the open request of a dropped entry came back 161 cycles after its grant, limit RETURN_TIMEOUT + 40 = 56

The stale-request case is new. An entry naming only destination A is given
up at ``DROP_LIMIT``, which leaves its request for A open. A run of 200
entries for destination B then flows on another set of the slice, and A is
granted once 40 cycles into the flow. Before the mend the credit came back
161 and 162 cycles after its grant, at ``RETURN_TIMEOUT`` 16, 64 and 70.
With the mend it comes back ``RETURN_TIMEOUT`` + 6 cycles after its grant in
every round of seeds 4, 8, 21 and 33 (``RETURN_TIMEOUT`` 16 and values from
13 to 98).

The need
--------

The mend is that of the branch record (commits ``6e85668`` and ``99678b9``
here). While one to three sets are busy, a destination's need is the number
of queued entries that name it, up to 7. A head with no copy and no drop for
15 cycles is stalled and does not make its set busy, a destination whose
requests wait 7 cycles without an award is scarce and takes the presented
entries' need, and the last credit is kept during a read only for a
destination that a queued entry names.

A search of the workload run at seeds 21 to 130 found a loss that the
bench's own seeds do not show. The preloaded drain with four busy sets fell
one or two copies short in 14 of the 70 runs of seeds 21 to 70 and 111 to
130, against 4 on the RTL of ``e59ebde``. A trace of slice 0 at seed 44
showed the cause. Before the first grant every head is stalled, and the
first copies free them one at a time, so for 4 to 11 cycles the stalled
heads alone leave one to three sets busy:

.. code-block:: text

   DBG 3733 copy=1 hv=1011 str=1111 stall=1111 few=0
   DBG 3734 copy=1 hv=1001 str=1111 stall=1011 few=1
   DBG 3737 copy=1 hv=0110 str=1111 stall=0001 few=1
   DBG 3738 copy=0 hv=1110 str=1111 stall=0000 few=0

In those cycles the need counted queued entries, and each slice asked for
credits of entries deep in its queues. Two trial builds told the parts
apart. Giving the slots the busy sets without the stall guard left the
losses as they were, and giving the need the busy sets without the guard
removed them but broke the flowing set beside three waiting sets. The
switch of the need to queued entries therefore waits, where only stalled
heads make one to three sets busy, until that state has held for 7 cycles.

.. list-table:: Drain windows with four busy sets falling short, workload run at seeds 1 to 16 with eight more drains each (scratch bench)
   :header-rows: 1
   :widths: 50 25 25

   * - RTL
     - Windows short
     - Of
   * - ``e59ebde``, before the mend
     - 1
     - 160
   * - ``6e85668``, the need as on the branch
     - 12
     - 160
   * - ``99678b9``, with the delay of 7 cycles
     - 1
     - 160

A delay of 15 cycles was tried first and broke the flowing set beside three
waiting sets (127 copies in 128 cycles in two slices).

One window in 160 still falls one copy short with the delay, as before the
mend. The trace of that window (seed 1, the first added drain, slice 1)
shows the start state lasting 11 cycles, past the delay, and heads whose
credits come a cycle after their turn. The bench's own drains give 4.0 at
every seed that sign-off runs, and the added drains are not in the bench,
because the seed of its workload run meets that window. This stays open.

The outline
-----------

The slice synthesizes to 4,281 um2 of cells and 6,856 flops (3,711 um2 and
6,133 flops on ``e59ebde``), 4,781 um2 with scan. At 52% utilization it
needs 12,130 um2. The floorplan script kept the width of release 1.0
(82.944 um), so the slice became 146.34 um tall, and the die of
381.456 x 190.08 um no longer held the slices under the collector. The
script now widens the slices by 0.432 um at a time until the south strip
keeps 10.8 um and the north strip at least 8 um:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - ``5ee485a``
     - this build
   * - slice
     - 82.944 x 131.49 um, 10,906 um2
     - 86.4 x 140.4 um, 12,130.6 um2
   * - collector
     - 361.584 x 28.35 um
     - 375.408 x 27.27 um
   * - die
     - 381.456 x 190.08 um, 72,507 um2
     - 395.28 x 196.56 um, 77,696.2 um2
   * - strips and channels
     - 8.9 to 10.8 um
     - 8.64 to 10.8 um

The targets stay at 11,000 and 74,000 um2, and the four outline rows stand
in the pending list with these figures.

Feed points
-----------

The first sign-off run of the new outline (a clean checkout of ``bebc2c0``,
from 05:05 UTC) failed the top's static IR drop by a hair:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1381 s
           fail drop/VDD: 2.0019 % (at most 2), 14 mV at u_collector (197.64, 172.617)

The bump grid started at the core's west edge, which on the wider die left
the die's centre line, and the collector's middle, 13.4 um from the nearest
VDD column. The feed-point script now takes, of the four choices of VDD
strap for the columns, one that fits the most columns and has a column
nearest the centre line: the columns move 20 um east, to 6.6 um from it,
and still number 10 for VDD and 10 for VSS.

Record run
----------

``make -j2 signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
``2f16071`` ran from 06:48 to 08:40 UTC. It built the layouts of 06:49 to
06:53 and ended as follows:

.. code-block:: text

   SIGNOFF OPEN mcs_slice (not signed off): 27 passed; open: goals
   SIGNOFF OPEN mcs_collector (not signed off): 26 passed; open: goals
   SIGNOFF OPEN mcs_slice_eco (not signed off): 28 passed; open: goals
   SIGNOFF OPEN mcs_top (not signed off): 27 passed; open: levels, goals
   SIGNOFF OPEN mcs_top_eco (not signed off): 28 passed; open: levels, goals
   ir pass drop/VDD : 1.9951 % (at most 2), 14 mV at u_collector (197.64, 172.617)
   sign-off: both revisions, every level and every own check passed

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``d3cd57a``
     - ``2f16071``
   * - slice setup at SS, sign-off (base / eco)
     - +55.8 / +42.0 ps
     - +30.0 / +30.0 ps
   * - top setup at SS and hold at FF, sign-off
     - +31.3 and +2.1 ps
     - +17.6 and +10.4 ps
   * - flat timing, setup SS and hold FF, mode ``func``
     - +35.1 and +10.0 ps
     - +11.8 and +10.6 ps
   * - top IR drop, VDD
     - 1.74%
     - 1.995%
   * - cells as routed, slice, collector, top
     - 26,997, 36,691, 16,933
     - 31,763, 36,903, 16,654
   * - power at TT, slice and top
     - 26.198 and 115.922 mW
     - 26.627 and 117.794 mW
   * - mutants caught, slice and top (all and control)
     - 30/30, 20/20 and 29/30, 19/20
     - 30/30, 18/20 and 29/30, 18/20

The pending list holds the outline rows of the slice and the die, the slice's
cells and power, the tops' power and the collector's cells, each with these
figures, and nothing else fails. The two slice survivors and the tops' new
ones (4 and 90) lie in the slot's read pipeline and were caught before the
mend; *tests/README.rst*, section "Mutant survivors", gives them. The bench's
runs took 70 to 87 s in sign-off's simulator.

Not run or not closed: the added drains of the search are not in the bench,
one window in 160 still falls a copy short, the credits run fails at seed 43
(a seed that sign-off does not run) on main as on ``e59ebde``, and no test
catches the four new mutant survivors yet.
