Lichinga-MCS interface
======================

The multicast credit scheduler (``mcs_top``) holds every multicast queue of
the fabric-interface chip. Descriptors enter on the enqueue port with a bitmap
of their destinations. Credits for the destinations arrive on four grant
streams, and the block turns each queued descriptor into copy records on four
replication lanes as the credits allow. Credits that no queue needs go back on
two credit-return streams. An 8-bit register ring reads and writes the
block's settings and counts.

This document gives what you can observe at those ports, fully enough to
verify the block from it. The sizes come from the package ``mcs_pkg``.

.. list-table:: Sizes
   :header-rows: 1
   :widths: 30 12 58

   * - Name
     - Value
     - Meaning
   * - ``SLICES``
     - 4
     - slices, one copy lane each
   * - ``QUEUES``
     - 24
     - queues in each slice (96 in the block)
   * - ``ENTRIES``
     - 256
     - entries in each slice, of which 232 can hold queued descriptors
   * - ``DESTS``
     - 64
     - destinations
   * - ``DESC_BITS``
     - 40
     - descriptor width
   * - ``INTAKE_DEPTH``
     - 8
     - enqueue intake buffer of each slice
   * - ``OUTPUT_DEPTH``
     - 6
     - output buffer of each copy lane
   * - ``CREDIT_BITS``
     - 3
     - credits a slice can hold for one destination (0 to 7)
   * - ``COUNTER_BITS``
     - 10
     - credits the collector can hold for one destination

The block is delivered in two revisions, which differ only in how a slice
picks between its presented heads (see Queues and copies).

.. list-table:: Revisions
   :header-rows: 1
   :widths: 20 80

   * - Revision
     - Pick between the presented heads of a slice
   * - base
     - a rotating pointer
   * - ``eco``
     - heads whose age has reached ``AGE_LIMIT`` first, with a pointer of
       their own, then the rotating pointer

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Clock
     - Period
     - Notes
   * - ``core_clk``
     - 1.111 ns (900 MHz) in mode ``func``, 10 ns in mode ``shift``
     - Every port but the ring and the clocks, resets and scan ports is
       synchronous to it.
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - Asynchronous to ``core_clk``. Only ``ring_in`` and ``ring_out``
       belong to it.

A cycle below is a ``core_clk`` cycle unless the text says ring cycle. A
transfer happens at a rising edge of its clock.

Top ports
---------

.. list-table:: Enqueue (west edge, 450 ps external delay each way)
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``enq_valid``
     - in
     - 1
     - an entry is offered
   * - ``enq_ready``
     - out
     - 1
     - the block can take an entry
   * - ``enq_dest``
     - in
     - 64
     - destination bitmap, bit *d* for destination *d*
   * - ``enq_desc``
     - in
     - 40
     - descriptor, carried unchanged into every copy
   * - ``enq_queue``
     - in
     - 8
     - queue ID

.. list-table:: Grants (north edge, 600 ps input delay)
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``grant_valid``
     - in
     - 4
     - bit *g* marks stream *g* valid
   * - ``grant_mask``
     - in
     - 64
     - stream *g* in bits 16g+15 to 16g, one credit for destination 16g+i
       for each set bit i

.. list-table:: Credit return (north edge, 560 ps output delay)
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``credit_return_valid``
     - out
     - 2
     - bit *r* marks stream *r* valid
   * - ``credit_return_data``
     - out
     - 32
     - stream *r* in bits 16r+15 to 16r, one credit-return word

.. list-table:: Copy issue (south edge, 500 ps external delay each way)
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``copy_valid``
     - out
     - 4
     - bit *s* marks a record on lane *s*
   * - ``copy_ready``
     - in
     - 4
     - bit *s* lets lane *s* transfer
   * - ``copy_dest``
     - out
     - 256
     - lane *s* in bits 64s+63 to 64s, the destinations of this copy
   * - ``copy_desc``
     - out
     - 160
     - lane *s* in bits 40s+39 to 40s
   * - ``copy_queue``
     - out
     - 32
     - lane *s* in bits 8s+7 to 8s, the full queue ID

.. list-table:: Register ring (east edge, 4 ns external delay each way on ``ring_clk``)
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``ring_in``
     - in
     - 8
     - bytes from the previous node
   * - ``ring_out``
     - out
     - 8
     - bytes to the next node

