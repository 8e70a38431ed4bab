Top slew buffers and boundary hold
==================================

Release 1.0.1 routed the top with 21,299 cells, of which 2,985 were slew
buffers and 2,762 hold buffers (*Cell classes of the routed levels*). Every
run below used four threads on the partitions of release 1.0.1, whose final
files and views the build reproduced byte for byte. The top of release 1.0.1
was rebuilt first (run of 12-21 09:21 UTC, ``final.def`` identical to the
release's), and each change was then built from the stage it touched. The
router's commands and log lines for both causes are in ``tools/`` (section
"Repair settings" of its README).

Slew buffers
------------

The repair after global routing found one net over a slew limit and inserted
2,996 buffers in 2,841 nets. On the top's global routes before that repair,
every pin met Liberty's limits but one, the scan enable of the clock gate in
``u_enqueue_steer.g_slice[3]`` (535 ps against 320 ps at SS). The flow and
sign-off judge the same limits: the SDC sets no slew or capacitance limit,
so both read Liberty's, 320 ps on the kit's cells and 193 to 316 ps on the
partitions' input pins as their views state them. The other buffers came
from the router's own crosstalk cures, which buffer nets into the inputs of
hardened blocks, nets in the channels beside and over them, resets and long
wires, where no limit asks for it. Before the repair the 2,724 nets at the
head of the cured chains stood at a median of 27% of their slew limit and at
most 50%, the one violation aside:

.. list-table::
   :header-rows: 1

   * - Cured nets (release 1.0.1 placement and tree)
     - Nets
     - Buffers
     - Median span
     - Worst slew against its limit
   * - into partition inputs
     - 426
     - 445
     - 3.2 um
     - 50%
   * - top cells only
     - 2,298
     - 2,614
     - 22.8 um
     - 34% at the 90th percentile

Their drivers were 1,919 top gates and buffers, 538 top registers, 260 input
port buffers, one port and six partition outputs, so neither the partitions'
output drive nor the boundary registers set them off. No cured net had a
global route over a partition. The repair now keeps to the libraries' limits
(``REPAIR_SETTINGS_TCL`` in the top's settings, sourced by the global route
hook): on the same placement and tree it inserted 2 buffers on the one
violating net and resized one cell.

Hold buffers at the partition boundary
--------------------------------------

The tree balances the top's registers against the partitions' late insertion
delay as their views state it (slice 234 ps at SS and 134 ps at FF at the
fastest input edge, collector 275 and 161 ps; the early figures are 198,
109, 240 and 136 ps). Sixteen of the 1,148 data inputs at the end of a hold
chain in release 1.0.1, at FF on the extracted wires:

