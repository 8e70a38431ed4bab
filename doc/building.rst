Building and checking Lichinga-MCS
==================================

The Makefile builds every level of the scheduler from the RTL to GDS and
the hand-off views, in the order slice, collector, top, and runs the
project's own checks on the results. The commands of synthesis, the router,
the simulator and the equivalence checker stand in ``tools/``, and the rest
of the project reaches them through ``tools/tools.mk``. The tools, their
versions and the step that each runs are listed in ``tools/README.rst``.

Besides those tools you need the installed sign-off command ``signoff``,
which judges every level, and OpenROAD-flow-scripts with the ASAP7 platform
in ``$FLOW_HOME``. The Makefile exports ``FLOW_HOME`` and sets it to
``/opt/orfs/flow`` when the environment has none, because the placement
report, the views and the CI placement check read it from the environment.

Results
-------

``build/`` holds every result and is never committed. Point it at a cache
folder (``ln -s /var/cache/lichinga/build build``) to keep results between
checkouts. ``make`` creates a plain folder when it is missing.

Make targets
------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Command
     - Result
   * - ``make``
     - synthesis, floorplan, power grid, scan and placement of every level,
       and their pictures
   * - ``make place-mcs_slice`` (or ``mcs_collector``, ``mcs_top``)
     - one level through detailed placement
   * - ``make final-mcs_slice`` (or ``mcs_collector``, ``mcs_top``)
     - one level through its clock tree, routing and GDS
   * - ``make views-mcs_slice`` (or ``mcs_collector``, ``mcs_top``)
     - a level's LEF and its Liberty views, one corner a session
   * - ``make handoff`` (add ``HANDOFF_REVISION=eco`` for the ECO)
     - every level's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and
       constraints in ``build/handoff/<revision>/``, with a checked manifest
       of sizes and sha256, after every constraint file is read at SS alone
       and at FF alone; ``make signoff`` writes both revisions' hand-offs
   * - ``make resolved-mcs_slice`` (or ``mcs_collector``, ``mcs_top``)
     - each mode's constraints written out with every value resolved on the
       routed level, and read back with equal slacks
   * - ``make gatesim-top``, ``make gatesim-top-eco``
     - sign-off's netlist simulation of each top alone, on the routed levels
       as they stand, into ``build/gatesim_runs/``; run before a bench change
       lands
   * - ``make signoff``
     - both revisions from a clean checkout to GDS and views (the revision
       ``eco`` by its ECO), then ``signoff run`` on the three partitions
       (``mcs_slice``, ``mcs_collector``, ``mcs_slice_eco``) side by side
       and then on both tops, the floorplan checks and every own check of
       each revision. Add ``SIGNOFF_FLAGS=--release`` for the release bars
       or ``SIGNOFF_FLAGS=--record`` to renew ``runs/signoff.csv``. ``make
       signoff-base`` and ``make signoff-eco`` judge one revision.
   * - ``make flat-timing``, ``make slvt-share``, ``make utilization``
     - flat timing at SS and FF in the functional and shift modes (``make
       flat-timing-slow``, ``flat-timing-shift-fast`` and so on for one
       run), the SLVT share, and utilization and channels, on the routed
       levels
   * - ``make scan-shift``, ``make four-state``, ``make grant-to-copy``
     - the scan shift through every chain, the four-state reset run on the
       RTL and the routed netlists (once with each reset released first),
       the grant-to-copy figure
   * - ``make equivalence-top``
     - the proof of the routed top against the RTL
   * - ``make loop-timing``, ``make bad-input-loop-timing``
     - the slice's decision loop at SS on the routed slice, against its
       60 ps, and the same check against 500 ps, which must fail
   * - ``make equivalence-loop``, ``make bad-input-equivalence-loop``
     - the proof of the restructured decision loop against the plain one,
       and the same proof on a planted difference, which must fail
   * - ``make equivalence-collector``, ``make
       bad-input-equivalence-collector``
     - the proof of the collector against that of release 1.0.1 in
       ``reference/``, and the same proof on a planted difference, which
       must fail
   * - ``make cell-classes``
     - the routed cells of every level by class, with the hold buffers by
       the pins their chains end on, written to ``runs/cell_classes.rst``
   * - ``make power-groups POWER_BEFORE=FOLDER``
     - sign-off's power of every level by group (clock, sequential,
       combinational, macro) in ``build/signoff_runs`` against an earlier
       run's sign-off folder; it fails where a level's power rises
   * - ``make collector-breakdown``
     - the collector's cells and slack by structure, from its synthesized
       and final netlists and its sign-off run in ``build/signoff_runs``
       (``COLLECTOR_TIMING`` names another run's timing folder)
   * - ``make check-bad-inputs``, ``make bad-input-equivalence-top``
     - every own check on its bad input, which must fail
   * - ``make ci-place``, ``make ci-equivalence``
     - the slice through global placement, then its equivalence proof, as
       CI runs them
   * - ``make ci-clock-tree``
     - the slice on through its clock tree stage, where the chains are
       stitched again in clock tree order, as CI runs it before the scan
       order check
   * - ``make scan-hops-mcs_slice`` (or ``mcs_collector``, ``mcs_top``)
     - every scan hop of the routed level with the hold buffers on it and
       the clock-tree cells that drive its two flops (``HOPS_STAGE=cts``
       reads the clock tree stage)
   * - ``make routed-pictures``
     - the pictures in ``doc/images/`` (the routed top, slice and
       collector)
   * - ``make eco-sources``, ``make eco-bench``, ``make eco-function``,
       ``make eco-bench-base``
     - the revision ``eco``'s sources (the patches in ``eco/`` applied to a
       copy in ``build/eco/src``), its bench, coverage and mutants through
       ``signoff``, and its bench on the base RTL, which must fail
   * - ``make eco-mcs_slice``, ``make eco-mcs_top``
     - the aged-first ECO on the base's routed slice, by netlist edits with
       incremental placement and routing, and the top's final report and
       GDS merge with the ECO slice, its layout unchanged
   * - ``make equivalence-mcs_slice_eco``, ``make bad-inputs-eco``, ``make
       eco-scan-shift``
     - the proof of the ECO slice against the patched RTL, the ECO's
       comparisons on their bad inputs, and the scan shift through the ECO
       slices

