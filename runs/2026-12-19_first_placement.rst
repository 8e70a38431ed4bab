First placement of every level
==============================

The first complete RTL was synthesized at the slow corner and placed at
1.111 ns on the generated floorplans (``make place-mcs_slice``,
``place-mcs_collector``, ``place-mcs_top``, 8 threads, runs of 22:42 to
23:33 UTC). The slice met the clock. The collector and the top did not.

.. list-table:: Worst setup slack after detailed placement, SS, estimated wires
   :header-rows: 1

   * - Level
     - Cells placed
     - Worst slack (ps)
     - TNS (ns)
     - Utilization
   * - ``mcs_slice``
     - 25,710
     - +61
     - 0
     - 53.8%
   * - ``mcs_collector``
     - 29,479
     - -485
     - -346.4
     - 53.8%
   * - ``mcs_top``
     - 15,765
     - -1,386
     - -1,085.1
     - 79.1% (with the partitions)

Collector
---------

Every failing path started at a ``request`` or ``credit_release`` input and
ran through the award and return logic of a destination::

   Startpoint: request[60] (input port clocked by core_clk)
   Endpoint: u_return.credit_return_data[11]$_SDFF_PP0_
                       667.0  667.0 ^ input external delay
                            1539.4   data arrival time
                             -485.2   slack (VIOLATED)

The partition constraints gave the top 60% of the period on every port,
although every partition input comes from a top flop at the pin and only
needs about 180 ps. The budget was split by where the logic is: inputs keep
70% of the period inside the partition and outputs 40% (see the plan,
"Partition ports"). With that split the collector placed at -172 ps. The
remaining paths are in the credit-return pick and are being restructured in
the RTL.

Top
---

The worst paths ran from the core reset synchronizer across the whole die::

   Startpoint: u_core_reset_sync.sync_second$_DFF_P_
   Endpoint: u_enqueue_steer.accepted$_SDFF_PP0_
                            2421.5   data arrival time
                            -1386.4   slack (VIOLATED)

The port reset was an unregistered OR of two taps that reached about 5,000
flops at all four edges in one cycle. The reset now passes through two taps,
the second a flop at each partition's pin, and each region of the port logic
takes a registered copy of the OR of every tap (see the plan, "Clocks and
resets"). The top then placed at -227 ps, limited by the statistics counters,
whose events crossed up to 270 um into a 32-bit ripple increment, and by the
ring-to-core crossing, whose address decoding sat inside the one-period
bound. The ring access is now copied into core flops before it is decoded,
the events are registered where they arrive, and the counters add in two
halves with a registered carry. The top placed at -71 ps before the counter
split, with 7 failing endpoints, all in ``u_registers.copy_count``.

.. list-table:: Top, after each fix
   :header-rows: 1

   * - Run
     - Change
     - Worst slack (ps)
     - TNS (ns)
   * - 23:28
     - first RTL
     - -1,386
     - -1,085.1
   * - 23:42
     - two-tap reset with registered port copies
     - -227
     - -5.9
   * - 00:03
     - ring access copied before decode, events registered on arrival
     - -71
     - -0.27

After the counter split, the 24-queue slice and the collector's
restructuring, the top placed at -168 ps (run of 02:22) on one path, from
the east region's port reset copy to a drop counter, which placement had
buffered into a 348 ps slew, and at -66 ps on seven register reads. Repair
after the clock tree cleared both, and the top routed at +85 ps
(``2026-12-20_first_routing.rst``).
