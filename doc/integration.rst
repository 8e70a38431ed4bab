Lichinga-MCS integration notes
==============================

Lichinga-MCS is the multicast credit scheduler of the fabric-interface chip.
You receive it as one hard block, ``mcs_top``, of 381.456 x 190.08 um in
ASAP7, built for 900 MHz at SS (0.63 V, 100 C). The top contains four
placements of the slice partition ``mcs_slice`` and one of the credit
collector partition ``mcs_collector``, and its GDS holds both partitions, so
you place ``mcs_top`` alone. The partitions' views ship beside it for timing
and checks inside the block. What the block does at its ports is specified
in *Lichinga-MCS interface*, and its structure, budgets and floorplan in
*Lichinga-MCS plan*. These notes give what you need to place, connect, time
and test it.

Unless a figure says otherwise, it comes from the routed layouts of 14:58 to
15:06 UTC on 20 December 2026 (final stages of 14:59 for the partitions and
15:06 for the top), built by ``make`` from commit ``b29bb89``, the netlist
freeze of the base revision. The sign-off figures come from ``make signoff``
on a clean checkout of that commit, which rebuilt the same layouts (the same
DEF, netlists, parasitics and constraints, and GDS files that differ only in
their date records) and ran ``signoff run`` from 15:13 UTC on the partitions
and from 15:42 UTC on the top. These layouts are the base revision. The
``eco`` revision is described under Revisions.

Changes in release 1.1
----------------------

Release 1.1 takes cells out of the block without changing its function
(run record *Area recovery for release 1.1*). The rest of these notes
describes the layouts of release 1.0.1, which release 1.1 changes only as
listed here. The figures here come from ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit ``d7ba40e``, which
started at 12:56 UTC on 21 December 2026 and rebuilt the layouts of 12:57 to
13:10; later commits build the same layouts. That run passed every check
of the slices and every check of the collector and the tops but one: the
collector's cell goal (36,691 cells against an aim of 36,000) is open, and
the tops' check of their partitions' sign-off reads the collector's open
verdict. The release bars admit no open item, so release 1.1 is not signed
off, and release 1.0.1 remains the release to integrate. For your floorplan
and netlist the changes are these:

* The block keeps its outline of 381.456 x 190.08 um and every functional
  pin. Only ``scan_in[4]`` and ``scan_out[4]`` move, by 1.2 um north on the
  west edge (centres at y = 164.892 and 165.852 um).
* The slices keep their outlines, places and pins.
* The collector is 361.584 x 28.35 um at (9.936, 151.2), where it was
  361.584 x 30.24 um at (9.936, 149.04). The channel under it is 10.8 um and
  the north strip 10.53 um. Its pins on the north edge move with that edge
  (130 of its 898 pins).
* The block holds 157,925 cells (26,103 in each slice, 36,691 in the
  collector and 16,822 at the top), against 176,899.
* Each scan chain keeps its flops, length and ports, and runs through them
  in the order of the clock tree, stitched again after it was built.
* The top's registers have an insertion delay of 527.5 ps at SS (509.8 to
  541.0 ps) and 299.9 ps at FF (287.7 to 308.7 ps), the slice's 236.9 and
  128.2 ps, and the collector's 280.4 and 162.7 ps (the flow's clock
  report after routing).
* The flattened final constraints (``<level>.sdc``) name the driving cells
  without their library, and every shipped constraint file is read at SS
  alone and at FF alone before the manifest is written.

Changes since release 1.1
-------------------------

Main mends seven defects at the block's ports, and each slice now issues one
copy a cycle while credits last whether its entries share destinations or
each names another. What the ports do now is stated in *Lichinga-MCS
interface*, sections "Register ring", "Registers", "Enqueue", "Queues and
copies", "Credits", "Performance" and "Resets and modes". The slice that
keeps that rate needs a larger outline than the specification's targets
allow (12,130.6 um2 against 11,000, and a die of 77,696.2 um2 against
74,000). Those rows, the cell and power aims of release 1.1 and the
collector's cell goal stand in the pending list, so every level of both
revisions ends in SIGNOFF OPEN. Main is not signed off, and release 1.0.1
remains the release to integrate. The record run that gives these figures
is named in the README. Against release 1.1 these change for your floorplan
and timing:

