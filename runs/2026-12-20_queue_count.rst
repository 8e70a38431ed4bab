Queue count from trial synthesis
================================

The requirements plan 32 queues a slice and accept 24 to 48 once trial
synthesis gives the area, to come nearest about 21,000 cells a slice and
116,000 in all as placed. The slice was synthesized at the slow corner with
``QUEUES`` at 32 and at 24, from the same RTL (commit ``dafc270``), with the
flow's synthesis script on 4 threads.

.. list-table:: Slice synthesis at 1.111 ns, SS
   :header-rows: 1

   * - ``QUEUES``
     - Cells
     - Registers
     - Cell area (um2)
   * - 32
     - 23,750
     - 6,348
     - 4,896
   * - 24
     - 22,153
     - 6,036
     - 4,680

Placement adds about 8% to the slice's cells (scan swap, repair buffers and
the clock-gate enables), so 32 queues place at about 25,600 cells and 24 at
about 23,900. With the collector at about 29,300 placed cells and the top's
own logic at about 16,000, the block places at about 148,000 cells with 32
queues and 141,000 with 24.

Both are above the requirements' estimate, and 24 queues come nearest it,
so ``QUEUES`` is 24 from commit ``481a94c``. The slice then placed at 24,402
cells (run of 00:39).
The rest of the excess is in the collector (64 awarders with 3-bit
outstanding counts for each slice, against 20,000 cells estimated) and in
the slice's free list, which is a 256 by 8 FIFO in flops (2,048 registers),
as the architecture has it.
