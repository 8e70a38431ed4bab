Lichinga-MCS plan
=================

Lichinga-MCS is the multicast credit scheduler of the fabric-interface chip.
It holds all 128 multicast queues, collects credits for 64 destinations from
four grant streams, and issues copy records on four replication lanes at up
to four a cycle. It is built in ASAP7 at 900 MHz (SS, 0.63 V, 100 C) as a
hierarchy of three levels, with 12 SRAM macros. The requirements estimate
about 116,000 cells; the block as built holds 176,899 cells as routed, and
that measured size is now the planned size (the table below, and the cell
classes in the run records' *Cell classes of the routed levels*). What the
block does at its ports is specified in the interface document,
*Lichinga-MCS interface*. This plan gives its structure, its clocks and
budgets, and the floorplan, and derives the main sizes and margins.

The sizes of the first plan were estimates; the measured figures replace
them where the text says so.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 8 12 12 14 24

   * - Level
     - Module
     - Placed
     - Cells (first estimate)
     - Cells (synthesis)
     - Cells (planned, as routed)
     - Contents
   * - top
     - ``mcs_top``
     - once
     - 12,000 own
     - 12,965 own
     - 16,822 own
     - ``u_slice0`` to ``u_slice3``, ``u_collector``, enqueue steering,
       pipeline registers, copy output buffers, ring node and registers
   * - slice partition
     - ``mcs_slice``
     - 4 times
     - 21,000
     - 23,746
     - 26,103
     - 24 queues, three SRAM macros
   * - collector partition
     - ``mcs_collector``
     - once
     - 20,000
     - 33,284
     - 36,691
     - 64 credit counters and arbiters
   * - block
     -
     -
     - 116,000
     - 141,233
     - 157,925
     -

The synthesis column gives the RTL at the slow corner, before scan and
repair, and the planned size the routed layouts of the record run of commit
``d7ba40e`` (12-21 12:57 to 13:10 UTC). Scan, the clock tree, hold buffers and timing repair
add 10% to the slice, 10% to the collector and 30% to the top (*Cell classes
of the routed levels*). Release 1.0.1 held 176,899 cells, 13,459 of them
hold buffers and 3,194 slew buffers, before the recovery of run record
*Area recovery for release 1.1*. The first synthesis, with 32
queues a slice, gave 23,750 cells for the slice, and 24 queues gave 22,153,
which came nearer the planned size, so the sizing parameter ``QUEUES`` in
``mcs_pkg`` is 24 (queues per slice, allowed from 24 to 48). The collector
was 25,712 cells at its first synthesis and grew to 37,642 when its award
and return logic was rebuilt to meet the clock, and its plain operators
then took it to 33,284 (section "Credit collector"). Partitions are instantiated
with no parameter override. The run records give the figures and their
runs.

The slice holds its queue table (head, tail, count and age of each queue) in
flops, the linked lists in its descriptor RAM, and the pending masks in two
banks. Its candidate stage presents four queue heads, each with its
prefetched next entry, and its decision loop issues at most one copy a
cycle. The collector keeps a counter for each destination and awards credits
against the slices' open requests. The top steers enqueues by queue ID,
registers every boundary between the partitions, buffers each copy lane and
holds the register-ring node with the register block. Synchronizers, clock
gates and SRAMs stand behind the wrappers ``mcs_sync``, ``mcs_reset_sync``,
``mcs_clock_gate``, ``mcs_ram_pending`` and ``mcs_ram_desc``.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - ``func``
     - ``shift``
     - Users
   * - ``core_clk``
     - 1.111 ns
     - 10 ns
     - every register but the ring side of the ring node
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - the ring side of the ring node, asynchronous to ``core_clk``

Mode ``func`` runs the block, and mode ``shift`` (``scan_en`` at 1) shifts
the scan chains at 100 MHz on both clocks. The two clocks are never timed
against each other. Every crossing goes through ``mcs_sync`` (request,
acknowledge and ``core_ready``) or is data held stable by a synchronized
request or acknowledge, and each crossing path is bounded to one core period
so that held data settles before the synchronized control can see it.

``core_rst_n`` and ``ring_rst_n`` are asynchronous at the pins. Each goes
through ``mcs_reset_sync`` in its own domain and then acts as a synchronous
reset, because no ASAP7 scan flop has an asynchronous reset. In the core the
synchronized reset passes through two pipeline taps, and the second is a flop
at each partition's ``core_rst_n`` pin. Each region of the top's port logic
(west, north, east and the part beside each slice) is reset by its own
registered copy of the OR of every tap, so the ports are held a cycle before
the partitions and freed a cycle after them, and no port accepts a transfer
while the logic behind it is in reset. The first placement used a single
pipeline register and an unregistered OR that reached every port across the
die, and that net missed the clock by 1.4 ns. The ring side and the core side reset alone without
disturbing each other, and the interface document gives what each reset does
at the ports.

The register handshake must survive either reset and any order of the two.
The core holds ``core_ready`` low for 32 core cycles after its reset and
until it sees the request low, and performs only a request that it first sees
while ready. The ring side sees ``core_ready`` up to two ring cycles late and
may raise a request on that stale view. Such a request finds ``core_ready``
low, because 32 core cycles (35.6 ns) outlast the lag with the request's own
synchronizer (about 23 ns), so the ring side answers busy and the core never
performs it. A request left in the ring node by a shift or by power-up is
refused the same way until the ring reset clears it. A ring reset acts in two
steps. From its second edge the node takes no new frame, starts no response
and drops its request, while a frame already leaving finishes. Six ring
cycles later, when the longest such frame has left, the node's state is
cleared. Frame positions on ``ring_in`` are followed by a shift register of
header bits that runs through the reset and needs none, because idle bytes
flush it, so the tail of a frame that arrives during the reset is never taken
for a header.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Stage
     - Level
     - Register
   * - 1
     - top
     - grant input register at the north edge
   * - 2
     - collector
     - counter update and award
   * - 3
     - top
     - award pipeline register
   * - 4
     - slice
     - credit count and bitmap
   * - 5
     - slice
     - decision register, holding the copy record
   * - 6
     - slice
     - copy output register
   * - 7
     - top
     - output buffer entry at the south edge

Grant to copy
~~~~~~~~~~~~~

A grant reaches copy issue in 7 cycles without contention, against the
fabric's limit of 11. The 4 spare cycles are kept for registers that
placement may call for. A register added on the grant, award or copy path
costs one cycle of the spare. The stages are fixed so that each crosses at
most one level boundary, and every boundary has a register on each side.

Credit counts
~~~~~~~~~~~~~

A slice's credits for one destination go round a loop. A credit taken by the
decision at edge t lowers the count, the request register asks for a
replacement at t+1, the top's pipeline register carries it at t+2, the
collector awards at t+3, the top's award register carries the award at t+4,
and the count rises at t+5. The round trip is therefore 4 to 5 cycles, and a
slice whose every entry needs one destination issues one copy a cycle only if
it keeps at least 5 credits for that destination in the loop, held or asked
for.

A 2-bit count of open requests with at most four held credits caps that slice
at 4 credits in 5 cycles, 0.8 copies a cycle. Both the slice's counts and the
collector's counts of open requests are therefore 3 bits (0 to 7), and a slice
asks for at most 7. The two spare credits also cover two registers that
placement may add on the request or award path. A third would need a fourth
bit.

The slots keep the loop full as follows. A slot holds a head and a next
entry, and it chains a read onto the one in flight, addressed by the next
pointer that the descriptor RAM returns, so it walks its queue at an entry a
cycle. With four busy sets the presented entries show each entry 6 or more
cycles before its copy, which covers the loop, and a destination's need is
the number of presented entries that name it. With one to three busy sets
they show an entry only 2 to 4 cycles ahead, fewer than the loop needs when
each entry names another destination. The need is then the number of queued
entries that name the destination, up to 7, so that its credits are asked
for while the entries still wait in the queue. Each destination keeps an
8-bit count of its queued entries, which rises at each enqueue that names it
and falls at each copy or drop that takes it. The count's registers are
clocked only in cycles in which entries come or go.

Two guards keep that rule from holding credits that another slice needs. A
head that has had no copy and no drop for 15 cycles is stalled, which a head
that only waits for its turn never is. Its set is not counted as busy, so a
set that flows beside sets waiting on a destination that is never granted
counts as the one busy set it is. Where only stalled heads leave one to
three sets busy, the queued count takes over after 7 cycles in that state.
At the start of a drain every head has waited for the first grant, the
first copies free the heads one at a time, and without that delay the slice
would ask for credits far ahead of its heads for a few cycles, which costs
a drain with four busy sets copies. A destination whose open requests have
waited 7 cycles without an award is scarce, and its need follows the
presented entries alone until an award comes or its requests close. Credits
for entries deep in a queue then go to the slice whose head waits for them.

An entry is counted as presented when it lands in its slot. With four busy
sets a slot copies every fourth cycle, and an entry read after its head's
copy lands 6 cycles before its own copy. With three it would land only 4
cycles before. The slot that the decision will most likely pick, the first
with a head that is not stalled after the last pick, therefore reads the
entry behind its next one in the cycle of the copy, which keeps one copy a
cycle while a set runs dry. The guess uses registers only, so it adds nothing
to the decision loop, and a read made on a wrong guess is discarded.

Credits are given back on the need a cycle old, which still misses an entry
that is being read. While an entry is read, the slice therefore keeps the
last credit of each destination that a queued entry names. A credit that no
queued entry names, such as one that serves the open request of a dropped
entry, goes back at once, however long another set keeps reading.

Copy-lane output buffer
~~~~~~~~~~~~~~~~~~~~~~~

Each lane uses credits for its output buffer. A record that leaves the buffer
at edge T pulses ``copy_credit`` through the top's pipeline register, the
slice counts the credit at T+1, spends it at the decision at T+2, the record
reaches the copy output register at T+3 and the buffer at T+4, and it can
leave at T+5. Each credit therefore returns after 5 cycles, and a lane needs
5 credits to carry a record every cycle. ``OUTPUT_DEPTH`` is 6, which leaves
one spare. Because the slice spends credits at the decision, the buffer never
receives more records than it has room for, however long the back-pressure
lasts. A register added on the copy or credit path needs one more entry.

Enqueue intake
~~~~~~~~~~~~~~

The top holds ``INTAKE_DEPTH`` (8) credits for each slice. An entry steered
in cycle c is in the steering register at c+1 and in the slice's intake at
c+2, its descriptor RAM write is at c+2 at the earliest, ``enq_credit`` at c+3
and the top's pipeline register at c+4, so its credit can be spent again at
c+5 (``INTAKE_LOOP``). A run of entries into one slice at one a cycle
therefore keeps 5 credits in flight, and 3 are spare.

Each cycle in which a read or a turn's write-back takes the descriptor port
from a waiting write delays that entry and every later entry of the run. The
lost cycles add up over the whole run, whatever each write's own wait, and
after h of them 5 + h credits are in flight and the intake holds 1 + h
entries. The spare credits therefore cover 3 lost cycles in all. Below that
the reads win and a write that has waited 4 cycles (``WRITE_WAIT``) takes the
port next. Once the intake holds more than ``INTAKE_DEPTH`` - ``INTAKE_LOOP``
(3) entries, the write goes ahead of every read and write-back, so the port
never stops while the slice has free entries. The price is that a slice's
reads wait while entries for it keep arriving one a cycle, so its copies of
new heads pause until the run pauses or the slice is full. Each entry costs
one write and one read, so a slice that is enqueued and drained at once
sustains half an entry a cycle, and the block's enqueue port, at one a cycle,
is the limit of the sustained rate.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Budget
     - Value
   * - setup at SS, 0.63 V, 100 C
     - 1.111 ns period, 33 ps uncertainty, 5% OCV early and late
   * - hold at SS and FF
     - 8 ps uncertainty
   * - static IR drop
     - 2.0% at the top plus 1.0% inside a partition, 3% in all
   * - SLVT share
     - at most 35% of the cells at each level
   * - throughput
     - 4 copy records a cycle while credits last (``copies_per_cycle``)
   * - grant to copy issue
     - 7 cycles, at most 11 (``grant_to_copy_cycles``)
   * - decision loop
     - at least 60 ps of setup slack at SS after routing, in the base
       revision

Slack is graph-based, with clock reconvergence pessimism removal (CRPR). The
flow has no path-based recalculation, so no path passes on one. CRPR takes
out the pessimism of the clock path that launch and capture share. What
graph-based analysis keeps comes from merged arrival times and merged slews
at reconvergent nodes, typically tens of picoseconds a path (*Path-Based
Analysis Flow: Where GBA Pessimism Comes From*, section 1, and *Static Timing
Analysis Overview*, section "Path-based versus graph-based"). That remainder
stays in the design as margin. Path-based analysis would not remove the OCV
derate either, which is a physical margin (*Path-Based Analysis Flow*,
section 1), so the 5% derates count in full. The SRAM macros have only a typical timing view, so they
carry a 10% derate, and every figure through them is an estimate.

Decision loop
~~~~~~~~~~~~~

The decision loop runs in one cycle from the slice's credit counts through
the 64-bit credit bitmap, four intersections and comparisons with the heads'
pending masks, the rotating pick and the credit update, and back to the
counts. Its budget at SS is as follows. The flop figures are those of the
LVT scan flop in the kit's slow library at a moderate load.

.. list-table::
   :header-rows: 1
   :widths: 62 14 24

   * - Item
     - ps
     - Left (ps)
   * - clock period
     - 1111
     - 1111
   * - setup uncertainty
     - 33
     - 1078
   * - capture flop setup
     - 30
     - 1048
   * - reserve for the aged-first pick of the ECO
     - 60
     - 988
   * - OCV on about 100 ps of clock tree that launch and capture do not
       share (5% late plus 5% early)
     - 10
     - 978
   * - OCV on the data path (978 / 1.05)
     - 47
     - 931
   * - launch clock to output
     - 75
     - 856

About 855 ps is left for logic and wire at library delay. The loop has about
20 levels: the bitmap (one OR), the 64-bit intersection and its reduction
(four levels), eligibility (two), the rotating pick (three), buffering of the
pick to 64 destinations (two), the select of the consumed mask (two), and the
3-bit count update with its reset (five). At 30 to 35 ps a level at SS that
is about 650 ps, plus some 20 ps of wire in a region about 50 um across. The
estimate leaves about 190 ps beyond the reserve, which is what placement,
SLVT cells on the loop alone, and restructuring have to protect. Each margin
in the table has its own cause, so that one can be cut later only where its
cause is better known (*Overview of a 40LL Sign-off Guide*, section 6).

The loop is closed by placement and by RTL restructuring that keeps every
register's value cycle for cycle. The plain decision logic stays in the
repository as the reference (``reference/mcs_slice_decision_plain.sv``,
module ``mcs_slice_decision_plain``), outside the design's sources, and each
restructured version is proven equivalent to it with the same registers,
with a record of what changed.

The restructured loop prepares each destination's next credit count for
both values of its consumed bit, and the output credit count, with its reset
folded in, for both values of the copy issue. The late signal then only
selects, beside the reset, in the last gate before the register, where the
plain logic ran it through a 3-bit update and, for the output credits, three
full adders. The
pick stays one-hot from its blocking stage to the consumed mask and the
pointer, and the record's clock enable is taken from the eligible vector,
one stage ahead of the pick. Synthesis would fold the prepared values back
into one update behind the select, so they, the consumed mask and the
one-hot pick are kept as nets of their own.

The order of the slots is a matrix computed from the pointer alone. The
aged-first pick of the ECO changes only that matrix (an aged slot comes
before every slot that is not aged, and aged slots rank by their own
pointer), so the late path keeps one blocking stage and gains no level.

``make equivalence-loop`` synthesizes both versions with the flow's
synthesis script, proves each netlist equal to its own RTL, and then proves
the two netlists equal register by register. The last proof runs between the
netlists because their registers keep the names of the RTL, which the
references of the RTL do not carry. ``make bad-input-equivalence-loop`` runs
the same proof on a copy whose consumed mask also takes the credits of a
slot picked for a drop, and passes only on the verdict NOT-EQUIVALENT.

Credit collector
~~~~~~~~~~~~~~~~

Each of the collector's 64 destinations keeps its counter as a base plus
the last cycle's grant and releases less its awards, counts each slice's
open requests, shares short credits with a 2-bit rotating pointer and times
how long it has gone without a request. It also works out next cycle's
return offers into registers (``above_high`` and ``ready``). Each group of
16 destinations has its own copies of the settings, in the forms that the
destinations compare with. The return unit picks two offers a cycle ahead,
keeping its positions as masks and its picks one-hot, and adds the return
cycle's grant and awards to the counter it read in one more stage. This is
the rebuild that closed the collector's timing in release 1.0, and it took
the collector from 25,712 to 37,642 cells after synthesis.

The table gives the cost and the slack of each structure in release 1.0.1
(``make collector-breakdown``). A cell counts for the structures whose
registers it feeds, shared evenly where it feeds several. The endpoint slack
is the worst setup slack of the structure's registers (and ports) in the
release run's sign-off at SS. The slack of the paths that leave a structure
is read by the router's timer on the final netlist and SPEF, whose worst path
reads +27.2 ps where sign-off reads +48.5 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 12 14 14 16

   * - Structure
     - Registers
     - Cells after synthesis
     - Cells as routed
     - Endpoint slack (ps)
     - Endpoints under 100 ps
     - Slack of the paths leaving it (ps)
   * - counters (base, added, awarded)
     - 1,024
     - 5,161
     - 5,599
     - +93.7
     - 1 of 1,024
     - +27.2
   * - return offers (``above_high``, ``ready``, ``took_*``, ``change``)
     - 448
     - 13,303
     - 14,256
     - +48.5
     - 67 of 448
     - +58.7
   * - awards, open requests, pointers
     - 1,152
     - 9,473
     - 10,165
     - +54.6
     - 113 of 1,408
     - +29.2
   * - idle timers and their clock gates
     - 832
     - 4,007
     - 4,164
     - +103.2
     - 0 of 832
     - +314.0
   * - settings, four copies
     - 168
     - 246
     - 354
     - +136.2
     - 0 of 164
     - +57.2
   * - pick (``serve_*``, ``after_*``)
     - 256
     - 3,107
     - 3,407
     - +60.2
     - 19 of 256
     - +46.8
   * - return word
     - 126
     - 2,344
     - 3,015
     - +112.7
     - 0 of 160
     - +85.8
   * - clock tree and scan enable
     -
     - 0
     - 685
     -
     -
     -

The offers, the awards and the pick keep less than 61 ps at sign-off, and
the paths from the counters and the settings run into the offers. Those
structures keep their form. The idle timers, the return word and the
settings have room, but their logic is what their function needs, as
three trials show:

* Two copies of the settings in place of four saved 196 cells in synthesis,
  but placement buffered the longer settings nets, so the placed collector
  held 77 cells more and its worst slack fell from +25.5 to +20.9 ps.
* One adder a stream for the return word, in place of six prepared sums and
  a select, gave 80 cells more.
* A pick whose set-bit counts ripple, in place of the prefix tree, saved 126
  cells on top of the plain operators below, and synthesis estimated 5 ps
  less slack. Routed, it kept 7.9 ps of hold at FF and left 2 overflows at
  global route.

The rebuild also wrote three small operations as explicit gate structures:
the comparator of the counter base with the two high-water edges and of the
idle timer with the timeout (a tree of greater and equal flags), the
counter's sum (a 5-bit low part with its carry or borrow selecting an
incremented or decremented upper part), and each open-request count's
update (increment, decrement or hold). Synthesis builds each from the plain
operator, against the same constraints, with fewer cells, and placement
gives the worst path more slack.
Written as plain operators, the collector keeps every register and every
function, and comes to the following in the flow (synthesis and placement
at four threads, 09:27 UTC on 21 December 2026, against the release's RTL in
the same flow):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0.1
     - Plain operators
     - Change
   * - cells after synthesis
     - 37,642
     - 33,284
     - -4,358
   * - cell area after synthesis
     - 4,386.6 um2
     - 4,063.0 um2
     - -7.4%
   * - cells after placement
     - 41,461
     - 36,902
     - -4,559
   * - worst setup slack after placement, SS
     - +25.5 ps
     - +34.4 ps
     - +8.9 ps