* The block is 395.28 x 196.56 um, where it was 381.456 x 190.08 um. Every
  pin keeps its edge, layer and order, and the positions along each edge
  follow its new length (the top's LEF gives them).
* Each slice is 86.4 x 140.4 um, where it was 82.944 x 129.6 um, with its
  lower-left corners at x = 9.936, 106.272, 202.608 and 298.944 um and
  y = 10.8 um. The channels between them stay 9.936 um.
* The collector is 375.408 x 27.27 um at (9.936, 159.84). The channel under
  it is 8.64 um and the north strip 9.45 um.
* The M7 reservation has 17 bands of 8 um on the 24 um pitch, from x = 0 to
  8 um up to 384 to 392 um, 136 um of the 395.28 um width (34.4%).
* The IR analysis feeds the top from bumps on the 40 um grid with VDD
  columns at x = 31.08 + 40k um and VSS columns at x = 6.08 + 40k um.
* The top's registers have an insertion delay of 497.4 ps at SS (482.2 to
  507.8 ps) and 284.5 ps at FF (267.4 to 291.9 ps), the slice's 244.1 and
  132.9 ps, and the collector's 275.8 and 158.7 ps (the flow's clock report
  after routing).
* The block holds 180,609 cells as routed (31,763 in each slice, 36,903 in
  the collector and 16,654 at the top).
* The top's input ports meet hold against the block's mean clock arrival
  with its partitions' registers counted. Flat timing across the block gave
  +10.6 ps of hold at FF and +11.8 ps of setup at SS in mode ``func``.

The hand-offs of these layouts were written by the record run of commit
``2f16071``. They hold 42 files each, and both manifests passed with 90
checks and no fault (``runs/handoff_2f16071_manifest_base.txt`` and
``runs/handoff_2f16071_manifest_eco.txt``).

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 20 12 12

   * - Level
     - Instances
     - Outline (um) and place in the top
     - Routing layers
     - Cells as routed
     - Sign-off
   * - ``mcs_top``
     - the block
     - 381.456 x 190.08
     - M1 to M7, power on M8 and M9
     - 21,299 own
     - SIGNOFF PASS, 29 checks
   * - ``mcs_slice``
     - ``u_slice0`` to ``u_slice3``
     - 82.944 x 129.6, R0, lower-left corners at x = 9.936, 102.816, 195.696
       and 288.576, y = 10.8
     - M1 to M6
     - 28,488 each
     - SIGNOFF PASS, 28 checks
   * - ``mcs_collector``
     - ``u_collector``
     - 361.584 x 30.24, R0, at (9.936, 149.04)
     - M1 to M6
     - 41,648
     - SIGNOFF PASS, 27 checks

The block holds 176,899 cells. Each slice contains three SRAM macros of the
kit, two ``fakeregfile_128x64`` banks and one ``fakeram_256x64``, so the
block has 12. The slices stand in a row along the south edge with 9.936 um
channels between them and 10.8 um below them. The collector spans the row
along the north, 8.64 um above the slices and 10.8 um below the north edge,
with the grant and credit-return pins above it. The outlines and places are
those of the top's final DEF and its floorplan record.

Every level passed the sign-off command, and every floorplan check passed,
the collector's included (49.8% of its core placed, inside the plan's 50%
and 3 points). The project's own checks in ``make signoff`` passed as well:
flat timing across the block in both modes at SS and FF (+27.2 ps of setup
at SS and +5.9 ps of hold at FF in mode ``func``), the SLVT share,
utilization and channels, the decision loop's timing, the top's equivalence
proof, the scan shift, the four-state run and the grant-to-copy figure. That
run ended at 16:27 UTC, so the base revision is signed off by the project's
own measure, and it is handed off from these layouts.

Ports and budgets
-----------------

Every functional port is driven from, or captured by, a flop next to its
pin, so no path crosses the block from an input to an output. The external
delays count from the mean arrival of the clock at the block's registers,
not from the clock pin. The resolved constraints therefore give each delay
with a register clock pin as its reference. In mode ``func`` these are
``g_lane[2].u_buffer.g_entry[1].entry[4]$_DFF_P_/CLK`` for ``core_clk`` and
``u_ring_node.byte_out[2]$_DFF_P_/CLK`` for ``ring_clk`` (see Hand-off
views). The flattened constraints keep the pins chosen before routing
(``cfg_age_limit_reg[9]$_DFF_P_/CLK`` and
``u_ring_node.address_reg[2]$_DFFE_PP_/CLK``). Your clock
tree must balance the block's registers against your own flops. The
insertion delays inside the block are given under Clocks.

The table gives each port group of the top with its place. North and south
pins are 0.024 x 0.2 um on M5, west and east pins 0.2 x 0.024 um on M4, all
on their layer's tracks. Positions are the pin centres along the edge, from
the lower-left corner of the block, taken from the top's LEF of 15:06.