.. list-table:: Clocks, resets and test
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``ring_clk``
     - in
     - 1
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in mode ``func``
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

Every functional port is driven from, or captured by, a flop next to its
pin, so no output depends on an input in the same cycle. The scan ports have
40% of the clock period as their budget.

Word layouts
------------

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Word
     - Bits
     - Fields
   * - Queue ID (8 bits)
     - 7:2
     - local queue index within the slice, valid below ``QUEUES``
   * -
     - 1:0
     - slice
   * - Credit-return word (16 bits)
     - 15:6
     - count, 1 to 1023
   * -
     - 5:0
     - destination
   * - Copy record (lane *s*)
     - ``copy_dest``
     - the destinations that this copy serves, never empty
   * -
     - ``copy_desc``
     - the entry's descriptor
   * -
     - ``copy_queue``
     - the entry's queue ID, whose slice field equals *s*

A copy record has the layout of an enqueue, so a copy of an entry that was
served in one piece repeats the enqueue word exactly.

Transfers
---------

Enqueue
~~~~~~~

An entry transfers at a rising edge where ``enq_valid`` and ``enq_ready``
are both 1. The block does not need you to hold ``enq_valid`` or the data
from one cycle to the next, and ``enq_ready`` does not depend on
``enq_valid``. The port sustains one entry a cycle while the slices that the
entries go to have room.

The slice is taken from ``enq_queue[1:0]``. Entries leave the port in the
order they were accepted, so an entry whose slice has no room holds back the
entries behind it, whatever their slice. A slice holds at most 232 queued
entries. Further entries for it wait in its intake buffer and the top's
steering register, which share 8 intake credits, then in the two-entry port
buffer, and then the port stops (242 entries in all).

An entry with a local index of ``QUEUES`` or more, or with an all-zero
``enq_dest``, is accepted and dropped. It produces no copy, it counts in
``BAD_COUNT`` and ``ENQ_COUNT``, and it sets ``STATUS`` bit 0. A bad entry
leaves the port at once, whatever room the slice that its queue ID names
has.

Grants
~~~~~~

Grants are valid-only, so the block cannot refuse them. At every rising edge
where ``grant_valid[g]`` is 1, each set bit i of ``grant_mask[16g+15:16g]``
gives the block one credit for destination 16g+i. Mask bits of a stream whose
valid bit is 0 are ignored. Each destination belongs to exactly one stream,
so the block takes at most one credit for a destination in a cycle and up to
64 in all.

Credit return
~~~~~~~~~~~~~

Credit returns are valid-only, and the fabric must take every word. Each
cycle in which ``credit_return_valid[r]`` is 1 carries one word on stream
*r*, giving back *count* credits of *destination*. The two streams never
carry the same destination in one cycle. Which stream carries a return is
free, and a single return may use either.

Copy issue
~~~~~~~~~~

Lane *s* carries the copies of slice *s*. A record transfers at a rising edge
where ``copy_valid[s]`` and ``copy_ready[s]`` are both 1. Once
``copy_valid[s]`` is 1 it stays 1, with the data unchanged, until the record
transfers. You may drive ``copy_ready`` to any value in any cycle, and
``copy_valid`` does not depend on it in the same cycle. With ``copy_ready``
held at 1 a lane can transfer in every cycle. A lane never loses a record
under back-pressure, however long it lasts.

Lanes are independent. Back-pressure on one lane stops only the copies of its
own slice. A stopped slice keeps at most 7 credits of each destination, and
the other slices go on as credits for their destinations arrive.

Queues and copies
-----------------

Each slice holds 24 queues as linked lists of entries. An accepted entry
joins the tail of its queue, and only the head entry of a queue can issue
copies. The slice presents the heads of up to four queues to its decision
logic, one from each set of queues whose local index is equal modulo 4. A
set's place stays with one queue until that queue is empty or its head gives
the turn, and then passes to the next non-empty queue of the set in rotating
order. When a head finishes while another queue of the set has a head whose
age is at least ``AGE_LIMIT`` or ``DROP_LIMIT``, whichever is less, the place
passes to the next such queue in rotating order instead. A queue that never
runs empty therefore keeps the place only until a head of its set has grown
old, and that head is presented while it can still ask for credits. Each cycle
at most one of the presented heads issues a copy or is dropped.