By structure the synthesized cells go to 4,992 in the counters, 10,475 in
the offers, 8,159 in the awards, 4,227 in the idle timers (220 more, though the
tree put back there alone gives 34,329 cells in all), 247 in the settings,
3,069 in the pick and 2,114 in the return word. The first layout added 496
cells in routing to the 36,902 placed, so the collector comes to about
37,400 cells as routed. The 36,000 that release 1.1 asks for is about 1,400
cells further, and this plan has no recovery for them that keeps the timing.

Timing holds because no path gains a register stage or a level of the
function: the late inputs (grants, requests and releases) still only select
among prepared small counts, and synthesis sizes the comparators and adders
for the same constraints. Placement gives the counter base to
``above_high`` more slack than before, but the routed and sign-off figures
decide. In the first routed layout the worst paths are the award registers
to their output pins (``award[34]`` at +21.9 ps by the router's timer),
which this change does not touch, and the counter base to ``above_high``
comes third. Setup at SS and hold at FF at sign-off must stay at least those
of release 1.0.1 (+48.5 ps and +9.6 ps), and power at most its 7.1 mW. The first layout of the plain operators
kept +43.5 ps and +9.3 ps at sign-off, with 7.0 mW, because the clock tree
came out with 23.9 ps of skew where release 1.0.1 has 18.3 ps (run record
*Collector recovery*). Until a layout keeps both slacks, this aim is not
met.

Every register keeps its value cycle for cycle, so the collector's ports
behave exactly as in release 1.0.1. A return word leaves in the same cycle
as before, a new ``HIGH_WATER`` or ``RETURN_TIMEOUT`` takes effect in the
same cycle as before, and the bounds of *Lichinga-MCS interface*, section
"Credits", hold unchanged: a counter above ``HIGH_WATER`` is served within
32 cycles, the credits held inside stay within ``HIGH_WATER`` + 256 for each
destination, and, under that section's conditions, unwanted credits come
back within 40 cycles of their grant.

The release 1.0.1 collector is kept in ``reference/`` with its modules
renamed (``mcs_collector_101`` and its three units). ``make
equivalence-collector`` synthesizes both, proves each netlist equal to its
own RTL, and proves the two netlists equal register by register, as for the
decision loop. ``make bad-input-equivalence-collector`` runs the same proof
on a copy whose window below the high-water level also takes the counter
base that equals its lower edge, and passes only on the verdict
NOT-EQUIVALENT.

The smaller netlist would change the whole floorplan, since the floorplan
script derived the slices' width and the die from both partitions' areas:
the collector would become 359.856 x 28.35 um, the slices 82.512 x 130.41 um
and the die 379.728 x 190.08 um, the die of the sizing trial of 20 December
in which the top's hold at FF failed by 21.4 ps (run record *Collector sized
for its placed area*). Kept in its old outline, the collector would fill
46.8% after placement, outside its window of 47% to 53%. The die and the
slices therefore keep the outlines of release 1.0, which the chip's
floorplan holds, and only the collector is sized again from its own cells:
361.584 x 28.35 um. Placed on the row grid above the slices it would leave a
north strip of 12.69 um, so it moves up one 2.16 um step, to a 10.8 um
channel under it and a 10.53 um north strip, both within 12 um. The die
keeps its 2:1 shape and its 16 M7 bands. The taller slice of the current RTL
(131.49 um) leaves 8.91 um under the collector.