.. list-table::
   :header-rows: 1
   :widths: 30 7 12 8 19 12 12

   * - Ports
     - Dir
     - Edge and layer
     - Pins
     - Along the edge (um)
     - External delay, max
     - Left inside
   * - ``enq_valid``, ``enq_queue``, ``enq_desc``, ``enq_dest``
     - in
     - west, M4
     - 113
     - y = 30.9 to 147.8
     - 450 ps
     - 598 ps
   * - ``enq_ready``
     - out
     - west, M4
     - 1
     - y = 32.0
     - 450 ps
     - 628 ps
   * - ``grant_valid``, ``grant_mask``
     - in
     - north, M5
     - 68
     - x = 24.4 to 227.3
     - 600 ps
     - 448 ps
   * - ``credit_return_valid``, ``credit_return_data``
     - out
     - north, M5
     - 34
     - x = 245.6 to 341.9
     - 560 ps
     - 518 ps
   * - lane *s* of ``copy_valid``, ``copy_queue``, ``copy_desc``,
       ``copy_dest``
     - out
     - south, M5
     - 113 a lane
     - under slice *s*: x = 14.4 to 90.1, 107.3 to 182.9, 200.2 to 275.8,
       293.1 to 368.7
     - 500 ps
     - 578 ps
   * - ``copy_ready[s]``
     - in
     - south, M5
     - 1 a lane
     - beside ``copy_valid[s]``
     - 500 ps
     - 548 ps
   * - ``ring_in``, ``ring_out``
     - in, out
     - east, M4
     - 16
     - y = 81.3 to 113.0
     - 4 ns on ``ring_clk``
     - 5.97 ns
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - east, M4
     - 2
     - y = 77.1 and 79.2
     -
     -
   * - ``core_clk``, ``core_rst_n``
     - in
     - south, M5
     - 2
     - x = 190.2 and 191.2, in the channel between slices 1 and 2
     -
     -
   * - ``scan_en``
     - in
     - west, M4
     - 1
     - y = 20.9
     - 40% of the period
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - by chain, see Scan chains
     - 16
     -
     - 40% of the period
     -

Every minimum delay is 0. These budgets hold in mode ``func``, and in mode
``shift`` every port has 40% of the 10 ns period. The scan ports have 40% of
their chain's clock period in both modes (445 ps on ``core_clk`` in ``func``,
4 ns for chain 7). The constraints drive every input with a
``BUFx4_ASAP7_75t_R`` and load every output with 10 fF, so keep your drivers
and loads at the pins near those. The column "Left inside" is what the plan
leaves of the 1,111 ps period after the external delay and the uncertainty,
and for an input the setup of its flop (*Lichinga-MCS plan*, section "Top
ports"). At sign-off the top's worst setup path ran from ``grant_valid[2]``
into the grant input register, with +52.1 ps at SS. Its worst hold path at
FF ran from ``scan_in[6]`` into the scan input of a register-block counter,
with +4.6 ps, so your scan drivers must not change ``scan_in`` before the
block's mean clock arrival, which is the minimum delay of 0 that the
constraints assume.

The partitions are timed inside the block against the top's flops at their
pins. Each partition input has 334 ps of input delay (30% of the period) and
at least 25 ps, and each output 667 ps of output delay (60%) and at least 0,
against ``core_clk`` (*Lichinga-MCS plan*, section "Partition ports"). You
only need these to time the partitions apart from the top.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 13 11 30 34

   * - Clock
     - ``func``
     - ``shift``
     - Insertion delay inside the block, mean at SS and FF
     - Registers
   * - ``core_clk``
     - 1.111 ns
     - 10 ns
     - 512.5 ps and 279.9 ps to the top's registers (spread 495.6 to
       522.1 ps at SS and 266.6 to 294.2 ps at FF)
     - every register but the ring side of the ring node
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - 85.1 ps and 47.2 ps
     - the ring side of the ring node (77 registers)

The insertion delays come from the top's final stage of 15:06. Each
partition's own tree adds to the top's at its clock pin, and the top
balanced its registers against them (237.5 ps at SS inside the slice and
285.2 ps inside the collector, final stages of 14:59). The registers behind
each partition's clock pin arrive within 13.0 ps of the mean of the top's
own registers at SS and within 15.9 ps at FF. The constraints use 33 ps of
setup and 8 ps of hold uncertainty and 5% OCV on cells and wires, late and
early.

The two clocks are asynchronous and never timed against each other. Every
crossing goes through a two-flop synchronizer or carries data held stable
under a synchronized request or acknowledge, and the constraints bound each
crossing path by one core period (1,111 ps) without a hold check. Treat them
the same way in your own timing.

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous at the
pins. Each is synchronized in its own domain and then acts as a synchronous
reset. Hold each reset low for at least 4 cycles of its own clock, and apply
both after power-up, because neither domain works before its reset has acted
once. After a scan shift, reset both domains again.

A core reset alone takes hold within 4 cycles of ``core_rst_n`` falling.
From then on ``enq_ready``, ``copy_valid`` and ``credit_return_valid`` are 0,
grants are discarded and not counted, and the ring node answers every access
to the block's registers with busy. The reset clears every queue, credit,
register and count, so the credits held inside the block are lost and your
credit accounting for the block starts again at 0. The reset ends at the
first rising edge after ``core_rst_n`` rises at which ``enq_ready`` is 1,
within 8 cycles, and a grant sampled at that edge is counted. The ring side
goes on passing frames for other nodes throughout, and a request for the
block that starts 8 ring cycles or more after ``core_rst_n`` rises is served
normally. A request answered busy is never performed, so repeat it.

