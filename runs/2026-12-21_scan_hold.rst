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

Scan order after the clock tree
-------------------------------

The chains are now stitched twice. The stitch after global placement
(``flow/scan_stitch.tcl``) stays as it was, because global placement needs
every scan input connected and its serpentine order keeps the scan wires
short while the cells move. ``flow/scan_reorder.tcl`` then runs in the clock
tree hook, once the tree stands and before the hold repair. It traces each
chain from its scan input as the first stitch left it, keeps its flops, its
ports and the partition pin it ends at, and stitches it again in the order
of a walk down the clock tree:

* The flops of one leaf follow each other, nearest first.
* The subtrees below one tree cell follow each other, so that every clock
  gate's flops form one run and a hop between two leaves shares as much of
  the clock path as the chain allows.
* Among siblings the nearest comes next, where each ps by which its clock
  comes later than the last flop's counts as 10 um of wire.
* The chain's first and last flops stay, the ones that the stitch after
  placement put nearest the scan input and the chain's end. Repair after
  placement can buffer the wire to the end together with functional logic:
  in a top placed for this record, chain 5's last flop drove
  ``scan_out[5]`` through two buffers that had taken the place of the scan
  output buffer. Where one subtree holds both ends, its own subtrees join
  its parent's list, and where one leaf holds both among others, the last
  flop is split off it to close the chain.

Where a scan input hung behind a buffer or a pair of inverters, as repair
after placement leaves some, it is joined straight to the new launching
flop's QN, and buffers left driving nothing are removed (one in the slice,
none in the collector). ``$LEVEL_DIR/scan_chains.tcl`` is written again in
the new order. Neither the scan shift simulation nor the floorplan check
reads it, since both trace the chains in the netlist or DEF.

The weight of 10 um a ps was chosen on the slice's clock tree stage, in
trials made before the chain's last flop was held at its end. With distance
alone the repair took 199 hold buffers, at 3 um a ps 193, at 10 um a ps 170
and at 30 um a ps 159, where the longer hops left 18 ps less setup after the
repair. Taking siblings strictly latest clock first gave hops of up
to 98 um, whose load on functional outputs cost 98 ps of setup before repair.

On the slice's clock tree stage, with the former 10 ps aim, the repair took
174 hold buffers in place of 2,114. ``make margin-trial-mcs_slice
MARGIN=10`` counts the endpoints under the aim before the repair, first on
the stage of release 1.0.1 and then on the new order::

   margin trial: without hold buffers: worst hold -42.0 ps, 338 endpoints below 0, 2144 below 10 ps (1903 of them scan inputs), 0 hold buffers
   margin trial: without hold buffers: worst hold -42.2 ps, 6 endpoints below 0, 292 below 10 ps (46 of them scan inputs), 0 hold buffers

In the collector the endpoints under the aim fell from 127 (all scan inputs)
to 37, and its clock tree repair took 40 hold buffers in place of 143. The
slice's chain now crosses between clock leaves 488 times over 489 leaves,
against 3,806 times in release 1.0.1, and the collector's 149 times, against
1,066.

The top's chains run through the same hook. On a copy of release 1.0.1's
top with its partition views, whose placement the flow redid at four
threads, the clock tree stage of 10:00 UTC re-stitched chains 0 to 3 and 5
to 7 (668, 669, 693, 988, 951, 1,059 and 74 flops), removed 78 buffers left
idle on old scan nets, and its repair took 1,433 hold buffers, where
release 1.0.1's took 1,850.

The top was then rebuilt whole in ``trials/top`` at commit ``40bc4e0``,
from this build's slice and collector (byte for byte those of the results
below) through the partitions' views, synthesis, placement at four threads,
the clock tree and routing. Its placement shares the top's flops out
between the chains a little differently from release 1.0.1 (668, 667, 670,
923, 956, 1,144 and 74 flops in chains 0 to 3 and 5 to 7). Chains 6 and 7,
whose ports lie side by side, start and end on one leaf. On the routed top
(11:06 UTC, 21,928 cells, setup +62.6 ps at SS and hold +7.9 ps at FF in the
flow) the hold buffers classed by ``make scan-hops-mcs_top`` were:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top
     - release 1.0.1
     - rebuilt with the new order
   * - hold buffers
     - 2,762
     - 3,078
   * - ending at scan inputs
     - 370
     - 66
   * - ending at data inputs
     - 1,859
     - 2,346
   * - ending elsewhere
     - 533
     - 666
   * - scan hops between clock leaves
     - 2,748
     - 285

