Closure of both levels
======================

The first full pass (runs R5 and L3, commit 476a87c) left the lane open on
static IR drop, flat timing failing at SS and the tile's utilization out of
its band. This record takes each class to its cause. The tile runs R6 and
R7 and the lane runs L4 and L5 are in the runs table; the closing run from
a clean checkout is in :doc:`make_signoff`.

Flat timing and the tile's views
--------------------------------

The tile's SS view gave 188 to 245 ps of clock insertion over its slew
range, while the routed tile's own tree reported 254 to 267 ps. The view
script extracted the routed tile but never read the result back, and the
timer then saw no wires at all. It now writes the SPEF and reads it in
before the model is written (``flow/dfe_tile/abstract.tcl``), and the SS view
gives 249 to 324 ps.

With the views right, flat timing still failed, for two reasons of its
own.

- The router adds a delay for gate inputs that switch together, and picks
  the gates that get it by a draw keyed on the instance's hierarchical
  name. Each of the twelve tile copies drew differently, so a carry chain
  that every copy meets with +49 ps read -13.2 ps in tile 0. Sign-off's
  timer has no such term; a plain OpenSTA run of the same flat netlist gave
  +49.0 ps at every copy. Our own timing sessions now turn the term off
  (``tools/timer.tcl``), the views included.
- The lane's port budgets count from the mean clock arrival at the lane's
  registers. Sign-off sees the tiles as views, so that mean covers the top's
  2,531 registers. In flat timing the tiles' 24,420 registers joined it,
  and the reference became a tile register clocked 68 ps before the
  ``raw_o`` registers, which read ``raw_o`` at -9.1 ps. Flat timing now takes
  the mean over the top's registers as sign-off does.

The lane's tree was then balanced on the corrected views (run L4).

.. list-table::
   :header-rows: 1

   * - Figure
     - L3 (before)
     - L5 (after)
   * - Tile view insertion at SS, min to max over the slew range
     - 188 to 269 ps
     - 249 to 392 ps
   * - Flat setup at SS, func
     - -68.7 ps, TNS -1,387 ps
     - +12.5 ps, TNS 0
   * - Flat hold at SS and FF, func
     - +9.9 ps (FF)
     - +17.7 ps, +7.4 ps
   * - Shift mode, setup and hold
     - clean
     - +607.7 ps, +7.4 ps
   * - Boundary loop at SS, setup and hold
     - +187.3 ps
     - +149.7 ps, +297.1 ps
   * - Skew across the hierarchy, SS and FF
     - 80.1 ps, 48.2 ps
     - 52.6 ps, 37.8 ps

``make flat-timing clock-skew`` on L5::

   flat func  ss  setup WNS 12.5 TNS 0.0  hold WNS 17.7 TNS 0.0  boundary_loop setup 149.7 hold 297.1 ps  (extracted parasitics, propagated clocks)  ok
   flat func  ff  setup WNS 173.1 TNS 0.0  hold WNS 7.4 TNS 0.0  boundary_loop setup 512.1 hold 141.3 ps  (extracted parasitics, propagated clocks)  ok
   flat shift ss  setup WNS 607.7 TNS 0.0  hold WNS 17.7 TNS 0.0  boundary_loop setup 9246.4 hold 297.1 ps  (extracted parasitics, propagated clocks)  ok
   flat shift ff  setup WNS 762.5 TNS 0.0  hold WNS 7.4 TNS 0.0  boundary_loop setup 9608.8 hold 141.3 ps  (extracted parasitics, propagated clocks)  ok
   clock skew ss: 26951 registers of clk (12 tiles, 2531 in the top), skew 52.6 ps, limit 100  ok
   clock skew ff: 26951 registers of clk (12 tiles, 2531 in the top), skew 37.8 ps, limit 100  ok

Views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

``make view-correlation`` times the lane twice at each corner, once with
every tile as its Liberty view (as sign-off times the lane) and once flat,
and compares the worst slack through each class of tile pins. On L5 the two
agree within 0.8 ps. The residual is the view's table interpolation on the
tile's output arcs; every class that crosses a lane port agrees within
0.4 ps. Before the port reference was fixed, ``dec_o``, ``err_o``, ``x_i``
and ``ov_i`` differed by up to 18.5 ps, which is how the second cause
above was found.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup SS, view / flat (ps)
     - Hold FF, view / flat (ps)
   * - ``map_o``
     - 48.3 / 49.2
     - 72.7 / 72.6
   * - ``td_o``
     - 163.9 / 164.5
     - 79.4 / 79.4
   * - ``dec_o``
     - 134.6 / 135.0
     - 52.4 / 52.4
   * - ``err_o``
     - 125.3 / 125.7
     - 61.0 / 61.0
   * - ``cc_data_o``
     - 123.9 / 124.5
     - 58.7 / 58.7
   * - ``mon_*`` out
     - 88.4 / 89.1
     - 83.5 / 83.5
   * - ``td_i``
     - 115.1 / 115.1
     - 98.4 / 98.4
   * - ``ov_i``
     - 129.7 / 129.7
     - 35.8 / 35.9
   * - ``hyp_i``
     - 41.2 / 41.1
     - 111.4 / 111.4
   * - ``x_i``
     - 110.1 / 110.1
     - 26.9 / 26.9

