Tile size and N_TAIL
====================

The plan estimated 22,000 cells per tile at N_TAIL = 15 and allowed N_TAIL
from 11 to 19, chosen after the first synthesis to come nearest that
estimate. The first synthesis of the tile at SS, with RVT and LVT cells and
DFFHQx4 barred, gave (commit 15388be, scratch runs of the tile RTL):

.. list-table::
   :header-rows: 1

   * - N_TAIL
     - Cells
     - Registers
     - Area (um2)
     - Estimated slack at 903.3 ps
   * - 11
     - 9,513
     - 1,590
     - 1,214
     - +1 ps
   * - 15
     - 11,251
     - 1,806
     - 1,423
     - +3 ps
   * - 19
     - 12,679
     - 1,990
     - 1,616
     - +7 ps

Every value is about half the estimate, because the datapath is narrower
than the estimate assumed: only priors 0 and 1 keep stored thresholds (2 and
3 are their negatives), each negation's +1 rides in a free carry bit, and
the carry-save words are trimmed to their significant width. We added
nothing to reach a size. N_TAIL = 19 comes nearest and is the lane's value
from commit 8844abd. The reach becomes five tiles, which the wiring, the
staging of the previous word and the ``td_i`` budget were already sized for.
The testbench runs at 19, and its workload also at 11 and 15.

The top synthesized to 9,713 cells against 14,000 (commit ce4b92b). Both
shortfalls are recorded against the plan's figures in the review table
(DR-12). The tile outline follows from the real area, not the estimate.