``signoff run signoff/mcs_top.toml --only timing,electrical`` passed its
eight checks on it with setup +72.1 ps and hold +7.8 ps (release 1.0.1:
+52.1 and +4.6 ps), and ``make scan-shift`` on that top and its partitions
ended ``SCAN PASS``, through chains of 74 to 7,048 flops, so every level's
chains in the new order shift together. The scan hops of the top lost 304
hold buffers, but the rebuilt top took 487 more at data inputs and 133 more
elsewhere, with new partition views and a new placement, so the two tops
are not a like-for-like comparison. The
top keeps its own hold aims (5 ps before routing and after it), and its
hold at the partition boundary was not looked into here.

Hold aims from routed trials
----------------------------

With the new order the slice still took 447 hold buffers at global routing,
where its repair found 9 endpoints under the 10 ps aim. The router also pads
endpoints that meet the margin narrowly, whenever the margin is zero or more
(the tools' notes, section "Hold repair"). At a zero margin it found no
endpoint under it and still inserted 400 buffers, and the hold ECO after
routing inserted 445 for 3 endpoints under 10 ps. ``flow/hold_aim.tcl``
therefore takes the aim into every clock's hold uncertainty, runs the repair
at -0.1 ps and sets the uncertainty back, where a level sets
``HOLD_AIM_EXACT``. Global routing's repair is held to failing endpoints by
``GLOBAL_ROUTE_HOLD_MARGIN`` (-0.1 ps), which the global route start hook
takes as the margin. The hold ECO after routing (``ROUTED_HOLD_MARGIN``, as
at the top) pads on the extracted wires.

Each trial ran the slice and the collector from the same placement, in
copies of this build under ``trials/``. The aims are past the partition
constraints' 14 ps of hold uncertainty. The buffers are those inserted at
the clock tree, at global routing and by the ECO, and the total is counted
in the final netlist. Hold at FF is the flow's report after routing, and
sign-off's is from ``signoff run --only timing,electrical``.

.. list-table::
   :header-rows: 1
   :widths: 26 9 9 9 9 10 10 10 8

   * - Trial (clock tree aim, global route aim, ECO aim)
     - Level
     - Clock tree
     - Global route
     - ECO
     - Hold buffers
     - Hold at FF, flow
     - Hold at FF, sign-off
     - Setup, flow
   * - T0: 10, 10, none, padding
     - slice
     - 174
     - 447
     -
     - 621
     - +9.2 ps
     - +8.6 ps
     - +31.2 ps
   * -
     - collector
     - 40
     - 99
     -
     - 139
     - +9.4 ps
     - +9.0 ps
     - +20.4 ps
   * - a5r10: 5, 5, 10, padding
     - slice
     - 68
     - 439
     - 470
     - 977
     - +12.6 ps
     -
     - +32.1 ps
   * -
     - collector
     - 7
     - 119
     - 93
     - 219
     - +13.0 ps
     -
     - +14.1 ps
   * - a0r10: 0, 0, 10, padding
     - slice
     - 25
     - 257
     - 478
     - 760
     - +12.6 ps
     -
     - +31.1 ps
   * -
     - collector
     - 7
     - 120
     - 92
     - 219
     - +13.1 ps
     -
     - +29.6 ps
   * - g0: 10, 0, none, padding
     - slice
     - 174
     - 400
     -
     - 574
     - +9.6 ps
     -
     - +32.7 ps
   * -
     - collector
     - 40
     - 95
     -
     - 135
     - +9.6 ps
     -
     - -0.3 ps
   * - g0r10: 10, 0, 10, padding
     - slice
     - 174
     - 400
     - 445
     - 1,019
     - +12.6 ps
     -
     - +32.7 ps
   * -
     - collector
     - 40
     - 95
     - 60
     - 195
     - +12.6 ps
     -
     - -0.3 ps
   * - e10: 10, -0.1, none, exact
     - slice
     - 388
     - 0
     -
     - 388
     - +7.6 ps
     -
     - +26.0 ps
   * -
     - collector
     - 95
     - 0
     -
     - 95
     - +12.1 ps
     -
     - +26.4 ps
   * - e5r10: 5, -0.1, 10, exact
     - slice
     - 76
     - 0
     - 145
     - 221
     - +11.3 ps
     - +10.1 ps
     - +36.6 ps
   * -
     - collector
     - 15
     - 0
     - 38
     - 53
     - +11.1 ps
     -
     - +24.2 ps
   * - e0r10: 0, -0.1, 10, exact
     - slice
     - 26
     - 22
     - 177
     - 225
     - +11.3 ps
     -
     - +31.9 ps
   * -
     - collector
     - 7
     - 19
     - 34
     - 60
     - +10.9 ps
     -
     - +18.9 ps

An aim before routing does not carry through routing on its own: at an
exact 10 ps the slice ended at +7.6 ps at FF. The ECO on the extracted wires
reaches its aim with few buffers once the router's extra padding is off. An
aim of 5 ps before routing and 10 ps after it (e5r10) gave the fewest
buffers in both partitions and kept the slice's decision loop at +70.3 ps,
so the partitions now take it (``flow/mcs_slice/config.mk``,
``flow/mcs_collector/config.mk``). The ECO's 10 ps cover flat timing, which
reads hold inside a partition a few ps worse than alone. The ECO of e5r10
took one round in each partition: the slice's from +4.8 to +11.3 ps at FF
with 145 cells on 283 nets routed again, the collector's from +7.4 to
+11.1 ps with 38 cells on 76 nets.

Results
-------

The build of 10:09 to 10:12 UTC (commit ``c6b59db``) ran the slice and the
collector from their floorplans with the new order and the new aims, and
came out equal to trial e5r10. The build of 10:49 to 10:52 UTC (commit
``2801b3c``, which keeps each chain's first and last flop) gave the same
routed files byte for byte. Sign-off ran on it with ``--only
timing,electrical`` into ``build/so_slice_2`` and ``build/so_collector_2``,
and every one of its eight checks passed at both levels. The hold buffers
are classed by ``make scan-hops-LEVEL`` by the pins that their chains end
at. The release figures are those of release 1.0.1's routed levels and its
sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - ``mcs_slice`` 1.0.1
     - ``mcs_slice`` now
     - ``mcs_collector`` 1.0.1
     - ``mcs_collector`` now
   * - hold buffers
     - 2,579
     - 221
     - 381
     - 53
   * - of them ending at scan inputs
     - 2,357
     - 101
     - 248
     - 45
   * - ending at data inputs
     - 95
     - 80
     - 113
     - 8
   * - ending elsewhere (logic, ports, mixed)
     - 127
     - 40
     - 20
     - 0
   * - cells as routed
     - 28,488
     - 26,103
     - 41,648
     - 41,450
   * - scan hops between clock leaves
     - 3,806
     - 488
     - 1,066
     - 149
   * - hold at FF, flow after routing
     - +9.3 ps
     - +11.3 ps
     - +9.9 ps
     - +11.1 ps
   * - hold at FF, sign-off
     - +8.9 ps
     - +10.1 ps
     - +9.6 ps
     - +10.5 ps
   * - setup at SS, flow after routing
     - +27.8 ps
     - +36.6 ps
     - +27.2 ps
     - +24.2 ps
   * - setup, sign-off
     - +37.4 ps
     - +48.4 ps
     - +48.5 ps
     - +42.4 ps
   * - decision loop at SS (``make loop-timing``)
     - +83.4 ps
     - +70.3 ps
     -
     -

The slice holds 26,103 cells, under the 26,500 aimed at for release 1.1.
With four such slices, the collector and release 1.0.1's top (2,762), the
block would hold 3,699 hold buffers. Sign-off's worst hold path at FF is
now a hop within one leaf in the slice, ``g_slot[2].u_slot.next_desc[33]``
to ``next_desc[31]/SI`` (+10.1 ps), and a data path in the collector,
``g_dest[38].u_dest.count_base[1]`` to ``count_base[0]`` (+10.5 ps). The
collector's setup at sign-off fell by 6.1 ps, to a path from the input
port ``credit_release[50]``, which the chains do not touch. The loop keeps
+70.3 ps, where the committed set of release 1.0.1 kept +83.4 ps. The
loop's room moves from run to run by more than that (from +55.8 to
+123.2 ps over six routed slices before), and with the former aim the
new order left it at +39.0 ps (trial T0), so it must be checked on every
build.

Revision eco
------------

``make NUM_CORES=4 eco-mcs_slice`` ran on this build at 10:27 UTC. The ECO
found the rotating pointer's flops on ``clknet_leaf_82_core_clk`` and
spliced the aged pointer's two flops ahead of ``pointer[0]``::

   eco rounds: final: 50 added, 0 moved, 0 resized, 0 removed; setup 36.6 ps at SS, hold 11.3 ps at FF
   eco rounds: allowance used 50 of 150 cells added or moved

In the ECO slice's DEF the chain runs ``pointer[1]``, ``aged_pointer[0]``,
``aged_pointer[1]``, ``pointer[0]``, all four on that leaf, and the
floorplan check's order check passes on it (6,127 flops, each leaf in one
run).

