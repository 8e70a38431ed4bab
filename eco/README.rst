Revision eco
============

The revision ``eco`` adds the aged-first pick to the slice's decision loop, as
the interface specification gives it under Queues and copies. Its sources are
the base sources with the patches in this folder applied to a copy, so that
the base RTL, testbench and model stay as they are and the base database can
be rebuilt from them.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Patch
     - What it holds
   * - ``rtl.patch``
     - the aged candidates, their 2-bit pointer and the pick between the two
       orders in ``rtl/mcs_slice_decision.sv``
   * - ``model.patch``
     - the pick between a slice's presented heads in the reference model
       (``SlicePick``, with the revision as its argument), its tests, and the
       generator's aged-first rounds with the case they write,
       ``tests/cases/aged_pick.hex``
   * - ``tb.patch``
     - the aged-first rounds in the testbench's ``ordering`` run, the
       ``+cases`` plusarg that points the testbench at a folder of cases, and
       the new case in the bench data of the design descriptions

Make applies them from the project root:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Target
     - What it does
   * - ``make eco-sources``
     - copies ``rtl/``, ``tb/``, ``model/``, ``designs/`` and ``tests/cases/``
       to ``build/eco/src/`` and applies ``rtl.patch``, ``model.patch`` and
       ``tb.patch`` there in that order with ``patch -p1``. A patch that
       fails, or applies only with an offset or fuzz, stops make. The copied
       design descriptions are then rewritten to name the copy's files, and
       every bench run of them gets ``+cases=build/eco/src/tests/cases/``.
   * - ``make eco-model-tests``
     - the model's tests in the copy, which also check that the copy's cases
       are what its generator writes
   * - ``make eco-bench``
     - the design and bench checks of sign-off on the copy
       (``signoff/mcs_slice_eco.toml``, whose ``sources`` variable names the
       copy), in ``build/eco/signoff_bench``
   * - ``make eco-function``
     - the same with coverage and mutants, in ``build/eco/signoff_function``
   * - ``make eco-bench-base``
     - the revision's testbench and model on the base RTL, in
       ``build/eco/base_rtl``, which must fail in the aged-first rounds

``ECO_PATCHES`` gives another list of patches, and ``ECO_SRC`` another
folder. A missing ``rtl.patch`` is left out with a message, and the copy then
holds the base RTL.

To change a patch, edit a copy of the base files and write the patch again
with ``git diff`` or ``diff -u`` from the project root, so that its paths
start with ``a/`` and ``b/``. Never edit the base files for the revision.

Layout
------

The revision's layout is the base's routed slice with the patch made by
netlist edits, so that the clock tree, the outline, the pins and the top stay
as they are. ``slice_eco.tcl`` runs in the flow variant ``eco`` on the base's
``6_final.odb``, as the hook after the fill step, and the flow's own final
report and GDS merge follow. It needs nets of the decision loop kept by name
through layout, each with one driver. The base keeps the slot order
(``ahead``) and ``eligible`` in its RTL; the patch drives each order bit anew
from the rotating and aged pointers and ``head_aged``, all registers, and
reads ``eligible`` and the rotating pointer's data inputs for the aged
pointer. Where a base keeps ``eligible`` and ``pick`` instead, the patch
puts the aged pick ahead of each pick. A kept net that the base lacks stops
the script with its name.

The two flops of the aged pointer are the kit's scan flop, on the clock
leaves of the rotating pointer's flops, and enter the scan chain just ahead
of ``pointer[0]``. Every cell of the base is locked while the new cells are
legalized, only the nets whose pins changed are routed again, and the fill
is put back around the new cells. Each round reports the cells added,
moved, resized and removed, with setup at SS and hold at FF; a later round
sizes and buffers the patch's own cells alone, every other cell and net
dont_touch.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Target
     - What it does
   * - ``make eco-mcs_slice``
     - the ECO on ``build/mcs_slice`` (or ``ECO_BASE``), into
       ``build/eco/mcs_slice/``: ``final.*`` as the base level has them, the
       rounds in ``rounds/`` and their table in ``rounds.tsv``
   * - ``make eco-views``
     - the ECO slice's LEF and timing models, its LEF held to the base's
   * - ``make eco-mcs_top``
     - the top's final report and GDS merge again on the ECO slice's views
       and GDS, with the top's layout unchanged, into
       ``build/eco/mcs_top/``, and its LEF and timing models
   * - ``make eco-synth``
     - synthesis of the patched RTL (``build/eco/rtl_patched``), for the
       proof's hints and sign-off's netlist comparison
   * - ``make equivalence-mcs_slice_eco``
     - the proof of the routed ECO slice against the patched RTL
   * - ``make eco-scan-shift``
     - the scan shift through every chain with the ECO slices
   * - ``make bad-inputs-eco``
     - the proof against the base RTL and the comparisons with the base on
       a moved pin and a moved partition, each of which must fail

``ECO_MAX_ROUNDS`` (3) bounds the rounds, and ``ECO_SETUP_TARGET`` (0 ps)
asks for later rounds until setup at SS reaches it. ``signoff/mcs_slice_eco.toml``
and ``signoff/mcs_top_eco.toml`` judge the two levels, each with a
``[frozen]`` table against the base; the slice's goal holds the cells added
or moved to 150.
