Lane outline
============

The first lane placement (L1, commit 419ab14) used a tile 38.0 um wide, the
plan's width, sized to 58% from the real area (89.9 um tall). The lane came
out 600.2 x 102.3 um, 5.87:1 against the required "about 4:1", and the
mid-array region was 67.5% full because it is only as tall as the tiles.
The layout check flagged the outline::

   MISS outline                   600.210 x 102.330 um, 5.87:1, about 4:1

The width of the lane is twelve tiles, ten channels, the region and the
strips, so only a narrower and taller tile brings it to 4:1 at the same
area. With W = 12 w + 144 um and H = h + 12.4 um, and the tile's core fixed
at 3,291 um2 (58% of 1,909 um2 after the scan swap), 560 sites (30.24 um)
and 419 rows (113.13 um) give 4.04:1. Run P3/L2 (commit ce4b92b):

.. list-table::
   :header-rows: 1

   * - Figure
     - L1
     - L2
   * - Lane die (um)
     - 600.2 x 102.3
     - 506.9 x 125.6
   * - Aspect
     - 5.87:1
     - 4.04:1
   * - Region fill
     - 67.5%
     - 54.2%
   * - Tile placed WNS
     - -8.0 ps
     - -7.6 ps
   * - Lane placed WNS
     - -19.4 ps
     - +23.1 ps

The top gained because the taller region shortens the control unit's and
the resolver's wires. Worst placed lane paths at L2 (excerpt of
``placed_timing.rpt``)::

   u_resolver.group_map[0][0]/D                 847.0  823.9   23.1 (MET)
   u_control.u_port.cross_rdata[1]/D            833.3  809.4   23.9 (MET)
   u_control.u_adapt.partial_sum[2][17]/D       834.9  810.2   24.7 (MET)
   u_control.u_registers.lane_on/D              844.1  815.2   28.9 (MET)
   boundary_loop: u_resolver.d_last[1]/D        826.4  670.1  156.3 (MET)

The worst tile path at P3 is still the correlation accumulate
(``sign10`` into the 15-bit counter, -7.6 ps), a ripple of about fourteen
full adders in one cycle. It is within the 5% placement limit and is the
first RTL fix for the clock-tree runs. Not checked here: hold (no tree
yet), routing, and the channels' repeater demand.
