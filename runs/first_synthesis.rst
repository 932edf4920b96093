First synthesis and the choice of overlap depth
===============================================

The full RTL was synthesized with Yosys (read_slang, flattened, mapped to the
SG13G2 library, SRAMs as black boxes) at each legal overlap depth before any
layout work. The counts include the 70 pads and the macros and are taken before
scan, clock tree and hold buffers.

.. list-table::
   :header-rows: 1

   * - D
     - cells
     - flip-flops
   * - 3
     - 10,358
     - 3,156
   * - 4
     - 12,362
     - 3,820
   * - 5
     - 14,548
     - 4,484

Every depth is far below the planned 31,000 cells, because the design is
dominated by the ten (or eight) SRAM macros and the pipelines are narrow. D = 5
comes nearest, so ``efp_chip`` sets ``OVERLAP_DEPTH`` to 5: ten macros, ten
intervals, a shortest interval of 103 pairs and ten read-modify-writes per
cycle at full overlap. No logic was added to reach a size.

The flow's own synthesis (ORFS, ABC_AREA = 1) then gave 17,128 cells without
the 1,755 ABC buffers, 326,598 um2 of cell area and 4,484 flip-flops. The
specification's limit file states ``cells = 62000`` as twice the planned
31,000, which loosens signoff's size check; this is listed in signoff/pending
under its own key, with the count against 1.5 x 31,000. (Later the
specification's limit was corrected to 34,600 cells, twice the first
synthesis at D = 5, and the pending row was removed.)
