Closure sign-off of the base revision
=====================================

``make -j2 signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of
commit ``b29bb89`` with an empty ``build/`` and an empty environment but for
the tools' paths, from 15:09 to 16:27 UTC on 20 December 2026. It rebuilt
every level at 8 threads (15:09 to 15:13), ran the sign-off of the slice and
the collector side by side (to 15:41), then the top's (to 16:26), the
floorplan checks and the own checks, and ended with::

    sign-off: every level and every own check passed

The layouts it built are byte-identical to those of the main build of 14:58
to 15:06 from the same commit (DEF, netlists, parasitics, constraints and
views; the GDS files differ in their date records only), and its figures are
in ``runs/signoff.csv``.

Excerpts
--------

The sign-off command's verdicts and the floorplan checks::

    sign-off: SIGNOFF PASS mcs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    floorplan check: mcs_slice: floorplan check of mcs_slice: 22 passed, 0 failed
    sign-off: SIGNOFF PASS mcs_collector: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    floorplan check: mcs_collector: floorplan check of mcs_collector: 13 passed, 0 failed
    sign-off: SIGNOFF PASS mcs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    floorplan check: mcs_top: floorplan check of mcs_top: 14 passed, 0 failed

The own checks::

    check  corner   worst ps     TNS ps  violating  endpoints      (flat timing, functional)
    setup  slow         27.2        0.0          0      69716
    hold   fast          5.9        0.0          0      69637
    setup  slow        883.5        0.0          0      69716      (flat timing, shift)
    hold   fast          5.9        0.0          0      69637
    pass  mcs_slice: 1.8% of its cells are SLVT, within 35%
    pass  mcs_collector: 8.2% of its cells are SLVT, within 35%
    pass  mcs_top: 3.6% of its cells are SLVT, within 35%
    pass  utilization: mcs_slice fills 56.6% of its 80.784 x 127.440 um core
    pass  utilization: mcs_collector fills 50.1% of its 359.424 x 28.080 um core
    utilization and channels: 18 passed, 0 failed
    loop timing: worst setup slack 83.4 ps, from u_decision.credit_count[174] to u_decision.credit_release[40]
    equivalence: routed mcs_top proved equal to the RTL
    scan chains: PASS, 8 chains of 33544 flops
    FOUR-STATE PASS
    grant to copy: PASS, 7 cycles against at most 11

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (sign-off)
     - ``mcs_slice``
     - ``mcs_collector``
     - ``mcs_top``
   * - setup at SS, hold at FF
     - +37.4, +8.9 ps
     - +48.5, +9.6 ps
     - +52.1, +4.6 ps
   * - clock skew
     - 18.1 ps
     - 18.3 ps
     - 31.8 ps
   * - static IR drop
     - 0.91%
     - 0.28%
     - 1.73%
   * - die area
     - 10,750 um2
     - 10,934 um2
     - 72,507 um2
   * - utilization
     - 56.6%
     - 50.1%
     - 80.5% (sign-off's figure for the top's own rows)
   * - cells
     - 28,488
     - 41,648
     - 21,299
   * - power
     - 26.1 mW
     - 7.1 mW
     - 115.7 mW (the block)
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 99.8%, 99.5%
   * - mutants, all and control
     - 100%, 95%
     - 93%, 100%
     - 93%, 80%

Against the build of 10:01 to 10:06 from commit ``cf4b941`` (the last
sign-off, ``2026-12-20_full_signoff.rst``): the slice's setup at sign-off
went from +108 to +37.4 ps with its 60 ps repair margin taken out, while the
decision loop keeps +83.4 ps by its structure; the top's hold at FF from
+10.8 to +4.6 ps with its hold aim lowered from 20 to 5 ps and the hold ECO
after routing; the slice's IR drop from 0.74% to 0.91%; the collector's
placed utilization from 53.3% to 49.8%, which closed its floorplan check;
and the block's cells from 176,756 to 176,899.

What the run did not cover
--------------------------

* The bench gained two checks after ``b29bb89`` (the order between fresh
  heads, and paired destinations after a release meets a grant, commits
  ``5e98ee1`` and ``882d933``). The run used the bench of ``b29bb89``. CI
  runs the later bench on the RTL at the top.
* The revision ``eco``, whose runs are in ``2026-12-20_eco_signoff.rst``.
