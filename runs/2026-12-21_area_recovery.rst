Area recovery for release 1.1
=============================

Release 1.0.1 (commit ``5365638``) routed the block with 176,899 cells
against the requirements' estimate of about 116,000. Most of the difference
was hold buffers (13,459), slew buffers (3,194) and the collector's timing
rebuild (37,642 cells after synthesis). The recovery keeps the function,
every target and the locked testbench, and takes the cells out at their
causes. Three run records give the diagnosis of each class: *Scan order by
clock tree and hold aims from routed trials*, *Top slew buffers and boundary
hold* and *Collector recovery*. This record gives the causes and fixes in
short, the integrated build and its figures.

Causes and fixes
----------------

Scan hops in the partitions
   The chains were stitched by placement before the clock tree existed. In
   the routed slice 2,360 of the 2,579 hold buffers stood on scan hops,
   2,218 of them between flops under different clock gates, whose clock
   paths part at the root of the tree and keep the early and late derates
   of about 120 ps of clock path in the check. No hop within one clock leaf
   took a buffer. The chains are now stitched again after the clock tree,
   before its hold repair, in the order of a walk down the tree, one run per
   leaf and per gated subtree (``flow/scan_reorder.tcl``). The floorplan
   check's ``order`` item holds that order in CI, on the slice's clock tree
   stage.

Hold aims
   The router's hold repair also pads ends that meet the aim narrowly when
   the margin is 0 or more: at global routing the slice took 447 buffers for
   9 failing ends. The partitions now aim hold exactly (``flow/hold_aim.tcl``):
   5 ps past the uncertainty at the clock tree, failing ends alone at global
   routing, and 10 ps on the extracted wires after routing. Routed trials set
   these aims. The top pads only failing ends (the router's option, in
   ``tools/``), aims 10 ps short of met before routing, pads to 10 ps on the
   extracted wires, and keeps 20 ps of setup in those repairs.

The top's boundary
   The top's tree is balanced against the partitions' views: each
   partition's registers lie within 16 ps of the top's mean. Without their
   hold buffers the sampled boundary inputs would still have met hold at FF
   by +6.9 to +32.4 ps. The buffers came from the estimates before routing,
   which read the top's registers about 12 ps later against the partition
   pins than the routed tree does, and from the padding of ends that already
   met. So the data path and the tree stay, and the aims above changed.

The top's slew buffers
   Before the repair after global routing, one net broke a slew limit. The
   other 2,995 buffers were the router's own crosstalk cures of nets into
   and beside the partitions, at a median of 27% of their slew limit. The
   flow and sign-off judge slew, capacitance and fanout by Liberty's limits
   alone, and sign-off times coupling as load, so the top turns these cures
   off. The same repair then inserted 2 buffers.

