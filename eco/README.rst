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
