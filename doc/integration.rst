Lichinga-MCS integration notes
==============================

Lichinga-MCS is the multicast credit scheduler of the fabric-interface chip.
You receive it as one hard block, ``mcs_top``, of 378.0 x 190.08 um in
ASAP7, built for 900 MHz at SS (0.63 V, 100 C). The top contains four
placements of the slice partition ``mcs_slice`` and one of the credit
collector partition ``mcs_collector``, and its GDS holds both partitions, so
you place ``mcs_top`` alone. The partitions' views ship beside it for timing
and checks inside the block. What the block does at its ports is specified
in *Lichinga-MCS interface*, and its structure, budgets and floorplan in
*Lichinga-MCS plan*. These notes give what you need to place, connect, time
and test it.

Unless a figure says otherwise, it comes from the routed layouts of 10:01 to
10:06 UTC on 20 December 2026, built by ``make`` from commit ``cf4b941``
(run record *Layout runs*), or from the full sign-off run of each level on
those layouts, started at 10:07 UTC for the partitions and 10:32 UTC for the
top (run record *Full sign-off of every level*, section "Turn rule"). These
layouts are the base revision.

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
     - 378.0 x 190.08
     - M1 to M7, power on M8 and M9
     - 22,959 own
     - SIGNOFF PASS, 29 checks
   * - ``mcs_slice``
     - ``u_slice0`` to ``u_slice3``
     - 82.08 x 129.87, R0, lower-left corners at x = 9.936, 101.952, 193.968
       and 285.984, y = 10.8
     - M1 to M6
     - 27,976 each
     - SIGNOFF PASS, 27 checks
   * - ``mcs_collector``
     - ``u_collector``
     - 358.128 x 28.62, R0, at (9.936, 151.2)
     - M1 to M6
     - 41,893
     - SIGNOFF PASS, 26 checks

The block holds 176,756 cells. Each slice contains three SRAM macros of the
kit, two ``fakeregfile_128x64`` banks and one ``fakeram_256x64``, so the
block has 12. The slices stand in a row along the south edge with 9.936 um
channels between them, and the collector spans the row along the north, with
the grant and credit-return pins above it.

Note that the project's own sign-off measure is not met yet, because one
floorplan check fails (see Open items). Every level has passed the sign-off
command, and the base revision is handed off from its best routed database.

Ports and budgets
-----------------

Every functional port is driven from, or captured by, a flop next to its
pin, so no path crosses the block from an input to an output. The external
delays count from the mean arrival of the clock at the block's registers,
not from the clock pin. The flattened constraints therefore give each delay
with a register clock pin as its reference (``g_lane[0].u_buffer.head_data[41]``
for ``core_clk``, ``u_ring_node.data_reg[7]`` for ``ring_clk``). Your clock
tree must balance the block's registers against your own flops. The
insertion delays inside the block are given under Clocks.

The table gives each port group of the top with its place. North and south
pins are 0.024 x 0.2 um on M5, west and east pins 0.2 x 0.024 um on M4, all
on their layer's tracks. Positions are the pin centres along the edge, from
the lower-left corner of the block, taken from the top's LEF of 10:06.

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
     - x = 24.2 to 225.3
     - 600 ps
     - 448 ps
   * - ``credit_return_valid``, ``credit_return_data``
     - out
     - north, M5
     - 34
     - x = 243.4 to 338.7
     - 560 ps
     - 518 ps
   * - lane *s* of ``copy_valid``, ``copy_queue``, ``copy_desc``,
       ``copy_dest``
     - out
     - south, M5
     - 113 a lane
     - under slice *s*: x = 14.4 to 89.2, 106.4 to 181.3, 198.4 to 273.3,
       290.4 to 365.3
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
     - x = 188.5 and 189.5, in the channel between slices 1 and 2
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
ports"). At sign-off the top's worst setup
path ran from ``copy_ready[2]`` into the lane's output buffer and its worst
hold path at FF from ``enq_desc[7]`` to the enqueue steering, with +44.0 ps
and +10.8 ps of slack.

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
     - 511.7 ps and 281.4 ps to the top's registers (SS spread 495.7 to
       525.0 ps)
     - every register but the ring side of the ring node
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - 85.7 ps and 47.5 ps
     - the ring side of the ring node (77 registers)

The insertion delays come from the top's final stage of 10:06. Each
partition's own tree adds to the top's at its clock pin, and the top
balanced its registers against them (241.0 ps at SS inside the slice and
286.8 ps inside the collector, final stages of 10:02 and 10:04). The
constraints use 33 ps of setup and 8 ps of hold uncertainty and 5% OCV on
cells and wires, late and early.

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
normally.

A ring reset alone takes hold within 4 ring cycles of ``ring_rst_n`` falling
and ends within 4 ring cycles of its rise. While it lasts ``ring_out``
carries idles and ``ring_in`` is ignored, so a frame on the ring is lost. The
core, its registers and counts, and the traffic are untouched. An access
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
378 um width (33.9%). In the layout of 10:06 no signal wire of the top lies
in a band, and the top's M7 supply straps stand in the 16 um gaps between
them. You route your buses on M7 inside the bands, north-south.