A ring reset alone takes hold at the second rising edge of ``ring_clk``
after ``ring_rst_n`` falls, and ends at the 8th rising edge after its rise.
A frame already leaving on ``ring_out`` when it takes hold leaves whole,
within 6 more ring cycles, and ``ring_out`` then carries idles. A frame that
arrives on ``ring_in`` while the reset lasts is lost whole, and nothing in it
is read as a header. The core, its registers and counts, and the traffic are untouched. An access
already handed to the core completes there without a response, and the ring
master repeats it after its own time-out, which is harmless because every
register write is idempotent. The full rules are in *Lichinga-MCS
interface*, section "Resets and modes".

Register ring
-------------

The block is node 0x0D of the chip's 8-bit register ring, on ``ring_clk`` at
100 MHz, with ``ring_in`` and ``ring_out`` on the east edge. The ring carries
idle bytes (0x00) and seven-byte frames, whose first byte has bit 7 set. The
node passes responses and requests for other nodes to ``ring_out``
unchanged, two ring cycles after they arrive, so the block adds two ring
cycles to your ring's loop. It takes requests for node 0x0D off the ring and
sends the response header within 16 ring cycles of the request's last byte
while the core is out of reset. The master must wait for the response to one
request before it sends the next. The block's ``ID`` register (address 0x00)
reads 0x4D435301, which you can use to find the node after power-up. The
frame layout and the register map are in *Lichinga-MCS interface*, sections
"Register ring" and "Registers".

M7 reservation
--------------

The top routes signals on M1 to M7 and leaves a third of M7 to the chip's
link-to-traffic-manager buses that cross the block. Sixteen vertical bands,
8 um wide on a 24 um pitch, run the full height of the block, from x = 0 to
8 um, 24 to 32 um, and so on to 360 to 368 um. They take 128 um of the
381.456 um width (33.6%). In the layout of 15:06 no signal wire or via of
the top lies in a band, and the top's M7 supply straps stand in the gaps
between them and east of the last band. You route your buses on M7 inside
the bands, north-south.

The top's LEF of 15:06 leaves the bands free. It obstructs M1 to M6, M8 and
M9 over the whole block, and on M7 it holds only the top's own 491 shapes,
none of which lies in a band, so your router can use the bands as they are.

Power
-----

The block has one supply, VDD, and its ground, VSS, with no power gating.
The figures of the grid come from the top's layout of 15:06. The top's
supply pins are vertical M9 straps over the whole height, 2 um wide, VDD and
VSS alternating every 5 um. The top's grid runs M9 and M8
straps on a 10 um pitch, two VDD and VSS pairs of 0.544 um M7 straps in each
gap between the reserved bands and east of the last (VSS at x = 11.0 and
18.0 um plus a multiple of 24, VDD 1.024 um east of each), and rails and
straps on M5 and M6 in the channels. The partitions' supply pins are
horizontal M6 straps, which the top's M7 straps reach where they cross
them.

.. list-table::
   :header-rows: 1
   :widths: 14 32 30 12 12

   * - Level
     - Supply pins
     - Fed in the IR analysis at
     - IR drop, VDD and VSS
     - Limit
   * - ``mcs_top``
     - 37 VDD straps at x = 11.08 + 10k um, 38 VSS straps at
       x = 6.08 + 10k um, on M9
     - bumps on a 40 um grid with 16 um pads: 50 VDD bumps on every fourth
       VDD strap (x = 11.08 + 40k, pads from y = 14.08 + 40j), 36 VSS bumps
       between them (x = 26.08 + 40k, pads from y = 34.08 + 40j)
     - 1.73% and 1.72%
     - 2%
   * - ``mcs_slice``
     - 24 VDD and 24 VSS straps, 0.288 um high, 80.784 um long, on a 5.4 um
       pitch, on M6
     - the top's M7 straps crossing them, 8 VDD and 7 VSS columns as they
       land on slice 0, on every strap
     - 0.54% and 0.66%
     - 1%
   * - ``mcs_collector``
     - 6 VDD and 6 VSS straps, 359.424 um long, on M6
     - the top's M7 straps crossing all six of each, 30 VDD and 29 VSS
       columns
     - 0.28% and 0.28%
     - 1%

