Scan order by clock tree and hold aims from routed trials
=========================================================

The slice of release 1.0.1 (commit ``5365638``) holds 28,488 cells as
routed, 2,579 of them hold buffers, and the collector 381 of its 41,648.
The chains were stitched by placement alone, right after global placement,
before the clock tree existed. This record shows where those buffers go,
how the chains are now stitched again once the tree stands, and what hold
aim the partitions take before and after routing.

Every run below used four threads (``NUM_CORES=4``), in the build folder
``/var/cache/lichinga/scanholdbuild``. The saved stages of release 1.0.1
were copied there from the release build, and placement was redone from
them with the same result.

Diagnosis
---------

``make scan-hops-mcs_slice`` (``scripts/scan_hops.tcl``) walks back from
every scan input of a level to the flop that launches it, counts the hold
buffers on the way, names the clock-tree cell that drives each of the two
clock pins and the first clock gate above it, and times the hold check at
FF. ``HOPS_STAGE=cts`` reads the clock tree stage on placement estimates,
and the default reads the routed level on its extracted wires. On the
routed slice of release 1.0.1 it gave::

   scan hops: 6125 scan inputs, 2173 of them behind 2360 hold buffers
   scan hops: same leaf           2318 hops,     0 with hold buffers,     0 hold buffers
   scan hops: ungated leaves       763 hops,   109 with hold buffers,   132 hold buffers
   scan hops: leaves of one gate    74 hops,     8 with hold buffers,     8 hold buffers
   scan hops: across gates        2969 hops,  2055 with hold buffers,  2218 hold buffers
   scan hops: hold buffers ending at scan inputs 2357, at data inputs 95, elsewhere 127

No hop between two flops of one clock leaf took a hold buffer. The hops
that did were nearly all between flops under different clock gates, or
between a gated and an ungated flop. The placement order put such flops
side by side, because the gated registers of a queue slot or a free-list
row lie among the rest, 2.2 um apart on average. The tree builder balances
the gated branches against the rest, so the two clocks arrive at about the
same time. The difference lies in the part of the two clock paths that
they do not share. A hop within one leaf shares the whole path down to the
leaf buffer, and CRPR takes the derate back. Two flops under different
gates part at the root of the tree, and the early and late derates of
about 120 ps of separate clock path are left in the check. The skew below
is the capture clock's late arrival less the launch clock's early arrival,
with CRPR added back. The need is the data delay from the launch clock pin
that the check asks for (the required time less the launch clock's
arrival), with the 14 ps hold uncertainty of the partition constraints and
the flop's hold time in it.

.. list-table::
   :header-rows: 1
   :widths: 28 10 12 12 12 12 14

   * - Hop (release 1.0.1, routed)
     - Hops
     - With hold buffers
     - Hold buffers
     - Mean skew (ps)
     - Mean need (ps)
     - Mean distance (um)
   * - within one leaf
     - 2,318
     - 0
     - 0
     - 0.2
     - 19.7
     - 1.5
   * - two leaves, one gate or both ungated
     - 837
     - 117
     - 140
     - 7.2
     - 26.8
     - 2.6
   * - gated to gated, two gates
     - 2,443
     - 1,711
     - 1,758
     - 11.1
     - 32.6
     - 2.2
   * - gated to ungated
     - 263
     - 242
     - 358
     - 19.3
     - 41.8
     - 2.8
   * - ungated to gated
     - 263
     - 102
     - 102
     - 11.8
     - 31.6
     - 2.8

A flop's clock to QN and a short wire take about 30 ps at FF, so a need
of 32 ps or more takes a buffer. A sample of 15 hops with hold buffers,
drawn at random from the classes above (seed 7), shows the pattern. The
arrivals are at FF on extracted wires, early at the launch flop and late
at the capture flop. A gate is named by its instance without ``u_icg``,
and a dash stands for an ungated flop.