The collector's logic
   The timing rebuild of release 1.0 had written the comparators, the
   counter's sum and the open-request updates as explicit gate structures.
   Written as plain operators they synthesize smaller with every register
   and next state unchanged: 33,284 cells after synthesis against 37,642.
   ``make equivalence-collector`` proves the collector equal to that of
   release 1.0.1 register by register (4,006 registers), and fails on a
   planted difference. The offers, awards and pick keep their form, and four
   further attempts (two settings copies, one adder for the return word, a
   rippling pick, and the router's cures turned off from placement on) gave
   no saving.

The outline
   Kept in its old strip the smaller collector would fill 46.8% after
   placement, outside its window of 47% to 53%. The die and the slices keep
   the outlines of release 1.0, and the collector alone is sized again from
   its cells: 361.584 x 28.35 um, one 2.16 um grid step higher than the rows
   allow, so that the channel under it is 10.8 um and the north strip
   10.53 um.

Cells by class
--------------

``make cell-classes`` on release 1.0.1's layouts and on the integrated
build of 11:45 to 11:48 UTC on 21 December 2026 (commit ``a830dfd``, eight
threads, the layouts that ``runs/cell_classes.rst`` names). Each figure is
before / after.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class
     - ``mcs_slice``
     - ``mcs_collector``
     - ``mcs_top``
     - Block (four slices)
   * - cells after synthesis
     - 23,746 / 23,746
     - 37,642 / 33,284
     - 12,964 / 12,965
     - 145,590 / 141,233
   * - hold buffers
     - 2,579 / 221
     - 381 / 56
     - 2,762 / 1,178
     - 13,459 / 2,118
   * - of them ending on scan inputs
     - 2,357 / 101
     - 248 / 36
     - 370 / 41
     - 10,046 / 481
   * - of them ending on data inputs
     - 32 / 19
     - 113 / 20
     - 1,859 / 640
     - 2,100 / 736
   * - of them ending on other inputs
     - 190 / 101
     - 20 / 0
     - 533 / 497
     - 1,313 / 901
   * - slew buffers
     - 23 / 22
     - 117 / 80
     - 2,985 / 41
     - 3,194 / 209
   * - rebuffering for timing
     - 1,436 / 1,445
     - 3,023 / 2,769
     - 1,475 / 1,490
     - 10,242 / 10,039
   * - logic rebuilt for setup
     - 0 / 164
     - 644 / 699
     - 75 / 45
     - 719 / 1,400
   * - clock tree cells
     - 566 / 566
     - 164 / 175
     - 388 / 453
     - 2,816 / 2,892
   * - port buffers
     - 326 / 326
     - 615 / 561
     - 692 / 695
     - 2,611 / 2,560
   * - cells as routed
     - 28,488 / 26,103
     - 41,648 / 36,691
     - 21,299 / 16,822
     - 176,899 / 157,925

The "other inputs" row counts buffers on inputs of logic, blocks and ports,
with the few whose chains end on several kinds.

Aims
----

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Aim
     - Release 1.0.1
     - After
     - Met
   * - cells as routed in the slice, at most 26,500
     - 28,488
     - 26,103
     - yes
   * - cells as routed in the collector, at most 36,000
     - 41,648
     - 36,691
     - no (``signoff/pending``)
   * - cells as routed at the top, at most 18,000
     - 21,299
     - 16,822
     - yes
   * - cells in the block, at most 160,000
     - 176,899
     - 157,925
     - yes
   * - hold buffers in the block, at most 4,000
     - 13,459
     - 2,118
     - yes
   * - slew buffers in the block, at most 500
     - 3,194
     - 209
     - yes

The collector's cell aim: layout attempts
-----------------------------------------

The collector misses its aim after routing, not after synthesis: 33,284
cells after synthesis grow to 36,691 as routed (record run of ``d7ba40e``,
its DEF files of each stage). Of the 3,407 cells that the flow adds, the
floorplan adds 4 net (5 tie cells), and the timing-driven global placement 893 port
buffers (603 on inputs, 290 on outputs) and 2,493 of its own repair. The
scan stitch adds 1 and the resize after placement 128, the clock tree
stage's repair takes 191 out, and global routing and routing add 79. Four
more attempts on the layout, each a trial of the collector alone at four
threads, followed from 13:03 to 13:22 UTC on 21 December 2026. They are
trial builds, not the committed flow, and the committed layout runs at
eight threads, so a trial's figures differ from it by the thread count as
well. Slack is the flow's setup at SS.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Layout
     - Placed cells
     - Setup placed (ps)
     - Cells routed
     - Setup routed (ps)
   * - committed flow (record run of ``d7ba40e``, eight threads)
     - 36,803
     - +22.1
     - 36,691
     - +34.3
   * - A: placement's timing repair not kept (``GPL_KEEP_OVERFLOW = 0``)
     - 36,848
     - -25.8
     - not routed
     -
   * - B: no port buffer where the constraints give the port's outside
     - 36,423
     - +26.5
     - 36,550
     - +35.0
   * - C: B, and only placement's later repair pass kept (``GPL_KEEP_OVERFLOW = 0.2``)
     - 36,284
     - +20.2
     - 36,546
     - +27.2

A shows that the placement's repair is the cheaper one: without it the
repair after detailed placement spends more cells and still misses setup by
25.8 ps. B leaves 114 port buffers of 893, on the ports that lie far from
their logic, and gains 141 cells as routed with one overflow at global
routing; C loses 7 ps of setup for 4 more cells and two overflows. A fourth
trial, B with the router's low-effort rounds for narrow misses, placed the
same 36,423 cells at the same slack and was stopped. None comes near
36,000, so the committed flow stays as it is, and the aim stays in
``signoff/pending`` at 36,691.

The cells that stay are timing repair on the offer and award logic. Of the
1,247 inverters that the repair keeps in B's routed layout, 658 are driven
by other inverters and 434 by the repair's own cells, so they form trees
that split the loads of nets with a fanout of up to 12; their loads are
mostly AO32, OA332, AO221 and AO332 gates of the awards and return offers.
206 follow a scan flop, whose only output is inverted. Taking them out needs
an RTL change in the offers and awards, whose timing holds the collector's
worst paths (run record *Collector recovery*).

Timing on the integrated build
------------------------------

Sign-off's timing and electrical groups (``signoff run --only
timing,electrical``) passed on every level of the integrated build. Hold at
FF at sign-off stays at least release 1.0.1's at every level.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Sign-off figure
     - ``mcs_slice``
     - ``mcs_collector``
     - ``mcs_top``
   * - setup at SS, 1.0.1 / after
     - +37.4 / +48.4 ps
     - +48.5 / +37.3 ps
     - +52.1 / +58.8 ps
   * - hold at FF, 1.0.1 / after
     - +8.9 / +10.1 ps
     - +9.6 / +10.2 ps
     - +4.6 / +7.2 ps
   * - clock skew, 1.0.1 / after
     - 18.1 / 19.2 ps
     - 18.3 / 22.9 ps
     - 31.8 / 33.0 ps