Top ports
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Ports
     - External delay
     - Left inside
     - Use
   * - ``enq_*`` inputs
     - 450 ps
     - 598 ps
     - pin to the port buffer, with setup
   * - ``enq_ready``
     - 450 ps
     - 628 ps
     - flop to pin
   * - ``grant_*``
     - 600 ps
     - 448 ps
     - pin to the grant input register, with setup
   * - ``credit_return_*``
     - 560 ps
     - 518 ps
     - flop to pin
   * - ``copy_*`` outputs
     - 500 ps
     - 578 ps
     - flop to pin
   * - ``copy_ready``
     - 500 ps
     - 548 ps
     - pin to the buffer's read logic, with setup
   * - ``ring_in``, ``ring_out``
     - 4 ns of 10 ns
     - 5.97 ns
     - on ``ring_clk``
   * - clocks, resets and scan
     - 40% of the period
     - 60% less uncertainty
     - in both modes

Every functional port has its flop next to its pin, where flop and wire take
about 100 ps, so each port keeps at least 340 ps. That margin is for the
clock arrival at the port registers, from which the budgets count, and the
port registers are clocked from one balanced branch along each edge to stay
within the port-skew window.

Partition ports
~~~~~~~~~~~~~~~

Every partition port is registered on at least one side. Every partition
input comes from a flop of the top at the pin, and every partition output
leaves a flop of the partition and is captured again by a flop of the top
next to the pin. The split therefore follows where the logic is. An input
gives the top 30% of the period (334 ps) and the partition 70% (777 ps),
because the logic behind an input (the collector's request to award and
return paths) lies inside the partition. An output gives the partition 40%
(444 ps) for its clock to output and buffering, and the top 60% (667 ps).
The partitions are constrained with these input and output delays on every
functional port, against ``core_clk``.

