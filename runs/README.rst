Layout runs
===========

Every placement and routing run of the flow appends a line to
``build/flow_runs.txt``. The table keeps the runs that decided something,
with the record that explains each. Slack is setup at SS after the stage,
with 5% OCV and 33 ps of uncertainty, and hold is at SS and FF with 8 ps.
Estimated wires are used up to placement and global-route parasitics after
that. Hold is not reported before the clock tree. Area is the standard-cell
area without the SRAM macros or the partitions.

.. list-table::
   :header-rows: 1
   :widths: 12 11 12 9 10 11 9 7 7 12

   * - Run (UTC)
     - Level
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold SS/FF (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - 12-19 23:21
     - collector
     - placement
     - -485
     - -346.4
     - 
     - 
     - 
     - 29,479
     - 3,548
   * - 12-19 23:28
     - top
     - placement
     - -1,386
     - -1,085.1
     - 
     - 
     - 
     - 15,765
     - 2,935
   * - 12-19 23:40
     - collector
     - placement
     - -172
     - -25.3
     - 
     - 
     - 
     - 29,376
     - 3,562
   * - 12-19 23:42
     - top
     - placement
     - -227
     - -5.9
     - 
     - 
     - 
     - 15,687
     - 2,939
   * - 12-20 00:03
     - top
     - placement
     - -71
     - -0.27
     - 
     - 
     - 
     - 15,997
     - 2,980
   * - 12-20 00:39
     - slice
     - placement
     - +56
     - 0
     - 
     - 
     - 
     - 24,402
     - 4,147
   * - 12-20 01:22
     - collector
     - placement
     - +13
     - 0
     - 
     - 
     - 
     - 41,409
     - 4,963
   * - 12-20 02:14
     - slice
     - routed
     - +35
     - 0
     - +13 / +5
     - 0
     - 0
     - 26,588
     - 4,320
   * - 12-20 02:19
     - collector
     - routed
     - +23
     - 0
     - +27 / +7
     - 0
     - 0
     - 42,138
     - 5,055
   * - 12-20 02:22
     - top
     - placement
     - -168
     - -0.43
     - 
     - 
     - 
     - 15,852
     - 2,975
   * - 12-20 02:24
     - top
     - routed
     - +85
     - 0
     - +31 / +6
     - 0
     - 0
     - 26,903
     - 3,772

Records
-------

* ``2026-12-19_first_placement.rst``: the first placement of every level,
  the collector's port budget, and the top's reset and counter paths.
* ``2026-12-20_queue_count.rst``: the queue count chosen from trial
  synthesis.
* ``2026-12-20_collector_restructuring.rst``: the collector's award and
  return logic rebuilt for timing.
* ``2026-12-20_first_routing.rst``: the first clock trees, routes and GDS.
* ``2026-12-20_slice_first_signoff.rst``: the slice's first full sign-off
  run, 23 checks passed and 5 failed.

Not run yet: the full ``signoff run`` of the collector and the top, a
judged static IR drop at any level, flat timing across the hierarchy, and
the project's scan shift and four-state reset simulations.