The collector's setup fell by 11.2 ps. Its worst path runs from the input
``credit_release[195]`` into ``g_dest[3].u_dest.above_high``: the input
delay counts 334 ps from the reference register, whose clock arrives at
318.6 ps, and the capturing register's clock arrives 55.6 ps earlier in the
new strip's tree. The rewritten logic is not on the path. The slice's
decision loop keeps +70.3 ps (``make loop-timing``).

The top's setup first fell to +4.0 ps at sign-off (+2.0 ps in the flow):
the hold ECO on the extracted wires padded input ports whose capture
registers need hold and took the worst setup from +57.9 to +2.3 ps. Its
hold repairs now keep 20 ps of setup, and the same layout otherwise reads
+58.8 ps at sign-off, with hold at FF +7.2 ps and one more cell.

The record run
--------------

``make -j2 signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of
commit ``d7ba40e`` (build folder empty, environment holding only the tools'
paths, ``TERM``, ``LANG`` and ``HOME``) from 12:56 UTC on 21 December 2026.
It rebuilt the layouts at eight threads from 12:57 to 13:10; their final
DEF files are byte for byte those of the integrated build above (sha256
``dfd30022a7ca``, ``515187ad9277`` and ``cc01a285d300``). The levels' runs
went from 13:13 to 16:39, slower than release 1.0.1's because trials and
the power runs below shared the machine, and renewed ``runs/signoff.csv``.
From the run's logs::

    SIGNOFF PASS mcs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN mcs_collector (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mcs_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN mcs_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN mcs_top_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record
    floorplan check of mcs_slice: 24 passed, 0 failed
    floorplan check of mcs_collector: 15 passed, 0 failed
    floorplan check of mcs_top: 14 passed, 0 failed

The tops' ``levels`` check fails only on the collector, whose report says
OPEN; ``signoff/pending`` lists the collector's cell goal, and the check
counts it as listed at the block's level. The release bars admit no open
item, so no release run was made.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Sign-off figure, 1.0.1 / 1.1
     - ``mcs_slice``
     - ``mcs_collector``
     - ``mcs_top``
     - ``mcs_slice_eco``
   * - setup at SS (ps)
     - +37.4 / +48.4
     - +48.5 / +37.3
     - +52.1 / +58.8
     - +34.7 / +45.9
   * - hold at FF (ps)
     - +8.9 / +10.1
     - +9.6 / +10.2
     - +4.6 / +7.2
     - +8.8 / +10.3
   * - cells as routed
     - 28,488 / 26,103
     - 41,648 / 36,691
     - 21,299 / 16,822
     - 28,538 / 26,153
   * - static IR drop, worst rail
     - 0.66% / 0.66%
     - 0.28% / 0.35%
     - 1.73% / 1.77%
     - 0.66% / 0.66%
   * - mutants caught, all and control
     - 100% 95% / 100% 95%
     - 100% 100% / 96.7% 90%
     - 100% 100% / 100% 95%
     - 100% 95% / 96.7% 95%

The top of the revision ``eco`` has the base top's layout (no change) and
its figures but for power (115.729 / 115.626 mW) and coverage. The ECO added
50 cells and moved none on the new slice. Flat timing across the block
gave +35.1 ps of setup at SS and +6.6 ps of hold at FF in mode ``func``
(+27.2 and +5.9 in release 1.0.1), and +865.6 and +6.6 ps in mode
``shift``; with the ECO slice, +35.1 and +8.4 ps, and +865.6 and +8.4 ps.
The decision loop keeps +70.3 ps (own check), and +68.1 ps in the ECO slice
(``scripts/loop_timing.tcl`` with the settings of ``make loop-timing`` on
the ECO slice's final database, run by hand at 17:08 UTC; ``make signoff``
times the loop of the base slice only). Every own check of both revisions
passed (``make signoff``'s log), among them the proofs of the routed levels
against their RTL, the scan shift through every chain, the four-state runs
and both hand-offs with every constraint file read at each corner alone.

Mutant survivors
   The draw follows the text of the RTL, so the new collector changes the
   draws of the collector and of the tops. The collector's survivors are 12
   (all: bit 1 of the slice order's difference in ``earlier``), 105 and 109
   (control: ``shortfall`` and ``available_reach``); the tops' is 100
   (control: ``u_slice0.u_arbiter.pending_read`` stuck at 1 as the
   condition of ``read_odd`` in ``u_ram_pending``). The revision ``eco``'s
   slice draw leaves 0 (all: bit 1 of ``other - pointer`` stuck at 1 in
   ``u_decision.rotating_ahead``) where release 1.0.1's draw of the same
   RTL and bench caught 30 of 30; the cause of that change in the draw was
   not found. The bench is locked in this work, so none has a new bench run,
   and every level stays over its bars (85% and 70%).

Power by group
--------------

Sign-off's power at TT on the workload (test ``workload``, seed 1,
8,349 ns). Release 1.0.1 was rebuilt from a clean checkout of its commit
``5365638`` at eight threads (layouts of 13:25 to 13:40 UTC on 21 December
2026, with the cell counts and flow slacks of its release run), and
``signoff run --only power`` ran on each level from 13:49 to 15:40; release
1.1 is the record run. The partitions' table is printed by
``scripts/power_groups.py`` (``make power-groups``) from the two sets of
reports::

    power groups: mcs_slice: 26.084 mW before, 26.072 mW after
    power groups: mcs_collector: 7.084 mW before, 6.987 mW after
    power groups: mcs_slice_eco: 26.088 mW before, 26.076 mW after
    =============  =============  ===========  ==========  ===========
    Level          Group          Before (mW)  After (mW)  Change (mW)
    =============  =============  ===========  ==========  ===========
    mcs_slice      clock                1.849       1.844       -0.004
                   sequential           2.549       2.549       +0.000
                   combinational        0.196       0.188       -0.007
                   macro               21.491      21.491       +0.000
                   total               26.084      26.072       -0.011
    mcs_collector  clock                1.998       1.977       -0.020
                   sequential           4.403       4.411       +0.007
                   combinational        0.683       0.598       -0.085
                   macro                0.000       0.000       +0.000
                   total                7.084       6.987       -0.098
    mcs_slice_eco  clock                1.850       1.845       -0.004
                   sequential           2.551       2.551       +0.000
                   combinational        0.197       0.189       -0.007
                   macro               21.491      21.491       +0.000
                   total               26.088      26.076       -0.011
    =============  =============  ===========  ==========  ===========

A top's power run alone counted only the top's own cells (4.294 mW), not
its partitions, so the top's macro group of release 1.0.1 is taken from its
release run (``runs/signoff.csv`` of commit ``5365638``: 115.713 mW in all,
of which 111.419 mW are the four slices and the collector), and its own
groups from the power run above (4.294 mW, the release run's 115.713 mW
less its partitions' 111.419 mW).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - ``mcs_top`` group (mW)
     - Release 1.0.1
     - Release 1.1
     - Change
   * - clock
     - 1.675
     - 1.804
     - +0.129
   * - sequential
     - 2.098
     - 2.107
     - +0.009
   * - combinational
     - 0.522
     - 0.423
     - -0.099
   * - macro (the partitions)
     - 111.419
     - 111.275
     - -0.144
   * - total
     - 115.713
     - 115.609
     - -0.104

No level's power rose. The top's own cells draw 0.040 mW more: its clock
power rose by 0.129 mW while the hold and slew buffers that left took
0.099 mW of combinational power with them. The cause of the clock rise was
not traced. The top of the revision ``eco`` draws 115.626 mW against
115.729 mW, with the same own groups.

Not run here
------------

No release run with the release bars was made (see The record run). The
cells turned off by the router's crosstalk cures are judged by sign-off's timing, which times
coupling as load without timing windows; no tool in the flow analyses
crosstalk itself.
