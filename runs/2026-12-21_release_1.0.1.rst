Release 1.0.1
=============

Release 1.0.1 is commit ``5365638``: the base revision and the revision
``eco`` (aged-first pick), each signed off at every level with the release
bars and with the bench that catches every mutant of the tops' draws.

What changed against 1.0
------------------------

The layouts are the same. Every change since commit ``1a645fd`` is in the
bench, the checks that ``make signoff`` runs, and the documents.

* The bench's phases that catch the tops' mutants 6, 90 and 91 (award meets
  release over every destination, two more kinds of release surges, and
  request meets award), from commit ``5e40692``.
* The bench steps its cycle count ahead of the rising edge of ``core_clk``
  (commit ``7572b70``). Before, the netlist runs of both tops failed the
  credits run on a race between the return log and the count (run record
  *Netlist simulation of the top: a race in the bench's cycle count*).
* ``make signoff`` also proves the routed slice and collector equal to their
  RTL (commit ``4269d91``).
* ``make gatesim-top`` and ``make gatesim-top-eco`` run sign-off's netlist
  simulation of each top alone.
* The Makefile exports ``FLOW_HOME``, so ``make`` runs without it in the
  environment. This run had none.

The run
-------

``make -j2 signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of
``5365638`` with an empty ``build/`` and an environment holding only
``PATH``, ``PDK_ROOT``, ``PDK``, ``PYTHON_EXE``, ``TERM``, ``LANG`` and
``HOME``, from 02:57 to 04:37 UTC on 21 December 2026, and exited 0. It
rebuilt both revisions from the committed files at 8 threads (to 03:03), ran
``signoff run --release`` on ``mcs_slice``, ``mcs_collector`` and
``mcs_slice_eco`` side by side at 4 cores each (to 03:39), on ``mcs_top``
and ``mcs_top_eco`` side by side at 6 cores each (to 04:34), then the
floorplan checks and the own checks of each revision.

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

The own checks, base then ``eco``, from their logs::

    setup  slow         27.2        0.0          0      69716      (flat timing, functional)
    hold   fast          5.9        0.0          0      69637
    setup  slow        883.5        0.0          0      69716      (flat timing, shift)
    hold   fast          5.9        0.0          0      69637
    mcs_slice           28488     525    1.8%  ...                  (SLVT share)
    mcs_collector       41648    3396    8.2%  ...
    utilization and channels: 18 passed, 0 failed
    loop timing: worst setup slack 83.4 ps, from u_decision.credit_count[174]$_SDFF_PP0_/QN to u_decision.credit_release[40]$_SDFF_PP0_/D
    equivalence: routed mcs_top proved equal to the RTL
    equivalence: mcs_slice proved equal to the RTL
    equivalence: mcs_collector proved equal to the RTL
    scan chains: PASS, 8 chains of 33544 flops
    FOUR-STATE PASS
    grant to copy: PASS, 7 cycles against at most 11
    equivalence: ECO mcs_slice proved equal to the patched RTL
    setup  slow         25.0        0.0          0      69732      (eco, flat timing, functional)
    hold   fast          5.9        0.0          0      69653
    setup  slow        883.5        0.0          0      69732      (eco, flat timing, shift)
    hold   fast          5.9        0.0          0      69653
    utilization and channels: 18 passed, 0 failed
    FOUR-STATE PASS
    grant to copy: PASS, 7 cycles against at most 11

Figures
-------

Only the tops' mutant figures moved against release 1.0.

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
   * - static IR drop, worst rail
     - 0.66%
     - 0.66%
     - 0.28%
     - 1.73%
     - 1.73%
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 99.5%
     - 100%, 100%
     - 99.8%, 99.5%
     - 99.8%, 99.3%
   * - mutants caught, all and control (1.0 in parentheses)
     - 100%, 95%
     - 100%, 95%
     - 100%, 100%
     - 100%, 100% (96.7%, 90%)
     - 100%, 100% (96.7%, 90%)
   * - netlist simulation (``gatesim``)
     - 24 of 24
     - 24 of 24
     - 24 of 24
     - 24 of 24
     - 24 of 24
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

The tops catch their mutant 6 in the dead_destination run and 90 and 91 in
the credits run, in both revisions. The slice's surviving mutant 108 is
shown equivalent in the test notes
(*Testbench cases*, section "Mutant survivors"). The record check of the
release bars held every main figure within 2% of ``runs/signoff.csv``, which
was not renewed, because the layouts did not change.

Hand-off
--------

``make handoff`` and ``make handoff HANDOFF_REVISION=eco`` ran in the same
checkout after the run, at commit ``26ded06``, which adds the resolved
constraints to the hand-off (04:42 to 05:01 UTC). Every level's mode
constraints were resolved on the release layouts and read back with the
same slacks, and each manifest passed::

    resolved constraints: mcs_top func read back with the same slacks
    handoff: not shipped: /opt/signoff/sdc.tcl, sourced by constraints/source/mcs_partition.sdc, constraints/source/mcs_top.sdc (for reference only)
    handoff: manifest of 42 files in build/handoff/base/manifest.txt
    handoff: revision base: 60 passed, 0 failed
    handoff: revision eco: 60 passed, 0 failed

Each revision holds 42 files, 351,818,740 and 352,288,482 bytes. The 36
files of release 1.0 have the same sha256 as in its manifests, the mode
constraints as written now under ``constraints/source/``. The six others
are each level's resolved constraints of both modes. The manifests are
``runs/release_1.0.1_manifest_base.txt`` and
``runs/release_1.0.1_manifest_eco.txt``, written by ``make handoff``
(``scripts/handoff_manifest.py``).

CI
--

``bash .ci/run`` on a clean clone of commit ``26ded06`` with an empty
``HOME`` and no ``FLOW_HOME``, from 04:22 to 04:42 UTC beside the tops'
sign-off runs: 31 passed, 0 failed, in 1,168 s.
