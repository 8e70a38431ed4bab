Aged-first ECO on a routed slice (trial)
========================================

The revision ``eco`` adds the aged-first pick to the slice's decision loop
by netlist edits on the routed slice (``eco/rtl.patch``, ``make
eco-mcs_slice``). The routed netlist of the build of 10:02 (commit
``cf4b941``) keeps only register names, so the patch has nowhere to cut in:
``eligible`` and ``pick`` are not nets of it. ``make eco-mcs_slice`` on that
build stops at once with ``eco: the base has no net u_decision.eligible[0]``.

The trial of 13:05 to 13:30 UTC therefore ran in a build folder of its own,
on a base with two hooks that stayed out of the repository: the nets
``eligible`` and ``pick`` of ``mcs_slice_decision`` carry ``(* keep *)`` in
the RTL, and the floorplan hook sets them dont_touch, so that placement and
routing keep them too. The base was built on 2 threads with the outline of
the build of 10:02, and the ECO stage, the proof and the top ran on it with
the scripts of this revision.

Hooks
-----

Synthesis keeps each of the eight nets with one driver, for 161 more cells
(23,224 against 23,063, 0.7%) and 4 um2 less cell area, at the same
estimated slack. Without dont_touch the layout lost two of them: repair
merged the inverters that drove ``pick[2]`` and ``pick[3]`` into their loads
(run of 13:07). With it all eight came through routing, each with one
driver.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Routed slice
     - Build of 10:02
     - Hooks, 13:09
     - ECO, 13:14
   * - setup at SS, whole slice
     - +99.0 ps
     - +83.1 ps
     - +17.6 ps
   * - setup at SS, decision loop (``credit_count``)
     - +108.0 ps
     - +98.5 ps
     - +17.8 ps
   * - hold at SS and FF
     - +12.9 and +5.4 ps
     - +10.3 and +8.9 ps
     - +10.3 and +8.9 ps
   * - cells
     - 27,976
     - 28,255
     - 28,310

The build of 10:02 ran on 8 threads and the trial on 2, and each thread
count gives its own repair results, so the differences are a guide only.
The loop lost 10 ps, and the whole slice 16 ps on a path outside the loop
(``u_credit.outstanding``).

Rounds
------

The patch is 55 cells: the aged pointer's two scan flops, its decode, the
aged pick from the pointer, and an AND-OR in front of each ``pick`` net that
takes the aged pick when there is one and the base's pick, now
``rotating_pick``, otherwise. A first mapping (13:13) put the aged
candidates and their OR on the path to every ``pick`` net, four levels after
``eligible``:

.. code-block:: text

   u_decision.credit_count[121]$_SDFFE_PP0P_/QN ... _24852_/Y (AOI21x1, eligible[1])
     eco_aged_1/Y (AND2x2)    60.0    eco_any_aged_low/Y (OR2x2)  45.6
     eco_no_aged/Y (NOR2x1)   49.9    eco_pick_2/Y (AO21x2)      102.8
   u_decision.credit_count[183]$_SDFFE_PP0P_/D      -111.7 slack (VIOLATED)

Its second round sized the patch's own cells, every other cell and net
dont_touch, and reached +9.9 ps without moving or resizing a cell of the
base. The mapping of 13:14 forms every term of the pointer and ``head_aged``
ahead of ``eligible``, so that ``eligible`` passes an AO222 and a NOR2 to the
aged pick and an AOI22 to the select, and the AND-OR (AO31) is the last
level. It met timing in its first round:

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 10 10 12 14 14

   * - Round
     - Added
     - Moved
     - Resized
     - Removed
     - Nets routed
     - Setup SS (ps)
     - Hold FF (ps)
   * - 13:13, 1
     - 47
     - 0
     - 0
     - 0
     - 64
     - -111.7
     - +8.9
   * - 13:13, 2
     - 0
     - 0
     - 0 of the base
     - 0
     - 40
     - +9.9
     - +8.9
   * - 13:14, 1
     - 55
     - 0
     - 0
     - 0
     - 72
     - +17.8
     - +8.9
   * - 13:14, final
     - 55
     - 0
     - 0
     - 0
     - 72
     - +17.6
     - +8.9

Every cell of the base was locked while the new cells were legalized, so
none moved. Of 32,643 fill and decap cells, 70 under new cells were removed
and 44 smaller ones filled the gaps. The two flops sit on the clock leaves
of ``pointer[0]`` and ``pointer[1]`` with no new clock buffer, and the scan
chain runs from the input of ``pointer[0]`` through ``aged_pointer[0]`` and
``aged_pointer[1]``. The ECO used 55 of the 150 cells that may be added or
moved; the loop kept 17.8 ps of the hooked base's 98.5.

Checks
------

- The routed ECO netlist is proved equal to the patched RTL (``make
  equivalence-mcs_slice_eco``, 17 s); against the base RTL the same proof
  ends NOT-EQUIVALENT, as ``make bad-inputs-eco`` expects.
- The ECO slice's LEF equals the base's, and the top, timed again with the
  ECO slice's views, kept its figures: setup +38.0 ps at SS, hold +21.1 and
  +5.5 ps at SS and FF. Its DEF is the base's, and its GDS was merged again
  with the ECO slice's.
- The scan shift passed through all eight chains with the ECO slices, 33,552
  flops against 33,544; each slice's chain is two flops longer and keeps its
  polarity.
- ``signoff run signoff/mcs_slice_eco.toml --only`` passed placement,
  structure, frozen, equiv, rtl, electrical, slack, clocks and goals, with
  setup +29.5 ps and hold +9.3 ps. frozen found no change of ports, pins,
  pin order, outline or clock tree but the two listed flops, and the goal
  read 55 cells added or moved. On the top
  (``signoff/mcs_top_eco.toml``), frozen passed and no cell was added,
  resized or removed.

Not run: the testbench and the gate simulation on the patched RTL, whose
patches come separately, the full sign-off of either configuration, DRC and
LVS. The loop's room in the base is only what the hooks leave; the revision
needs the hooks in the base before netlist freeze.
