Closure of both levels
======================

The first full pass (runs R5 and L3, commit 476a87c) left the lane open on
static IR drop, flat timing failing at SS and the tile's utilization out of
its band. This record takes each class to its cause. The tile runs R6 and
R7 and the lane runs L4 and L5 are in the runs table; the closing run from
a clean checkout is in :doc:`make_signoff`. The global route's last overflow
was removed later, with the tile R8 and the lane runs L6 and L7 built on a
new machine (section Global route at the start of detailed routing); the
closing runs from a clean checkout are in the last section.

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
The top already joins every tile strap at each of the 21 M8 straps of its
rail over the tile's height; with the wider pin the current spreads from
the middle to more of them. The bump array moved by 10.5 um so that both
rails have a column within 12 um of the end tiles' middles. The tile stacks went from eight rows of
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
   * - L7
     - M8 straps on the gcell grid (5.7 um pitch), R8's tile
     - 0.86% (tile 11)
     - 1.17% (SRAM)
   * - L8
     - M8 straps on the gcell grid, R7's tile (R9)
     - 0.87% (tile 11)
     - 1.18% (SRAM)

The tile's own drop is 0.20% on each rail (R7, limit 1.0%), so no cell sees
more than 1.23% against the lane's 3% per rail; with R9 (0.20%) and L8 it
is 1.38%. The scratch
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
in L5, with the flow's final setup slack at +21.6 ps. On the later grid that
step gave nothing back, and a swap by slack now follows it (26.7% in L8;
section Global route at the start of detailed routing).

Smaller findings
----------------

- The tile's port budgets in ``signoff/dfe_tile.toml`` now name their modes.
  Shift mode keeps the functional figures, and ``scan_en`` is budgeted in
  func mode only.
- Global route. L3 went to detailed routing with 10 gcell edges over the
  router's adjusted capacity, each by one track, and L5 with 3. The next
  section takes this to its cause; L7 starts detailed routing with none.
- ``doc/integration.rst`` is brought up to date with the views, clocks,
  budgets, power and pin orders.
- The closing sign-off runs from committed files only (:doc:`make_signoff`).

Global route at the start of detailed routing
---------------------------------------------

The lane was rebuilt from commit 5c379f3 (the files of L5) on a new
machine, by ``make grt-lane`` on an empty build folder. That build reached
the tile through the lane's netlist and synthesized it with the lane's list
of cells (a fault of the makefile, below), so the tile netlist differed from
R7's: 11,827 cells against 11,895. The trials of this section, and the runs
R8, L6 and L7, were made on that tile netlist. Its global route went to
detailed routing with 2 gcell edges one track
over the router's adjusted capacity, each a gcell of capacity 2 holding 3
wires at (234.8 to 236.0, 116.3 to 116.9) um: over tile 5's last VSS pin,
next to the mid-array region. Three other route seeds of the same placement
(``set_global_routing_random -seed`` 11, 12 and 13) left 4, 2 and 3 edges,
and ten of those eleven edges were gcells of capacity 2 over tile 5's last
two supply pins.

The cause is where the tiles' via stacks fall on the router's grid. Over a
tile the top has only M6 for horizontal wires. Each stack from a tile's M5
pin up to an M8 strap carries an M6 pad 0.444 um tall, and the pads of one
strap line up across the tile at every pin of its rail. The router's gcells
are 0.57 um square (its grid in ``5_1_grt.odb``), and with the M8 straps at a
5.4 um pitch the pads fell anywhere within them. A gcell that a pad mostly
covered kept one to three M6 tracks at the pad's column, and the 10% reserve
on M6 then took a whole track of them: a 3-track edge counts 2. Sinks in the
north of the region draw their wires along their own height, and where that
height was such a row, the third wire overflowed at the tile's last pin.

Tried on the same netlist, judged at global route:

