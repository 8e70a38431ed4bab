Where the cells go
==================

The block holds 176,756 cells as routed, where the requirements estimate
about 116,000 (four slices of about 21,000, the collector at about 20,000 and
the top at about 12,000). ``make cell-classes`` sorts every routed cell of
each level into one class, against the level's synthesized netlist, and
writes ``runs/cell_classes.rst``. The figures here are from the layouts of
10:02 to 10:06 UTC, built from commit ``cf4b941``, counted at 13:10 UTC by
commit ``1fb5037``. The routed counts leave out tap cells, end caps, decap and
fill, as the flow's own count does (the block holds 142,336 decap and 88,434
fill cells besides).

Synthesis already gives 142,823 cells for the block, 23% above the estimate,
most of it in the collector (37,642 cells, see
``runs/2026-12-20_collector_restructuring.rst``). The flow then inserts
36,644 cells and removes 2,711:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Inserted class
     - Block
     - Top
     - Slice (each)
   * - hold buffers
     - 15,243
     - 4,468
     - 2,619
   * - rebuffering for timing
     - 9,564
     - 1,419
     - 1,206
   * - slew buffers
     - 3,198
     - 3,017
     - 33
   * - clock tree cells
     - 2,878
     - 418
     - 565
   * - port buffers
     - 2,669
     - 695
     - 336
   * - logic rebuilt for setup
     - 2,473
     - 25
     - 395

Hold buffers are the largest inserted class, 8.6% of the routed cells and
1,206 um2 of the block's 26,326 um2 of cell area.

The top
-------

The top grows from 12,929 synthesized cells to 22,959 as routed. It keeps
all but 42 of its synthesized cells and gains 10,072:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Class
     - Cells
     - um2
     - Where it comes from
   * - hold buffers
     - 4,468
     - 351.8
     - 4,239 at the clock tree's repair, 229 at global routing
   * - slew buffers
     - 3,017
     - 266.4
     - 2,993 from the slew repair after global routing, on 2,801 nets, most of which run into or over the partitions
   * - rebuffering for timing
     - 1,419
     - 128.6
     - 1,818 inserted by the timing-driven global placement, thinned by setup repair
   * - port buffers
     - 695
     - 50.9
     - 200 input, 487 output and 8 scan-out buffers
   * - clock tree cells
     - 418
     - 83.9
     - the clock tree
   * - rebuilt logic, long-wire buffers, ties
     - 55
     - 4.5
     - setup repair, slew repair and tie insertion

The hold buffers and the slew buffers together make up three quarters of the
growth. The slew buffers are bought by the slew limits, not by a margin, and
whether sign-off needs every one of them was not measured.

Hold margins
------------

Each level's clock-tree repair aims hold at a margin past the constraints'
8 ps of uncertainty: 10 ps in the partitions and 20 ps at the top
(``HOLD_SLACK_MARGIN``). To count what a margin buys, ``make
margin-trial-LEVEL MARGIN=N`` takes the hold buffers out of the level's saved
clock-tree stage, repairs hold again at N ps on the same placement estimates,
and writes nothing back. At the flow's own margin the trial takes within 6
buffers of what the flow took (4,233 against 4,239 at the top, 2,124 against
2,130 in the slice, 147 in the collector), so it stands in for the flow's
repair. The trials ran at 13:11 UTC, logs in ``build/margin_trial/``.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure
     - ``mcs_slice``
     - ``mcs_collector``
     - ``mcs_top``
     - top at 15 ps
     - top at 10 ps
     - top at 5 ps
   * - margin of the flow
     - 10 ps
     - 10 ps
     - 20 ps
     -
     -
     -
   * - endpoints below the margin before repair (below 0)
     - 2,121 (430)
     - 136 (9)
     - 3,258 (574)
     - 2,258
     - 886
     - 720
   * - of them scan inputs
     - 1,837
     - 135
     - 2,591
     - 1,747
     - 463
     - 329
   * - hold buffers at the margin
     - 2,124
     - 147
     - 4,233
     - 3,291
     - 1,932
     - 1,798
   * - hold buffers at 0 ps
     - 1,070
     - 34
     - 1,667
     -
     -
     -
   * - bought by the margin
     - 1,054
     - 113
     - 2,566
     - 1,624
     - 265
     - 131
   * - hold at FF, the flow after routing
     - +5.4 ps
     - +9.1 ps
     - +5.5 ps
     -
     -
     -
   * - hold at sign-off (``runs/signoff.csv``)
     - +4.7 ps
     - +9.0 ps
     - +10.8 ps
     -
     -
     -
   * - flat hold at FF, the level's own endpoints
     - +11.4 ps
     - +15.1 ps
     - +14.5 ps
     -
     -
     -

