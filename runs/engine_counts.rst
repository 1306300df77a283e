Engine count from the first synthesis
=====================================

The requirements accept one to four engines and plan for about 85,000
cells. Each engine count was synthesized once at SS with the same script
and constraints (``make counts``), from the RTL of commit 2f1babf with only
``ENGINES`` changed in a copy of the package.

.. list-table::
   :header-rows: 1

   * - ENGINES
     - Cells
     - Flip-flops
     - Clock gates
     - Macros
     - Area (um2)
     - Synthesis estimate (ps)
   * - 1
     - 27,862
     - 4,748
     - 297
     - 11
     - 4,894.6
     - +3
   * - 2
     - 37,740
     - 6,074
     - 375
     - 13
     - 6,434.6
     - +7
   * - 3
     - 47,233
     - 7,400
     - 454
     - 15
     - 7,930.6
     - +5
   * - 4
     - 55,496
     - 8,734
     - 531
     - 17
     - 9,373.6
     - -1

No count reaches 85,000, and four engines come nearest, so ``ENGINES`` is
4 (32 tones). Each engine adds about 9,500 cells, so the planned size
would need about seven engines, which the requirements do not accept. The
layout adds about 8,500 cells to the synthesized count (scan-enable tree,
clock tree, hold and repair buffers), which gives 64,032 cells after
routing in run R3. The locked limits plan 170,000 cells, twice the
figure of the requirements; the sign-off size check notes the difference
and passes.