.. list-table::
   :header-rows: 1

   * - Change
     - Edges over at detailed routing
     - Kept
   * - Stacks of 2, 3 or 4 cut rows in place of 6
     - 2, 1 and 3 (the pad's M6 stays 0.444 um tall; only the cuts change)
     - no
   * - Raw-sample first stage 4 um further into the region
     - 3: the same two edges and one more
     - no
   * - No reserve on M6 and M7 anywhere
     - 0, but the router's routability check then rates the tightest area
       at 115% of what detailed routing fills with ease, against 108%
     - no: it hides the rounding instead of removing it
   * - No reserve over the tiles, 10% elsewhere (per-area reserve)
     - the router counted 1,473 edges over the per-area reserve, which its
       routing did not follow
     - no
   * - M8 straps on the gcell grid (below)
     - 0
     - yes

The straps now repeat every ten gcells (5.7 um), the VDD strap three gcells
above the VSS one (spacing 0.75 um), and each strap's centre sits in the
middle of a gcell row (``flow/dfe_lane/pdn.tcl``). A pad then shuts the one
row at its own column and leaves the rows beside it whole, so no gcell keeps
a few tracks for the reserve to round away. The pair still straddles the
tiles' middle height for the static drop. ``flow/dfe_lane/gcell_check.tcl``
runs after global routing and stops the flow if the router's gcells are not
0.57 um from the origin or if an M8 strap over the tiles is off a row
centre; on the L5 layout it fails with 42 of 42 straps off.

.. list-table::
   :header-rows: 1

   * - Gcell edges over the adjusted capacity
     - 5.4 um straps (5c379f3)
     - Straps on the gcells (L7)
   * - First global route
     - 3
     - 0
   * - After slew repair, after timing repair
     - 3, 2
     - 1, 0
   * - At the start of detailed routing
     - 2
     - 0
   * - At the start of detailed routing, route seeds 11, 12 and 13
     - 4, 2, 3
     - 0, 0, 0 (on 3fcb858)

In L7 the one edge after slew repair (capacity 7, over tile 9 at y = 114 um,
not a pad row) is gone after the next incremental route. Detailed routing
ends with no violation. On R7's tile netlist, built as ``make signoff``
builds it (M4 and L8), the first global route ends with none, slew repair
leaves 2 edges on the vertical layers at the region's west edge (x = 238.8
and 241.1 um, capacities 16 and 28), and the next incremental route and the
start of detailed routing have none; on the old straps the same tile
netlist started detailed routing with 3 (L5, M3). The strap move cost the top's VSS grid at the SRAM
0.14 points of drop (1.03% to 1.17%, L5 to L7; 1.18% in L8); VDD went
from 0.82% to 0.86% (0.87% in L8).

The first whole sign-off on the new grid (L6, commit 3fcb858) failed on
``electrical``: one BUFx2 drove 37 scan-enable pins at 0.3235 ns against the
0.32 ns limit at SS. It was a BUFx8 after the clock tree (``4_cts.odb``) and
a BUFx2 after the global-route stage, whose timing repair sees no path
through the scan-enable tree (``scan_en`` is held at 0 in the flow's
constraints) and sized it down to just inside the limit, without the 10%
slew margin of the other repairs. ``flow/dfe_lane/scan_enable.tcl`` now marks
the tree's 356 buffers and inverters ``dont_touch`` from global routing on,
and the buffer stays a BUFx8. A ``repair_design`` pass after the power
recovery was tried first: it left 0.327 ns on the same pins and broke setup
on ``raw_i`` paths (-120.7 ps). L6 also failed ``record``, since its wire
length had moved by 4.5% from the recorded L5; L7 renewed the record.

