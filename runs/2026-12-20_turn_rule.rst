Turn rule after RTL freeze
==========================

A second review of the plan gave a case that failed on the frozen design
(DR-22 in the design review). Queue 0x00 of slice 0 was served steadily, one
entry and one credit every 20 cycles, so it never ran empty and its heads
never reached ``AGE_LIMIT``. Queue 0x10 of the same set was never presented.
Its head waited until ``DROP_LIMIT`` (2048) and was dropped, and the entries
behind it were copied 2,061 to 2,066 cycles after acceptance, although their
destination was granted in every cycle. The run ``aging`` checks this case
against a bound of 3 x ``AGE_LIMIT`` (300 cycles).

The place of a set passed to another queue at a finish only for a head past
``DROP_LIMIT``. It now passes for a head that has reached ``AGE_LIMIT`` or
``DROP_LIMIT``, whichever is less (commit ``769c96c``). The queue table
compares each queue's age with the lesser limit, registered beside the
other limits, so the slot logic is unchanged. With the change the entries of
queue 0x10 are copied 119 to 129 cycles after acceptance, and all 16 bench
items pass.

One bench check needed a new setting. The hand-over timing check in the run
``aging`` times the drop hand-over with a waiting head that has a destination
with no credits. With ``AGE_LIMIT`` below ``DROP_LIMIT`` that head is now
handed the place at its age limit and makes a partial copy, so the check
sets ``AGE_LIMIT`` above ``DROP_LIMIT`` (commit ``d68e25d``).

Layout
------

The change adds 24 compares of 12 bits to the slice. The first routed run
(09:11 UTC, in a build folder of its own) kept positive slack but the
decision loop lost the room that the aged-first revision needs:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Slice run (UTC)
     - Setup SS (ps)
     - Hold SS/FF (ps)
     - Cells
     - Utilization
     - Worst path
   * - 08:44, frozen RTL
     - +63.5
     - +17.8 / +8.8
     - 27,865
     - 56.2%
     - slot index to queue count
   * - 09:11, turn rule
     - +27.1
     - +16.2 / +9.0
     - 27,763
     - 56.2%
     - credit count to output credits (decision loop)
   * - 09:23, turn rule, setup margin 60 ps
     - +99.0
     - +12.9 / +5.4
     - 27,976
     - 56.1%
     - decision loop

The 09:11 path ran from ``u_decision.credit_count[76]`` through the pick to
``u_decision.output_credits[2]``, with three RVT full adders of 70 to 120 ps
each at its end. The stock repair stops at zero slack, and nothing asked it
for the 60 ps that the plan keeps in the decision loop. The slice now sets
``SETUP_SLACK_MARGIN`` to 60 ps, which the clock-tree and global-route
repairs read (commit ``91537ee``). The run of 10:02 in ``build/`` repeated the
09:23 figures exactly.

The synthesized area of the slice grew by 47 um2 (4,779 to 4,826 um2), so
the floorplan, which sizes each outline from the synthesized area, grew the
slice from 81.648 x 129.33 to 82.08 x 129.87 um, the collector from
356.4 x 28.62 to 358.128 x 28.62 um and the die from 376.272 x 187.92 to
378.0 x 190.08 um. The IR feed points of the top were written again for the
new die. The collector, whose RTL did not change, was placed again in its
wider outline and came out at +27.1 ps of setup and +23.4 and +9.1 ps of hold
(10:04), where the run of 08:35 had +13.3, +7.0 and +1.6 ps.