Note that the top's LEF of 10:06 obstructs the whole of M7, bands included,
so a router that reads it will not use the bands (see Open items).

Power
-----

The block has one supply, VDD, and its ground, VSS, with no power gating.
The figures of the grid come from the top's layout of 10:06. The top's
supply pins are vertical M9 straps over the whole height, 2 um wide, VDD and
VSS alternating every 5 um. The top's grid runs M9 and M8
straps on a 10 um pitch, two VDD and VSS pairs of 0.544 um M7 straps in each
gap between the reserved bands (VSS at x = 11.0 and 18.0 um plus a multiple
of 24, VDD 1.024 um east of each), and rails and straps on M5 and M6 in the
channels. The partitions' supply pins are horizontal M6 straps, which the
top's M7 straps reach where they cross them.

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
     - 1.72% and 1.74%
     - 2%
   * - ``mcs_slice``
     - 24 VDD and 24 VSS straps, 0.288 um high, 79.92 um long, on a 5.4 um
       pitch, on M6
     - the top's M7 straps crossing them, 7 VDD and 7 VSS columns as they
       land on slice 0
     - 0.74% and 0.72%
     - 1%
   * - ``mcs_collector``
     - 5 VDD and 5 VSS straps, 355.968 um long, on M6
     - the top's M7 straps crossing them, 30 VDD and 29 VSS columns
     - 0.28% and 0.27%
     - 1%

The 3% static IR limit of each rail is shared out between the levels because
their drops add: 2% (12.6 mV of 630 mV) for the top and 1% (6.3 mV) inside a
partition (*Lichinga-MCS plan*, section "Power grid and IR drop"). The top's
drop peaks over slice 0, at (50.98, 74.88) um, and with the slice's own
0.74% a cell there sees at most about 2.5%. The analysis takes each bump
site as an ideal source, so the drop of your package and upper grid to those
sites comes on top of these figures and must fit in the 0.5% left. The IR
analysis takes each SRAM macro at 3 mW. The power on the testbench's
workload at TT was 115.7 mW for the whole block, of which 26.1 mW in each
slice and 7.1 mW in the collector.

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
     - Flops, ``eco`` (to be confirmed)
     - Inverts
   * - 0
     - ``core_clk``
     - south, M5, x = 10.8 and 12.4
     - lane 0 and ``u_slice0``
     - 6,793
     - 6,795
     - yes
   * - 1
     - ``core_clk``
     - south, M5, x = 102.8 and 104.4
     - lane 1 and ``u_slice1``
     - 6,791
     - 6,793
     - yes
   * - 2
     - ``core_clk``
     - south, M5, x = 194.8 and 196.4
     - lane 2 and ``u_slice2``
     - 6,823
     - 6,825
     - yes
   * - 3
     - ``core_clk``
     - south, M5, x = 286.8 and 288.4
     - lane 3 and ``u_slice3``
     - 7,062
     - 7,064
     - no
   * - 4
     - ``core_clk``
     - west, M4, y = 165.0 and 166.0
     - ``u_collector``
     - 3,942
     - 3,942
     - no
   * - 5
     - ``core_clk``
     - west, M4, y = 9.5 and 13.3
     - the top's own registers
     - 925
     - 925
     - yes
   * - 6
     - ``core_clk``
     - east, M4, y = 9.5 and 13.3
     - the top's own registers
     - 1,134
     - 1,134
     - no
   * - 7
     - ``ring_clk``
     - east, M4, y = 119.8 and 123.6
     - the ring side of the ring node
     - 74
     - 74
     - no

The base revision holds 33,544 flops on its chains: 6,125 in each slice's own
chain, 3,942 in the collector's and 5,102 in the top's. The lengths come
from the chain walk of the scan check (``make scan-shift``) on the routed
netlists of 10:02 to 10:06, walked again at 13:04 UTC, and the shift
simulation through all eight chains passed on the same netlists (run record
*Full sign-off of every level*, section "Turn rule"). The ASAP7 scan flop
has only an inverted output, so a chain inverts when its flops and inverters
add up to an odd number, as the last column gives. The longest chain, 7,062 flops, takes about 71 us to load at 100 MHz.

The ``eco`` column is to be confirmed. The aged-first pick adds two flops to
the slice master, which join the slice's own chain, and every slice carries
that chain, so chains 0 to 3 should each be two flops longer (33,552 flops in
all). The scan check must be run on the ``eco`` revision's netlists to
confirm these lengths and the chains' inversion before you generate patterns
for that revision.

Hand-off views
--------------

``make handoff`` writes one revision's views into ``build/handoff/<revision>/``,
one folder a level, and a manifest of every file with its size and sha256.
It takes the routed levels and their views as they stand, so run the views
stage of every level first, which the sign-off run of ``make signoff`` also
does::

   make views-mcs_slice views-mcs_collector views-mcs_top
   make handoff                          # base revision
   make handoff HANDOFF_REVISION=eco     # eco revision, from build/eco/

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
   * - ``constraints/<level>_func.sdc``, ``constraints/<level>_shift.sdc``
     - the constraints of each mode as written, with the files they source
       beside them

