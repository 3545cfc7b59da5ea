Context count from the first synthesis
======================================

The plan sets ``CONTEXTS`` from the first synthesis, within 6 to 12, to come
nearest the estimate of 24,000 cells a walker. Synthesis of the walker at
three values gave:

.. list-table::
   :header-rows: 1

   * - CONTEXTS
     - cells
     - registers
   * - 6
     - 9,350
     - 2,579
   * - 8
     - 10,268
     - 2,894
   * - 12
     - 12,092
     - 3,543

No value reaches the estimate, so ``CONTEXTS`` became 12 and the planned size
was corrected in the plan. The testbench passed at 12 with the same figures
as at 8 (750 M lookups/s, 42 cycles, node loop 4). The walker outline was
recomputed from the new cell area to 192.726 by 172.260 um, and the top to
445.4 by 556.7 um.

At 12 contexts the walker placed with +7.3 ps (w-place-3), while the top
missed by 45.0 ps (t-place-2). The top's misses are the subject of the
record on walker port registers.