An entry keeps a pending set, which starts as its ``enq_dest``. The slice
holds a small number of credits for each destination, and a credit is usable
when the slice holds at least one for that destination. The entry's age is
the number of cycles since it became its queue's head (when the previous
entry finished, or when it entered an empty queue). The age saturates at 4095.

.. list-table:: Outcomes for a head entry, first match wins
   :header-rows: 1
   :widths: 18 40 42

   * - Outcome
     - Condition
     - Effect
   * - Full copy
     - a credit is usable for every pending destination, and the lane has
       room
     - one copy record with ``copy_dest`` equal to the pending set, one
       credit of each taken, entry finished
   * - Drop
     - age is at least ``DROP_LIMIT``
     - no record, the pending destinations are counted in ``DROP_COUNT``,
       entry finished
   * - Partial copy
     - age is at least ``AGE_LIMIT``, some pending destination has a usable
       credit, and the lane has room
     - one copy record for the destinations with usable credits, which
       leave the pending set, one credit of each taken
   * - Give the turn
     - age is at least ``AGE_LIMIT``, and the head has been presented for
       12 cycles in a row at that age with no usable credit for any pending
       destination
     - the head stays in its queue with what is left of its pending set,
       and the slice presents the next non-empty queue of the same set in
       its place
   * - Wait
     - none of the above
     - nothing

Note that a drop gives up every pending destination, including those for
which the slice holds credits, and that a drop needs no room on the lane.
Those credits stay with the slice, which gives them back when no entry needs
them. ``AGE_LIMIT`` and ``DROP_LIMIT`` may take any value. A limit of 0
applies from the cycle an entry becomes head.

The 12 cycles of the give-turn rule count only while the slice presents the
head, and they start again each time the head is presented. The slice holds
no credits for a head that it does not present, so a head that comes back
after waiting in its queue asks for them again, and the 12 cycles cover the
round trip of about 6 cycles that they take. A head that gives the turn is
therefore not passed over while the collector holds credits for it.

When several heads can copy or drop, a 2-bit rotating pointer picks one. The
pick is the first such head at or after the pointer, and the pointer then
moves to the head after the one picked. The heads are taken in the order of
their sets (local queue index modulo 4), from the pointer's set up to 3 and
on from 0. The pointer is 0 after a reset.

In the revision ``eco`` a second 2-bit pointer, the aged pointer, gives the
old heads the first turn. A head that can copy or drop is aged when its age
is at least ``AGE_LIMIT``, so with ``AGE_LIMIT`` at 0 every head is aged. The
pick follows these rules:

* With at least one aged head, the pick is the first aged head at or after
  the aged pointer, and the aged pointer moves to the head after the one
  picked.
* With no aged head, the pick is the first head at or after the rotating
  pointer, as in the base revision, and the aged pointer stays where it is.
* The rotating pointer moves to the head after the one picked on every pick,
  aged or not.
* Both pointers are 0 after a reset.

An aged head therefore wins over a head below ``AGE_LIMIT``, even where the
rotating pointer names that head. Among several aged heads the aged pointer
decides, whatever the rotating pointer names, and a head that both pointers
name is picked. What the picked head does, its credits and its records are
the same in both revisions.

A finished entry returns to the slice's free list. Every copy of an entry
leaves before any copy of a later entry of the same queue, so the copies of a
queue keep entry order. The copies of one entry name disjoint sets of
destinations. Their union, together with the destinations dropped, is the
entry's ``enq_dest``. There is no order between queues, nor between lanes.

At the ports this gives these checks, which hold whatever the traffic:

* Every ``copy_dest`` bit of every record belongs to an accepted entry of that
  queue and was not copied before for it.
* The first partial copy of an entry leaves no earlier than ``AGE_LIMIT``
  cycles after the entry was accepted.
* A destination of an entry is dropped no earlier than ``DROP_LIMIT`` cycles
  after the entry was accepted.
* While the queues of a set hold entries and no other head of the set has
  reached ``AGE_LIMIT``, a head whose age has reached ``DROP_LIMIT`` is
  dropped or finished within 32 cycles after the next entry of its set
  finishes, whatever the traffic to the other queues of the set.
* A head whose age has reached ``AGE_LIMIT``, and is below ``DROP_LIMIT``,
  is presented when the next entry of its set finishes, if no other head of
  the set had reached ``AGE_LIMIT`` before it. It then asks for its credits
  and can be copied before it reaches ``DROP_LIMIT``.