The first ``make signoff`` from a clean checkout after these changes (M4,
commit 18d46d7) built the tile with its own list again, to R7's netlist
and figures, and the lane on it. Both levels passed every sign-off check
except the lane's ``record`` (power 111.77 mW and wire length 459,990 um
against L7's 109.57 mW and 450,387 um), but our SLVT check read 34.0% at the
top. The timing repair on the global routes had left +3.6 ps on a ``raw_o``
path, under the power recovery's 5 ps margin, and the recovery took all its
moves back (in L7 it started from +19.6 ps and resized 4,974 cells). Neither a recovery margin of 0 nor a repair aiming at
10 ps moved it (34.0% and 34.3%). ``flow/dfe_lane/vt_swap.tcl`` now follows
the recovery: each SLVT cell whose every path keeps over 40 ps takes the
LVT cell of its footprint, largest slack first, timed again before each
swap. On M4's netlist it swapped 1,539 of 2,360 candidates, for 26.7% SLVT
and a sign-off setup slack of +23.6 ps (L8, whole sign-off PASS, with flat
setup +12.5 ps and skew 71.2 ps at SS). A first version that swapped every
candidate of over 60 ps at once read -40.1 ps at sign-off, on a counter's
carry chain, and was dropped.

The makefile's fault: the lane's netlist gets its own list of cells not to
use (flops with an asynchronous clear are allowed for its reset
synchronizers) as a target-specific variable, and make passes such a
variable on to the target's prerequisites. The lane's netlist needs the
tile's slow view, so a build that starts at the lane synthesizes the tile
with the lane's list. ``make signoff`` builds the tile first and was never
affected. The variable is now ``private``; ``make -n grt-lane`` on an empty
build folder gave the tile the lane's list before and its own after.

Closing run from a clean checkout
---------------------------------

``make signoff`` and then ``make views views-readback view-correlation``
ran on a fresh clone with an empty HOME, 8 threads and an empty ``build/``
(the clone had no lock folder beside it, so ``lock`` is not applicable
there; the whole runs R7 and L5 compared the lock and passed it).