.. list-table::
   :header-rows: 1

   * - Data input
     - Partition pin
     - Pin clock (ps)
     - View clock to output (ps)
     - Hold buffers (ps, count)
     - Gates and wires (ps)
     - Capture clock (ps)
     - Slack (ps)
     - Slack without the hold buffers (ps)
     - Slack in the new layout (ps, hold buffers)
   * - ``g_lane[0]..g_entry[4].entry[3]``
     - ``u_slice0/copy_queue[3]``
     - 143.4
     - 173.5
     - 18.4, 1
     - 0.1
     - 295.4
     - +32.2
     - +13.8
     - +20.0, 0
   * - ``g_lane[1]..g_entry[1].entry[31]``
     - ``u_slice1/copy_desc[26]``
     - 138.5
     - 176.5
     - 15.9, 1
     - 0.0
     - 293.7
     - +32.1
     - +16.2
     - +23.5, 0
   * - ``request_reg[102]``
     - ``u_slice1/request[38]``
     - 138.5
     - 170.7
     - 39.7, 3
     - 12.4
     - 296.0
     - +55.6
     - +15.9
     - +17.0, 0
   * - ``request_reg[28]``
     - ``u_slice0/request[28]``
     - 143.4
     - 174.5
     - 44.5, 3
     - 13.2
     - 306.8
     - +58.0
     - +13.5
     - +26.0, 1
   * - ``request_reg[35]``
     - ``u_slice0/request[35]``
     - 143.4
     - 171.4
     - 51.1, 4
     - 12.6
     - 309.7
     - +58.0
     - +6.9
     - +24.9, 1
   * - ``release_reg[93]``
     - ``u_slice1/credit_release[29]``
     - 138.5
     - 174.0
     - 22.8, 2
     - 12.6
     - 303.5
     - +34.5
     - +11.7
     - +23.8, 1
   * - ``g_lane[0]..g_entry[2].entry[17]``
     - ``u_slice0/copy_desc[12]``
     - 143.4
     - 177.0
     - 17.2, 1
     - 0.1
     - 296.4
     - +32.1
     - +14.9
     - +19.6, 0
   * - ``g_lane[0]..g_entry[4].entry[41]``
     - ``u_slice0/copy_desc[36]``
     - 143.4
     - 171.7
     - 46.4, 3
     - 0.2
     - 295.1
     - +57.7
     - +11.3
     - +17.9, 0
   * - ``release_reg[8]``
     - ``u_slice0/credit_release[8]``
     - 143.4
     - 183.1
     - 11.7, 1
     - 13.7
     - 306.1
     - +36.5
     - +24.8
     - +26.4, 0
   * - ``g_lane[0]..g_entry[1].entry[31]``
     - ``u_slice0/copy_desc[26]``
     - 143.4
     - 174.9
     - 47.2, 3
     - 0.0
     - 297.3
     - +57.3
     - +10.1
     - +17.8, 0
   * - ``g_lane[1]..g_entry[4].entry[37]``
     - ``u_slice1/copy_desc[32]``
     - 138.5
     - 172.7
     - 18.8, 1
     - 0.2
     - 293.1
     - +33.8
     - +15.0
     - +21.4, 0
   * - ``g_lane[0]..g_entry[3].entry[19]``
     - ``u_slice0/copy_desc[14]``
     - 143.4
     - 179.4
     - 17.4, 1
     - 0.2
     - 294.4
     - +38.5
     - +21.1
     - +25.5, 0
   * - ``return_data_reg[7]``
     - ``u_collector/credit_return_data[7]``
     - 127.3
     - 211.5
     - 23.8, 2
     - 16.1
     - 311.9
     - +56.2
     - +32.4
     - +33.3, 0
   * - ``return_data_reg[14]``
     - ``u_collector/credit_return_data[14]``
     - 127.3
     - 201.4
     - 39.2, 3
     - 13.0
     - 311.8
     - +58.9
     - +19.7
     - +29.9, 1
   * - ``award_reg[27]``
     - ``u_collector/award[27]``
     - 127.3
     - 203.6
     - 11.9, 1
     - 12.7
     - 306.9
     - +37.5
     - +25.6
     - +26.6, 0
   * - ``return_data_reg[17]``
     - ``u_collector/credit_return_data[17]``
     - 127.3
     - 201.2
     - 16.1, 1
     - 11.9
     - 311.4
     - +35.1
     - +19.0
     - +29.2, 1

The launch at the pin is the pin's clock plus the view's clock to output,
which holds the partition's own insertion, clock to Q and port buffer. Each
path carries 8 ps of uncertainty, 4.8 or 9.7 ps of reconvergence credit and
4 to 8 ps of hold time. The slice's launching register sits about 40 ps
before the top's capturing register (pin clock plus 109 ps of early
insertion, against the capture clock), and the 60 to 75 ps that the view
adds past its insertion cover that. The slack without the hold buffers
subtracts their delay from the path and keeps the rest of the layout. Over
all 945 data inputs behind a partition pin it is at least +4.9 ps at FF
(median +16.4 ps behind the slices, +27.1 ps behind the collector) and +40.1
ps at SS. The top's registers are not clocked off against the partitions, so
the tree was left as it is. The clock report of the result puts each
partition's registers within 16 ps of the top's mean at both corners::

   clock report: core_clk at fast: 5030 registers, insertion 280.7 ps (from 266.4 to 294.3), skew 27.9 ps, gated branches -4.2 ps from the rest
   clock report:   partition registers behind u_collector/core_clk +15.9 ps from the mean
   clock report:   partition registers behind u_slice0/core_clk +2.0 ps from the mean
   clock report:   partition registers behind u_slice1/core_clk -3.4 ps from the mean
   clock report:   partition registers behind u_slice2/core_clk +5.8 ps from the mean
   clock report:   partition registers behind u_slice3/core_clk +6.6 ps from the mean