The last two need the slice's descriptor RAM, so a run of entries into the
slice at one a cycle postpones them until the run pauses or the slice is
full (section "Where requests meet").

Credits
-------

Within the block, credits go from the grant streams into the collector, which
holds a 10-bit counter for each destination. A slice asks the collector for
credits one at a time, and the collector hands them out only against requests
that are still open. A slice asks for a destination while the credits it holds
and has asked for are fewer than both 7 and its need for that destination.
While none or all four of the slice's sets are busy, the need is the number of
its presented heads, prefetched next entries and landing entry that name the
destination. While one to three sets are busy, the need is the number of the
slice's queued entries that still name the destination, up to 7. A set is busy
when its presented queue holds 4 or more entries or another of its queues
holds entries, unless its head has had no copy and no drop for 15 cycles.
Where only such stalled heads leave one to three sets busy, the queued count
takes over from the 7th cycle in a row of that state. A destination whose open
requests have waited 7 cycles without an award has its need counted from the
presented entries until an award comes or its requests close. The slice gives
a credit back when it holds more than its need of the cycle before. In the
cycle after it starts reading an entry, it keeps the last credit of each
destination that a queued entry names.

When several slices ask for one destination in a cycle, the collector awards
every one of them if its counter, with the cycle's grant, covers them all.
Otherwise a 2-bit rotating pointer for the destination shares out what there
is, and moves past the last slice served. A slice that keeps asking is served
before any other slice is served twice.

A destination's counter gives its credits back on the credit-return streams
in two cases:

* Its counter is above ``HIGH_WATER``, whatever the requests.
* Its counter is not zero, no slice has an open request for it, and no slice
  has had one for at least ``RETURN_TIMEOUT`` cycles.

A destination that is chosen returns all that its counter holds after the
cycle's awards. Up to two destinations are served a cycle, those above
``HIGH_WATER`` first, each class in rotating order. A counter above
``HIGH_WATER`` is served within 32 cycles, so no counter ever overflows.

At the ports you see this as follows. While no counter is above
``HIGH_WATER``, credits for a destination that no queued entry needs, and
that no slice has asked for in the last ``RETURN_TIMEOUT`` cycles, come back
within 40 cycles of their grant. A request stays open until a credit serves
it, even when no entry needs that credit any more (its entry was dropped or
gave the turn). The credit that serves it comes back within
``RETURN_TIMEOUT`` + 40 cycles of its grant. The timeout also runs from the
end of a core reset.

Credit conservation
~~~~~~~~~~~~~~~~~~~

No credit is created or lost. Inside the block, in every cycle and for every
destination::

  granted = copied + returned + held

where *granted* counts credits accepted from the grant streams since the end
of the last core reset, *copied* counts ``copy_dest`` bits of records that
have left the slices' decision logic, *returned* counts the counts of
credit-return words that have left the collector, and *held* is the sum of the
collector's counter, the four slices' credits, and the credits in the
registers between the partitions and in the return registers. The RTL checks
this every cycle.

At the ports, with *copied* and *returned* counted at the pins, this becomes
for every destination *d* and in every cycle::

  0 <= granted(d) - copied(d) - returned(d) <= HIGH_WATER + 256

The difference is the credits held inside, and the upper bound shows that no
counter overflows. After the last entry has finished and its last copy has
transferred, once ``RETURN_TIMEOUT`` + 64 cycles have passed with no grant,
the difference is 0 for every destination. A core reset destroys the credits
held inside, so every count starts again at 0 when the reset ends.

Performance
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Figure
     - Target
     - Printed by the testbench
   * - ``copies_per_cycle``
     - 4.0
     - ``FIGURE copies_per_cycle N``
   * - sustained rate
     - reported
     - ``FIGURE sustained_copies_per_cycle N``
   * - ``grant_to_copy_cycles``
     - 7, limit 11
     - ``FIGURE grant_to_copy_cycles N``

``copies_per_cycle`` is the rate while all four slices drain preloaded
queues. You measure it as follows:

1. Write 4095 to ``AGE_LIMIT`` and ``DROP_LIMIT``, so that no entry ages.
2. With no grants, enqueue at least 200 entries into each slice, on queues
   spread over its 24 queues, each naming 1 to 8 destinations.
3. Hold ``copy_ready`` at 1 on every lane, and from one cycle on grant every
   destination in every cycle, so that credits remain available.
4. Count the transfers on all four lanes over the 128 cycles that start 32
   cycles after the first grant, and divide by 128.

