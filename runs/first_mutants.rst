First mutant draw
=================

The first mutant run of the lane's nine bench runs (commit 8844abd, N_TAIL
19) passed both bars, but nine mutants survived. Each needs a better test:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Where
     - What it shows
   * - 7
     - tile 3 error-threshold compare, bit 10
     - no traffic near the 11-bit rails against the error thresholds
   * - 11
     - clk side's ring-ready synchronizer stuck at 1
     - no ring reset while the clk side holds a captured request
   * - 18
     - ring reset synchronizer output without its reset
     - ring_o is not checked at the first edge of a ring reset
   * - 24
     - tile 7 slicer threshold, bit 4
     - too few distinct level units and first taps
   * - 90
     - tile coefficient update flag after reset
     - probably no effect at the ports
   * - 97
     - tile 9 never writes set A coefficient 20
     - not every coefficient index is written with a value that matters
   * - 101
     - histogram's carried tile number, R6 to R10
     - SAMPLE never changes between samples
   * - 109, 110
     - ring write to one coefficient also writing another
     - coefficients are not all written with distinct values and read back

Excerpt::

   PASS  mutants      2 of 2 items passed, 380 s
   note: survivor 97 (control): rtl/dfe_tile_coefficients.sv:51: 'cw_index_i == 5'(index)' stuck at 0 ...

Better tests
------------

The rails, hist and reset_ring runs were extended (no new run): a slicer
and error-boundary sweep over eight level units and first taps including
negative ones, every coefficient of both sets written with a distinct value
and read back, SAMPLE moved to another tile with the lane off, ``ring_o``
checked at the first edge of every ring reset, and a write overtaken by a
ring reset. Two mutant runs on the result (one on the tile RTL as changed
for timing) caught 48 of the 52 drawn, with 3 proved equivalent; 7 of the 9
survivors above are caught. Two stay, and no stimulus at the ports can show
them:

- 90: the flag's reset value only reloads set A's thresholds at the second
  edge after reset, with the values they already hold, since set A is
  active and refuses ring writes then.
- 101: the carried tile number's reset value only meets the pipeline's
  reset contents, for which no sample is taken, and the first real samples
  fall inside the sweep after reset.

Bench time went from 3.9 s to 4.7 s for all nine runs.
