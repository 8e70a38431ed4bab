Top clock tree taps and hold ECO after routing
==============================================

The collector is now sized for its placed netlist (commit 50676ef). Its
scan area is grown by the 7.4% that placement added in the build of 10:01
to 10:06 (5,018 um2 placed against 4,674 um2), and the slice keeps its
scan area, since its 4.8% growth (4,227 against 4,035 um2) leaves it inside
its window. The die becomes 379.728 x 190.08 um, each slice 82.512 x
129.06 um and the collector 359.856 x 30.24 um. The top's feed points came
out the same for this die, so ``signoff/mcs_top.toml`` is unchanged.

Every run below used four threads (``NUM_CORES=4``), so each level of the
build was redone from its floorplan. The build of 10:06 used eight, and its figures
differ from these by the thread count as well.

Diagnosis
---------

The sizing trial of 11:25 was repeated at 13:08 and gave the same figures:
core_clk skew 13.2 / 34.9 ps (slow / fast) at the clock tree stage, and
56.5 / 64.5 ps after extraction. The worst hold path at FF was
``return_data_reg[11]`` to ``return_data_reg[17]/SI`` (-21.4 ps). The two
flops sit 2.6 um apart in the north strip, and their clock arrivals moved
apart only after routing::

   pin                       stage   corner   early      late
   return_data_reg[11]/CLK   cts     fast     302.17     345.90
   return_data_reg[17]/CLK   cts     fast     301.41     345.81
   return_data_reg[11]/CLK   final   fast     265.19     304.87
   return_data_reg[17]/CLK   final   fast     304.66     350.68

Each top register lies 11 or 12 buffers deep, because the tree holds the
top's registers back by the partitions' own insertion delay (241 ps in the
slice and 286 ps in the collector at SS). The two flops hung on leaves fed
from opposite ends of the die: ``[11]`` from the middle of the south strip
up through ``clkbuf_7_2__f``, and ``[17]`` from the east end through
``clkbuf_7_1__f`` (370, 71 um) and ``clkbuf_8_0_0`` (329, 140 um). Timed
on the routed wires and on the placement estimate that the tree was built
on, every stage of the two paths came out 0.4 to 8.7 ps faster after
extraction, except the branch over the collector::

   buffer              fanout   net span   arrival at FF (ps)     stage change
                                           estimate   extracted
   clkbuf_7_1__f       3        172 um     204.2      179.1       -5.6 ps
   clkbuf_8_0_0        5        143 um     242.4      248.8       +31.5 ps
   clkbuf_leaf_110     8         24 um     301.0      304.2       -1.1 ps

These nets run on M6 and M7 with the clock routing rule, over the
partitions, where the placement estimate, which prices clock wires as M5,
put the branch over the collector 31.5 ps early. By region the east strip
came out 30 ps later than the south and west strips at final, and the north
strip spread by 55 ps at FF. The tree had balanced the registers on the
estimate, with branches of very different wiring ending side by side in the
same channel.

Fix
---

``tap_clock_channels`` in ``flow/clock_tree.tcl`` runs before the tree is
built. It gives each channel of the top a tap buffer of its own: north,
south and the channel under the collector split into one column per slice,
the west and east strips, and the channels between the slices, 17 taps on
the resized die. The partitions' clock pins stay outside the taps, on the port's net. The
tree builder keeps the taps, builds a local tree under each and balances
the taps against the partitions' pins, so neighbouring registers share
their path down to the tap, and the long nets over the partitions sit
above the taps.

The hold ECO runs in the detailed route hook at the top
(``flow/hooks/route_eco.tcl``, asked for by ``ROUTED_HOLD_MARGIN``). It
extracts the routed wires and reads them into each corner, reports setup at
SS and hold at FF, and while hold at FF is under 5 ps it pads hold to 5 ps,
legalizes, globally routes the changed nets again, removes the wires of
every net on a cell that was added, sized or moved, and routes them again,
in up to three rounds. Its figures go to ``build/mcs_top/route.log`` as
``report: route_eco`` lines.

Results
-------

Figures are those of the final report (extracted wires, each corner read by
name), with hold buffers counted by name in the final netlist.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Run (UTC)
     - Skew cts, slow / fast (ps)
     - Skew final, slow / fast (ps)
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Hold buffers
     - Top cells
   * - 13:08, resized, no taps, aim 20
     - 13.2 / 34.9
     - 56.5 / 64.5
     - +26.4
     - +11.4 / -21.4
     -
     - 23,559
   * - 13:48, resized, taps, aim 20
     - 23.8 / 29.0
     - 32.3 / 26.3
     - +87.5
     - +41.9 / +11.0
     - 4,791
     - 23,317
   * - 14:10, resized, taps, aim 10, ECO
     - 23.8 / 29.0
     - 30.6 / 25.8
     - +78.7
     - +30.9 / +8.6
     - 3,793
     - 22,323
   * - 14:12, resized, taps, aim 5, ECO
     - 23.8 / 29.0
     - 32.6 / 23.3
     - +97.5
     - +27.9 / +6.7
     - 3,512
     - 22,020
   * - 13:54, current die, taps, aim 20
     - 13.1 / 23.4
     - 33.8 / 33.2
     - +57.0
     - +44.6 / +12.0
     - 3,838
     - 22,576
   * - 14:26, current die, taps, aim 5, ECO
     - 13.1 / 23.4
     - 40.1 / 37.1
     - +39.3
     - +26.3 / +7.3
     - 2,894
     - 21,521
   * - 14:47, wider die, taps, aim 5, ECO
     - 11.9 / 35.3
     - 28.3 / 38.3
     - +60.0
     - +27.8 / +9.0
     - 3,960
     - 22,489