Continuous integration
----------------------

The test command is ``bash .ci/run``, which CI calls on every landing. It
checks the locked limits and runs the reference model's tests. It runs the
testbench, mutants, coverage and the design check of the top through
``signoff run signoff/mcs_top.toml --only lock,design,bench,mutants,coverage``,
and runs the own scripts on their bad inputs, the four-state reset run on
the RTL and the grant-to-copy figure. It synthesizes every level, places the
slice through global placement and proves it equal to the RTL, and runs
``signoff run --early`` on every level. It then holds the placed slice and
the flow's settings to the floorplan and scan targets. It ends with a line
``N passed, N failed``.

Equivalence proofs
------------------

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Proof
     - How to rerun it
     - Report
   * - The restructured decision loop against the plain logic in
       ``reference/``
     - ``make equivalence-loop``. ``make bad-input-equivalence-loop`` must
       fail.
     - ``build/equivalence_loop/report.json``
   * - The collector against that of release 1.0.1 in ``reference/``
     - ``make equivalence-collector``. ``make
       bad-input-equivalence-collector`` must fail.
     - ``build/equivalence_collector/report.json``
   * - Each routed level against its RTL
     - ``make equivalence-top``, ``make equivalence-mcs_slice
       EQ_NETLIST=build/mcs_slice/final.v`` and ``make
       equivalence-mcs_collector EQ_NETLIST=build/mcs_collector/final.v``,
       each in one step. ``make bad-input-equivalence-top`` and ``make
       bad-input-equivalence-slice`` must fail. Sign-off has its own pair,
       ``signoff run signoff/LEVEL.toml --only rtl,equiv --out
       build/proofs/LEVEL``, in which ``rtl`` proves the synthesized netlist
       against the RTL and ``equiv`` the routed netlist against the
       synthesized one.
     - ``build/LEVEL/equivalence/check.log``,
       ``build/proofs/LEVEL/report.json``
   * - The ECO slice against the patched RTL
     - ``make equivalence-mcs_slice_eco``, and ``signoff run
       signoff/mcs_slice_eco.toml --only rtl,equiv --out
       build/proofs/mcs_slice_eco``. ``make
       bad-input-equivalence-mcs_slice_eco`` must fail.
     - ``build/eco/mcs_slice/equivalence/check.log``

``make signoff`` runs all of them but the loop's proof, which CI runs. The
partitions' one-step proofs are part of it from commit ``4269d91`` on, and
they were run on the build of release 1.0 (commit ``1a645fd``) at 22:00 to
22:02 UTC. The lines of their reports from the release are in
``tools/proofs.rst``.

Documents
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Document
     - Contents
   * - ``doc/plan.rst``
     - the specification as a plan: levels, clocks, resets, pipeline,
       budgets, floorplan, power grid, scan, and the derivation of the sizes
       and margins
   * - ``doc/interface.rst``
     - what is seen at the ports and registers, enough to verify from
   * - ``doc/design_review.rst``
     - the plan's review findings, their fixes and the tests or runs that
       cover them
   * - ``doc/integration.rst``
     - the integration notes: ports, budgets, clocks and resets, M7 bands,
       power, scan chains, the hand-off views and the two revisions
   * - ``doc/status.rst``
     - what is signed off and what is open, with the reasons
   * - ``runs/``
     - the table of layout runs, the releases, and a record of each run
       that decided something
   * - ``tests/README.rst``
     - the testbench's runs and the generated cases
   * - ``tools/README.rst``
     - the tools, their versions and which tool runs each step
