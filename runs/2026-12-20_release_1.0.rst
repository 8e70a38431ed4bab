Release 1.0
===========

Release 1.0 is commit ``1a645fd``: the base revision and the revision
``eco`` (aged-first pick), each signed off at every level with the release
bars.

The run
-------

``make -j2 signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of
``1a645fd`` with an empty ``build/`` and an empty environment but for the
tools' paths, from 20:26 to 21:58 UTC on 20 December 2026, and exited 0. It
rebuilt both revisions from the committed files at 8 threads: every base
level to GDS and views (20:26 to 20:31), the ECO on the base's routed slice
and the top re-timed with the ECO slice (to 20:32). It then ran ``signoff run
--release`` on ``mcs_slice``, ``mcs_collector`` and ``mcs_slice_eco`` side by
side at 4 cores each (to 21:07), on ``mcs_top`` and ``mcs_top_eco`` side by
side at 6 cores each (to 21:56), the floorplan checks and the own checks of
each revision (to 21:58). The release bars fail on any open item and hold
the main figures within 2% of ``runs/signoff.csv`` (the ``record`` check);
every level passed them.

The layouts it built are byte for byte those of the frozen base and of its
ECO (main build of 14:58 to 15:08 UTC from commit ``b29bb89``), the GDS
files included once their date records are set, as the final stage now
does (commit ``5835c7a``). A run of the same command at commit ``d59006b``
(19:25 UTC, killed at 20:37 to free memory for this one) had passed the
three partitions with the release bars on the same layouts.

Verdicts
--------

From the run's log::

    sign-off: SIGNOFF PASS mcs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    floorplan check: mcs_slice: floorplan check of mcs_slice: 24 passed, 0 failed
    sign-off: SIGNOFF PASS mcs_collector: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    floorplan check: mcs_collector: floorplan check of mcs_collector: 15 passed, 0 failed
    sign-off: SIGNOFF PASS mcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    floorplan check: mcs_top: floorplan check of mcs_top: 14 passed, 0 failed
    sign-off: SIGNOFF PASS mcs_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    sign-off: SIGNOFF PASS mcs_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    ...
    sign-off: both revisions, every level and every own check passed

The own checks, base then ``eco``::

    setup  slow         27.2        0.0          0      69716      (flat timing, functional)
    hold   fast          5.9        0.0          0      69637
    setup  slow        883.5        0.0          0      69716      (flat timing, shift)
    hold   fast          5.9        0.0          0      69637
    pass  mcs_slice: 1.8% of its cells are SLVT, within 35%
    pass  mcs_collector: 8.2% of its cells are SLVT, within 35%
    pass  mcs_top: 3.6% of its cells are SLVT, within 35%
    utilization and channels: 18 passed, 0 failed
    loop timing: worst setup slack 83.4 ps, from u_decision.credit_count[174]$_SDFF_PP0_/QN to u_decision.credit_release[40]$_SDFF_PP0_/D
    equivalence: routed mcs_top proved equal to the RTL
    scan chains: PASS, 8 chains of 33544 flops
    FOUR-STATE PASS
    grant to copy: PASS, 7 cycles against at most 11
    equivalence: ECO mcs_slice proved equal to the patched RTL
    setup  slow         25.0        0.0          0      69732      (eco, flat timing, functional)
    hold   fast          5.9        0.0          0      69653
    setup  slow        883.5        0.0          0      69732      (eco, flat timing, shift)
    hold   fast          5.9        0.0          0      69653
    scan chains: PASS, 8 chains of 33552 flops
    FOUR-STATE PASS
    grant to copy: PASS, 7 cycles against at most 11

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 28 15 15 14 14 14

   * - Figure (sign-off)
     - ``mcs_slice``
     - ``mcs_slice_eco``
     - ``mcs_collector``
     - ``mcs_top``
     - ``mcs_top_eco``
   * - setup at SS, hold at FF
     - +37.4, +8.9 ps
     - +34.7, +8.8 ps
     - +48.5, +9.6 ps
     - +52.1, +4.6 ps
     - +52.1, +4.6 ps
   * - static IR drop, VDD and VSS
     - 0.54%, 0.66%
     - 0.54%, 0.66%
     - 0.28%, 0.28%
     - 1.73%, 1.72%
     - 1.73%, 1.73%
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 99.5%
     - 100%, 100%
     - 99.8%, 99.5%
     - 99.8%, 99.3%
   * - mutants caught, all and control
     - 100%, 95%
     - 100%, 95%
     - 100%, 100%
     - 96.7%, 90%
     - 96.7%, 90%
   * - power at TT on the workload
     - 26.1 mW
     - 26.1 mW
     - 7.1 mW
     - 115.7 mW
     - 115.7 mW
   * - cells
     - 28,488
     - 28,538
     - 41,648
     - 21,299
     - 21,299

The slice's IR drop fell from 0.91% to 0.54% on VDD since the closure
sign-off, because its feed points now cover the eighth M7 column that the
top joins to it (commit ``acb1523``); the collector's sixth supply row is fed
too (commit ``88f50ba``), with no change to its figure at two decimals.

Surviving mutants of this run: the slice's 108 (control, shown equivalent
in the test notes), none in the collector (its 14 and 26 proved
equivalent), and at the top 6, 90 and 91 (test notes, section on mutant
survivors). The top's 99 is caught by the credits run's release surges.

Hand-off
--------

``make handoff`` and ``make handoff HANDOFF_REVISION=eco`` ran in the same
checkout after the run (21:59 UTC): 36 files in each revision, 349,922,832
and 350,392,574 bytes, each manifest checked against the flow's records
(``handoff: revision eco: 42 passed, 0 failed``). The manifests are
``runs/release_1.0_manifest_base.txt`` and
``runs/release_1.0_manifest_eco.txt``, written by ``make handoff``
(``scripts/handoff_manifest.py``); ``sha256sum -c`` on their second and third
columns checks a received copy. Ten files differ between the revisions: the
slice's GDS, netlist, parasitics and three timing models, and the top's GDS
and three timing models.

``make equivalence-loop`` ran in the same checkout at 21:59 UTC and proved
the restructured decision loop equal to the plain logic. At 22:00 to 22:02
UTC the routed slice and collector of this build were proved equal to their
RTL in one step each (``make equivalence-mcs_slice`` and ``make
equivalence-mcs_collector`` with ``EQ_NETLIST`` at the level's ``final.v``),
since sign-off's RTL check of the slice leaves six of its compare points,
the drop counters, to random cycles; ``make signoff`` runs both proofs from
commit ``4269d91`` on. The lines of every proof's report are in
``tools/proofs.rst``.

After the release
-----------------

The bench of commit ``5e40692`` adds phases that catch the top's three
survivors (test notes, section on mutant survivors). Its bench, coverage and
mutant checks ran in CI (22:32 to 22:50 UTC, top: 30 of 30 and 20 of 20)
and on the release build (22:32 to 23:06 UTC, ``signoff run --only
bench,coverage,mutants``): the slice and the ECO slice 30 of 30 and 19 of 20
(108 equivalent), the collector 29 of 30 and 20 of 20 (14 equivalent, its
proof unfinished under load) and the top of the revision ``eco`` 30 of 30
and 20 of 20, with coverage unchanged. These are not sign-off runs: the
release's verdicts above stand with the bench of ``1a645fd``.