The 3% static IR limit of each rail is shared out between the levels because
their drops add: 2% for the top and 1% inside a partition (*Lichinga-MCS
plan*, section "Power grid and IR drop"). The sign-off takes each percentage
of the typical corner's 0.70 V, where the plan states its shares of the
630 mV at SS (12.6 mV and 6.3 mV). The top's drop peaks over slice 0, at
(51.41, 74.88) um, with 12.1 mV on each rail. The slice's worst drop is
4.62 mV on VSS, at ``u_ram_pending.u_bank_even``, and 3.80 mV on VDD, at
``u_ram_pending.u_bank_odd``, which is 0.73% and 0.60% of 630 mV, inside
the plan's share. With the slice's own worst drop added, a cell there sees
at most 16.7 mV, which is 2.39% of 0.70 V and 2.65% of 630 mV. These
figures come from the release run of commit ``1a645fd``, 20:26 to 21:58
UTC (run record *Release 1.0*).

The analysis takes each bump site as an ideal source, so the drop of your
package and upper grid to those sites comes on top of these figures and must
fit in what the 3% leaves. It takes each SRAM macro at 3 mW. The partitions'
feed points lie on every M6 supply row under every M7 strap that the top
joins to them, as the floorplan check's landings test holds them against
the top's floorplan and grid (``make signoff`` runs it, and CI runs it on
the placed slice). Until commits ``acb1523`` and ``88f50ba`` they missed
the slice's eighth VDD column and the collector's sixth supply row, and the
slice then read 0.91% on VDD.

The power on the testbench's workload at TT was 115.7 mW for the
whole block, of which 26.08 mW in each slice and 7.08 mW in the collector.

Scan chains
-----------

The block has full scan on eight chains with a shared ``scan_en``. Every flop
is a scan flop except the first stage of each synchronizer, and every clock
gate is held open while ``scan_en`` is 1. Each partition carries one chain of
its own, which the top joins into its chains 0 to 4. Chain 7 holds only
``ring_clk`` flops, so no chain crosses a clock domain. Shift at 100 MHz on
both clocks, with ``scan_en`` at 1, and hold ``scan_en`` at 0 in mode
``func``.

.. list-table::
   :header-rows: 1
   :widths: 8 11 27 24 10 10 10

   * - Chain
     - Clock
     - ``scan_in`` and ``scan_out`` pins
     - Runs through
     - Flops, base
     - Flops, ``eco``
     - Inverts
   * - 0
     - ``core_clk``
     - south, M5, x = 10.8 and 12.4
     - lane 0 and ``u_slice0``
     - 6,791
     - 6,793
     - yes
   * - 1
     - ``core_clk``
     - south, M5, x = 103.6 and 105.3
     - lane 1 and ``u_slice1``
     - 6,795
     - 6,797
     - yes
   * - 2
     - ``core_clk``
     - south, M5, x = 196.5 and 198.2
     - lane 2 and ``u_slice2``
     - 6,818
     - 6,820
     - no
   * - 3
     - ``core_clk``
     - south, M5, x = 289.4 and 291.1
     - lane 3 and ``u_slice3``
     - 7,083
     - 7,085
     - yes
   * - 4
     - ``core_clk``
     - west, M4, y = 163.6 and 164.7
     - ``u_collector``
     - 3,942
     - 3,942
     - no
   * - 5
     - ``core_clk``
     - west, M4, y = 9.5 and 13.3
     - the top's own registers
     - 921
     - 921
     - yes
   * - 6
     - ``core_clk``
     - east, M4, y = 9.5 and 13.3
     - the top's own registers
     - 1,120
     - 1,120
     - no
   * - 7
     - ``ring_clk``
     - east, M4, y = 119.8 and 123.6
     - the ring side of the ring node
     - 74
     - 74
     - no

The base revision holds 33,544 flops on its chains: 6,125 in each slice's own
chain, 3,942 in the collector's and 5,102 in the top's. Its lengths come
from the scan check of ``make signoff`` (``make scan-shift``), whose chain
walk and shift simulation through all eight chains passed at 16:27 UTC on
the rebuilt netlists. The ``eco`` revision holds 33,552 flops, because the
aged pointer's two flops join each slice's own chain (6,127 flops), and
every chain keeps its inversion. Its lengths come from the same chain walk,
run at 16:04 UTC on the ECO slice of 15:08 with the base's collector and top
netlists. The shift simulation through all eight chains of the ``eco``
revision passed at 16:34 UTC (``make eco-scan-shift``). The ASAP7 scan flop has only an inverted output, so a chain
inverts when its flops and inverters add up to an odd number, as the last
column gives. Scan is stitched anew in every build, so the top's flops are
shared out between its chains in another way than in the build of 10:06,
and chains 2 and 3 have swapped their inversion, with the same totals. The
longest chain, 7,083 flops (7,085 in ``eco``), takes about 71 us to load at
100 MHz.

Hand-off views
--------------