Two things put the buffers there. The repair before routing times on
placement estimates, which read the top's registers later against the
partitions' pins than the routed tree (at FF, ``u_slice0/core_clk`` early
163.7 ps and ``g_lane[0]..g_entry[4].entry[3]`` late 327.3 ps at the clock
tree stage, 143.5 and 295.4 ps after routing, 11.7 ps more hold pessimism).
And the router's hold repair, by default, also keeps slack in hand at ends
that already meet its margin. On the top routed with an aim of -10 ps before
routing and no hold ECO (run of 09:36), 33 ends missed 5 ps, none of them
behind a partition: at FF 19 ends behind input ports and 14 scan inputs fed
by top registers, at SS 9 ends behind input ports. A repair at 5 ps on those
wires inserted 2,283 buffers and lifted the worst end to +9.5 ps. Padding
only the failing ends took 32 buffers to +5.3 ps.

The flow now pads only failing ends at global routing and in the hold ECO
after routing (``REPAIR_SETTINGS_TCL``). The top's hold aim before routing
comes from routed trials, each from the same placement, with the slew
change, the first with the stock hold repair and the others padding only
failing ends:

.. list-table::
   :header-rows: 1

   * - Run (UTC), aim before routing, ECO aim
     - ECO: worst hold at FF before, cells added
     - Cells
     - Setup SS (ps)
     - Hold SS / FF (ps)
   * - 09:32, -10 ps, 5 ps, slack kept in hand
     - -7.9 ps, 2,298
     - 19,020
     - +127.6
     - +14.6 / +9.6
   * - 09:42, 5 ps, 5 ps
     - +3.3 ps, 0
     - 17,481
     - +100.5
     - +22.0 / +5.7
   * - 09:47, 0 ps, 5 ps
     - +3.4 ps, 0
     - 17,346
     - +85.8
     - +25.0 / +5.7
   * - 09:45, -10 ps, 5 ps
     - -7.9 ps, 33
     - 16,755
     - +113.8
     - +8.7 / +5.3
   * - 09:49, -30 ps, 5 ps
     - -19.6 ps, 184
     - 16,311
     - +70.8
     - +20.1 / +5.2
   * - 09:55, -10 ps, 10 ps
     - -7.9 ps, 220
     - 16,942
     - +103.7
     - +14.6 / +10.0
   * - 09:51, -30 ps, 10 ps
     - -19.6 ps, 511 in two rounds
     - 16,638
     - +82.2
     - +20.1 / +10.0

Sign-off on the run of 09:42 read hold at FF 5.4 ps below the flow, on the
path from ``scan_in[6]`` to the scan input of
``u_registers.g_slice[3].u_copy_count.low[3]``: +5.7 ps in the flow and +0.3
ps at sign-off. The two timers take another reference register for the
port's delay (``cfg_age_limit_reg[9]`` at 263.7 ps in the flow,
``u_registers.stat_drop_reg[25]`` at 267.1 ps at sign-off), and sign-off's
capture clock comes 8.4 ps later (309.0 against 300.6 ps). The hold ECO
after routing now aims 10 ps, and the aim before routing is -10 ps, which
leaves one round of 220 cells to the ECO. The aim of -30 ps saves 304 cells
more but hands the ECO 511 cells in two rounds; it was not signed off.

Results
-------

The run of 09:55 (commit ``977ae0a``, ``build/`` of its worktree) is the
result. Sign-off's ``signoff run signoff/mcs_top.toml -j 4 --only
timing,electrical`` passed all eight checks on each layout:

.. code-block:: text

   build/so_top_3 (run of 09:55)
   PASS  electrical   13 of 13 items passed, 119 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 119 s
   PASS  clocks       16 of 16 items passed, 248 s
   figures: period_ns=1.111 setup_slack_ns=0.10637 hold_slack_ns=0.005146

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Cures off (09:29)
     - and failing ends only (09:42)
     - and the new aims (09:55)
   * - slew buffers at the top
     - 2,985
     - 69
     - 69
     - 69
   * - hold buffers at the top
     - 2,762
     - 2,880
     - 1,853
     - 1,314
   * - chain ends: data, scan, logic inputs
     - 1,148, 300, 173
     - 1,163, 247, 157
     - 933, 81, 109
     - 408, 197, 68
   * - cells as routed at the top
     - 21,299
     - 18,508
     - 17,481
     - 16,942
   * - setup SS after routing (ps)
     - +50.1
     - +100.3
     - +100.5
     - +103.7
   * - hold SS / FF after routing (ps)
     - +25.3 / +5.9
     - +22.0 / +5.8
     - +22.0 / +5.7
     - +14.6 / +10.0
   * - sign-off setup (ps)
     - +52.1
     - +108.5
     - +108.6
     - +106.4
   * - sign-off hold SS / TT / FF (ps)
     - +23.6 / +11.2 / +4.6
     - +23.4 / +11.1 / +6.0
     - +22.6 / +7.8 / +0.3
     - +9.7 / +7.2 / +5.1
   * - worst slew at sign-off, SS
     - ``g_lane[1]..g_entry[4].entry[55]/SE``, 308.3 of 320 ps
     - ``u_collector/request[223]``, 92.5 of 196.3 ps
     - the same
     - the same
   * - worst capacitance at sign-off
     - ``_16349_/Y``, 1.62 of 23.04 fF
     - 1.61 of 23.04 fF
     - 1.61 of 23.04 fF
     - 1.61 of 23.04 fF
   * - sign-off run
     - release run of 02:57
     - ``build/so_top_1``
     - ``build/so_top_2``
     - ``build/so_top_3``

