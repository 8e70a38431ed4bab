Aged-first ECO on a routed slice (trials)
=========================================

The revision ``eco`` adds the aged-first pick to the slice's decision loop
by netlist edits on the routed slice (``eco/rtl.patch``, ``make
eco-mcs_slice``). A routed netlist keeps only register names unless the base
keeps more, so the ECO needs nets of the loop kept by name, each with one
driver, where it can cut in. Three bases were tried, each in a build folder
of its own on 2 threads: the loop of commit ``cf4b941`` with ``eligible``
and ``pick`` kept (13:05 to 13:30 UTC); the restructured loop of commit
``389a812``, which keeps its slot order ``ahead``, ``pick`` and
``pointer_next`` (13:55 to 14:30); and that of ``ca35b52``, which ranks from
the pointer's own slot and keeps ``ahead`` and ``eligible`` (14:32 to
14:45). In each, a floorplan hook also set the kept nets dont_touch; that
hook stayed out of the repository.

On ``ca35b52`` the patch added 50 cells and moved none, in one round, and
read the eligible nets and the rotating pointer's data inputs for the aged
pointer. The routed ECO netlist was proved equal to the patched RTL, and
``signoff run signoff/mcs_slice_eco.toml --only`` passed placement,
structure, frozen, equiv, rtl, electrical, slack and goals (setup +48.5 ps,
hold +7.5 ps, 50 cells added or moved).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Routed slice, ``ca35b52``
     - Hooks, 14:37
     - ECO, 14:39
   * - setup at SS (``u_credit.outstanding``)
     - +37.4 ps
     - +37.3 ps
   * - setup at SS in the decision loop (``make loop-timing``'s script)
     - +59.0 ps
     - +56.9 ps
   * - hold at SS and FF
     - +18.4 and +7.9 ps
     - +18.4 and +7.9 ps
   * - cells
     - 28,917
     - 28,967

The loop lost 2.1 ps to the patch's loads on ``eligible``. In this trial the
hooked base kept 59.0 ps in the loop, 1 ps short of the plan's 60 ps, at 2
threads. The sections below give the two earlier bases in detail.

Keeping the nets
----------------

Synthesis keeps each net with one driver. Layout does not see the
attribute: without dont_touch, repair merged the inverters that drove
``pick[2]`` and ``pick[3]`` into their loads (run of 13:07), and the routed
slice of ``389a812`` (13:49, main build) has lost ``pick[1]`` in the same
way. ``make eco-mcs_slice`` on that slice stops with ``eco: the base has no
net u_decision.pick[1], which the patch reads or cuts``. On ``ca35b52`` the
floorplan step's own repair merged ``ahead[4]``, the inverse of ``ahead[1]``,
before a hook after the floorplan could hold it (run of 14:34); set in the
hook before the floorplan, dont_touch kept it (14:37). With dont_touch on
every kept net that a register does not drive, set there, all of them came
through routing with their drivers. The main build of 14:33, on
``ca35b52`` without that hook, has lost ``ahead[2]``, ``ahead[3]``,
``ahead[4]`` and ``ahead[9]``, and ``make eco-mcs_slice`` stops there on
``ahead[2]``.

One bit of the slot order is the pointer register's own output: ``ahead[7]``
(slot 3 ahead of slot 1) equals ``~pointer[1]`` in the order of
``389a812``, and ``ahead[13]`` does in that of ``ca35b52``. It cannot be
dont_touch, which would stop the scan swap and hold repair on the chain, and
its net also carries the pointer to other logic. The ECO sorts the readers
of each order bit by where their outputs lead: readers that form other order
bits, the pointer's own data input or the scan chain keep the base driver,
and readers that lead to the pick keep the kept net, which the patch drives.
A first version that left the other order bits on the new drivers failed
the proof and read -224.5 ps at SS, since the rotating order then depended on
the new one.

Restructured loop of 389a812
----------------------------

The patch drives the twelve order bits anew: where one head is aged it ranks
first, where both are the aged pointer orders them, and otherwise the
rotating order of the base stands. Every input of these 50 cells is a
register, so the loop gains no level. The aged pointer takes ``pointer_next``
where the pick is aged.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Routed slice
     - Main build, 13:49
     - Hooks, 13:57
     - ECO, 14:06
   * - setup at SS
     - +39.0 ps
     - +72.1 ps
     - +72.0 ps
   * - hold at SS and FF
     - +9.1 and +8.5 ps
     - +12.2 and +7.7 ps
     - +12.2 and +7.7 ps
   * - cells
     - 28,698
     - 28,869
     - 28,919

Each thread count gives its own repair results, so the two bases differ by
more than the hooks. The ECO's worst path is the base's
(``u_credit.outstanding[99]``); the aged pointer's data input keeps 78.1 ps,
and paths from the aged pointer through the order to the queue table
193.7 ps.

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
   * - 1
     - 50
     - 0
     - 0
     - 0
     - 77
     - +72.1
     - +7.6
   * - final
     - 50
     - 0
     - 0
     - 0
     - 77
     - +72.0
     - +7.7

Of 33,579 fill and decap cells, 65 under new cells were removed and 64
smaller ones filled the gaps. The ECO used 50 of the 150 cells that may be
added or moved.

Loop of cf4b941
---------------

There the patch cut in at ``eligible`` and ``pick``: the base's pick became
``rotating_pick``, and an AND-OR (AO31) in front of each ``pick`` net takes
the aged pick when there is one. The aged pick and its select pass two levels
after ``eligible``, with every pointer and ``head_aged`` term formed ahead.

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

The patch was 55 cells. A first mapping (13:13) put the aged candidates and
their OR on the path to every ``pick`` net, four levels after ``eligible``:

.. code-block:: text

   u_decision.credit_count[121]$_SDFFE_PP0P_/QN ... _24852_/Y (AOI21x1, eligible[1])
     eco_aged_1/Y (AND2x2)    60.0    eco_any_aged_low/Y (OR2x2)  45.6
     eco_no_aged/Y (NOR2x1)   49.9    eco_pick_2/Y (AO21x2)      102.8
   u_decision.credit_count[183]$_SDFFE_PP0P_/D      -111.7 slack (VIOLATED)

Its second round sized the patch's own cells, with every other cell and net
dont_touch, and reached +9.9 ps without moving or resizing a cell of the
base. The mapping of 13:14 met timing in its first round:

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

The loop kept 17.8 ps of the hooked base's 98.5, so on that base the ECO
spends more than the 60 ps that the plan leaves for it.

Checks
------

In both trials every cell of the base was locked while the new cells were
legalized, so none moved. The two flops sit on the clock leaves of
``pointer[0]`` and ``pointer[1]`` with no new clock buffer, and the scan
chain runs from the input of ``pointer[0]`` through ``aged_pointer[0]`` and
``aged_pointer[1]``.

- The routed ECO netlist is proved equal to the patched RTL of its base
  (``make equivalence-mcs_slice_eco``, under 20 s); against the base RTL the
  same proof ends NOT-EQUIVALENT, as ``make bad-inputs-eco`` expects.
- The ECO slice's LEF equals the base's. The top, timed again with the ECO
  slice's views, kept its figures on both bases: setup +38.0 ps at SS and
  hold +21.1 and +5.5 ps at SS and FF with the top of 10:06, and +37.7,
  +34.2 and +5.1 ps with the top built on the restructured loop's trial
  (14:14). Its DEF and LEF are the base's, and its GDS was merged again with
  the ECO slice's.
- The scan shift passed through all eight chains with the ECO slices on both
  bases, 33,552 flops against 33,544; each slice's chain is two flops longer
  and keeps its polarity.
- ``signoff run signoff/mcs_slice_eco.toml --only`` passed placement,
  structure, frozen, equiv, rtl, electrical, slack and goals on both ECOs,
  and clocks on that of 13:14. Sign-off read setup +82.3 ps and hold +7.2 ps
  on the restructured loop (+29.5 and +9.3 ps on the loop of ``cf4b941``).
  frozen found no change of ports, pins, pin order, outline or clock tree but
  the two listed flops, and the goal read 50 (55) cells added or moved. On
  the top (``signoff/mcs_top_eco.toml``), frozen passed on both bases, and no
  cell was added, resized or removed.
- A second round, asked for with ``ECO_SETUP_TARGET=80`` on the restructured
  loop, changed nothing: the worst path lies outside the patch, whose cells
  alone it may size.

Not run: the testbench and the gate simulation on the patched RTL, the full
sign-off of either configuration, DRC and LVS.