The slice spends 1,054 buffers on its 10 ps margin (4,216 in the block), and
its worst path ends at +4.7 ps at sign-off, so more than half of the margin is
used up between the placement estimates and extraction. Nothing here shows
the slice's margin to be too large. The collector's 113 buffers are small
beside its 41,893 cells.

The top's 20 ps margin buys 2,566 buffers over no margin and 2,301 over the
partitions' 10 ps, 10% of the top's routed cells. Most of that step lies
between 10 and 15 ps, where the top's endpoints below the aim grow from 886
to 2,258, nearly all of them scan inputs. After routing, the worst path keeps +10.8 ps at sign-off and
every top endpoint keeps at least +14.5 ps in flat timing (93 of them under
20 ps), so sign-off and flat timing use no more than about 10 ps of the
20 ps aimed at. The flow's own report after routing reads +5.5 ps at FF,
though, so the worst hold figure fell by 14.5 ps from the aim to the flow's
routed timing and by 9.2 ps to sign-off. A 10 ps aim would have left the
worst path near zero if the loss carried over. The figures show that the last 10 ps of the top's
margin cost about 2,300 buffers that no sign-off or flat-timing figure draws
on. They cannot show how low the margin can go without a routed trial,
which was not run. The margin stays as set.

Setup margins
-------------

The slice repairs setup to 60 ps (``SETUP_SLACK_MARGIN``), the room that the
decision loop's target asks for. Before its clock-tree repair the slice read
+45.9 ps at SS on placement estimates, so no endpoint failed at zero and 3
fell under 60 ps. All of that repair was bought by the margin: it rebuilt 233
cones of logic into 395 cells, inserted 100 buffers, removed 220 and resized
9,867 cells, which raised setup to +88.5 ps at a net change of -20 cells. At
global routing the slice read +81.7 ps and no buffer was added. The slice's
1,206 rebuffered cells come from the timing-driven global placement (1,283
there), before any margin applies. Sign-off reads +108.1 ps of setup in the
slice. So the setup margin costs the slice about 495 inserted cells but no
growth, and it serves a stated target.

The top repairs setup to 30 ps. Its setup read -100.4 ps before the clock
tree's repair and -102.9 ps before that of global routing, so both repairs
were needed at any margin. Together they removed 229 buffers and inserted 28.
Sign-off reads +44.0 ps.

Not checked
-----------

The trials repeat the clock-tree stage's hold repair only. The hold buffers
added at global routing (489 in the slice, 152 in the collector, 229 at the
top) were not tried again, and no trial was routed, so the slack that a lower
margin would leave at sign-off is not known. The slew buffers at the top were
not tried against sign-off's slew check.

After the margins were set
--------------------------

Three changes then acted on the margins and the counts, each for a reason of
its own, and the build of 14:58 to 15:06 UTC (commit ``b29bb89``) was counted
again by ``make cell-classes`` into ``runs/cell_classes.rst``:

* The slice's 60 ps setup margin was taken out, since the restructured
  decision loop keeps its room by structure (+83.4 ps in this build).
* The top aims hold 5 ps past the uncertainty before routing, in place of
  20 ps, and pads the rest on the extracted wires after routing
  (``runs/2026-12-20_top_clock_tree.rst``). The 20 ps aim had been set for
  the 3.5 ps by which sign-off read hold at FF below the flow; the ECO after
  routing now covers that on the extracted wires, where an aim before
  routing covered it on estimates.
* The repair after detailed placement no longer uses the barred ``xp``
  cells.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Top
     - Build of 10:06 (``cf4b941``)
     - Build of 15:06 (``b29bb89``)
     - Change
   * - cells after synthesis
     - 12,929
     - 12,964
     - +35
   * - hold buffers
     - 4,468
     - 2,762
     - -1,706
   * - slew buffers
     - 3,017
     - 2,985
     - -32
   * - rebuffering for timing
     - 1,419
     - 1,475
     - +56
   * - clock tree cells
     - 418
     - 388
     - -30
   * - port buffers
     - 695
     - 692
     - -3
   * - cells as routed
     - 22,959
     - 21,299
     - -1,660

The top's growth from 12,964 synthesized to 21,299 routed cells is now
2,762 hold buffers, 2,985 slew buffers, 1,475 rebuffered cells, 692 port
buffers, 388 clock tree cells and 75 cells of rebuilt logic. Followed
through the routed netlist, the chains of hold buffers end at 1,148 data
inputs of the top's registers, 300 scan inputs, 173 logic inputs and one
partition pin. Hold at FF reads +5.9 ps in the flow after the routed ECO.
The slice holds 28,488 cells and the block 176,899.