The table's figures are from the L4 layout; L5 changed only the top's
cells after global routing and gave the same largest difference (0.8 ps).

Lane IR drop
------------

The static analysis draws each tile's current at its middle height on its
M5 supply pins. With 0.12 um pins, the stub from that point to the nearest
M8 crossing and its stack took about 6 mV, and the VDD bump columns ended
20 um short of tile 11. The tile's M5 straps, which are its pins, are now
0.408 um wide, the widest on the track grid under the deck's 0.48 um limit.
The bump array moved by 10.5 um so that both rails have a column within
12 um of the end tiles' middles. The tile stacks went from eight rows of
cuts to six for the global route (below); the drop had room for it.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Lane VDD
     - Lane VSS
   * - L3
     - 0.12 um tile pins, old bump map
     - 2.01%
     - 1.65%
   * - scratch
     - 0.408 um tile pins (tile at 7.185 mW)
     - 1.16%
     - 0.95%
   * - scratch
     - and the bump map over both ends
     - 0.80%
     - 1.02%
   * - L5
     - six-row stacks, power recovery, final tile power
     - 0.82% (tile 11)
     - 1.03% (SRAM)

The tile's own drop is 0.20% on each rail (R7, limit 1.0%), so no cell sees
more than 1.23% against the lane's 3% per rail. The scratch
runs used a copy of the configuration with the tile's power given by hand,
because the lane takes it from the tile's own sign-off only once that
passes on the same layout.

Tile utilization and hold buffers
---------------------------------

The specification defines tile utilization as the density the core is
sized at, which the layout target now measures on the floorplan database:
59.8% (58 +- 5). The final density is reported beside it, not judged.

Hold repair had added 500 buffers to the tile, and 340 of them sat on
scan-input pins. A shift path is a register's output straight into its
neighbour's scan input, so it only misses hold when the two registers are
on different branches of the tree. Of the chain's links with hold buffers,
272 of 277 joined registers behind different clock gates. The chain is now
stitched one branch at a time, which left 42 buffers on scan inputs. The
hold margin went from 10 to 6 ps: the flow's estimate and sign-off agreed
within 1 ps on the worst hold path, and flat timing reads a tile's hold 4
to 6 ps worse than the tile alone. That moved one buffer.

The 304 left are in 185 chains: 133 on paths from the tile's input ports,
whose minimum budget is 0 at the mean arrival, and 52 from registers,
mostly the coefficient registers behind their write gates. A tighter input
budget would need the lane's own minimum at ``eq_i`` (0 in the limits) to
rise first, so it stays.

.. list-table::
   :header-rows: 1

   * - Figure
     - R5
     - R6 (chains by branch)
     - R7 (hold margin 6 ps)
   * - Hold buffers
     - 500
     - 305
     - 304
   * - of them on scan inputs
     - 340
     - 49
     - 42
   * - Clock tree buffers
     - 86
     - 160
     - 160
   * - Utilization as sized (scan netlist and taps)
     - 58.0% (not measured so)
     - 59.8%
     - 59.8%
   * - Final density without fill
     - 63.2%
     - 62.9%
     - 62.9%

The tree grew from 86 to 160 buffers with the new placement (insertion 284
to 302 ps against 254 to 267 ps), within the tile's 30 ps skew bound.

``make layout-targets`` on L5::

   info final_density                62.9% of the core (2069.0 of 3291.6 um2), not judged
   info   netlist                    11828 cells  1931.0 um2  58.7%
   info   taps                        1038 cells    30.3 um2   0.9%
   info   tree                         160 cells    23.5 um2   0.7%
   info   hold                         304 cells    25.1 um2   0.8%
   info   repair                       785 cells    59.0 um2   1.8%
   ok   tile utilization               59.8% of the core (1966.7 of 3291.6 um2: scan netlist 1936.5, taps 30.3), target 58 +- 5

SLVT share of the top
---------------------

With the tree balanced on the corrected views, repair after the tree sized
the whole top for slack and took it to 35.4% SLVT (limit 32%). The router's
recovery step on the global routes gives the slack beyond 5 ps back to
slower cells of the same footprint (``flow/dfe_lane/recover.tcl``): 27.3%
in L5, with the flow's final setup slack at +21.6 ps.

Smaller findings
----------------

- The tile's port budgets in ``signoff/dfe_tile.toml`` now name their modes.
  Shift mode keeps the functional figures, and ``scan_en`` is budgeted in
  func mode only.
- Global route. L3 went to detailed routing with 10 gcell edges over the
  router's adjusted capacity, each by one track. They sit where the tiles'
  via stacks shut M6 out of a band at every M8 strap, next to the mid-array
  region's west edge, and in the north port strip. In trials six-row
  stacks took the count from 5 to 2 (L4 has 2). A full second route after the repairs
  and changes to the capacity reserve were tried and made it no better (3
  to 22). **L5 still starts detailed routing with 3 such edges**, each of
  one track, all with free tracks by the router's own count, and detailed
  routing ends with no violation. This item is not closed.
- ``doc/integration.rst`` is brought up to date with the views, clocks,
  budgets, power and pin orders.
- The closing sign-off runs from committed files only (:doc:`make_signoff`).