``make handoff`` writes one revision's views into ``build/handoff/<revision>/``,
one folder a level, and a manifest of every file with its size and sha256.
It takes the routed levels and their views as they stand, so run the views
stage of every level first, which the sign-off run of ``make signoff`` also
does. It writes each level's resolved constraints (``make
resolved-<level>``) where their inputs have changed::

   make views-mcs_slice views-mcs_collector views-mcs_top
   make handoff                          # base revision
   make handoff HANDOFF_REVISION=eco     # eco revision

Each level's folder holds these files.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``<level>.gds``
     - the routed layout, the top with both partitions merged in
   * - ``<level>.lef``
     - the abstract, with its pins and obstructions
   * - ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), written one corner a session on the extracted wires
   * - ``<level>.v``
     - the routed netlist, with scan stitched and the clock tree
   * - ``<level>.spef``
     - the extracted parasitics
   * - ``<level>.sdc``
     - the final constraints, flattened by the router
   * - ``constraints/<level>_func.resolved.sdc``,
       ``constraints/<level>_shift.resolved.sdc``
     - the constraints of each mode, resolved on the routed level, for your
       timer
   * - ``constraints/source/``
     - the constraints of each mode as written, with the files they source,
       for reference

Read the resolved constraints of the mode in your timer. Each file stands
alone: it names every port, register and library cell and gives every value
as a number. The hand-off writes it in a session of its own for each level
and mode, in which OpenSTA, the timer that sign-off uses, reads the level's
final DEF and parasitics at SS and FF, then the mode's constraints, and
writes them back with ``write_sdc``. Each port delay counts from the mean
clock arrival at the level's registers (see Ports and budgets), so in the
written file it names, as its reference pin, the register that lies nearest
that mean at both corners. The driving cell of the inputs is named without
its library, because the writer names the slow corner's, which a session at
FF alone does not hold. A second session then reads the written file on the
same layout. Its worst setup and hold slack of each clock at each corner,
and the worst setup and hold slack of every port, must equal those of the
first session to the 0.001 ps that the report gives, or the stage fails.
``make bad-input-resolved-constraints`` shows it failing on the routed
slice's file with its input delays 50 ps shorter.

Sign-off reads the constraints in one session for each corner, where
``at_mean_arrival`` takes the register nearest the mean at that corner
alone. The resolved file keeps one register for both corners, so in such a
session a port's slack can differ a little from the one that its source
gives. ``make resolved-comparison-<level>`` reads each mode's resolved file
and its source in sessions of one corner and reports the largest difference
over the level's ports. The run of 03:42 to 03:50 UTC on 21 December 2026,
on the base revision's levels, gave these (ps).

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 16 16

   * - Level
     - Mode
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - ``mcs_slice``
     - ``func``
     - 0.053
     - 0.033
     - 0.922
     - 0.245
   * - ``mcs_slice``
     - ``shift``
     - 0.416
     - 0.351
     - 0.017
     - 0.066
   * - ``mcs_collector``
     - ``func``
     - 2.436
     - 1.938
     - 0.617
     - 1.165
   * - ``mcs_collector``
     - ``shift``
     - 0.619
     - 0.381
     - 0.499
     - 0.390
   * - ``mcs_top``
     - ``func``
     - 1.227
     - 0.508
     - 0.615
     - 0.888
   * - ``mcs_top``
     - ``shift``
     - 0.233
     - 0.504
     - 0.593
     - 0.449

The largest change of a clock's worst slack came from the same ports. The
collector's hold at SS in mode ``func`` reads 22.7 ps with the resolved file
and 24.6 ps with its source, and the top's ``core_clk`` hold at FF reads 8.0
and 8.9 ps.

The router's own timer measures the clock arrivals a few ps apart from
OpenSTA and takes another register as the reference. Read in OpenSTA, the
slice's file as the router wrote it left the inputs 2.7 ps less hold at SS
than the constraints as written, so the resolved constraints are written in
OpenSTA. It reads the DEF because it cannot read the router's database.

The flattened ``<level>.sdc`` is the constraint set of the flow's final
stage. For the top it is mode ``func``. For a partition it is the flow's
own set, which times at the functional clock and leaves ``scan_en`` free,
so that both the functional and the shift paths are timed at 1,111 ps. Its
reference pins were chosen after the clock tree, before routing, and differ
from the resolved files'. Its driving cells are named without their
library, as in the resolved files, so it reads at either corner alone. The
constraints as written in
``constraints/source/`` show each mode's settings and the reasons for each
exception. They source the sign-off installation's helper
``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which the hand-off does
not contain, so they read only where that helper is installed.

