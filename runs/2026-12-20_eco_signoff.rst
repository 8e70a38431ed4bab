Aged-first ECO on the frozen base, and the sign-off of the revision eco
======================================================================

The revision ``eco`` adds the aged-first pick (*Lichinga-MCS interface*,
the pick between a slice's heads) to the slice's decision loop after netlist
freeze. The patch (``eco/rtl.patch``) changes only the loop's slot order and
adds the aged pointer: an aged head ranks ahead of one that is not, two aged
heads rank from the aged pointer, and otherwise the rotating order stands;
the aged pointer takes the next pointer's value when an aged head is
eligible. Every new cell is fed by registers or by the kept eligible nets,
so the loop's late path gains no level.

The ECO ran by ``make eco-mcs_slice`` on the routed slice of the frozen base
(commit ``b29bb89``, layouts of 14:58 to 15:06 UTC), at 15:08 UTC, from
commit ``f3048e3`` onward. It takes the base's ``6_final.odb``, cuts in at
the slot order's nets, which the base keeps through layout, adds the
patch's cells by the router's netlist commands, places only the new cells
with the rest fixed, routes again only the changed nets, puts fill back,
and runs the flow's own final report and GDS merge. ``make eco-mcs_top``
then runs the top's final report again with the ECO slice's views and
merges its GDS; the top's layout is the base's (its DEF and LEF are
compared with the base's and are equal).

Rounds
------

Each round reports setup at SS and hold at FF together, as the ECO practice
of the reference document on timing ECO methodology at sign-off asks.
One round was enough: no later round for sizing or buffering ran.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 10 10 12 15 15

   * - Round
     - Cells added
     - Moved
     - Resized
     - Removed
     - Nets routed again
     - Setup at SS
     - Hold at FF
   * - base (routed slice, 14:59)
     - 
     - 
     - 
     - 
     - 
     - +27.8 ps
     - +9.3 ps
   * - 1, aged-first pick
     - 50
     - 0
     - 0
     - 0
     - 75
     - +25.2 ps
     - +9.2 ps
   * - final report after fill
     - 50
     - 0
     - 0
     - 0
     - 75
     - +25.0 ps
     - +9.3 ps

The two flops of the aged pointer are scan flops on the clock leaf of the
rotating pointer's flops (``clknet_leaf_82_core_clk``), with no new clock
buffer, spliced into the slice's chain just ahead of ``pointer[0]``. Fill
was put back around the new cells: 32,896 of 32,955 fillers returned, 61
new. The decision loop keeps +70.8 ps at SS after the ECO (from
``aged_pointer[1]`` to ``credit_count[99]``), against +83.4 ps in the base.

Checks
------

* ``make equivalence-mcs_slice_eco``: the ECO slice's routed netlist is
  EQUIVALENT to the patched RTL (scan_en held at 0); ``make
  bad-inputs-eco`` sees the same proof fail against the base RTL, and the
  comparisons with the base fail on a moved pin and a moved partition.
* The revision's bench on the patched sources passes every run, and its
  aged-first rounds fail on the base RTL (``make eco-bench``, ``make
  eco-bench-base``, both in CI).
* Own checks on the revision's levels (16:30 to 16:34 UTC): flat timing
  functional +25.0 ps setup at SS and +5.9 ps hold at FF, shift +883.5 and
  +5.9 ps; SLVT share and utilization pass; the scan shift passes through
  all eight chains, 33,552 flops, each slice's chain two flops longer
  (6,793, 6,797, 6,820 and 7,085 flops); the four-state reset run on the
  routed netlists with the ECO slice passes, and the grant-to-copy figure on
  the patched sources is 7 cycles (17:15 UTC).

Sign-off
--------

The first run of ``signoff/mcs_slice_eco.toml`` (16:12 UTC) failed its
power and IR checks, which could not find the workload run: the patched
sources name their runs with the cases folder. With the workload named as
they name it (commit ``2a1b5d5``), the second run (16:45 to 17:05 UTC)
passed::

    PASS  frozen       6 of 6 items passed, 68 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS mcs_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup +34.7 ps at SS and hold +8.8 ps at FF, IR drop 0.91%,
50 cells added and none moved (``eco_cells_added_or_moved`` 50 of at most
150), 28,538 cells, coverage 100% of lines and 99.5% of branches, mutants
100% and 95%.

The top of the revision ``eco`` (``signoff/mcs_top_eco.toml``) reads the ECO
slice's report and the base collector's. Its first run (17:05 to 17:36 UTC)
passed 29 checks and failed ``levels``: "mcs_collector: no run of its own has
judged this GDS". The collector's report came from the clean-checkout run,
whose GDS differs from the main build's in its date records only (the DEF,
netlist, parasitics and views are byte-identical). The main build took the
clean checkout's collector GDS and its record of hashes, and the top's run
was repeated.

The second run (17:36 to 18:06 UTC) passed::

    PASS  frozen       3 of 3 items passed, 26 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS mcs_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures: setup +52.1 ps at SS and hold +4.6 ps at FF (the base top's,
since its worst paths lie outside the slices), IR drop 1.73%, coverage 99.8%
and 99.3%, mutants 97% and 85%. The figures of both runs are in
``runs/signoff.csv`` under ``mcs_slice_eco`` and ``mcs_top_eco``.

Not yet done
------------

* ``make signoff-eco`` has not run whole; its parts were run one by one
  as above, on the main build.
* ``signoff run --release`` has not run on either revision.
