Slice equivalence after the 24-queue change
===========================================

The proof of the slice placed through global placement against its RTL
(``make ci-place ci-equivalence``, scan enable held at 0) had passed in
11 s on the 32-queue slice. With 24 queues it ended INCONCLUSIVE at its
1,500 s budget, in CI and by hand, also with the reset named and with
unset registers chosen after reset::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a
    relation used up its share at 1080 s; no-proof no relation between the
    registers was found

With 24 queues each candidate slot serves a set of six queues, and its
3-bit queue index selects from six-entry vectors. An index of 6 or 7 never
occurs after reset, but from such a state the RTL reads X while the
netlist reads whatever the synthesized multiplexer gives. The proof looks
for a relation between the registers that holds in every state, and none
exists while the two designs part there.

The slot now widens its set's vectors to eight entries with zeros before
any indexed read (commit ``a8c4b39``). Behaviour after reset is unchanged,
and the bench runs are unaffected. The same proof then passed in 23 s:

.. code-block:: text

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
    of mode replace, with registers free (not paired one to one), assuming
    inputs held at constants: scan_en=0; the golden powers up in whatever
    state serves; coarse_cells: true; boxes, compared at their pins alone: 3

.. list-table::
   :header-rows: 1

   * - RTL
     - Verdict
     - Time
   * - 24 queues, index reads X beyond the set
     - INCONCLUSIVE
     - 1,500 s budget used
   * - 24 queues, set widened to eight with zeros
     - EQUIVALENT
     - 23 s