On the resized die the ECO read these rounds in the run of 14:12, and setup
at SS stayed at +97.9 ps through them::

   report: route_eco round 0 setup slow 97.9 ps, hold fast 2.4 ps (hold slow 23.9 ps), 0 cells added
   report: route_eco round 1 routes 2230 nets again
   report: route_eco round 1 setup slow 97.9 ps, hold fast 6.7 ps (hold slow 27.8 ps), 1257 cells added

With an aim of 20 ps before routing the ECO had nothing to do (+10.8 ps at
round 0). An aim of 5 ps leaves 1,279 fewer hold buffers in the top, of
which the ECO inserts 1,257 where the extracted wires need them, and the
slow corner gains 10 ps of setup. The top's ``HOLD_SLACK_MARGIN`` is now 5.

The runs of 13:54 and 14:26 were trials in a build folder of their own, on
the current die: the partitions and the top's placement of the build of
10:06, and the clock tree onward at four threads. The build of 10:06 itself
had 29.2 / 23.1 ps of skew at final, +38.0 ps of setup and +21.1 / +5.5 ps
of hold. On the current die the ECO took hold at FF from +4.7 to +7.2 ps
with 1,200 buffers. Its skew after routing came out 6 ps above that of the
run of 13:54, whose tree was the same at the clock tree stage, which leaves
15 ps to the clock report's 55 ps. The cause of those 6 ps was not looked
into.

The run of 14:47 was a third trial in a build folder of its own, on a die
one more grid step wider (381.456 x 190.08 um, slices 82.944 x 128.52 um,
collector 361.584 x 31.32 um), made by setting the collector's growth to 12% in the floorplan script for
that run alone. Every level was
redone there from its floorplan. The ECO took hold at FF from +4.4 to
+9.0 ps with 1,881 buffers, and routing left no violation.

The top's flow takes about two minutes from floorplan to GDS at four
threads. The hold ECO takes 4 s of the 10 s of the detailed route step, its
round of detailed routing included, and left no router violation.

Sign-off
--------

``signoff run --only slack,electrical,clocks -j 4`` on the routed top of
14:12 passed all three checks in 3 min 17 s (``build/sig_top_quick``)::

   PASS  electrical   13 of 13 items passed, 105 s
   PASS  slack        36 of 36 items passed, 105 s
   PASS  clocks       16 of 16 items passed, 196 s
   figures: period_ns=1.111 setup_slack_ns=0.09839 hold_slack_ns=0.006561

Hold at FF is +6.6 ps, from ``ring_in[5]`` to ``u_ring_node.byte_in[5]``,
against +6.7 ps in the flow, and the port registers of core_clk lie within
15.7 ps of their mean at FF (at most 55.6 ps). The full sign-off of 10:06
read +10.8 ps of hold on the build with a 20 ps aim.

The partitions, redone on the resized die, came out as in the trial of
11:25, and the same three checks passed on each of them:

.. list-table::
   :header-rows: 1

   * - Level
     - Flow setup SS (ps)
     - Flow hold SS / FF (ps)
     - Sign-off setup / hold (ps)
     - Placed utilization
     - Run time of the checks
   * - slice
     - +89.6
     - +14.6 / +8.5
     - +96.1 / +8.5
     - 53.8%
     - 9 min
   * - collector
     - +33.0
     - +23.8 / +9.5
     - +54.0 / +8.5
     - 50.0%
     - 10 min

The floorplan check passes at every level (collector 50.0% of a 357.70 x
28.08 um core, slice 53.8% of 80.35 x 126.90 um, top 14 of 14 items).

Open
----

The taps were tried on three dies, each one grid step wider than the last
in the slice's width, with the slices two to three rows lower and the
collector four to six rows taller. The larger of the two corners' skew at
final came to 31 to 40 ps in every run with taps. An RTL change moves the
outline again, and the clock report at the clock tree stage and at final is
the check to read then.

The tree still builds 520 ps of insertion at SS on the top's registers to
match the partitions, and the top's 3,512 hold buffers form 1,902 chains,
913 of them ending at data inputs and 780 at scan inputs. A shallower tree
for the top's registers, with the partitions' clock pins fed from nearer
the port, was not tried.

The ECO stops after three rounds whatever hold it reached, and leaves the
verdict to the final report and sign-off. Only slack, electrical and clocks
were run at sign-off, and only on the resized die. The whole sign-off,
equivalence of the routed top and flat timing were not run on these
layouts.