The result must be 4.0, which is one copy record on every lane in every
cycle, whether a set of a slice runs dry inside the window or not. A single
slice also issues one copy a cycle while the collector holds credits for its
entries, whether they share destinations or each names another, and whether
they lie in one, two, three or four sets. The same holds for a set that
flows beside sets whose heads wait for a destination that is never granted.
A slice keeps up to 7 credits of a destination held or asked for, and a
credit goes round the request loop in 5 cycles. The testbench runs the
procedure above with each entry on a random queue of its slice, and with
three busy sets in each slice and a new destination in each entry, its
queues filled in order or each entry on a random queue of its set. It
checks each slice with 200 broadcasts on queues of one, two, three and four
sets, and with 200 entries that each name the next destination on one or
two sets, with credits for every destination banked in the collector, over
128 cycles that start 32 cycles after its lane opens.

Because the enqueue port admits one entry a cycle, a steady stream of
enqueues yields about one copy a cycle. The sustained rate is therefore
reported beside it. It is the number of transfers on all lanes divided by the
cycles of a window of at least 1,000 cycles, taken after the first 200 cycles
of a workload that offers an entry to a random queue in every cycle, grants
every destination in every cycle and holds ``copy_ready`` at 1.

``grant_to_copy_cycles`` is the latency from a grant to the copy that it
completes, without contention. Set ``AGE_LIMIT`` above the waiting time
(4095 serves), enqueue one entry whose only destination is *d* into an
otherwise empty block, wait 32 cycles, and grant *d* in one cycle with
``copy_ready`` at 1. If the grant is sampled at rising edge E, ``copy_valid``
of the entry's lane first reads 1 at rising edge E+7, which counts as 7
cycles. Seven is expected, and the limit is 11. The testbench prints the
largest latency it measured.

Register ring
-------------

The ring carries idle bytes (0x00) and frames. A frame is seven consecutive
bytes, and its first byte has bit 7 set.

.. list-table:: Frame
   :header-rows: 1
   :widths: 12 28 60

   * - Byte
     - Name
     - Contents
   * - 0
     - header
     - bit 7 is 1, bit 6 is write (1) or read (0), bit 5 is response (1) or
       request (0), bits 4:0 are the node number
   * - 1
     - address
     - register address
   * - 2 to 5
     - data
     - data bits 31:24, 23:16, 15:8 and 7:0, in that order
   * - 6
     - status
     - 0x00 ok, 0x01 busy, 0x02 no such register. Sent as 0x00 in a
       request.

The block is node 0x0D. The ring master sends only idles and whole frames,
and waits for the response to one request before it sends the next. The node
handles frames as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Frame on ``ring_in``
     - Node behaviour
   * - response, or request for another node
     - passed to ``ring_out`` unchanged, each byte two ring cycles after it
       appeared on ``ring_in``
   * - request for node 0x0D
     - taken off the ring (idles go out in its place), performed, and
       answered with a response frame
   * - request for node 0x0D whose header arrives after the last byte of the
       request that the node handles, up to edge h+4
     - discarded, with no response
   * - any frame whose header arrives from edge h-2 to edge h+4
     - discarded

Here h is the rising edge of ``ring_clk`` at which the response's header
leaves on ``ring_out``. A frame for another node that arrives before edge
h-2 is passed whole, and the response waits for it. A frame that arrives
from edge h+5 on is passed or answered as usual.

The response's header is the request's with the response bit set, and the
response repeats the request's address. A read returns the register's
value. A write returns the request's data unchanged, bits outside the field
included. A busy response and a no-such-register response carry data 0,
and nothing is written. The header of the response leaves the node within 16
ring cycles of the request's last byte while the core is out of reset, and
the node never starts a response while it passes a frame on.

The node performs the access in the core domain through a request and
acknowledge handshake. A write takes effect in the core before its response
leaves the node. While the core is in reset, the node answers every request
for it with busy, without touching the core. A request that starts 8 ring
cycles or more after ``core_rst_n`` rises is served normally, and one that
starts earlier may be answered busy. If the core enters reset during an
access, the node answers busy. A core reset that takes hold before the
access has taken effect in the core makes the response busy, and nothing is
written. One that takes hold later can leave the response ok, and the reset
still returns the register to its reset value. The core performs only a
request that the node raised after the core's reset ended, so a busy
response never comes with a write, and a request left in the node by a
shift or by power-up is never performed. A write repeated after a busy response is
harmless, because every register write is idempotent and no read changes
anything.