``build/handoff/<revision>/manifest.txt`` lists every file as its size in
bytes, its sha256 and its path, after header lines that name the revision,
the commit it was written at, which constraints are for your timer and
which for reference, the flow records its views were checked against, and
what it does not contain. ``scripts/handoff_manifest.py`` writes it and
fails when a view is missing, empty, not the level's own (a GDS without the
level's structure, a Liberty file of another corner, and so on), different
from the file that the flow's own record of the final, views and resolved
constraints stages lists, or when a file that the constraints as written
source is missing, or a file that is no view lies in the folder. It also
fails when any constraint file outside ``constraints/source/`` reads a file
(naming a file outside the hand-off as such), calls ``at_mean_arrival`` or
any bracketed command other than SDC's ``get_*`` and ``all_*`` queries and
Tcl's ``list``, uses a Tcl variable, sets a port delay without a number, or
lacks a clock that its source defines. Before the manifest is written,
OpenSTA reads every constraint file outside ``constraints/source/``, and
each mode's file as written, in a session of each corner alone, on the
level's netlist with that corner's cells and blocks. The manifest fails on a
file that stops or warns there. ``make check-bad-inputs`` shows it failing
on a broken hand-off, among whose faults is a flattened file that names the
SS library and stops at FF, and on one whose only fault is a resolved file
that sources ``/somewhere/outside.tcl``. ``make signoff`` writes the
hand-off of both revisions after the levels' runs, so that the run which
signs a release off also builds every file the release ships. To check a copy that you
received, run this in its revision folder::

   awk '!/^#/ {print $2 "  " $3}' manifest.txt | sha256sum -c

The hand-offs of release 1.1's layouts were written at 16:58 and 17:17 UTC
on 21 December 2026 by the record run of commit ``d7ba40e`` (the manifests
say "with local changes": the run had just renewed ``runs/signoff.csv``).
They hold 42 files each, every constraint file read at SS alone and at FF
alone, and both manifests passed with 90 checks and no fault. The base
revision's manifest lists 332,527,571 bytes and the ``eco`` revision's
332,981,355. They are committed as ``runs/handoff_d7ba40e_manifest_base.txt``
and ``runs/handoff_d7ba40e_manifest_eco.txt``. Release 1.1 is not signed
off (see Changes in release 1.1), so these are not a release's hand-off.

The hand-offs of release 1.0.1, commit ``5365638``, were written at 04:53
and 05:01 UTC on 21 December 2026 at commit ``26ded06``, in the clean
checkout of its release run. They hold 42 files each, and both manifests
passed with 60 checks and no fault. Their 36 files of release 1.0 have the
same sha256 as there, the constraints as written now under
``constraints/source/``, and the six resolved files are the rest. The base
revision's manifest lists 351,818,740 bytes and the ``eco`` revision's
352,288,482. They are committed as ``runs/release_1.0.1_manifest_base.txt``
and ``runs/release_1.0.1_manifest_eco.txt``.

The manifests of release 1.0 hold 36 files each. Both were written at
21:59 UTC at commit ``1a645fd``, in the clean checkout of the release run,
against the final and views stages of 20:28 to 20:32 UTC: the base
revision's lists 349,922,832 bytes and the ``eco`` revision's 350,392,574.
They are committed as ``runs/release_1.0_manifest_base.txt`` and
``runs/release_1.0_manifest_eco.txt``, so that you can check a copy against
them. The flow writes every GDS with fixed date records, so a rebuild from
the release commit gives the same sha256 for every file. ``make handoff``
took 11 s on the 337 MB of the base revision's views at 13:08 UTC (commit
``655f124``, views of 10:02 to 10:06), almost all of it hashing and reading
the views.

Replace any hand-off whose manifest is older than those of release 1.0. The GDS files of
hand-offs before the release differ in their date records, and the hand-off of
13:08 UTC came from the layouts of 10:02 to 10:06, which have a die of
378.0 x 190.08 um and other pin positions, and whose slices rank the slot
two after the rotating pointer first, where *Lichinga-MCS interface*,
section "Queues and copies", ranks the pointer's own slot first (the order
was corrected in commit ``ca35b52``).

Hand-offs before 21 December 2026, release 1.0 among them, hold the
constraints as written in ``constraints/`` and no resolved file. Take the
resolved files from a later hand-off of the same revision, whose other files
have the same sha256.

Revisions
---------

The design ships in two revisions. The base revision is the one described
above. The ``eco`` revision adds the aged-first pick: among the four heads
that a slice presents, those whose age has reached ``AGE_LIMIT`` win over the
rotating order, and a 2-bit rotating pointer of their own picks among them
(*Lichinga-MCS interface*, section "Queues and copies"). Everything else at
the ports is the same. The base revision goes without it until a line-card
customer approves the fairness change.