The first attempt, on commit 410a09b, built both levels to the same
figures as R7 and L5 and passed every check of ours, but the sign-off
command could not start one of the lane's mutant benches::

   ERROR mutants      0 of 1 items passed, 211 s
           error run: the bench did not start: prlimit: failed to execute .../mutants/bench0/test=adapt.sh: Text file busy
   SIGNOFF FAIL dfe_lane (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, faults

The script had just been written by the command itself, and the same draw
passed in L5 and in the tile's run of that attempt, so the whole run was
repeated on a new clone of commit 5a92591 (M2), which passed. A third run,
on commit c37036b after comment-only changes to the two grid scripts, hit
the same fault in the lane's mutants. ``make`` now bounds every sign-off
run to 8 cores (``SIGNOFF_JOBS``), as the whole runs R7 and L5 were, and
the run on commit 87a1700 (M3) passed: ``make signoff`` took 36 minutes
37 seconds and the views 52 seconds, with the same result lines as M2 and
the lane's DRC and mutants at 1,367 s and 1,330 s.

M2 took 22 minutes 41 seconds for ``make signoff`` and 39 seconds for the
views, their readback and the view comparison. Lines from its log::

   PASS  slack        30 of 30 items passed, 53 s
   PASS  drc          3 of 3 items passed, 204 s
   PASS  mutants      2 of 2 items passed, 312 s
   PASS  ir           2 of 2 items passed, 386 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dfe_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   PASS  slack        39 of 39 items passed, 81 s
   PASS  ir           2 of 2 items passed, 348 s
   PASS  mutants      2 of 2 items passed, 644 s
   PASS  drc          3 of 3 items passed, 753 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dfe_lane: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   flat func  ss  setup WNS 12.5 TNS 0.0  hold WNS 17.7 TNS 0.0  boundary_loop setup 149.7 hold 297.1 ps  (extracted parasitics, propagated clocks)  ok
   flat func  ff  setup WNS 173.1 TNS 0.0  hold WNS 7.4 TNS 0.0  boundary_loop setup 512.1 hold 141.3 ps  (extracted parasitics, propagated clocks)  ok
   flat shift ss  setup WNS 607.7 TNS 0.0  hold WNS 17.7 TNS 0.0  boundary_loop setup 9246.4 hold 297.1 ps  (extracted parasitics, propagated clocks)  ok
   flat shift ff  setup WNS 762.5 TNS 0.0  hold WNS 7.4 TNS 0.0  boundary_loop setup 9608.8 hold 141.3 ps  (extracted parasitics, propagated clocks)  ok
   clock skew ss: 26951 registers of clk (12 tiles, 2531 in the top), skew 52.6 ps, limit 100  ok
   clock skew ff: 26951 registers of clk (12 tiles, 2531 in the top), skew 37.8 ps, limit 100  ok
   slvt dfe_tile   7.3% of 13077 cells (SLVT 958, LVT 4262, RVT 7857), at most 32%  ok
   slvt dfe_lane  27.3% of 20573 cells (SLVT 5620, LVT 3338, RVT 11615), at most 32%  ok
   ok   outline, 3.5:1 to 4.5:1        506.736 x 126.090 um, 4.02:1, about 4:1
   ok   plain channels                 10 plain channels 9.936 to 9.936 um, at most 12
   ok   tile utilization               59.8% of the core (1966.7 of 3291.6 um2: scan netlist 1936.5, taps 30.3), target 58 +- 5
   ok   tile pin sides                 0 of 173 pins off their side
   ok   lane pin sides                 0 of 1333 pins off their side
   ok   lane pin order                 1333 of 1333 pins as in pins.csv, 0 off, 0 not in the layout, 0 not in the table
   ok   lane pin order document        doc/pin_order_section.rst as written from flow/dfe_lane/pins.csv
   scan_in to scan_out: 2035 flops, the pattern leaves after exactly 2035 shifts
   chain 15: 128 flops, the pattern leaves after exactly 128 shifts
   938 clk and 212 ring_clk cycles checked, 11 requests answered (3 refused), 0 unknown samples
   views readback: PASS (0 problems)
   ok   view correlation: largest difference 0.8 ps, tolerance 5.0 ps

The figures equal those of R7 and L5: the flow repeats exactly at a pinned
thread count, and ``record`` compared every main figure with
``signoff.csv``. The readback's lane rows, worst slack in ps (sign-off
session, then the database and the view with the budgets counted from the
``clk`` pin)::

   dfe_lane  ss     eq_i[*]      setup     52.7      52.7     52.7     52.8      0.1  ok
   dfe_lane  ss     dec_o[*]     setup    146.2     146.2    132.6    131.9     -0.7  ok
   dfe_lane  ss     raw_o[*]     setup     30.5      30.5    -12.7    -13.1     -0.4  ok
   dfe_lane  ff     eq_i[*]      hold      26.4      26.4     26.4     26.0     -0.3  ok

The readback was seen to fail once with the FF Liberty copied over the SS
one (on the working build)::

   FAIL dfe_lane ss raw_o[*] setup: FAIL view
   views readback: FAIL (10 problems)

``raw_o`` against the view reads -13.1 ps at SS where sign-off reads
+30.5 ps; the integration notes give the cause and the allowance a chip
flow needs.

Closing run of release 1.1
--------------------------

