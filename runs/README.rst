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
   * - 12-20 05:51
     - top
     - placement
     - +32
     - 0
     - 
     - 
     - 
     - 15,409
     - 2,948
   * - 12-20 05:52
     - top
     - routed
     - +98
     - 0
     - -5 / -21
     - 0
     - 0
     - 25,800
     - 3,683
   * - 12-20 06:13
     - top
     - routed
     - +62
     - 0
     - +13 / +4
     - 0
     - 0
     - 22,112
     - 3,369
   * - 12-20 06:28
     - slice
     - placement
     - +73
     - 0
     - 
     - 
     - 
     - 24,491
     - 4,161
   * - 12-20 06:29
     - slice
     - routed
     - +64
     - 0
     - +18 / +9
     - 0
     - 0
     - 27,865
     - 4,413
   * - 12-20 06:30
     - collector
     - placement
     - +25
     - 0
     - 
     - 
     - 
     - 41,347
     - 5,014
   * - 12-20 06:32
     - collector
     - routed
     - +13
     - 0
     - +7 / +2
     - 1
     - 0
     - 41,606
     - 5,035
   * - 12-20 06:34
     - top
     - placement
     - +55
     - 0
     - 
     - 
     - 
     - 15,335
     - 2,945
   * - 12-20 06:35
     - top
     - routed
     - +72
     - 0
     - +22 / +1
     - 1
     - 0
     - 20,754
     - 3,260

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
* ``2026-12-20_slice_equivalence.rst``: the slice's equivalence proof,
  undecided with 24 queues until the slot's indexed reads were defined.
* ``2026-12-20_top_repair.rst``: the top's setup repair after placement
  and its hold repair after global routing. The runs of 05:51 and 06:13
  were trials in a build folder of their own.