The top needs little of either share. Its part of an input path is the
flop's clock to output (75 ps), at most 30 um of wire across a 9 or 10 um
channel (about 10 ps on M4 or M5, from the kit's 19 to 20 ohm/um and
0.17 to 0.19 fF/um), up to 60 ps of clock latency difference between the
partitions' trees and the top's, and the 33 ps of uncertainty, about 180 ps
of its 334 ps. Its part of an output path adds the 30 ps setup of the
capturing flop, about 210 ps of its 667 ps. The rest is the allowance for a
partition whose clock latency, once routed, differs from its early timing
view.

The first placement used an even 40% for the partition on every port, and
the collector missed by 485 ps on its request inputs, which feed the award
and return logic of every destination. The 70% input share gives that logic
about 680 ps after the 33 ps of uncertainty, 30 ps of setup and the 5%
derate. The minimum input delay is 25 ps, the top's fastest clock to output
at FF, and the minimum output delay is 0. Each partition closes hold with
6 ps more than the 8 ps uncertainty, because flat timing across the
hierarchy reads hold inside a block a few picoseconds worse than the block
alone.

Floorplan
---------

The floorplan, with north at the top, is as follows::

    +--------------------------------------------------------------+
    |                north strip: grants in, credit return out     |
    |  +--------------------------------------------------------+  |
    |  |              u_collector  (about 284 x 15 um)          |  |
    |  +--------------------------------------------------------+  |
    | west    channel (9 um): request, award and release     east  |
    |  +-----------+  +-----------+  +-----------+  +-----------+  |
    |  |           |  |           |  |           |  |           |  |
    |  | u_slice0  |  | u_slice1  |  | u_slice2  |  | u_slice3  |  |
    |  | 63.6x110  |  |           |  |           |  |           |  |
    |  +-----------+  +-----------+  +-----------+  +-----------+  |
    |          south strip: copy lanes 0 to 3, output buffers      |
    +--------------------------------------------------------------+