``make signoff`` and then ``make views views-readback view-correlation``
ran on a fresh clone of commit cec43dc with an empty HOME, 8 threads and an
empty ``build/`` (M5; no lock folder beside the clone, so ``lock`` is not
applicable there; the whole run L7 compared the lock and passed it, and
``signoff run --only lock`` on the working checkout of cec43dc passes at
both levels). Both took 35 minutes 30 seconds together,
and the make target ended with exit 0. The figures equal those of R9 and
L8, and ``record`` compared them with ``signoff.csv``. Lines from its log::

   PASS  slack        30 of 30 items passed, 62 s
   PASS  drc          3 of 3 items passed, 456 s
   PASS  ir           2 of 2 items passed, 542 s
   PASS  mutants      2 of 2 items passed, 560 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dfe_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   PASS  slack        39 of 39 items passed, 132 s
   PASS  ir           2 of 2 items passed, 450 s
   PASS  mutants      2 of 2 items passed, 1271 s
   PASS  drc          3 of 3 items passed, 1317 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dfe_lane: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   flat func  ss  setup WNS 12.5 TNS 0.0  hold WNS 17.7 TNS 0.0  boundary_loop setup 195.2 hold 288.7 ps  (extracted parasitics, propagated clocks)  ok
   flat func  ff  setup WNS 164.2 TNS 0.0  hold WNS 7.4 TNS 0.0  boundary_loop setup 531.3 hold 139.9 ps  (extracted parasitics, propagated clocks)  ok
   flat shift ss  setup WNS 501.4 TNS 0.0  hold WNS 17.7 TNS 0.0  boundary_loop setup 9291.9 hold 288.7 ps  (extracted parasitics, propagated clocks)  ok
   flat shift ff  setup WNS 712.8 TNS 0.0  hold WNS 7.4 TNS 0.0  boundary_loop setup 9628.0 hold 139.9 ps  (extracted parasitics, propagated clocks)  ok
   clock skew ss: 26951 registers of clk (12 tiles, 2531 in the top), skew 71.2 ps, limit 100  ok
   clock skew ff: 26951 registers of clk (12 tiles, 2531 in the top), skew 45.4 ps, limit 100  ok
   slvt dfe_tile   7.3% of 13077 cells (SLVT 958, LVT 4262, RVT 7857), at most 32%  ok
   slvt dfe_lane  26.7% of 21160 cells (SLVT 5648, LVT 3970, RVT 11542), at most 32%  ok
   ok   outline, 3.5:1 to 4.5:1        506.736 x 126.090 um, 4.02:1, about 4:1
   ok   plain channels                 10 plain channels 9.936 to 9.936 um, at most 12
   ok   tile utilization               59.8% of the core (1966.7 of 3291.6 um2: scan netlist 1936.5, taps 30.3), target 58 +- 5
   ok   tile pin sides                 0 of 173 pins off their side
   ok   lane pin sides                 0 of 1333 pins off their side
   ok   lane pin order                 1333 of 1333 pins as in pins.csv, 0 off, 0 not in the layout, 0 not in the table
   ok   lane pin order document        doc/pin_order_section.rst as written from flow/dfe_lane/pins.csv
   chain 0: 2035 flops, the pattern leaves after exactly 2035 shifts
   chain 15: 128 flops, the pattern leaves after exactly 128 shifts
   938 clk and 212 ring_clk cycles checked, 11 requests answered (3 refused), 0 unknown samples
   views readback: PASS (0 problems)
   ok   view correlation: largest difference 0.8 ps, tolerance 5.0 ps

Its lane's global route reports 2 edges over the adjusted capacity after
slew repair and none after the next incremental route or at the start of
detailed routing (the router's report lines are described in
``tools/README.rst``). Our own lines from that stage::

   M8 straps over the tiles centred on gcell rows of 0.57 um: 39
   SLVT cells with over 40.0 ps of slack swapped to LVT: 1539 of 2360

The readback's lane rows, worst slack in ps (sign-off session, then the
database and the view with the budgets counted from the ``clk`` pin)::

   dfe_lane  ss     eq_i[*]      setup     71.1      71.1     71.1     70.7     -0.4  ok
   dfe_lane  ss     dec_o[*]     setup    157.2     157.2    148.6    148.4     -0.2  ok
   dfe_lane  ss     raw_o[*]     setup     18.4      18.4    -11.3    -11.4     -0.1  ok
   dfe_lane  ff     eq_i[*]      hold      17.5      17.5     17.5     17.3     -0.1  ok
