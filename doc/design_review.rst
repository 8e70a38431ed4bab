Lichinga-MCS design review
==========================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. Their task was to break
it. They worked concrete cases through it step by step (area and pin counts
against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the design's own hazards), recomputed its budgets,
and reported only faults that they could show, each with its failing case.
One followed ordinary traffic, one pushed limits, errors and mode changes, and
one recomputed the budgets. The plan and the interface document were then
fixed, and no requirement was eased.

Findings from DR-14 on came up later, while the plan and the interface were
written out in full, and each went through the same steps. Findings from
DR-20 on came from a second review of the plan, whose cases were run as
directed tests on the design. DR-25 and DR-26 came from checking the
collector's plan for release 1.1 against its floorplan and its proof, and
DR-27 on from the review of that plan and its RTL change, given only the
requirements, the plan and the change. DR-33 to DR-36 came from a review of a
credit need that counts queued entries, whose cases were run on the RTL. Every row
names the run or check that covers it. Runs are those of the top-level testbench,
named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A slice waits on destinations 5 and 9 while the collector holds 6
       credits for 5. Its demand bit stays set for the four cycles an award
       takes to come back, so five awards are made and four land on a bit
       that is already set, and those credits are lost.
     - high
     - The slice asks for credits one at a time and counts those still
       open, the collector awards only against open requests, and the slice
       counts the credits it holds for each destination.
     - credit conservation checked every cycle in every run, and
       ``+test=credits`` (this case, played as a script)
   * - DR-2
     - Every entry of a slice needs destination 5 alone. With a 1-bit
       bitmap and a round trip of five registers the bit is set five cycles
       and clear five, so the slice issues half a copy a cycle, and a
       refilled slot only starts asking eight cycles after its last copy.
     - high
     - Each slot prefetches its queue's next entry, requests cover head and
       next entries, and the per-destination count lets a slice bank
       credits.
     - ``+test=workload`` (drain phase at 4 copies a cycle) and
       ``+test=broadcast`` (one destination shared by a slice, one copy a
       cycle)
   * - DR-3
     - Reading the descriptor RAM once for the copy and again to refill the
       slot needs two reads a cycle from a one-port macro. A slice issues
       half a copy a cycle, and an enqueue can wait about 500 cycles.
     - high
     - The copy record is built from the slot, each entry costs one write
       and one prefetch read, and a write that has waited 4 cycles takes the
       port in the next.
     - ``+test=workload`` (drain phase at full rate) and ``+test=aging``
       (enqueues into a slice that drains at full rate)
   * - DR-4
     - Destination 17 stops granting. Entries with 17 stay pending after
       their partial copies, one slice's slots fill with them, its 256
       entries run out after about 1,000 enqueues, and the shared enqueue
       port stops all four slices for good.
     - high
     - An aged head with no usable credit gives its turn to the next queue
       of its set, and an entry past the drop limit gives up its remaining
       destinations, which are counted as dropped.
     - ``+test=dead_destination`` (other traffic keeps flowing and the drop
       count matches)
   * - DR-5
     - With the reset delayed through a register, a slice enters reset at one
       edge while ``enq_ready`` stays 1 until the next, so an enqueue is
       accepted into a slice that is already in reset.
     - high
     - The ports are reset by the OR of every tap of the reset pipeline, so
       they are held first and freed last.
     - ``+test=core_reset`` (reset in mid-traffic with enqueues and grants
       offered throughout, and an access in the first cycle after)
   * - DR-6
     - ``copy_ready`` falls while four records are past the decision, and
       the stop reaches the decision two cycles late. About six records
       arrive at a two-entry skid buffer with one free entry.
     - medium
     - Credit-based flow control (``copy_credit``) with a 6-entry output
       buffer on each lane, sized to the 5-cycle credit round trip.
     - ``+test=backpressure`` (random and long back-pressure on every lane,
       no loss) and ``+test=workload`` (full rate with ``copy_ready`` high)
   * - DR-7
     - Destination *d* is granted every cycle while one slice takes a
       credit every 200 cycles, which restarts the return timeout. The
       10-bit counter passes 1,023 after about 1,030 cycles, and a grant
       cannot be refused.
     - medium
     - A counter above the high-water mark returns its credits whatever the
       requests, and is served within 32 cycles.
     - ``+test=credits`` (this case), and the bound on credits held inside
       checked every cycle in every run
   * - DR-8
     - All four slices hold broadcast entries and every counter holds 100
       credits. One award per destination a cycle delivers 64 credits a
       cycle, one broadcast copy for the block instead of four.
     - medium
     - A counter that covers every asking slice awards them all in one
       cycle.
     - ``+test=broadcast`` (broadcast entries in every slice, banked
       credits)
   * - DR-9
     - A 195 um collector centred on the 304 um die leaves top corners
       54.5 um wide, beyond the 12 um channel limit, and the outer slices
       face it over only 18.9 um.
     - medium
     - The collector spans the slice row at about 284 x 15 um.
     - floorplan check (``flow/check_place.tcl``: channel widths, pin
       sides), and trial global route of the top with the collector's
       midline cut and congestion map recorded
   * - DR-10
     - Partitions are fed only through M6, reached from M7 straps outside
       the reserved bands. Under a 34 um band over a pending bank, 0.6 mA in
       an M6 strap over 13 um drops about 10 mV (1.6%), counted in neither
       level's budget.
     - medium
     - Bands at most 8 um wide on a 24 um pitch, and each partition's IR
       analysis fed where the top's M7 straps land on its M6 pins.
     - the ``ir`` checks of each partition and of the top, with those feed
       points
   * - DR-11
     - The enqueue port admits one entry a cycle, so a sustained workload
       averages about one copy a cycle, and ``copies_per_cycle`` would read
       1.
     - low
     - The figure is the drain-phase rate with preloaded slices and
       credits available, and the sustained rate is reported beside it.
     - ``+test=workload``, which prints both
   * - DR-12
     - ``fakeram_256x64`` has all its pins on its 42 um west edge on M4,
       under a full M4 blockage. Facing them south needs a 90 degree turn
       and wrong-way pin access.
     - low
     - The macro is placed R0 or mirrored, with its pin edge towards the
       slice's centre.
     - floorplan check (macro orientation), and routing with no pin-access
       error
   * - DR-13
     - A ring read that arrives during a core reset waits as long as the
       reset lasts, and one whose acknowledge was lost to the reset can run
       twice.
     - low
     - The ring node answers busy while the core is in reset, and every
       register write is idempotent. The core holds ``core_ready`` low for
       32 cycles after its reset and until the request falls, and performs
       only a request that it first sees while ready, so a busy answer never
       comes with a write.
     - ``+test=registers`` and ``+test=core_reset`` (ring access during a
       core reset and in the first cycle after), ``+test=ring_reset``
       (core access in flight when the ring alone is reset), and the
       four-state check (both orders of reset release, limit registers read
       back)
   * - DR-14
     - With a 2-bit count of open requests and at most four credits held, a
       slice whose every entry needs one destination keeps at most 4
       credits in a round trip of 4 to 5 cycles, so it issues below one copy
       a cycle.
     - high
     - Both the slice's counts and the collector's counts of open requests
       are 3 bits (0 to 7).
     - ``+test=broadcast`` (one destination shared by a slice)
   * - DR-15
     - The slice computes its need a cycle late. A head that has just been
       loaded uses the one credit of its destination in the same cycle as
       the stale need releases it, and the 3-bit count wraps from 0 to 7,
       creating credits.
     - high
     - The decision takes its credits first, and a release takes only a
       credit left over.
     - credit conservation checked every cycle in every run, with
       ``+test=workload``
   * - DR-16
     - A partition port named ``release`` does not compile, because
       ``release`` is a reserved word of SystemVerilog.
     - low
     - The release ports of both partitions are named ``credit_release``.
     - the design check, which reads the RTL
   * - DR-17
     - A queue's head gives the turn because one of its destinations never
       grants, and another queue of its set is kept non-empty by new
       entries. The slot never comes back, the head waits far past the drop
       limit, and the queue's entries use up the slice's free list, which
       stops the enqueue port for every slice.
     - high
     - When a head finishes while another queue of the set has a head past
       the drop limit, the slot moves to that queue, whose head is then
       dropped within 32 cycles.
     - ``+test=aging`` (a starved queue beside a set-mate that never runs
       empty)
   * - DR-18
     - The first placement of the top gave the port logic an unregistered
       OR of the two reset taps. That net reached about 5,000 flops at all
       four edges of a 371 um die in one cycle and missed the clock by
       1.4 ns, so the ports could not both hold and leave reset in the
       required order at 900 MHz.
     - high
     - The core reset passes through two taps, the second a flop at each
       partition's pin, and each region's port logic takes a registered
       copy of the OR of every tap. The ports still enter reset a cycle
       before the partitions and leave it a cycle after them.
     - ``+test=core_reset`` (enqueues and grants offered in every cycle of
       both reset windows), and the placement of ``mcs_top``
   * - DR-19
     - Under an even port budget that gave the top 60% of the period on
       every partition port, the collector's request inputs had 444 ps for
       the award and return logic of 64 destinations and missed by 485 ps
       at placement, although the top's flop at the pin needs about
       180 ps.
     - medium
     - Partition inputs give the partition 70% of the period and outputs
       40%, since every partition input comes from a top flop at its pin
       and every output leaves a partition flop.
     - the partitions' ``sdc`` and ``slack`` checks, and the placement of
       ``mcs_collector``
   * - DR-20
     - Every queue of a set holds an aged head for a destination of its own
       while no grant arrives. If a head gave the turn as soon as it was
       presented, it would be gone before its award came back about six
       cycles later, the award would be released, and the heads would go
       round the set until the drop limit although the collector held
       credits for all of them.
     - high
     - None needed. A head gives the turn only after 12 presented cycles
       without a usable credit, counted afresh each time it is presented,
       which covers the round trip. The interface now says that the count
       runs only while the head is presented.
     - ``+test=dead_destination`` (aged heads of a set in every slice, then
       credits banked: all 48 entries copied within 46 cycles, no drop)
   * - DR-21
     - Every slot of a slice holds a head and a next entry for destination
       5, which has no credits, so the slice keeps asking. A 2-bit count of
       open requests in the collector wraps at the fourth request, the
       collector awards nothing when grants come, and the slice, which
       counts four open, never asks again.
     - high
     - None needed. A slice has at most 7 requests open for a destination,
       and the collector's count is 3 bits like the slice's (DR-14).
     - ``+test=credits`` (7 open requests in every slice, one grant for
       each entry: all copied within 20 cycles of the first grant, twice)
   * - DR-22
     - Queue 0 of a set has a backlog for a destination that gets a credit
       every 20 cycles and a new entry every 20 cycles, so its heads never
       reach ``AGE_LIMIT`` (100) and it never runs empty. Queue 4 of the set
       is never presented, although its destination has credits, so its
       head waits until ``DROP_LIMIT`` and is dropped.
     - medium
     - A finish now passes the place to a head of the set that has reached
       ``AGE_LIMIT`` or ``DROP_LIMIT``, whichever is less, where it passed
       at ``DROP_LIMIT`` alone. Before the change the head of queue 4 was
       dropped after about 2,060 cycles and the entries behind it copied
       2,061 to 2,066 cycles after acceptance, against a bound of 300
       (3 x ``AGE_LIMIT``). After it they are copied 119 to 129 cycles after
       acceptance.
     - ``+test=aging`` (a set-mate served steadily beside a waiting queue)
   * - DR-23
     - Every entry of a slice names destination 5, as broadcasts do, and
       the collector holds plenty of credits. With 3 requests open and a
       round trip of six registers, the slice would get half a credit a
       cycle and issue half a copy a cycle.
     - high
     - The slice keeps up to 7 credits held or asked for, both counts are 3
       bits (DR-14), and a credit goes round the loop in 5 cycles. That
       holds only with four busy sets. With one, two and three the slice
       gave 36, 72 and 109 broadcast copies in 128 cycles, because its heads
       and next entries held too few credits, and entries that each name a
       new destination gave 36 and 72 copies with one and two busy sets,
       and 110 to 127 on some lanes with three on random queues. A slot now
       chains its reads, the slot that the decision likely picks reads the
       entry behind its next one in the cycle of its head's copy, and while
       one to three sets are busy a destination's need is the number of
       queued entries that name it, up to 7. Every case now gives 128
       copies in 128 cycles.
     - ``+test=broadcast`` (200 broadcasts on one, two, three and four sets
       of every slice, and 200 entries that each name the next destination
       on one queue or random queues of one or two sets, with credits
       banked; the three-set drain with a new destination in each entry on
       queues filled in order and on random queues; slice 0 full of
       broadcasts, one destination shared by a slice), and
       ``+test=workload`` (the drain with random queues: 512 records in 128
       cycles)
   * - DR-24
     - An entry pending on destinations 3 and 7 copies 3 at the age limit
       and gives the turn with 7 left. Unless the rest is written back, the
       pending-mask bank still holds both when the queue returns and 3 is
       copied twice. The write-back can meet an enqueue write to the same
       bank in the same cycle.
     - high
     - None needed. A head that gives the turn writes its pending set back,
       and an enqueue that wants the bank in that cycle takes it later, so
       both writes are kept (the interface leaves the order free).
     - ``+test=aging`` (the rest of a partial copy across a turn, with the
       intake full around it: each destination copied once)
   * - DR-25
     - The collector written with plain operators synthesizes to 4,063 um2
       in place of 4,387 um2. The floorplan script then makes it 359.856 x
       28.89 um, each slice 82.512 x 130.41 um and the die 379.728 x
       190.08 um. In that die the top's hold at FF failed by 21.4 ps and its
       clock skew reached 64.5 ps in the sizing trial of 20 December. Kept in
       its old outline, the collector fills 46.8% after placement, outside
       its window of 47% to 53%.
     - high
     - The die and the slices keep the outlines of release 1.0, and only the
       collector is sized again from its cells, to 361.584 x 28.35 um, one
       2.16 um grid step higher than the rows allow, so that the channel
       under it is 10.8 um and the north strip 10.53 um.
     - the floorplan checks of every level in ``make signoff``, and CI's
       ``floorplan_top_channels`` and ``floorplan_top_bands``
   * - DR-26
     - A plain comparison that replaces the comparator tree can differ at an
       edge. With the counter base equal to the lower edge of the window
       (``HIGH_WATER`` - 9), ``count_added`` 5, ``count_awarded`` 0, a grant
       and four releases, the collector of release 1.0.1 offers the
       destination above ``HIGH_WATER`` next cycle, and a comparison
       written as ``<=`` for ``<`` does not.
     - high
     - The collector is proved equal to that of release 1.0.1 register by
       register, and the proof is seen to fail on this edge.
     - ``make equivalence-collector`` and ``make
       bad-input-equivalence-collector``
   * - DR-27
     - The plan gave the collector's new outline as 359.856 x 28.89 um. For
       this RTL the floorplan script gives 28.35 um; 28.89 um belongs to
       another trial, with 35,001 cells, and the channels that follow from it
       differ.
     - medium
     - The plan quotes the outline that the script writes, in the die of
       release 1.0 (DR-25).
     - the floorplan checks of every level in ``make signoff``
   * - DR-28
     - The plan named the counter base to ``above_high`` as the worst path,
       from placement. In the first routed layout the router's timer reads
       +21.9 ps at SS from the award register to ``award[34]`` (+27.2 ps in
       release 1.0.1), a path the change does not touch, and the counter
       path comes third.
     - medium
     - The plan judges the change by its routed and sign-off figures, which
       must keep at least release 1.0.1's setup and hold.
     - the collector's sign-off timing in ``make signoff``
   * - DR-29
     - The collector's IR feed points in its sign-off configuration lie at
       y = 28.977 um, outside a strip of 28.35 um.
     - low
     - The feed points are renewed from the lines that the floorplan check
       prints for the new outline.
     - the floorplan check's ``feeds`` and ``landings``, and sign-off's IR
       check of the collector
   * - DR-30
     - The plan stated that unwanted credits come back within 40 cycles of
       their grant, without the interface's conditions. With
       ``RETURN_TIMEOUT`` at its reset value of 256, a request for a
       destination at cycle 0 whose entry is then dropped, and a grant for
       it at cycle 10, the credit goes back at about cycle 260.
     - low
     - The plan cites the bound with its conditions from the interface
       document. The design is unchanged.
     - ``+test=credits`` and credit conservation in every run
   * - DR-31
     - The plan explained the idle timers' 220 more cells by the plain
       comparison being larger than the tree. With the tree put back for the
       idle timers alone the collector synthesizes to 34,329 cells, against
       33,284 with plain operators throughout.
     - low
     - The reason is dropped, and the plain operators stay.
     - synthesis of the collector (``make synth-mcs_collector``)
   * - DR-32
     - The plan's sizes section still gave a slice of 82.5 x 129.1 um and a
       collector of 359.9 x 30.2 um for the current RTL, asked for power of
       at least 7.1 mW where at most was meant, and gave the collector's
       inputs about 630 ps where its own terms give (777 - 33 - 30) / 1.05 =
       680 ps.
     - low
     - The figures and the wording are corrected.
     - the floorplan checks of every level in ``make signoff``
   * - DR-33
     - The slice keeps the last credit of every destination in each cycle
       after a read starts. With ``RETURN_TIMEOUT`` at 16, a credit granted
       against the open request of a dropped entry stays in the slice while
       another of its sets reads, and comes back 161 to 192 cycles after its
       grant, where the interface gives ``RETURN_TIMEOUT`` + 40 (56).
     - medium
     - The slice keeps the last credit only for a destination that a queued
       entry names. The credit now comes back ``RETURN_TIMEOUT`` + 6 cycles
       after its grant, with ``RETURN_TIMEOUT`` from 13 to 98.
     - ``+test=credits`` (the lone credit, and three stale-request rounds
       at ``RETURN_TIMEOUT`` 16 and two values from 13 to 98)
   * - DR-34
     - With a need that counts queued entries, slice h holds ten entries for
       a destination behind a head that waits for a destination never
       granted, and the fabric grants only 4 credits of it. The slice keeps
       them for its deep entries while the head of another slice that
       needs the destination waits until ``DROP_LIMIT`` and is dropped.
     - medium
     - A destination whose open requests have waited 7 cycles without an
       award has its need counted from the presented entries alone, so the
       waiting slice gives the credits back and the other head is copied.
     - ``+test=aging`` (credits of entries queued behind a waiting head)
   * - DR-35
     - With the same need, one set flows beside one to three sets whose
       heads wait for a destination that is never granted. The waiting sets
       count as busy, so the need counts queued entries and the guess of the
       next pick points at waiting heads, and the flowing set gives 0.66
       copies a cycle.
     - medium
     - A head that has had no copy and no drop for 15 cycles is stalled.
       Its set no longer counts as busy, and the guess of the next pick
       skips it. The flowing set gives one copy a cycle.
     - ``+test=broadcast`` (one flowing set beside one, two and three
       waiting sets in every slice)
   * - DR-36
     - With the same need and one busy set, a head gives the turn with
       destinations left. The slice releases one credit of such a
       destination and asks for it again a few cycles later.
     - low
     - None. The credit goes round the request loop once more, and every
       bench run passes its rate and latency checks with it.
     - the review's case, run on the RTL of the mend; the bench has no
       check of its own for it
