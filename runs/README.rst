Runs
====

One row per run that reached a stage, newest last. Slack is at SS with 5%
OCV and 27 ps setup uncertainty; placed figures use estimated parasitics and
ideal clocks. Hold is at FF. Overflow is the global router's estimate at
placement (none of these runs was routed, so the DRC column is empty). The
commit is the one whose files made the run.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 8 8 8 8 6 12 12 10

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Commit
   * - S1
     - tile, N_TAIL 15
     - synthesis
     - +3 (est.)
     -
     -
     -
     -
     - 11,251
     - 1,423
     - 15388be
   * - S2
     - tile, N_TAIL 19
     - synthesis
     - +7 (est.)
     -
     -
     -
     -
     - 12,679
     - 1,616
     - 15388be
   * - P1
     - tile, N_TAIL 15
     - detailed placement
     - +6.3
     - 0
     - +1.8
     - 0.099
     -
     - 12,318
     - 2,004
     - 15388be
   * - P2
     - tile, N_TAIL 19, 38.0 x 89.9 um
     - detailed placement
     - -8.0
     - -12.0
     - +2.3
     - 0.0995
     -
     - 12,493
     - 1,971
     - 0b88011
   * - L1
     - lane on P2's abstract, 600.2 x 102.3 um
     - detailed placement
     - -19.4
     - -173.7
     -
     -
     -
     - 20,847 (top)
     -
     - 419ab14
   * - P3
     - tile, 30.24 x 113.13 um
     - detailed placement
     - -7.6
     - -11.0
     -
     -
     -
     - 13,550 (with taps)
     - 60.9% of core
     - ce4b92b
   * - L2
     - lane on P3's abstract, 506.9 x 125.6 um
     - detailed placement
     - +23.1
     - 0
     -
     -
     -
     - 31,994 (with taps)
     - region 54.2% full
     - ce4b92b

The S rows are the synthesis tool's own estimate before layout. The lane's
synthesized top holds 9,713 cells (2,662 registers) against the estimate of
14,000; the tile 11,693 cells (1,990 registers) at N_TAIL = 19.

Records
-------

- :doc:`tile_size` chose N_TAIL from the first synthesis.
- :doc:`lane_outline` reshaped the tile to bring the lane to about 4:1.
- :doc:`first_mutants` is the first mutant draw of the lane's bench.

Pictures: ``tile_placed.png`` (P3) and ``lane_placed.png`` (L2).
