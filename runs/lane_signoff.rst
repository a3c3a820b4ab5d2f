Lane to GDS and its whole sign-off
==================================

The lane went from placement to GDS on the tile's final views (LEF and
Liberty written from the routed tile, one corner a session, and the tile's
GDS), with the flow of commit 7c2f883. Fourteen runs took it there; the
ones that decided something:

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Run
     - Change
     - Result
   * - 1
     - first clock tree and global route
     - global route stopped: 651 tile and SRAM pins off the routing tracks
   * - 2
     - macros placed on the pins' track grid (a common multiple of the
       site and the M4/M5 pitches)
     - 13 edges over, WNS +2.6 ps
   * - 3, 4
     - placement kept 12,841 of its own buffers outside the region's
       fence, which overflowed the channels; placement now keeps none
     - 148 edges over, route WNS +2.9 ps
   * - 5, 6
     - tiles' registers arrived 25 to 50 ps late at SS with the tree
       balanced at both corners; the tree is now built at the slow corner
     - tiles -7 to +7 ps from the top's mean by their views
   * - 8
     - 53 edge pins moved off the M5 straps (31 spacing faults)
     - detailed route 0 violations; sign-off failed electrical (scan-enable
       slew, two unbuffered scan inputs) and crossings (unlisted)
   * - 9
     - slew and cap margins, scan port buffers, crossings listed by scheme
     - timing, logic and layout pass; IR drop 4.0%
   * - 10 to 14
     - M8 and M9 wider and denser, larger via stacks, bumps on M9; twelve
       rows of cuts broke M6.W.2 (473 markers), so eight rows
     - IR 2.5%, 2.0%, 1.7% (with the DRC fault), 2.01% DRC-clean

Whole run of the final layout (``build/signoff/lane_full``, with
``--record``)::

   PASS  slack        39 of 39 items passed, 215 s
   PASS  clocks       10 of 10 items passed, 582 s
   PASS  drc          3 of 3 items passed, 2004 s
   OPEN  ir           0 of 2 items passed, 658 s
           fail drop/VDD: 2.0119 % (at most 1.5), 14.1 mV at gen_tiles[11].u_tile (485.922, 63.052)
           fail drop/VSS: 1.654 % (at most 1.5), 11.6 mV at gen_tiles[6].u_tile (284.85, 63.038)
   SIGNOFF OPEN dfe_lane (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Final
   * - Setup at SS, top with the tiles' views
     - +29.0 ps
   * - Hold at FF
     - +6.0 ps
   * - Top clock latency, skew, port-register spread
     - 358 ps, 23 ps, 9 ps
   * - IR drop
     - VDD 2.01%, VSS 1.65% (limit 1.5%)
   * - DRC, router violations
     - 0, 0 (the deck ran on 133 of 663 windows)
   * - Top cells placed
     - 21,784 (2,826 um2); 152,151 over both levels
   * - Power (workload)
     - 108.5 mW, of which 12 x 7.2 mW in the tiles (estimate: the SRAM
       is taken as 2.5 mW)

The IR drop is the open item. The analysis feeds each tile's 7.2 mW at its
six 0.12 um M5 pins, where the M5 stubs and the eight-cut stacks to M8 take
about 6 mV of the 14 mV; the rest is the grid, whose east end lies about
20 um from the last bump. Stacks of more cuts break M6.W.2, so the next step
is wider M5 supply pins inside the tile.

The raw bus needs no early clock branch (design review S-4): after the tree
the slowest ``raw_o`` path has +25.9 ps at SS, with its register 4 ps after
the mean arrival::

   u_raw.raw_o[182]/CLK 383.1   raw_o[182] (out) 702.6   -495.0 output external delay   25.9 slack (MET)

Flat timing across the hierarchy (``make flat-timing``, both levels' final
netlists and SPEF) is not met in func mode at SS: -68.7 ps, TNS -1387 ps,
on the tile maps into the R8 group maps. The tiles' views give 166 to 202
ps of insertion at SS, but flat timing sees about 255 ps inside the tile, so
the tiles launch about 90 ps after the resolver captures. Skew over all
26,951 ``clk`` registers is 80.1 ps at SS and 48.2 ps at FF (limit 100).
Hold, shift mode and the boundary loop pass flat. The next step is to
balance the top's tree against the tile's measured insertion, not its
view's.
