Collector sized for its placed area (trial)
===========================================

The floorplan check holds each placed partition within 3 points of its
utilization, and the collector fails it: 53.3% in the build of 10:03, 53.5%
in that of 08:34. The floorplan sizes the collector at 50% of its scan
netlist, and setup repair and buffering at placement grow that netlist by
7.4% in this wire-bound block. The slice grows by 4.8% and stays inside its
window (53.8%).

A trial in a build folder of its own (11:21 to 11:25 UTC) sized the
collector for its placed area, that is, the scan netlist grown by 7.4%. The
change stayed out of the repository. It widened each slice by one grid step
and moved every level:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Build of 10:06
     - Trial of 11:25
     - Note
   * - die
     - 378.0 x 190.08 um
     - 379.728 x 190.08 um
     -
   * - slice
     - 82.08 x 129.87 um
     - 82.512 x 129.06 um
     -
   * - collector
     - 358.128 x 28.62 um
     - 359.856 x 30.24 um
     -
   * - collector placed
     - 53.3%
     - 50.0%
     - floorplan check passes
   * - slice routed, setup and hold SS/FF
     - +99.0, +12.9 / +5.4 ps
     - +89.6, +14.6 / +8.5 ps
     -
   * - collector routed
     - +27.1, +23.4 / +9.1 ps
     - +33.0, +23.8 / +9.5 ps
     -
   * - top at global route, hold SS/FF
     - +29.5 / +0.4 ps
     - +5.4 / -37.3 ps
     -
   * - top routed, hold SS/FF
     - +21.1 / +5.5 ps
     - +11.4 / -21.4 ps
     - fails
   * - top ``core_clk`` skew, slow / fast
     - within 55 ps
     - 56.5 / 64.5 ps
     - fails the clock report's 55 ps

The partitions came out as well as before, and the collector met its window.
The top did not. Its worst hold paths at FF are scan shift paths between the
top's own port registers in the north strip, such as
``return_data_reg[11]`` to ``return_data_reg[17]/SI`` (-21.4 ps), whose
capture clock arrives 85 ps after the launch clock. The top's tree, which
balances its registers against the partitions' latency, spread them further
in the new outline, and the hold repair on placement estimates did not see
the whole of it. That needs its own look at the top's tree before the
collector's sizing changes, so the build of 10:06 stays, and the
collector's placed utilization stays on the open list.