The ``eco`` revision is made by a script on the routed slice, with the clock
tree, the partition outlines and pins, and the whole top frozen. The ECO of
15:08 UTC (``make eco-mcs_slice`` at commit ``b29bb89``, on the base slice of
14:59) drove the decision loop's slot order anew from registers in one
round. It added 50 cells and moved, resized or removed none, so it used 50
of the 150 cells that may be added or moved, and it routed 75 nets again.
The aged pointer's two flops hang on the clock leaves of the rotating
pointer's flops and enter the slice's chain just ahead of ``pointer[0]``. ``make
eco-mcs_top`` then timed the top again with the ECO slice's views and merged
its GDS, with the top's layout unchanged (15:10).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (flow reports)
     - Base
     - ``eco``
   * - slice cells as routed
     - 28,488
     - 28,538
   * - slice registers
     - 6,125
     - 6,127
   * - slice setup at SS, hold at SS and FF
     - +27.8, +8.5 and +9.3 ps
     - +25.0, +8.5 and +9.3 ps
   * - slice insertion delay at SS, mean
     - 237.5 ps
     - 237.6 ps
   * - top setup at SS, hold at SS and FF
     - +50.1, +25.3 and +5.9 ps
     - +50.1, +25.3 and +5.9 ps
   * - cells in the block
     - 176,899
     - 177,099
   * - flops on the scan chains
     - 33,544
     - 33,552

The ECO slice's worst setup path is the base's, into
``u_credit.outstanding[72]``. The routed ECO slice was proved equal to the
patched RTL (``make equivalence-mcs_slice_eco``, 15:09 UTC), and the
revision's testbench passes on the patched RTL and fails in its aged-first
rounds on the base RTL, as it must (``make eco-bench`` and ``make
eco-bench-base``, started at 15:55 and 15:58 UTC on the sources of commit
``c49c6e5``).

You can therefore expect the same outline, pins, power grid, port budgets
and register map in both revisions. Of the 36 files of each manifest, 10
differ: the slice's GDS, netlist, parasitics and three timing models, and
the top's GDS, which merges the slice, and its three timing models, which
read the slice's. Every LEF, every constraint file, the top's netlist and
parasitics, and all of the collector's files are the same, as the two
manifests show. The ``eco`` revision signs off with its own configuration,
with the same limits and a table of the frozen items. ``make signoff`` judges
both revisions in one run; in the release run of commit ``1a645fd`` both
gave SIGNOFF PASS at every level with the release bars: the ECO slice with
30 checks and the top with it with 31, with its own checks passing (run
record *Release 1.0*).

``make handoff HANDOFF_REVISION=eco`` reads the slice and the top from
``build/eco/<level>/``, with the flow records ``final.done`` and
``views.done`` beside them, and the collector from the base build, which the
ECO leaves untouched. The paths of each revision are variables in the
Makefile's hand-off section.

Open items
----------

The project's open items:

* The cell counts are above the requirements' estimates: 28,488 in each
  slice against about 21,000, 41,648 in the collector against about 20,000,
  and 21,299 in the top against about 12,000 (run record *Where the cells
  go*, section "After the margins were set").
* Hold at FF keeps the least margin at every level at sign-off: +8.9 ps in
  the slice, +9.6 ps in the collector and +4.6 ps at the top, on the path
  from ``scan_in[6]``. The top's hold repair aims 5 ps past the uncertainty
  and leaves the rest to its hold ECO after routing (run record *Top clock
  tree taps and hold ECO after routing*).
* The decision loop's room varies with the nets kept for the ECO by more
  than the 60 ps that it needs, from +55.8 to +123.2 ps over the routed
  slices of run record *Decision loop restructuring* (section "Open"). The
  base slice of 14:59 keeps +83.4 ps in the loop (``make signoff``
  in the release run), and the ECO slice +70.8 ps.
* The loop's equivalence proof ties each RTL to its own netlist with the
  registers free and pairs the registers only between the two netlists,
  whose registers keep the RTL's names (same record and section).

Items of the hand-off itself:

* The SRAM macros are the kit's abstract memories. The GDS places
  ``fakeram_256x64`` and ``fakeregfile_128x64`` without a layout for them,
  so you must merge the memories' layouts before you check or stream the
  chip. They also have only a typical timing view, which the constraints
  derate by 10% at every corner, so every timing figure through a memory is
  an estimate.
* The constraints as written (``constraints/source/``) need the sign-off
  installation's helper. Read the resolved files instead, which keep one
  reference register for both corners, so that a port's slack read one
  corner at a time moves by up to 2.4 ps from what the source gives.
* The top's timing models leave out the exceptions given with ``-through``
  or ``-to``, so they may be tighter than the block on the bounded crossings.
  The slice's output ``copy_queue[5]`` is always 0 (a local queue index stays
  below 24) and has no timing arc in its model.
* The equivalence proofs and the records of the restructurings are not part
  of the hand-off folder. The proofs are rerun by ``make ci-equivalence``,
  ``make equivalence-top``, ``make equivalence-loop`` and ``make
  equivalence-mcs_slice_eco``, and the restructurings are recorded in the
  run records *Collector restructuring for timing* and *Decision loop
  restructuring*.
