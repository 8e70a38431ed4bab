Collector restructuring for timing
==================================

With the 70% input budget the collector still missed at placement, and once
the slice went to 24 queues and the strip changed, the same RTL placed at
-218 ps with 510 failing endpoints (``make place-mcs_collector``, SS).

Two structures caused it. The return pick compared every destination with a
6-bit pointer, encoded the result and selected one of 64 residuals, after a
12-bit compare with a single copy of ``RETURN_TIMEOUT`` that fanned out over
the whole 350 um strip (about 335 ps of buffers). Each counter update took a
request or release after 150 to 300 ps of wire, because the four slices'
pins for one destination lie about 270 um apart, and then ran a release
count through a full-adder chain into the carry select (about 690 ps).

The RTL was rebuilt (commit ``3b16971``). Each destination works out next
cycle's return offers into registers, the pick keeps its positions as masks
and its choice one-hot, each group of 16 destinations has its own copies of
the settings, and each counter is kept as a base plus the last cycle's
grant, releases and awards, so that a late request or release only selects
among precomputed results. A return word now leaves one cycle later, and
``HIGH_WATER`` and ``RETURN_TIMEOUT`` take effect one cycle later, both
within the interface document's bounds (unwanted credits came back within
36 cycles of their grant against 40).

.. list-table::
   :header-rows: 1

   * - RTL
     - Worst slack (ps)
     - TNS (ns)
     - Cells placed
   * - before, 24-queue outline
     - -218
     - -25.3
     - 29,300
   * - after (01:22)
     - +13
     - 0
     - 41,409

The cost is area: 37,642 cells after synthesis against 25,712, and a strip
of 356.4 x 28.6 um against 347.8 x 21.3 um. The award outputs keep only
13 ps at placement, because their registers sit with their destination's
logic up to 135 um from the pins. The restructured logic also left control
mutants that no testbench run reaches yet (``signoff/pending``).