The die is a 2:1 rectangle of about 304 x 152 um, long east-west. The four
slices stand in a row along the south, with 10 um channels between them. The
collector is a strip that spans the whole slice row along the north, with
the grant and credit-return pins above it. Each slice's request, award and
release pins face the collector across a 9 um channel, where the top's
pipeline registers for them sit, so those bitmaps cross the top straight
north and spread out inside the collector. The enqueue steering sits in the
west strip near the enqueue pins, and the ring node and registers in the east
strip near the ring pins. Each copy lane leaves from the south strip under its
own slice.

Sizes
~~~~~

A partition's area is its cell area plus its macro area, divided by its
utilization (52% in the slice, 50% in the collector), which is how sign-off
reports utilization. The estimate takes the ASAP7 scan flop (SDFHx1,
0.365 um2) for every flop and 0.05 um2 for the mean of the other cells (an
INVx1 is 0.044 um2, a NAND2xp5 0.058 um2).

.. list-table::
   :header-rows: 1
   :widths: 28 20 20 32

   * - Item
     - Slice
     - Collector
     - Note
   * - cells (estimate)
     - 21,000
     - 20,000
     -
   * - flops, share (estimate)
     - a fifth
     - about 2,600, 13%
     - counters, open-request counts and idle timers in the collector
   * - mean cell area
     - 0.113 um2
     - 0.091 um2
     -
   * - cell area
     - 2,373 um2
     - 1,820 um2
     -
   * - cell area (synthesis, current RTL)
     - 4,281 um2
     - 4,063 um2
     - before scan and repair
   * - macro area
     - 1,264 um2
     - 0
     - two 8.36 x 33.6 um banks and one 16.72 x 42 um RAM
   * - area at the utilization
     - 6,994 um2
     - 3,640 um2
     -
   * - outline (estimate)
     - 63.6 x 110 um
     - 284 x 15 um
     - rows are 0.27 um, so heights snap to whole rows
   * - placement growth (measured)
     - 4.8%
     - 7.4%
     - placed cell area over the synthesized area with scan
   * - outline (floorplan of the current RTL)
     - 86.4 x 140.4 um
     - 375.408 x 27.27 um
     - the slice widened until the die's 2:1 outline holds it, the collector sized from its placed area, at 52% and 50%