Registers
---------

Registers are 32 bits wide and live in the core domain. Bits outside a
field read 0 and ignore writes. A write to a read-only register, or any
access to an address not listed, changes nothing and is answered with status
0x02 and data 0. A core reset returns every register to its reset value.
``STATUS`` shows a bad enqueue on the same terms as ``BAD_COUNT``.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 10 14 36

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - 31:0
     - RO
     - 0x4D435301
     - block identifier
   * - 0x01
     - ``AGE_LIMIT``
     - 11:0
     - RW
     - 64
     - age in cycles from which a head may issue partial copies
   * - 0x02
     - ``DROP_LIMIT``
     - 11:0
     - RW
     - 2048
     - age in cycles from which a head gives up its pending destinations
   * - 0x03
     - ``RETURN_TIMEOUT``
     - 11:0
     - RW
     - 256
     - cycles without a request before the collector returns a
       destination's credits
   * - 0x04
     - ``HIGH_WATER``
     - 8:0
     - RW
     - 384
     - counter level above which the collector returns a destination's
       credits
   * - 0x05
     - ``STATUS``
     - 0
     - RW1C
     - 0
     - set by a bad enqueue, cleared by writing 1
   * - 0x06
     - ``BAD_COUNT``
     - 31:0
     - RO
     - 0
     - bad enqueues (queue ID out of range or empty bitmap)
   * - 0x07
     - ``ENQ_COUNT``
     - 31:0
     - RO
     - 0
     - accepted enqueues, bad ones included
   * - 0x08 to 0x0B
     - ``COPY_COUNT`` 0 to 3
     - 31:0
     - RO
     - 0
     - copy records of slice 0 to 3, full and partial
   * - 0x0C to 0x0F
     - ``PARTIAL_COUNT`` 0 to 3
     - 31:0
     - RO
     - 0
     - partial copy records of slice 0 to 3
   * - 0x10 to 0x13
     - ``DROP_COUNT`` 0 to 3
     - 31:0
     - RO
     - 0
     - destinations given up by drops in slice 0 to 3
   * - 0x14
     - ``GRANT_COUNT``
     - 31:0
     - RO
     - 0
     - credits accepted from the grant streams
   * - 0x15
     - ``RETURN_COUNT``
     - 31:0
     - RO
     - 0
     - credits given back, the sum of the returned counts

The counts wrap at 2^32 and are never cleared by a read. A read returns all
32 bits from one cycle. A count includes every event that happened at least
16 cycles before the read reached the core. ``COPY_COUNT`` counts a record
when its slice issues it, so under back-pressure it can run up to 6 records
per lane ahead of the transfers at the port. Once the block is quiet and
every copy has transferred, the counts equal the events at the ports, and
the sum of the four ``DROP_COUNT`` registers equals the destinations of
good entries (those not counted in ``BAD_COUNT``) that no copy served.

