Top placement and hold repair
=============================

The top placed at -168 ps at SS (``make place-mcs_top``, run of 02:22). The
failing path ran from the port reset copy ``port_reset_east`` into
``u_registers.g_slice[1].u_drop_count.low[2]``, and its last gate sat
beside the flop at the east edge, yet its output went through eight
buffers across 90 um and back::

    _17432_/Y (AND2x2_ASAP7_75t_L)         769.4 ps   at x 367 um
    load_slew3359/Y (BUFx2_ASAP7_75t_R)    879.0 ps   at x 327 um
    load_slew3360/Y (BUFx2_ASAP7_75t_R)    955.0 ps   at x 282 um
    load_slew3361/Y (BUFx2_ASAP7_75t_R)   1069.3 ps   at x 282 um
    ...drop_count.low[2]/D                1155.1 ps   at x 367 um

Timing-driven global placement had buffered the net while the gate stood
near the reset tree, and the gate moved afterwards. A setup repair after
detailed placement (``flow/hooks/detail_place.tcl``) takes such buffers out
and resizes; it placed the top at +32 ps, and at +55 ps on the current RTL.
The partitions were already positive there and came out the same.

The routed top then missed hold at FF (-21 ps after routing, run of 05:52
in ``build/exp1``). Global routing's hold repair found 832 failing ends,
inserted 5,328 buffers, reached its buffer limit (RSZ-0508) and stopped at
-31.7 ps. The clock arrivals it worked from were wrong: the global-route
estimate put some of the top's registers up to 80 ps later than the clock
tree stage had, while the extracted layout put them within 6 ps of it::

    register                                  tree   global route   routed
    u_registers.stat_copy_reg[0]/CLK          370.7      449.4      373.3   ps, FF

The top now skips the stock repair after global routing and runs its own in
``flow/hooks/global_route.tcl``: slew and setup on the global routes, with
30 ps of setup in hand, and hold on placement estimates. Partitions keep the
stock repair. The hold aim went from 5 to 10 ps past the uncertainty at
every level, since flat timing reads hold inside a partition a few ps worse
than the partition alone.

.. list-table::
   :header-rows: 1

   * - Run (UTC)
     - Placement (ps)
     - Routed setup SS (ps)
     - Routed hold SS / FF (ps)
     - Top cells
   * - 02:22, before
     - -168
     - +85
     - +31 / +6
     - 26,903
   * - 05:51, setup repair after placement
     - +32
     - +98
     - -5 / -21
     - 25,800
   * - 06:13, own repair after global routing
     - +48
     - +62
     - +13 / +4
     - 22,112
   * - 06:35, current RTL and 10 ps hold aim
     - +55
     - +72
     - +22 / +1
     - 20,754

The runs of 05:51 and 06:13 were trials in ``build/exp1``. Hold at FF is
thin at the top (+1 ps) and in the collector (+2 ps) in the flow's report;
flat timing of the run of 06:35 reads +4.5 ps at FF across the whole die.
