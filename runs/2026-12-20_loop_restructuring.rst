Decision loop restructuring
===========================

After the turn rule the slice's worst routed path ran from
``u_decision.credit_count[76]`` through the pick into
``u_decision.output_credits[2]``, and ended in three RVT full adders of 70 to
120 ps each. It met by 27.1 ps, and the slice reached +99.0 ps only because
the clock-tree and global-route repairs aim 60 ps past zero
(``SETUP_SLACK_MARGIN``, ``2026-12-20_turn_rule.rst``). The aged-first pick
of the ECO adds a second priority level to this loop, so its room has to come
from the loop's structure rather than from repair.

What changed
------------

The decision module was restructured with every register, width, reset
value and the record's clock gating unchanged (commit ``2515a21``). The
plain logic stays as ``reference/mcs_slice_decision_plain.sv``.

* Each destination's next credit count is prepared for both values of its
  consumed bit, and the late bit selects last, beside the reset.
* The output credit count is prepared for both values of the copy issue,
  with its reset folded in, so the full adders left the path.
* The pick stays one-hot up to the consumed mask (an AND-OR with each
  slot's usable credits) and the pointer, which loses its encoder and
  incrementer. The copy issue is an OR of the one-hot pick with each slot's
  credit need, and the record's clock enable is the OR of the eligible
  vector, one stage ahead of the pick.
* The slot order is a matrix from the pointer alone, so the aged-first
  pick changes only the matrix and adds no level after the eligible vector.
* The prepared counts, the consumed mask, the prepared output credits and
  the one-hot pick carry ``(* keep *)``. Without them synthesis folded the
  update back behind the select (four gates with an XOR after the consumed
  mask in the trial of 13:08), and the loop gained 10 ps after routing.

``make equivalence-loop`` proves each synthesized netlist equal to its own
RTL and the two netlists equal register by register (three EQUIVALENT
verdicts, about 8 s). ``make bad-input-equivalence-loop`` gives
NOT-EQUIVALENT on the copy in ``tests/cases/equivalence_loop/``, with a
trace on ``credit_count[0]``. The bench passes all 15 items, with 100% of
lines and 99.5% of branches covered as before (``signoff run --only
bench,coverage``), and ``make four-state-rtl`` passes.

Results
-------

Every run below was made at 4 threads (``NUM_CORES=4``), and the main
build at 8 threads will not repeat them exactly. The plain runs repeated the
figures of 09:11 and 09:23 exactly. A run without the margin is a copy of the
build whose slice configuration sets ``SETUP_SLACK_MARGIN`` to 0, from the
floorplan on, in a build folder of its own. The loop's paths were read in the
router's timer on the saved databases, with the stage's SDC and estimated
wires after placement (ideal clocks) and the routed SPEF at SS after
routing. The loop means paths from a decision register to a decision
register.

.. list-table::
   :header-rows: 1
   :widths: 16 9 25 25 9 10 12

   * - Run (UTC), RTL
     - Margin (ps)
     - Loop after placement (ps)
     - Loop after routing (ps)
     - Slice setup, placed / routed (ps)
     - Hold SS/FF (ps)
     - Cells, synthesized / routed
   * - 13:02 to 13:03, plain (``d12c541``)
     - 60
     - +153.0, ``credit_count[49]`` to ``output_credits[2]``
     - +108.0, ``credit_count[166]`` to ``credit_count[127]``
     - +67.7 / +99.0
     - +12.9 / +5.4
     - 23,063 / 27,976
   * - 13:04, plain
     - 0
     - +161.5, ``credit_count[181]`` to ``credit_count[126]``
     - +27.1, ``credit_count[76]`` to ``output_credits[2]``
     - +59.5 / +27.1
     - +16.2 / +9.0
     - 23,063 / 27,763
   * - 13:27 to 13:28, restructured (``2515a21``)
     - 60
     - +52.3, ``credit_count[18]`` to ``credit_count[148]``
     - +161.6, ``credit_count[163]`` to ``credit_release[58]``
     - +22.7 / +81.4
     - +11.0 / +8.2
     - 23,760 / 28,582
   * - 13:28 to 13:29, restructured
     - 0
     - +262.4, ``credit_count[76]`` to ``decision_queue[4]``
     - +114.5, ``credit_count[15]`` to ``credit_release[60]``
     - +64.6 / +43.6
     - +11.1 / +8.1
     - 23,760 / 28,462
   * - 13:32 to 13:33, restructured, trial with the barred cells set in the
       placement hook
     - 60
     - +90.2, ``credit_count[43]`` to ``credit_count[28]``
     - +154.0, ``credit_count[45]`` to ``credit_count[124]``
     - +56.4 / +84.5
     - +18.4 / +7.6
     - 23,760 / 28,351

Without the margin the loop now keeps 114.5 ps after routing, where the
plain loop kept 27.1 ps. In the restructured runs the slice's worst routed
path lies outside the loop, from a slot's ``head_pending`` into
``u_credit.outstanding`` (from a slot's ``queue_index`` to its
``head_entry`` in the trial of 13:32). The worst path into a decision
register from any start is the reset input into ``output_credits[1]`` in
three runs (+126.9 ps routed with the margin, +236.2 ps placed without it
and +149.9 ps routed in the trial), a slot's ``head_pending`` into
``credit_count[148]`` at placement with the margin (+51.0 ps), and the loop
itself elsewhere. The slice's placed +22.7 ps in the run of 13:27 runs from
``decision_dest[4]`` into ``u_output.stat_drop[4]``, after the repair named
under Open.

The cost is 697 cells after synthesis (3.0%) and 61 um2 of cell area
(3,588.1 to 3,649.4 um2), and 606 cells after routing with the margin and
699 without it. The
floorplan, which sizes each outline from the synthesized area, grows the
slice from 82.08 x 129.87 to 82.512 x 130.68 um, the collector from
358.128 x 28.62 to 359.856 x 28.35 um and the die from 378.0 x 190.08 to
379.728 x 190.08 um, and narrows the channel between the slices and the
collector from 10.53 to 9.72 um. The top, the collector and the top's feed
points were not built again.

Trials
------

Three other versions were routed with and without the margin and were not
committed:

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 13 13

   * - Version (runs, UTC)
     - Loop routed, margin 60 (ps)
     - Loop routed, margin 0 (ps)
     - Cells synthesized
     - Slice outline (um)
   * - late selects without ``keep`` (13:06, 13:08)
     - +104.4
     - +37.4
     - 23,537
     - 82.08 x 130.41
   * - ``keep`` on every prepared value, reset folded into both counts
       (13:10, 13:11)
     - +157.4
     - +94.5
     - 24,535
     - 82.512 x 131.76
   * - ``keep`` on the pick, consumed mask and output credits only
       (13:17, 13:19)
     - +99.4
     - +58.1
     - 23,093
     - 82.08 x 129.87

The committed version applies the reset after the consumed select, which
cost half the cells of the version with the reset folded in and kept
20 ps more without the margin.

After the restructuring
-----------------------

Four changes followed the restructuring, each from a report:

* The repair after detailed placement now names the barred cells
  (commit ``fe069fa``). Its step of the flow sets none, and in the build of
  10:04 and 10:06 the repair had put 8,373 barred ``xp`` cells into the
  collector and 3,594 into the top, of which 5,946 and 2,371 stayed to the
  routed netlists. Those layouts passed sign-off with them. The slice had
  none, since placement left it more than the margin.
* The slice's setup repair aims at zero again (commit ``0b57167``): the
  loop's room comes from its structure.
* The order and the eligible vector are kept as nets of their own, so that
  the aged-first revision can drive the order anew from registers without
  a new synthesis (commit ``389a812``, narrowed in ``ca35b52``). Kept nets
  cost the loop room, and the set was chosen from five routed slices built
  at 8 threads, each from the committed RTL with only the kept nets changed
  and no margin:

  .. list-table::
     :header-rows: 1
     :widths: 40 20 20 20

     * - Nets kept beyond the late selects (run, UTC)
       - Loop routed (ps)
       - Slice routed (ps)
       - Cells routed
     * - none (14:03)
       - +114.5
       - +43.6
       - 28,462
     * - order, pick, next pointer (13:49)
       - +55.8
       - +39.0
       - 28,698
     * - order, next pointer, eligible (14:04)
       - +59.2
       - +21.5
       - 28,745
     * - eligible, pick (14:17)
       - +68.3
       - +29.0
       - 29,020
     * - order, eligible (14:17)
       - +77.6
       - +38.2
       - 28,981

  With no nets kept the run repeated the 4-thread run of 13:28 exactly.
  The order and the eligible vector are the fewest nets from which the
  aged-first order can be driven, and they kept the most room of the four
  sets that can carry it.
* The order compared the slots' offsets from the pointer as signed 2-bit
  values, since a size cast keeps the sign of an ``int``, and ranked the
  slot two after the pointer first, where the interface ranks the
  pointer's own slot first (commit ``ca35b52``; the same compare in the
  memory port arbiter and in the plain reference). With two heads eligible
  every cycle, one of them could be picked every time. The bench had no
  check of the order between two fresh heads; the revision ``eco``'s
  aged-first rounds found it. The plain reference carries the same fix, so
  the proof still compares the restructured loop with the logic it came
  from.

Build of 14:33 to 14:36 UTC, commit ``909e62a``, 8 threads, with all four
changes and the collector sized for its placed growth: the loop keeps
+123.2 ps at SS after routing (``make loop-timing``, from
``credit_count[157]`` to ``credit_count[83]``), the slice +86.3 ps setup and
+18.0 / +8.7 ps hold at SS / FF, with 28,878 cells routed and 23,746
synthesized. The slice outline is 82.944 x 129.6 um.

Open
----

* The equivalence proof ties each RTL to its own netlist with registers
  free (``mode: replace``) and pairs the registers only between the two
  netlists, whose registers keep the RTL's names.
* The loop's room varies with the kept nets by more than the 60 ps it
  needs: from +55.8 to +123.2 ps over the six routed slices above. The
  committed set kept +77.6 ps before the order fix and +123.2 ps after it.