.. list-table::
   :header-rows: 1
   :widths: 17 17 11 10 11 10 6 6 5 5 5 5 4

   * - Launch flop
     - Capture flop
     - Launch leaf
     - Launch gate
     - Capture leaf
     - Capture gate
     - Launch (ps)
     - Capture (ps)
     - Skew (ps)
     - Distance (um)
     - Hold time (ps)
     - Need (ps)
     - Buffers
   * - ``u_free_list.g_row[28].row_data[7]``
     - ``u_free_list.g_row[20].row_data[7]``
     - ``clkbuf_0__06363_``
     - ``u_free_list.g_row[28].u_row_gate``
     - ``clkbuf_0__06355_``
     - ``u_free_list.g_row[20].u_row_gate``
     - 116.78
     - 142.89
     - 14.8
     - 1.4
     - 8.0
     - 36.8
     - 1
   * - ``g_slot[1].u_slot.next_pending[1]``
     - ``g_slot[3].u_slot.next_pending[21]``
     - ``clkbuf_leaf_2__06322_``
     - ``g_slot[1].u_slot.u_next_gate``
     - ``clkbuf_leaf_0__06319_``
     - ``g_slot[3].u_slot.u_next_gate``
     - 117.73
     - 134.91
     - 13.4
     - 2.7
     - 8.8
     - 36.2
     - 1
   * - ``u_free_list.g_row[31].row_data[1]``
     - ``u_free_list.g_row[30].row_data[1]``
     - ``clkbuf_0__06366_``
     - ``u_free_list.g_row[31].u_row_gate``
     - ``clkbuf_0__06365_``
     - ``u_free_list.g_row[30].u_row_gate``
     - 116.89
     - 143.33
     - 15.1
     - 0.8
     - 7.8
     - 36.9
     - 1
   * - ``u_intake.g_row[5].row_data[13]``
     - ``u_intake.g_row[4].row_data[17]``
     - ``clkbuf_leaf_1__06328_``
     - ``u_intake.g_row[5].u_row_gate``
     - ``clkbuf_leaf_1__06327_``
     - ``u_intake.g_row[4].u_row_gate``
     - 113.17
     - 137.60
     - 20.6
     - 4.3
     - 9.1
     - 43.8
     - 1
   * - ``u_decision.decision_entry[4]``
     - ``g_slot[1].u_slot.head_next[1]``
     - ``clkbuf_leaf_1__06318_``
     - ``u_decision.u_record_gate``
     - ``clkbuf_leaf_2__06333_``
     - ``g_slot[1].u_slot.u_head_gate``
     - 116.93
     - 136.88
     - 16.2
     - 1.4
     - 7.4
     - 37.6
     - 1
   * - ``g_slot[2].u_slot.next_pending[39]``
     - ``g_slot[1].u_slot.next_pending[39]``
     - ``clkbuf_leaf_1__06320_``
     - ``g_slot[2].u_slot.u_next_gate``
     - ``clkbuf_leaf_4__06322_``
     - ``g_slot[1].u_slot.u_next_gate``
     - 116.58
     - 137.07
     - 13.0
     - 0.4
     - 8.8
     - 35.7
     - 1
   * - ``u_intake.g_row[3].row_data[95]``
     - ``u_intake.g_row[7].row_data[95]``
     - ``clkbuf_leaf_6__06326_``
     - ``u_intake.g_row[3].u_row_gate``
     - ``clkbuf_leaf_5__06330_``
     - ``u_intake.g_row[7].u_row_gate``
     - 117.93
     - 139.42
     - 17.7
     - 0.8
     - 8.3
     - 40.0
     - 1
   * - ``g_slot[1].u_slot.next_pending[0]``
     - ``u_credit.request[6]``
     - ``clkbuf_leaf_3__06322_``
     - ``g_slot[1].u_slot.u_next_gate``
     - ``clkbuf_leaf_34_core_clk``
     - \-
     - 118.16
     - 137.94
     - 16.0
     - 2.3
     - 8.8
     - 38.8
     - 1
   * - ``u_decision.decision_dest[42]``
     - ``g_slot[0].u_slot.wait_count[0]``
     - ``clkbuf_leaf_6__06318_``
     - ``u_decision.u_record_gate``
     - ``clkbuf_leaf_80_core_clk``
     - \-
     - 115.06
     - 140.21
     - 21.4
     - 2.0
     - 8.8
     - 44.2
     - 2
   * - ``u_decision.decision_dest[15]``
     - ``g_slot[3].u_slot.head_pending[2]``
     - ``clkbuf_leaf_0__06318_``
     - ``u_decision.u_record_gate``
     - ``clkbuf_leaf_82_core_clk``
     - \-
     - 114.03
     - 138.87
     - 21.0
     - 3.5
     - 8.7
     - 43.7
     - 1
   * - ``u_queue_table.count[20]``
     - ``u_decision.decision_dest[24]``
     - ``clkbuf_leaf_79_core_clk``
     - \-
     - ``clkbuf_leaf_0__06318_``
     - ``u_decision.u_record_gate``
     - 119.17
     - 133.89
     - 10.9
     - 0.9
     - 8.9
     - 33.9
     - 1
   * - ``g_slot[3].u_slot.head_pending[32]``
     - ``g_slot[0].u_slot.next_pending[32]``
     - ``clkbuf_leaf_58_core_clk``
     - \-
     - ``clkbuf_leaf_6__06321_``
     - ``g_slot[0].u_slot.u_next_gate``
     - 120.36
     - 138.42
     - 14.3
     - 4.1
     - 8.6
     - 36.9
     - 1
   * - ``u_queue_table.count[128]``
     - ``u_queue_table.count[126]``
     - ``clkbuf_leaf_136_core_clk``
     - \-
     - ``clkbuf_leaf_106_core_clk``
     - \-
     - 121.90
     - 149.33
     - 17.7
     - 2.2
     - 8.7
     - 40.3
     - 1
   * - ``u_credit.need[78]``
     - ``u_credit.need[79]``
     - ``clkbuf_leaf_64_core_clk``
     - \-
     - ``clkbuf_leaf_43_core_clk``
     - \-
     - 117.61
     - 137.27
     - 9.3
     - 1.2
     - 9.0
     - 32.3
     - 1
   * - ``g_slot[1].u_slot.in_flight``
     - ``g_slot[1].u_slot.flight_entry[1]``
     - ``clkbuf_leaf_103_core_clk``
     - \-
     - ``clkbuf_leaf_72_core_clk``
     - \-
     - 117.61
     - 138.72
     - 11.4
     - 4.1
     - 8.7
     - 34.0
     - 1

Sign-off's worst hold path of the slice at FF in release 1.0.1 (+8.9 ps)
is such a hop as well: ``u_credit.need[185]`` on ``clkbuf_leaf_55_core_clk``
to ``g_slot[2].u_slot.next_pending[57]/SI`` behind the gate
``g_slot[2].u_slot.u_next_gate``.

In the collector 3,942 scan hops took 248 hold buffers after routing, 146
of them between ungated leaves, 77 across gates and 23 within one leaf.