The collector's length is set by the slice row (4 x 63.6 + 3 x 10 =
284.4 um), and 15 um of height gives it 4,266 um2, 17% over the estimate.
That spare is kept because the collector is wire-bound.

The clock tree, hold buffers and timing repair add cells to the placed
netlist, so the routed partitions may fill up to 6 points more than their
sizing figure (58% in the slice, 56% in the collector). The routed runs of
10:02 and 10:04 on 12-20 added 4.7 points in the slice and 4.1 in the
collector.

The slice's own register count is the first figure for the synthesis to
check. Its queue table (32 x 37 bits), free list (256 x 8 bits), slot
registers (8 x 120 bits), intake (8 x 110 bits) and credit counts come to
about 6,000 flops, nearer 29% than a fifth. At that share the mean is
0.141 um2 and the slice needs about 8,100 um2. The die keeps its 2:1 shape
when the slice grows, since its width is 4w + 49.6 um and its height
h + 42 um. With 2(h + 42) = 4w + 49.6, an area of 8,100 um2 gives a slice of
68.2 x 119 um and a die of 322 x 161 um. A free list kept as a bitmap of 256
flops, in place of a list of 256 entry numbers, would recover most of the
difference.

The floorplan script (``flow/floorplan.py``) applies these rules to the
synthesized cell area, grown by the scan flops, and snaps the result to the
row and track grids. Setup repair and buffering at placement then grow each
netlist further. In the build of 12-20 10:01 to 10:06 (commit cf4b941) the
placed slice held 4,227 um2 of cells against 4,035 um2 synthesized with scan,
4.8% more, and the placed collector 5,018 um2 against 4,674 um2, 7.4% more,
because the collector is wire-bound. The slice's growth keeps it inside its
52% window (53.8% placed), but the collector came to 53.3%, so the script
sizes the collector for its placed netlist, its scan area grown by 7.4%.

The script starts the slices at the width of release 1.0 (82.944 um) and
widens them by 0.432 um at a time until the die's 2:1 outline holds the
slice row, the collector and the strips, with a south strip of 10.8 um and a
north strip of at least 8 um. For the current RTL that gives slices of
86.4 x 140.4 um (12,130.6 um2), a collector strip of 375.408 x 27.27 um and
a die of 395.28 x 196.56 um (77,696.2 um2). The queued-entry counts of the
credit rule and its guards (section "Credit counts") add 723 flops to
the slice, whose synthesized cells grew from 3,711 to 4,281 um2. The
specification's outline targets are 11,000 um2 for the slice and 74,000 um2
for the die, and both are missed by these figures. Re-measure both growth
figures when the RTL changes, since each moves with the logic and wiring of
its partition.