A new limit applies to every comparison from some cycle between the write
reaching the core and its response leaving the node. Ages and counters are
not reset by the write.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 32 38

   * - Resource
     - Requests in one cycle
     - Outcome
   * - descriptor RAM of a slice (one port)
     - an enqueue write and a prefetch read
     - The read wins while the slice's intake holds 3 entries or fewer. A
       write that has waited 4 cycles takes the port in the next cycle, and
       with 4 or more entries in the intake the write takes it at once. The
       read waits. A slice with free entries therefore takes at least one
       enqueue every 5 cycles, and one in every cycle while entries for it
       arrive one a cycle.
   * - pending-mask bank of a slice
     - an enqueue write and a write-back of a head that gives its turn
     - Order free. Neither write is lost.
   * - pending-mask bank or descriptor RAM
     - a read of an entry in the cycle it is written
     - The read returns the written data.
   * - a queue
     - an enqueue and the finish of its head entry
     - Both take effect. The count is unchanged, the tail moves to the new
       entry and the head to the next. If the finished entry was the only
       one, the new entry becomes head with age 0 and issues once its write
       is complete. An entry joins its queue in the cycle its descriptor is
       written.
   * - the free list
     - a finished entry returns and an enqueue takes one
     - Both take effect. Which entry the enqueue gets is free.
   * - a slice's credits of one destination
     - two presented heads need the one credit held
     - The pick between the heads decides (an aged head first in the
       revision ``eco``), and the other head waits.
   * - a slice's credits of one destination
     - an award, the decision taking credits, and a release
     - All count. The decision goes first, and the release takes only a
       credit left over. An award is usable from the next cycle.
   * - a collector counter
     - several slices asking
     - All are awarded when the counter and the cycle's grant cover them,
       otherwise the rotating pointer shares them out.
   * - a collector counter
     - a grant and a release
     - Both are counted. The grant can be awarded in the same cycle, the
       release from the next.
   * - a collector counter
     - an award and a return
     - The award goes first, and the return takes what is left, if that is
       at least 1. Releases of that cycle stay in the counter.
   * - a collector request count
     - a request and an award for one slice
     - Both count.
   * - the two credit-return streams
     - more than two destinations to return
     - Those above ``HIGH_WATER`` first, each class in rotating order. The
       rest wait.
   * - the enqueue port
     - an entry for a slice without room, ahead of entries for other slices
     - The later entries wait behind it.
   * - a copy lane's output buffer
     - a record arrives and one transfers
     - Both. The buffer never receives more than it has room for.
   * - ``STATUS`` bit 0
     - a write of 1 and a bad enqueue
     - The bit stays set.
   * - a count register
     - a read and an event
     - Order free. The event is counted either in this read or the next.
   * - a limit register
     - a write and the comparisons that use it
     - Order free, within the window given under Registers.
   * - the ring node
     - a request while the core is in reset
     - Busy, with no effect.

Resets and modes
----------------

Both resets are active low and asynchronous at the pins. Each is taken into
its own domain by a two-stage synchronizer and acts synchronously from then
on. Hold each reset low for at least 4 cycles of its own clock, and apply both
after power-up, because neither domain works before its own reset has acted
once.

A core reset takes hold within 4 cycles after ``core_rst_n`` falls. From
then on ``enq_ready``, ``copy_valid`` and ``credit_return_valid`` are 0,
grants are discarded and not counted, and the ring node answers busy. The
ports are held first and freed last, so no port accepts a transfer while the
logic behind it is in reset. The reset clears every queue, credit, register
and count. Transfers made in the cycles before the reset took hold are still
correct records of the earlier traffic, and whatever they left inside the
block is lost with the rest.

At the ports the core reset ends at the first rising edge after
``core_rst_n`` rises at which ``enq_ready`` is 1, which comes within 8
cycles. From that edge on every port works as in any other cycle. A grant
sampled at that edge is accepted and counted, and one sampled before it is
discarded. A core reset does not touch the ring side, and frames for other
nodes keep passing through.

A ring reset takes hold at the second rising edge of ``ring_clk`` after
``ring_rst_n`` falls. A frame that is leaving on ``ring_out`` at that time,
passed on or a response, still leaves whole, within 6 more ring cycles. From
then on, until the reset ends, ``ring_out`` carries idles. Every frame whose
header ``ring_clk`` samples on ``ring_in`` from that second edge until the
reset ends is lost whole, and no byte of it is taken for a header. The reset
ends at the 8th rising edge of ``ring_clk`` after ``ring_rst_n`` rises, and a
frame whose header is sampled at that edge or later is handled normally. The
core, its registers and counts, and the traffic are untouched. An access
already handed to the core completes there harmlessly without a response,
and the master repeats it after its own time-out.

In mode ``shift`` (``scan_en`` at 1) the flops form scan chains and the
ports have no function. After shifting, reset both domains before you use
the block again. In mode ``func`` hold ``scan_en`` at 0. The control outputs
``enq_ready``, ``copy_valid``, ``credit_return_valid`` and ``ring_out`` are
never unknown once their domain's reset has acted, which for the ring side
is 9 ring cycles after ``ring_rst_n`` falls. Data outputs are
undefined while their valid bit is 0.

Partition interfaces
--------------------

The block has three levels: ``mcs_top`` with four instances of
``mcs_slice`` (``u_slice0`` to ``u_slice3``) and one of ``mcs_collector``
(``u_collector``). Partitions are instantiated with no parameter override.
Every partition port is driven from a flop, either in the partition or in
the top, and every partition output is captured by a flop of the top. All
functional partition ports are synchronous to ``core_clk``.

Slice
~~~~~

