First clock trees, routes and GDS
=================================

Every level was taken from placement through its clock tree, global and
detailed routing, fill and GDS (``make final-mcs_slice``,
``final-mcs_collector``, ``final-mcs_top``, 6 threads, 02:09 to 02:24 UTC),
partitions first and the top on their routed views.

.. list-table:: Flow reports after routing
   :header-rows: 1

   * - Level
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Router violations
     - Cells
   * - ``mcs_slice``
     - +35
     - +13 / +5
     - 0
     - 26,588
   * - ``mcs_collector``
     - +23
     - +27 / +7
     - 0
     - 42,138
   * - ``mcs_top``
     - +85
     - +31 / +6
     - 0
     - 26,903

Three fixes were needed on the way. The router found no access to 543 pins
of the slice's memories until the macros were put on M4 tracks and the
banks' M5 straps were kept off their pin edges. The collector's strip
overflowed by 2,330 tracks at global route until it had its own layer
shares with more of its horizontal layers. The top read the collector's
award outputs at up to 378 ps of slew against the library's 320, so the
partitions' outputs are now held to 150 ps while they are laid out.

The top's tree lands every partition's registers within 22 ps of its own at
both corners (``build/mcs_top/final_clock.json``), with 466 ps of insertion
at SS and 30 ps of skew. The top has 13,927 buffers among its 26,903 cells,
most of them added by repair after the tree, and that count has not been
broken down yet. These are the flow's own figures. The full ``signoff run``,
which extracts its own parasitics, has not been made.