The constraints ship in two forms. The flattened ``<level>.sdc`` is the one
to read in your timer. It names every port and register and resolves the
mean clock arrival to a reference pin, and it needs no other file. For the
top it is mode ``func``. For a partition it is the flow's constraint set,
which times at the functional clock and leaves ``scan_en`` free, so that
both the functional and the shift paths are timed at 1,111 ps. The
constraints as written show each mode's settings and the reasons for each
exception, and they are the only form of mode ``shift``. They source the
sign-off installation's helper ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``, which the hand-off does not contain. Without it, set
the clock arguments of the port delays (``core_outside`` and
``ring_outside`` at the top, ``outside`` in a partition) to ``-clock`` and
``-reference_pin`` with the clocks and pins that the flattened file gives.

``build/handoff/<revision>/manifest.txt`` lists every file as its size in
bytes, its sha256 and its path, after header lines that name the revision,
the commit it was written at, the flow records its views were checked
against, and what it does not contain. ``scripts/handoff_manifest.py``
writes it and fails when a view is missing, empty, not the level's own (a
GDS without the level's structure, a Liberty file of another corner, and so
on), different from the file that the flow's own record of the final and
views stages lists, or when a file that a mode's constraints source is
missing, or a file that is no view lies in the folder. ``make
check-bad-inputs`` shows it failing on a broken hand-off. To check a copy
that you received, run this in its revision folder::

   awk '!/^#/ {print $2 "  " $3}' manifest.txt | sha256sum -c

``make handoff`` took 11 s on the base revision at 13:08 UTC (commit
``655f124``, views of 10:02 to 10:06), almost all of it hashing and reading
the 337 MB of views. The views stage of the top took 5 s at 8 threads in the
build of 10:06, and 9 s at 2 threads when it was run again at 13:05 UTC into
a separate folder, where it wrote the same four files byte for byte.

Revisions
---------

The design ships in two revisions. The base revision is the one described
above. The ``eco`` revision adds the aged-first pick: among the four heads
that a slice presents, those whose age has reached ``AGE_LIMIT`` win over the
rotating order, and a 2-bit rotating pointer of their own picks among them
(*Lichinga-MCS interface*, section "Queues and copies"). Everything else at
the ports is the same. The base revision goes without it until a line-card
customer approves the fairness change.

The ``eco`` revision is made by a script on the routed slice, within at most
150 cells added or moved, with the clock tree, the partition outlines and
pins, and the whole top frozen. You can therefore expect the same outline,
pins, power grid, port budgets and register map in both revisions. The
slice's netlist, GDS, parasitics and timing models change, and so do the
top's GDS, which merges the slice, and the top's timing models, which read
the slice's. The collector stays as it is. Compare the two manifests to see
which files differ. The ``eco`` revision signs off with its own
configuration, with the same limits and a table of the frozen items.

``make handoff HANDOFF_REVISION=eco`` reads each level from
``build/eco/<level>/`` in the layout of the base revision, with the flow
records ``final.done`` and ``views.done`` beside it. The paths of each
revision are variables in the Makefile's hand-off section, so a level that
the ECO leaves untouched can be pointed elsewhere.

Open items
----------

The project's open items, with their figures in its list of pending
sign-off items:

* The placed collector fills 53.3% of its 355.97 x 26.46 um core, where the
  floorplan check allows the plan's 50% and 3 points. This is the one
  failure of the sign-off run from a clean checkout, so the design is not
  signed off by the project's own measure. A trial that sized the collector
  for that growth met the window, but the top then missed hold at FF by
  21 ps (run record *Collector sized for its placed area (trial)*).
* The cell counts are above the requirements' estimates, most of all in the
  collector (41,893 cells as routed against about 20,000).
* Hold at FF is thin in the slice, +4.7 ps at sign-off.

Items of the hand-off itself:

* The ``eco`` revision is not built yet. Its views, its manifest, its
  sign-off and its chain lengths are still to come.
* The top's LEF obstructs all of M7, the reserved bands included, because
  the views stage writes the abstract with every used layer covered. The
  layout leaves the bands free, but a router that reads this LEF will not
  route your buses over the block. The views stage must cut the bands out of
  the M7 obstruction before you route over the block.
* The SRAM macros are the kit's abstract memories. The GDS places
  ``fakeram_256x64`` and ``fakeregfile_128x64`` without a layout for them,
  so you must merge the memories' layouts before you check or stream the
  chip. They also have only a typical timing view, which the constraints
  derate by 10% at every corner, so every timing figure through a memory is
  an estimate.
* The constraints as written need the sign-off installation's helper, and
  mode ``shift`` ships only in that form.
* The top's timing models leave out the exceptions given with ``-through``
  or ``-to``, so they may be tighter than the block on the bounded crossings.
  The slice's output ``copy_queue[5]`` is always 0 (a local queue index stays
  below 24) and has no timing arc in its model.
* The equivalence proofs and the record of the restructuring are not part
  of the hand-off folder. The proofs are rerun by ``make ci-equivalence``
  and ``make equivalence-top``, and the restructuring is recorded in the run
  records (*Collector restructuring for timing*).