Die and channels
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Region
     - Width (um)
     - Holds
   * - west strip
     - 9.8
     - enqueue port buffer and steering registers
   * - east strip
     - 9.8
     - ring node, register block and counters
   * - channels between slices
     - 10
     - slice-side wiring, intake and credit pipeline registers
   * - channel between slices and collector
     - 9
     - request, release and award registers (768 flops, about 11% of it)
   * - north strip
     - 9
     - grant input and credit-return output registers
   * - south strip
     - 9
     - copy output buffers (about 2,640 flops, about 40% of it)

The width is 4 x 63.6 + 3 x 10 + 2 x 9.8 = 304 um and the height
110 + 9 + 15 + 9 + 9 = 152 um. On the placement grid the side strips and the
channels between slices become 9.94 um (23 steps of 0.432 um, which line up
sites and M5 tracks) and the channel under the collector 8.64 um (4 steps of
2.16 um, which line up rows and M4 tracks). The north and south strips take
what the 2:1 outline leaves, about 19 um together. No channel or strip is
wider than 12 um. The
top's 12,000 cells, of which about 5,000 are flops, take about 2,200 um2 of
the 13,960 um2 outside the partitions. At trial global routing, check the
collector's midline, which at least 384 nets cross each way, and the channel
between the slices and the collector.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 22 14 12 32

   * - Memory
     - Macro
     - Size (um)
     - Ports
     - Place in each slice
   * - pending masks, even entries
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 1R, 1W
     - west edge of the upper half, mirrored so that its pins face east
   * - pending masks, odd entries
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 1R, 1W
     - east edge of the upper half, R0 so that its pins face west
   * - descriptors and next pointers
     - ``fakeram_256x64``
     - 16.72 x 42
     - 1R or 1W
     - lower half, east of the centre line, R0 so that its pin edge faces
       the centre

The block has 12 macros, three in each slice. Every macro has its signal pins
on one long edge on M4, under a full blockage of M1 to M4, so each is placed
with that edge towards the logic that uses it and never turned by 90
degrees. The decision logic sits between the two banks, whose read registers
crowd the same region, and the enqueue path and request and release
registers sit along the slice's north edge, with the copy output registers
along its south edge. Each macro keeps a halo of 3.24 um in front of its pins,
which leaves room for the hold buffers that its inputs need, and 1.08 um on
the sides away from its pins, except where it stands flush with the slice's
edge. Each macro is taken to draw 3 mW at full
rate for IR analysis.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - Edge
     - Ports
     - Pins
     - Layer and spacing
   * - north
     - ``grant_*`` over the western part, ``credit_return_*`` over the
       eastern part
     - 102
     - M5, about 2.9 um
   * - west
     - ``enq_*``, with ``scan_en``, ``scan_in`` and ``scan_out`` near the
       south end
     - 131
     - M4, about 1.1 um
   * - south
     - ``copy_*``, lane *s* under slice *s*, and ``core_clk`` and
       ``core_rst_n`` in the middle channel
     - 458
     - M5, 114 in each 63.6 um span
   * - east
     - ``ring_in``, ``ring_out``, ``ring_clk``, ``ring_rst_n``
     - 18
     - M4, near the middle

A slice has 454 ports. Its enqueue pins with ``enq_credit`` (112) stand on
the western part of its north edge, and its request, award and release pins
(192), interleaved by destination, on the rest, all on M5 at 0.19 um or more
(every fourth track). Its copy pins with ``copy_credit`` (112) stand on its
south edge over the lane's output buffer, and its ``cfg_`` and ``stat_`` pins
(33) on the eastern end of that edge, all on M5. Its clock, reset and scan
pins stand on its west edge on M4. The collector has 896 ports. Its request,
award and release pins (768) stand on its south edge in four spans, each right
above the pins of the slice it serves, on M5 at about 0.3 um. Its grant and
credit-return pins (102) stand on its north edge under the top's, its
``cfg_`` pins on its east edge, and its clock, reset and scan pins on its
west edge.

Routing layers
~~~~~~~~~~~~~~

Partitions route on M1 to M6. The top routes on M1 to M7, and M8 and M9
carry only power. A third of the M7 tracks over the whole outline are
reserved for the chip's link-to-traffic-manager buses that cross the block.
They are vertical bands of routing blockage, 8 um wide on a 24 um pitch, laid
so that they cover at least a third of the die's width. A 304 um die needs 13
of them, with a band at each end of the pattern (for example 0 to 8 um, 24 to
32 um, and so on to 288 to 296 um, 104 um in all or 34%). Twelve bands would
cover only 96 um (31.6%). The top's M7 supply straps and its few signals over
the partitions use the 16 um gaps between the bands.
The four 64-bit demand bitmaps and the awards cross only the 9 um channel
between the slices and the collector, on M1 to M6, so the reservation takes
none of their room. They spread out inside the collector on its own layers.

Power grid and IR drop
----------------------