The cell classes are counted by ``scripts/cell_classes.py`` with the
arguments of ``make cell-classes``, written into the build folder. The block
now holds 278 slew buffers and 12,011 hold buffers, 10,697 of them in the
partitions, and 172,542 cells. The worst hold at FF at sign-off is the scan
path from ``award_reg[137]`` to the scan input of
``u_enqueue_steer.g_slice[3].steer_dest[14]`` (+5.1 ps), whose capture clock
comes 51 ps after its launch. Sign-off's hold at SS fell from +23.6 to +9.7
ps because the ECO now pads to the aim and no further.

Flat timing (``make flat-timing``, 10:07) passed in both modes at both
corners. Its worst hold at the top's own ends fell from +5.9 to +4.9 ps at
FF (``enq_desc[28]`` to ``u_enqueue_steer.head_record[36]``) and from +18.0
to +3.1 ps at SS (``copy_ready[3]`` to ``g_lane[3].u_buffer.store_count[1]``).
Both are port paths, whose delay flat timing counts from an earlier
reference (258.3 ps at FF on the first path, against 263.7 ps in the top's
own timing), and the hold ECO now stops at its aim in the top's own timing.
Setup at the top's ends rose from +52.7 to +107.5 ps at SS, and the
partitions' ends kept their figures.

Sign-off extracts coupling capacitance and times it as load, without
switching windows. The cures' removal took the worst setup from +52.1 to
+108.5 ps and hold at FF from +4.6 to +6.0 ps there. The crosstalk that the
cures guarded against was not analyzed by any tool of the flow.

Further checks on the result, rebuilt byte for byte at 10:05 from commit
``977ae0a``: sign-off's logic, layout and deck groups (``build/so_top_4``)
passed size, structure, crossings, grid, equiv, rtl, routing, macros, lvs
and drc (on 156 of the die's 780 windows, as sign-off draws them). Power and
IR drop could not run there, because the build folder held no sign-off
reports of the partitions, and passed in ``build/so_top_6`` on those of
release 1.0.1, whose partitions are the same: 115.61 mW against 115.71 mW,
and 1.73% of static drop as before. The netlist runs (``gatesim``, 24 of 24
items, ``build/so_top_5``) and the scan shift through all eight chains
(``make scan-shift``) passed.

Not checked
-----------

Timing and electrical checks ran on every layout of the table, and the other
checks on the result alone. The lock, bench, coverage, mutants, levels,
goals, faults and record checks were not run, and no whole sign-off run was
made. The slack without hold buffers takes their delay off the path and
leaves the wires as routed. The holds at the port inputs (904 of the 1,314
hold buffers of the result stand behind input ports, directly or through one
gate) come from the inputs' hold budget of 0 ps at the registers' mean clock
arrival against capture registers on later leaves, with the early and late
derates on about 280 ps of unshared tree at FF. A tree that clocks those
registers earlier was not tried. The clock tree stage's hold repair runs in
the flow's stock step and takes none of the router's repair settings; with
its aim below 0 it pads no end that meets it. The top's layout constraints
hold ``scan_en`` at 0, so the flow's repair does not look at the slew of the
scan-enable nets. Release 1.0.1's worst slew at sign-off lay on one of them
(11.7 ps short of its limit). In the new layouts every pin keeps at least
103.8 ps of slew slack at sign-off, that one included, though nothing in the
flow holds it there. The partitions keep their hold aims and repairs, and
the documents that quote the top's cell counts and hold figures of release
1.0.1 were not changed.