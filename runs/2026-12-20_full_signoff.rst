Full sign-off of every level
============================

``signoff run`` was run whole on every level twice on 20 December 2026, with
``--record``: first on the layouts of the frozen RTL, then on those of the
turn rule (``runs/2026-12-20_turn_rule.rst``). The partitions ran side by side
with 4 jobs each, and the top after them with 6, since the top reads the
partitions' reports. The reports stay in ``build/signoff_runs/``.

Frozen RTL
----------

Layouts of 08:35 to 08:48 UTC, RTL of commit ``03d7c73`` and bench of commit
``71362db``. The partitions took 1,224 s (slice) and
1,263 s (collector), the top 2,507 s::

   SIGNOFF PASS mcs_slice: 27 passed
   SIGNOFF PASS mcs_collector: 26 passed
   SIGNOFF FAIL mcs_top (not signed off): 28 passed; failed: ir

The top's one miss was its static IR drop on VSS::

   FAIL  ir           1 of 2 items passed, 632 s
           fail drop/VSS: 2.5106 % (at most 2), 17.6 mV at u_slice0 (50.76, 74.493)

VDD read 1.79% at the same place. Each bump was given to the analysis as a
single source of the M9 strap's width, 2 x 2 um, so the current of 40 um of
strap crowded into one via stack under it. A bump's pad is 16 um across and
lands on 16 um of the strap below it, so each bump is now given as the eight
sources of strap width that its pad covers (``scripts/feed_points.py``). VSS
has 36 bumps against 50 for VDD, because the VSS grid is set off by half a
step, which is why it read worse with point sources. A run of ``--only ir``
at 10:08 read 0.24% and 0.25%, but it overlapped the rebuild of the top, so
its figures are not used. The full run below reads 1.72% and 1.74%.

Turn rule
---------

Layouts of 10:01 to 10:06 UTC, built by ``make`` from commit ``cf4b941``.
The partitions started at 10:07 and took 1,428 s and 1,391 s, and the top
started at 10:32 and took 2,613 s::

   SIGNOFF PASS mcs_slice: 27 passed
   SIGNOFF PASS mcs_collector: 26 passed
   SIGNOFF PASS mcs_top: 29 passed

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``mcs_slice``
     - ``mcs_collector``
     - ``mcs_top``
   * - setup slack at SS
     - +108.1 ps
     - +40.9 ps
     - +44.0 ps
   * - hold slack, worst of SS and FF
     - +4.7 ps
     - +9.0 ps
     - +10.8 ps
   * - IR drop VDD / VSS
     - 0.74% / 0.72%
     - 0.28% / 0.27%
     - 1.72% / 1.74%
   * - power on the workload, TT
     - 26.1 mW
     - 7.1 mW
     - 115.7 mW
   * - mutants, all / control
     - 27 of 30 / 16 of 20
     - 28 of 30 / 19 of 20
     - 29 of 30 / 15 of 20
   * - coverage, lines / branches
     - 100% / 99.5%
     - 100% / 100%
     - 99.8% / 99.3%

The top's worst setup path runs from ``copy_ready[2]`` into the lane's output
buffer, and its worst hold path at FF from ``enq_desc[7]`` to the enqueue
steering. Its IR drop peaks over slice 0, at (50.98, 74.88) um, and with the
slice's own worst drop of 0.74% comes to at most 2.5% of the 3% for the block.

The slice's worst setup path runs from ``g_slot[1].u_slot.head_valid`` to
``u_credit.outstanding[79]``, in the request logic, so the decision loop has
at least as much. Its worst hold path is at FF, from
``u_decision.decision_queue[4]`` to ``u_queue_table.count[198]``.

The own checks ran on the same layouts (``make flat-timing slvt-share
utilization scan-shift four-state grant-to-copy``) and passed::

   setup  slow         29.5        0.0          0      69716
   hold   fast         11.4        0.0          0      69637
   SLVT share: every level passed
   scan chains: PASS, 8 chains of 33544 flops
   FOUR-STATE PASS (RTL, and the routed netlists of every level)
   grant to copy: PASS, 7 cycles against at most 11

The floorplan check, which ``make signoff`` runs on each placed level, fails
on the collector::

   FAIL  utilization: 53.3% of a 355.97 x 26.46 um core, target 50% within 3 points

The layouts of 08:34 failed it too, at 53.5%. It is listed in
``signoff/pending``.

From a clean checkout
---------------------

``make signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of commit
``aafffd8``, whose design files equal those of ``cf4b941``, with an empty
``build/``. It took 112 minutes: the three levels to GDS and views, the
sign-off runs one level at a time with 4 jobs, the floorplan checks and the
own checks. The layouts equalled those of 10:06 figure for figure, and its
``runs/signoff.csv`` equalled the committed one::

   SIGNOFF PASS mcs_slice: 27 passed
   floorplan check of mcs_slice: 22 passed, 0 failed
   SIGNOFF PASS mcs_collector: 26 passed
   floorplan check of mcs_collector: 12 passed, 1 failed
   SIGNOFF PASS mcs_top: 29 passed
   floorplan check of mcs_top: 14 passed, 0 failed
   flat timing: slow passed
   flat timing: fast passed
   SLVT share: every level passed
   utilization and channels: 18 passed, 0 failed
   equivalence: routed mcs_top proved equal to the RTL
   SCAN PASS
   FOUR-STATE PASS
   grant to copy: PASS, 7 cycles against at most 11
   sign-off: failed at floorplan_mcs_collector

So the design is not yet signed off by the project's own measure, which asks
that one such run pass whole. Its one miss is the collector's placed
utilization, listed in ``signoff/pending``.