The 3% static IR limit is shared out between the levels, because a cell in a
partition sees the top's drop and the partition's drop added. The top takes
2.0% (12.6 mV of 630 mV) and each partition 1.0% (6.3 mV). The top's share is
the larger because it carries the current of the whole block from the feed
points down through M9, M8 and M7, while a partition's current only spreads
from its own M6 straps, which the top's M7 straps reach every 24 um.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Level
     - Layers
     - Plan
   * - partition
     - M1 to M6
     - rails on M1 and M2, VDD and VSS straps on M5 and M6, supply pins on
       the M6 straps, M5 straps over the macros joined to their M4 supply
       pins
   * - top
     - M1 to M9
     - rails and M5 and M6 straps in the channels, one VDD and VSS pair of
       M7 straps in each gap between the reserved bands, M8 straps east-west
       and M9 straps north-south
   * - analysis
     -
     - the top is fed by bumps on a 40 um grid, VDD and VSS set off by half
       a step, whose 16 um pads each feed 16 um of the M9 strap below, and
       each partition is fed where the top's M7 straps land on its M6 pins

The reserved bands decide the partitions' drop. An M6 strap under a band
runs unfed for at most 8 um. A strap's drop under a distributed load grows
with the square of its unfed length, so the 10 mV that a 34 um band would
cause falls to about 0.6 mV (0.1%) at 8 um, well inside the partition's 1.0%.
The vias between M6 and M7, and those in the upper grid, use the cut pitches
that the kit's via spacing rules need. A voltage drop slows the cells it
feeds, and a design either keeps a budget for it in its timing corner or
feeds the drop back into timing (*Overview of a 40LL Sign-off Guide*, section
4.1). Here the timing corner is the library's 0.63 V, and the 3% limit bounds
the drop that it leaves out.

Clocking
--------

``core_clk`` enters on the south edge in the middle channel, between slice 1
and slice 2, so that the tree starts at the centre of the die. From there the
top's tree runs north up that channel and branches along the channels to the
partitions' clock pins on their west edges and to the top's own registers.
Each partition has its own tree, built and timed alone. The top balances its own
registers against the partitions' internal latency as their timing views
give it, and the port registers along each edge hang on one branch.

``ring_clk`` enters on the east edge and clocks only the ring side of the
ring node in the east strip. Clock gates are ``mcs_clock_gate`` instances in
the RTL (for example on the slot and output-buffer registers), with their
test enable on ``scan_en``.

Scan
----

Every flop is a scan flop except the first stage of each synchronizer, and
every clock gate is held open by ``scan_en`` during shift. The ASAP7 scan
flop has only an inverted output, so a chain inverts at every stage, which
the shift simulation allows for.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Chain
     - Registers
     - Flops (estimate)
   * - 0 to 3
     - slice 0 to 3, with the top's registers of that slice's lane and
       steering path
     - about 7,000 each
   * - 4
     - collector
     - about 2,600
   * - 5, 6
     - the rest of the top's ``core_clk`` registers
     - about 1,000 each
   * - 7
     - ``ring_clk`` registers only
     - about 150

Each partition declares ``scan_en``, ``scan_in`` and ``scan_out`` in its RTL
and carries one chain, and the top joins them into its eight chains. No chain
crosses a clock domain, and no chain ends on a synchronizer's first stage.
Shifting the longest chain at 100 MHz takes about 70 us.

The chains are stitched by placement after global placement, and stitched
again in the clock tree stage, before hold repair, in the order of the
clock tree. Each chain keeps its flops and its ends, the flops of one clock
leaf follow each other, and a hop between leaves goes where the two clock
paths part as low in the tree as the chain allows. A hop between flops
under two clock gates keeps the early and late derates of the whole clock
path below the root in its hold check, and so took a hold buffer in most
cases (run record *Scan order by clock tree and hold aims from routed
trials*).

Functional ECO
--------------

The aged-first pick is taken as a functional ECO after the netlist is frozen.
Among the four presented heads, those whose age has reached ``AGE_LIMIT``
win over the rotating order, and a 2-bit rotating pointer of their own
chooses among them. The change lies in the slice master's decision loop, and
it is delivered as a second revision, ``eco``, beside the base revision, which
goes without it until the fairness change is approved.

Frozen are the clock tree, the partition outlines and pins, and the whole top.
The base RTL and scripts stay as they are, so that the base database can be
rebuilt, and the change is a patch applied to a copy of the RTL with a script
that works on the frozen slice database. The revision has its own sign-off
configuration with the same limits and a table of the frozen items.

At most 150 cells may be added or moved in the slice. The change needs the
aged flags (already present for partial copies), a second pick over the aged
heads, a select between the two picks, and the pointer with its update, which
is about 60 cells with the two new flops, so about 90 remain for resizing and
buffering on the loop. The two flops join existing clock leaves of the
decision logic and the slice's scan chain. The 60 ps kept on the loop in the
base revision pays for the added priority level.

Each ECO round reports setup at SS and hold at FF together, because a change
that speeds the loop for setup can break hold at the fast corner (*Sign-off
Timing ECO Methodology*, section 7, first scenario). Early rounds aim for
positive setup slack with some margin rather than exactly zero, and the
margin narrows as the ECO closes (same document, section 3).

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Plan item
     - Covered by
   * - utilization, keep-outs, channel widths, pin sides, macro orientation,
       scan chains, routing layers
     - the floorplan check script in CI, on the placed design and the flow's
       settings
   * - collector midline and channel congestion
     - trial global route of the top
   * - IR split and feed points
     - the ``ir`` checks of each partition and of the top
   * - flat timing across the hierarchy
     - the project's flat timing script, on the routed levels
   * - throughput and grant-to-copy latency
     - the testbench's workload and latency runs
   * - restructured decision loop
     - the equivalence proof against the plain decision logic