Scan shift
----------

``make scan-shift SCAN_TOP_NETLIST=/work/main/build/mcs_top/final.v`` shifted
through all eight chains with this build's slice and collector in release
1.0.1's top, and ``make eco-scan-shift`` with the ECO slice in the top of
the revision eco. Both ended ``SCAN PASS``, with 160 bits a chain, none
wrong or unknown, through chains of 6,791 to 7,083 flops (6,793 to 7,085 in
the revision eco).

Continuous integration
----------------------

The scan check of CI still reads the DEF after global placement, and holds
every flop on a chain there. CI now also takes the slice on through its
clock tree (``make ci-clock-tree``, 26 s at four threads in a copy of this
build) and runs the floorplan check with ``--checks scan,order`` on
``build/mcs_slice/def/4_cts.def``. The check ``order`` traces each chain
and fails where the flops of one clock leaf fall into more than one run,
except that a chain may close on the leaf it started on, as the top's
chains 6 and 7 do, whose ports lie side by side.
On the DEF after global placement, where the clock gates are the only
leaves, the placement order breaks 263 of 275 leaves into runs, and release
1.0.1's routed slice breaks 477 of 489, so the check is run only after the
clock tree. Its bad input, ``tests/cases/floorplan/scan_order.def``, has five
flops on two leaves and a chain that enters both leaves twice and leaves a
flop off. It fails with both messages in ``make bad-inputs-scripts``::

   FAIL  order: chain 0 crosses between clock leaves 3 times over 2 leaves, 2 leaves in more than one run, such as clock_a entered 2 times, at flop_a0 and flop_a1
   FAIL  scan: 1 scan flops are on no chain, such as flop_b2

Not checked
-----------

* ``bash .ci/run`` was not run whole. Its new steps ran alone in a copy of
  this build, at four threads where CI uses eight.
* The top was routed with the new order only in a trial of its own, and
  its hold at the boundary and its data-input hold buffers were not looked
  into. With that top the block would hold 4,015 hold buffers (four slices
  of 221, the collector's 53 and the top's 3,078), and with release
  1.0.1's top 3,699.
* Sign-off ran only its timing and electrical checks on the new layouts,
  not the whole configuration, and the flat timing across the levels was
  not run.
* Trials a5r10 to e0r10 other than e5r10 were judged by the flow's report
  after routing, without sign-off.