.. list-table:: ``mcs_slice``
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset pipeline register
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 1
     - scan
   * - ``scan_out``
     - out
     - 1
     - scan
   * - ``enq_valid``
     - in
     - 1
     - one entry, from the top's steering register
   * - ``enq_dest``
     - in
     - 64
     - destination bitmap, never zero
   * - ``enq_desc``
     - in
     - 40
     - descriptor
   * - ``enq_queue``
     - in
     - 6
     - local queue index, always below ``QUEUES``
   * - ``enq_credit``
     - out
     - 1
     - registered pulse, one intake entry freed
   * - ``request``
     - out
     - 64
     - registered pulses, one more credit asked for destination *d*
   * - ``award``
     - in
     - 64
     - pulses from the top's award register, one credit for destination *d*
   * - ``credit_release``
     - out
     - 64
     - registered pulses, one credit given back for destination *d*
   * - ``copy_valid``
     - out
     - 1
     - registered pulse, one copy record
   * - ``copy_dest``
     - out
     - 64
     - destinations of this copy
   * - ``copy_desc``
     - out
     - 40
     - descriptor
   * - ``copy_queue``
     - out
     - 6
     - local queue index (the top adds the slice field)
   * - ``copy_credit``
     - in
     - 1
     - pulse, one output-buffer entry freed
   * - ``cfg_age_limit``
     - in
     - 12
     - ``AGE_LIMIT``
   * - ``cfg_drop_limit``
     - in
     - 12
     - ``DROP_LIMIT``
   * - ``stat_copy``
     - out
     - 1
     - registered pulse, one copy record issued
   * - ``stat_partial``
     - out
     - 1
     - registered pulse, one partial copy issued
   * - ``stat_drop``
     - out
     - 7
     - registered, destinations given up in this cycle (0 to 64)

Collector
~~~~~~~~~

.. list-table:: ``mcs_collector``
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     -
     -
     - as for the slice
   * - ``grant_valid``
     - in
     - 4
     - from the top's grant input register
   * - ``grant_mask``
     - in
     - 64
     - from the top's grant input register
   * - ``request``
     - in
     - 256
     - slice *s* in bits 64s+63 to 64s, from the top's pipeline register
   * - ``credit_release``
     - in
     - 256
     - same layout
   * - ``award``
     - out
     - 256
     - registered, slice *s* in bits 64s+63 to 64s
   * - ``credit_return_valid``
     - out
     - 2
     - registered, re-registered by the top at the north pins
   * - ``credit_return_data``
     - out
     - 32
     - registered, same layout as at the top
   * - ``cfg_return_timeout``
     - in
     - 12
     - ``RETURN_TIMEOUT``
   * - ``cfg_high_water``
     - in
     - 9
     - ``HIGH_WATER``

The top counts returned credits from the credit-return words at its north
register, so the collector has no statistics port. The release ports are
named ``credit_release`` because ``release`` is a reserved word of
SystemVerilog.

Cycle rules
~~~~~~~~~~~

The enqueue path between the top and a slice uses credits. The top starts
with 8 credits for each slice, spends one for each ``enq_valid`` pulse, and
gets one back for each ``enq_credit`` pulse. It never sends to a slice for
which it holds no credit.

The copy path uses credits the other way. A slice starts with 6 output
credits and spends one when its decision issues a copy. The top pulses
``copy_credit``, through one pipeline register, for each record that leaves
the lane's output buffer. A slice never issues a copy without a credit. A
drop needs none.

A slice's ``request``, ``award`` and ``credit_release`` bits are single-cycle
pulses, one credit each. A slice sends at most one request and one release
for each destination in a cycle. The collector awards against its own count
of open requests for each slice and destination, which is 3 bits wide like
the slice's own count.

Grant to copy takes these registers:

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
     - counter update and award register
   * - 3
     - top
     - award pipeline register
   * - 4
     - slice
     - credit count
   * - 5
     - slice
     - decision register, holding the copy record
   * - 6
     - slice
     - copy output register
   * - 7
     - top
     - output buffer entry, which drives ``copy_valid`` at the south pins

The top also places one pipeline register on ``request``,
``credit_release``, ``enq_credit``, ``copy_credit``, the ``stat_`` ports and
the ``cfg_`` ports. ``cfg_`` inputs change only after a register write, and
``stat_`` outputs are counted in the top. A partition in reset drives 0 on
every pulse output and ignores its inputs. Its reset starts one cycle after
the reset of the top's ports and ends no later than it.
