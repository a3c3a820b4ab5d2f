First make signoff from a clean checkout
========================================

``make signoff`` ran once on a fresh clone of commit 10d00d9 (with an empty
HOME and 4 threads), from synthesis to both GDS files, both whole sign-off
runs and the project's own checks. It took 27 minutes 23 seconds. The
results, from its log::

   SIGNOFF PASS dfe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF FAIL dfe_lane (not signed off): 27 passed; failed: ir, drc, record; not applicable: frozen, antenna, rebuilt, faults
   flat func  ss  setup WNS -82.8 TNS -808.1  hold WNS 21.1 TNS 0.0  boundary_loop setup 134.7 hold 249.9 ps  MISS
   clock skew ss: 26951 registers of clk (12 tiles, 2531 in the top), skew 69.4 ps, limit 100  ok
   make: *** [Makefile:209: signoff] Error 1

The rebuilt layouts had the same figures as the working build (the flow
repeats exactly at a pinned thread count). Three things failed that are the
build's and not the design's, and were fixed after it:

- scan-shift and layout-targets found no chain files, because only the
  placed-DEF recipes write them (commit e6d9fd0 makes them targets);
- the lane's ``record`` had no row in ``signoff.csv`` (recorded by the
  lane's ``--record`` run);
- the lane's DRC (473 markers of M6.W.2 from twelve-row via stacks) was
  fixed in commit 7c2f883.

The lane's IR drop and the flat setup miss stay open (``signoff/pending``).
The run was not repeated on the final commit: the lane's last whole run
(``lane_signoff.rst``) is on the layout of commit 7c2f883, built in the
working tree.
