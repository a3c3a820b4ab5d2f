Spare cells and release 1.3
===========================

Release 1.3 adds spare cells to both hardened levels and then makes one
change in metal alone: ``HIST_SAMPLES`` holds at 2^32 - 1, and ``ID`` reads
revision 0x03. The spare base is the routed tile of run R9 and the routed
lane of release 1.2 (run E3), each with the spare stage on top
(``eco/spares.tcl``). The change is ``eco/release_1_3.tcl`` on the spare
lane. The plan and its derivation are in the specification (Spare cells),
the review in the review table (R13-1 to R13-8).

.. image:: spares_lane.png
   :width: 100%

Release 1.3's lane (``make spare-pictures``, scaled to 2,000 pixels wide):
the 28 clusters of the top in red, the eight spares that the change uses in
blue (clusters c01 and c04, beside the histogram and the control unit in
the mid-array region).

.. image:: spares_tile.png
   :width: 100%

The tile with its 16 clusters in red, turned a quarter (``make
spare-pictures``, turned and scaled to 1,200 pixels wide).

Spare base
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Share of logic cells
     - Largest distance, limit
     - Tie nets
     - Other nets the router changed
   * - Tile (run T3)
     - 16
     - 224 (208 on a net)
     - 1.71% of 13,077
     - 14.1 um, 15 um
     - 16
     - 13
   * - Top (run U3)
     - 28
     - 392 (364 on a net)
     - 1.80% of 21,739
     - 55.0 um, 60 um; control 27.1, adaptation 30.1, histogram 26.2,
       ring node 30.1 um, 32 um
     - 28
     - 225

Each cluster holds one ``SDFHx1``, two each of ``NAND2x1``, ``NOR2x1`` and
``INVx2``, one each of ``AOI22x1``, ``OAI22x1``, ``XOR2x2``, ``BUFx4``,
``HB1xp67``, ``TIELOx1`` and ``TIEHIx1``, all RVT. The SLVT share falls
from 7.3% to 7.2% in the tile and from 26.8% to 26.3% in the top. The
tie-high cells join no net until a fix uses them, so the sign-off command,
which counts cells on a net, reports 208 and 364 cells added; both goals
were set to 224 and 392 before the first run (T1) and now say why they are
208 and 364.

With every existing net dont_touch, the router still changed the wires of
neighbour nets to reach the new cells' pins: 13 in the tile (29 rerouted in
all, goal 32) and 225 in the top (253, goal 260). The top's goal was 56,
one neighbour for each tie net as the tile needed, until run U2 showed 225.
Why the router moves held wires, and why the top needs so many more, is
in "Why the router changed other nets" below. Only the tie nets are new. The tile's LEF is the start's byte for
byte, so the lane takes the spare tile unchanged.

The first plan put the clusters farthest point first and the top's group
clusters at their groups' centroids. The review (R13-3, R13-5) showed the
tile at 17.7 um against 15, and the top's cells up to 67.2 um from a spare;
the plan now places the group clusters first on their own cells and moves
the spread clusters to the middle of the cells they serve. The reach check
failed on the first placement and passes on this one.

Runs T1 and T2 were the tile's first whole sign-offs: T1 failed the
``cells_added`` goal (208 against 224) and ``record`` (no row yet), and T2
passed after the goal was corrected, with ``--record``. A rebuild then remade the tile's GDS with identical content
but a new file (``tools/tools.mk``, an input of every synthesis, had
changed), so T3 signed off the rebuilt file. Run U1 was stopped when the
tile's views were remade under it; U2 ran whole but failed ``levels``
(the tile's GDS had been rewritten after T2) and ``nets_rerouted``.

The metal-only change
---------------------

The first change list took the count's all-ones term from the end of the
counter's carry chain (the OR3 that gives NOT of bits 30:0) and gated the
write slot with it. It was proved equal to release 1.3's first RTL by
sign-off's equivalence (run X1), with nothing added and the base layers
unchanged, but flat timing at SS read -213.6 ps (TNS -4604.3 ps) on the
counter's own paths::

   u_histogram.hist_samples[1]$_DFFE_PP_/QN   522.4
   _15246_/Y (OR3x1, NOT of bits 30:0)        1074.1
   spare_c01_nor2_0/Y                         1135.4
   spare_c04_nor2_1/Y                         1177.9
   spare_c04_inv_1/Y                          1223.2
   remap148657/Y (AND2, the hold term)        1266.0
   rebuffer147472/Y                           1355.3
   u_histogram.hist_samples[22]$_DFFE_PP_/D   1445.3   slack -213.6

The term arrives after the time the hold term's own tree needs, so no
sizing could mend it. The count changes only in a write slot, in a sweep or
at reset, and write slots are four edges apart, so release 1.3's RTL takes
the term from a register (``samples_full``), which one spare flop holds
(run X2). Two RTL assertions hold the count unchanged on the edge before
each write slot and the registered term equal to the count's all-ones
term there; the first was seen to fail on a copy whose count also changes
in the increment slot.

In X2 the revision bit was ORed in at the response register's D and missed
by 18.0 ps on the read multiplexer's path. Simulating the spare lane's
netlist and release 1.3's netlist side by side, with each net of that
bit's cone tried as the place of the OR, found terms of the register
block's read data where the OR of the address decode alone gives release
1.3's response; ``eco__07652_`` has 217 ps of slack there. Run X3 is that
change list.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cluster
     - Use
   * - ``spare_c01_nor2_0``
     - c01 (control)
     - all-ones term of the count
   * - ``spare_c01_sdfh``
     - c01
     - ``samples_full``, on the count's clock leaf, chain 13 before
       ``hist_samples[31]``
   * - ``spare_c04_inv_1``, ``spare_c04_nand2_1``
     - c04 (histogram)
     - the write-slot term that also holds while full
   * - ``spare_c04_nand2_0``, ``spare_c04_inv_0``
     - c04
     - the old hold term for ``flight``
   * - ``spare_c01_inv_0``, ``spare_c01_nand2_0``
     - c01
     - the revision term of read-data bit 0

The stage rerouted 20 nets and no other: the two clusters' tie nets, the
eight new nets, and ten that gain or lose a pin (among them the clock
leaf, scan enable and scan input of the new chain place). Sign-off's frozen
check on X3::

   PASS  ports: 0 changes
   PASS  pins: 0 changes
   PASS  pin_order: 0 changes
   PASS  outline: 0 changes
   PASS  placement: 0 changes
   PASS  clock_tree: 0 changes
   PASS  base_layers: 0 changes
   PASS  layer/M8: 0 changes
   PASS  layer/M9: 0 changes
   PASS  layer/V7: 0 changes
   PASS  layer/V8: 0 changes
   PASS  listed: 0 frozen.except names that match no change

The base-layer check first finds a shape planted on the active layer of a
copy (``DIFFERS 11/0 active: 1 shapes``), and then::

   same    1/0 well
   same    1/251 well
   same    2/0 fin
   same    3/251 P_SUB
   same    7/0 gate
   same    10/0 gate cut
   same    11/0 active
   same    12/0 nselect
   same    13/0 pselect
   same    16/0 LIG
   same    17/0 LISD
   same    18/0 V0
   same    88/0 SDT
   same    97/0 SLVT
   same    98/0 LVT
   not held (metal, vias from V1, boundary, text): 100/0 19/0 19/2 19/251 20/0 20/2 20/251 21/0 235/0 25/0 30/0 31/0 35/0 40/0 40/2 40/251 45/0 50/0 50/2 50/251 55/0 60/0 65/0 70/0 75/0 80/0 80/2 80/251 85/0 90/0 90/2 90/251
   BASE LAYERS SAME on all 15 layers

Tests
-----

- Bench runs of release 1.2 on release 1.3's RTL and netlists: all ten
  pass in sign-off (bench and gatesim of X3). The cases differ from 1.2's
  only in the ID read of the ``ring`` and ``interval`` runs.
- ``saturate`` (``make saturate``), a test of our own that forces the
  count: in the RTL by a force released between edges, in a netlist by
  forcing each counter flop's D for one edge. With ``HIST_INTERVAL`` at 10
  each count lasts 4,096 words. It loads 2^32 - 3 and reads 2^32 - 2,
  2^32 - 1 and 2^32 - 1 again, after a ring reset and after more samples,
  then 0 during and after a ``hist_clear`` sweep and 1 and 2 after it, then
  0x7FFF_FFFF and 0x8000_0000 across bit 31, then 0 after a clk reset from
  2^32 - 1, and ID revision 0x03 twice. It passes on release 1.3's RTL, on
  its synthesized netlist and on the routed netlist of X3, and fails on
  release 1.2's RTL (four checks: revision 0x02 twice, the count wraps).
- Faults (``[[fault]]`` of ``dfe_lane_metal``): revision 0x02 fails the
  bench's ``ring`` run; the count held one short and the count still
  wrapping each fail ``saturate``. No bench run comes near 2^32 samples,
  so the bench itself does not catch the last two.

Sign-off
--------

Lines from the whole runs T3, U3 and X3, in that order::

   PASS  frozen       8 of 8 items passed, 53 s
   PASS  equiv        5 of 5 items passed, 87 s
   PASS  drc          3 of 3 items passed, 522 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS dfe_tile_spare: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   PASS  equiv        6 of 6 items passed, 88 s
   PASS  frozen       8 of 8 items passed, 94 s
   PASS  drc          3 of 3 items passed, 1586 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        14 of 14 items passed, 0 s
   SIGNOFF PASS dfe_lane_spare: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       12 of 12 items passed, 91 s
   PASS  equiv        6 of 6 items passed, 102 s
   PASS  drc          3 of 3 items passed, 1368 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  faults       3 of 3 items passed, 118 s
   SIGNOFF PASS dfe_lane_metal: 31 passed; not applicable: antenna, rebuilt, record

The faults of X3: revision 0x02 was caught by the bench's ``ring`` run
(``data 44461302``, expected ``44461303``), and both saturation faults by
``make saturate-rtl``, which printed ``SATURATE FAIL``.

Before and after
----------------

Figures from the whole sign-off runs E3, U3 and X3 and from ``make
checks-eco``, ``make checks-spare`` and ``make checks-metal``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.2 (E3)
     - Spare base (U3)
     - Release 1.3 (X3)
   * - Setup slack, func, SS (top, tiles by view)
     - +23.4 ps
     - +23.4 ps
     - +22.6 ps
   * - Hold slack, func, SS
     - +22.5 ps
     - +22.5 ps
     - +22.5 ps
   * - Setup slack, func, FF
     - +169.6 ps
     - +169.6 ps
     - +169.8 ps
   * - Hold slack, func, FF
     - +8.1 ps
     - +8.1 ps
     - +8.1 ps
   * - Setup slack, shift, SS
     - +505.1 ps
     - +505.1 ps
     - +505.1 ps
   * - Flat timing, func SS: setup, hold
     - +12.5 ps, +17.7 ps
     - +12.5 ps, +17.8 ps
     - +12.5 ps, +17.8 ps
   * - Flat timing, func FF: setup, hold
     - +169.6 ps, +7.4 ps
     - +164.2 ps, +7.4 ps
     - +164.4 ps, +7.4 ps
   * - Flat timing, shift SS setup, shift FF hold
     - +498.2 ps, +7.4 ps
     - +498.2 ps, +7.4 ps
     - +498.1 ps, +7.4 ps
   * - Boundary loop, setup SS, hold FF (flat)
     - +195.2 ps, +139.9 ps
     - +195.2 ps, +139.9 ps
     - +195.2 ps, +139.9 ps
   * - Skew across the hierarchy, SS and FF (flat)
     - 69.5 ps, 44.6 ps
     - 69.6 ps, 43.9 ps
     - 69.5 ps, 43.9 ps
   * - Static drop, VDD
     - 0.87% (gen_tiles[11].u_tile)
     - 0.87% (gen_tiles[11].u_tile)
     - 0.87% (gen_tiles[11].u_tile)
   * - Static drop, VSS
     - 1.18% (u_histogram.u_ram.u_macro)
     - 1.18% (u_histogram.u_ram.u_macro)
     - 1.18% (u_histogram.u_ram.u_macro)
   * - Power, TT, workload
     - 111.7 mW
     - 111.7 mW
     - 111.7 mW
   * - DRC (deck)
     - 0
     - 0
     - 0
   * - Cells in the top, cell area
     - 21,739, 2,877.7 um2
     - 22,131, 2,920.6 um2
     - 22,131, 2,920.6 um2
   * - SLVT share of the top
     - 26.8%
     - 26.3%
     - 26.3%
   * - Scan chains of the top
     - 842, 846, 842, 128
     - 842, 846, 842, 128
     - 842, 847, 842, 128
   * - Frozen: cells added, removed, moved, resized; nets rerouted
     - 1301, 722, 0, 0; 3777
     - 364, 0, 0, 0; 253
     - 0, 0, 0, 0; 20
   * - Verdict
     - PASS
     - PASS
     - PASS

Closing run
-----------

``make signoff`` and then ``make views views-readback`` ran on a fresh
clone of commit 4fbe50f with an empty HOME, 8 threads and an empty
``build/`` (M7; no lock folder beside the clone, so ``lock`` is not
applicable there). ``make signoff`` took 137 minutes and gave SIGNOFF PASS
at five configurations, with ``record`` comparing each with
``signoff.csv``, and every own check passed on all four lane layouts
(``checks``, ``checks-eco``, ``checks-spare``, ``checks-metal`` with
``saturate``) and the base-layer check. It failed ``dfe_lane_metal``::

   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/dfe_lane_metal/synth/dfe_lane.v
   ERROR equiv        0 of 1 items passed, 49 s
   ERROR gatesim      10 of 11 items passed, 317 s
   FAIL  record       17 of 18 items passed, 0 s
   SIGNOFF FAIL dfe_lane_metal (not signed off): 27 passed; failed: gatesim, size, equiv, record; not applicable: lock, antenna, rebuilt

The metal-only stage does not need release 1.3's synthesized netlist, and
the checks that do ran after the sign-off, so the file did not exist yet:
a gap of the makefile, not of the layout. Commit a5472f5 makes
``signoff-1.3`` build it first. In the same clone, updated to a5472f5,
``make synth-metal`` and a whole sign-off of ``dfe_lane_metal`` then gave
SIGNOFF PASS, with ``record`` comparing every figure with ``signoff.csv`` (M7b)::

   PASS  size         2 of 2 items passed, 54 s
   PASS  equiv        6 of 6 items passed, 167 s
   PASS  gatesim      20 of 20 items passed, 440 s
   PASS  faults       3 of 3 items passed, 137 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dfe_lane_metal: 31 passed; not applicable: lock, antenna, rebuilt

That sign-off took 33 minutes, beside a CI run of a5472f5 on a clean clone
(17.5 minutes, exit 0). In M7, ``make views views-readback`` built release
1.3's views and read them back (``views readback: PASS (0 problems)``).

``make signoff`` and ``make views views-readback`` then ran again on a
fresh clone of commit 96aad3c (a5472f5 with records only) in the same way
(M8: empty HOME, 8 threads, ``SIGNOFF_JOBS=8``, empty ``build/``).
``make signoff`` took 142 minutes and exited 0, with SIGNOFF PASS at all
six configurations, ``record`` comparing each with ``signoff.csv``::

   SIGNOFF PASS dfe_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS dfe_lane: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS dfe_lane_eco: 31 passed; not applicable: lock, antenna, rebuilt
   SIGNOFF PASS dfe_tile_spare: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS dfe_lane_spare: 30 passed; not applicable: lock, antenna, rebuilt, faults
   BASE LAYERS SAME on all 15 layers
   SIGNOFF PASS dfe_lane_metal: 31 passed; not applicable: lock, antenna, rebuilt

Every own check passed on the four lane layouts (``checks``,
``checks-eco``, ``checks-spare``, ``checks-metal``; ``make signoff`` fails
on any of them), with ``saturate rtl: PASS`` and ``saturate netlist:
PASS`` for both netlists. The six final DEFs are byte for byte those of
runs R9, N1, E3, T3, U3 and X3 in the working build. ``make views
views-readback`` built release 1.3's views and read them back in under a
minute (``views readback: PASS (0 problems)``). ``lock`` is not applicable
in a clone, as in M7.

The proof of the count (``make prove-samples``, below) came after M8, in
commit 7607784; it is part of ``checks-metal`` and CI from that commit on,
and ran alone on the working build and in CI, not in M8. CI (``make ci``,
empty HOME) passed on a clean clone of 7607784 in 14.3 minutes, with
``PROVE PASS`` and ``MUTANTS PASS: 6 of 6 mutants not proved``.

Proof of the count
------------------

``saturate`` forces a few counts near 2^32 - 1, so a fault of the all-ones
term at any other count shows in no simulation. ``make prove-samples``
proves the count's next state and the registered term for every count, by
induction on release 1.3's histogram unit (``eco/README.rst``), and then
refuses six mutants of the change. On the working build at commit 7607784::

   PROVE PASS: 5 properties of HIST_SAMPLES proved by k-induction at depth 10
   drops_bit_5          refused   UNKNOWN, property full_term (the all-ones term leaves out bit 5)
   drops_bit_30         refused   UNKNOWN, property full_term (the all-ones term leaves out bit 30)
   saturate_short       refused   UNKNOWN, property full_term (the count holds at 2^32 - 2)
   still_wrapping       refused   UNKNOWN, property hold (the count wraps to 0 as in release 1.2)
   sweep_keeps_count    refused   UNKNOWN, property clear (a sweep no longer clears the count)
   counts_every_slot    refused   UNKNOWN, property hold (the count takes any slot of a sample in flight)
   MUTANTS PASS: 6 of 6 mutants not proved

A mutant is refused when the induction step fails on a named property
(UNKNOWN: no proof at depth 10). A counterexample from reset needs more
than the base case's 10 edges (the sweep after reset alone takes 256), and
for the first four about 2^32 write slots. On release 1.2's RTL the proof fails at once
(``PROVE FAIL: the RTL's assertion count_settled was found 0 times``).

What was not run
----------------

- The review's formal proof that the registered term equals the
  combinational one was run in the review, not added to the project; the
  project's own proof (``make prove-samples``) holds the count and the
  registered term at every count instead. What a write slot is (a sample
  accepted, read and incremented) is outside that proof and is checked by
  the bench against the model.
- No gate-level fault of the changed cone was simulated; the netlists are
  proved equal to release 1.3's netlist instead.
- The top's spare stage changed the wires of 225 untouched nets (above,
  with the cause below).
- The spares' reach is measured to the middle of a cluster, not to each
  cell. A cluster's cells lie within 2.4 um (tile) and 9.2 um (top) of
  that middle, measured at the cells' corners. Measured from each logic
  cell to the nearest spare of each kind (``eco/spare_reach.py``, which the
  56 GBd grade uses), release 1.3 misses its limits: the tile by 0.7 um
  (``sdfh`` at 15.7 um, limit 15) and the ring node by 0.5 um (``aoi22``
  at 32.5 um, limit 32); every other kind and set is within them. Release
  1.3 stays signed off on the cluster-middle measure.

Why the router changed other nets
---------------------------------

The spare stage holds every net of the start as dont_touch before detailed
routing, yet U3 changed the wires of 225 existing nets and T3 those of 13.
We reran the stage on the same starts outside the build, writing a DEF after
each step, and compared the NETS section net by net. The reruns gave U3's
and T3's databases byte for byte. No wire changes at the removal of the
fillers, the incremental global route, the placement of the spares or the
filler placement. Every change is made in the detailed router's call. The
finishing steps change no wire either, because ``6_1_fill.odb`` equals the
stage's ``5_route.odb`` and a DEF written from that database equals
``final.def``. No change is an artefact of how the DEF is written. Every
changed net lost shapes and gained others, and no net changed its pins or
properties.

The router does not keep held nets. Sound wires that are already in the
design are loaded and kept unless the router needs the room, and then it
moves them, dont_touch or not. A rerun without setting dont_touch on any net
gave the same databases byte for byte, in both levels. The router has two
reasons to move a held wire. First, ``SDFHx1`` is the only spare with shapes
on M2 (its D, SI and SE pins and an obstruction), and it can land under held
M2 wires. Checked before the tie nets were routed, the top had 48 M2
violations between held wires and 11 of the new flops (29 of them shorts)
and the tile had 13 shorts with 8 flops. Those are 25 nets in the top and
10 in the tile, and the router moved every one of them. Second, the router
makes room for the tie nets, which reach 26 inputs in each cluster. With
the tie nets left open it changed 27 nets in the top and 10 in the tile.
With clusters that lack the flop, so that only the tie nets ask for room,
it changed 309 and 3. The counts move with the course the repair takes, so
the classes below are by shape and not by reason.

.. list-table::
   :header-rows: 1

   * - Change of an existing net
     - Top (U3)
     - Tile (T3)
   * - Held M2 wire in conflict with a new flop's M2 pin or obstruction
     - 25
     - 10
   * - Wire rerouted, pin vias kept
     - 130
     - 2
   * - Wire rerouted, and the M1 via on an existing cell's pin moved
     - 58
     - 0
   * - Metal patch only, moved or added
     - 12
     - 1
   * - All
     - 225
     - 13

Every changed net has a changed shape within 2.3 um of a spare cell in the
top and within 0.35 um in the tile, and within 2.5 um of a tie net's wire.
In the top the changed nets lost 1,948 shapes and gained 2,373, for 5.8 um
more wire, and their highest changed layer is M4 for 83 of them and M6 or
M7 for 51. Two examples from the top, in database units (1,000 per micron)
with the DEF's ``*`` written out::

   _00635_ (over spare_c00_sdfh/SI)
     E3         M2 ( 249237 26577 ) ( 249885 26577 )   M3 ( 249885 26577 ) ( 249885 27927 )
     U3         M3 ( 249237 26577 ) ( 249237 27084 )   M4 ( 249237 27084 ) ( 249885 27084 )
                M3 ( 249885 27084 ) ( 249885 27927 )
   _00356_ (beside spare_c05_tiehi)
     E3         M1 ( 257715 27999 ) VIA12   M2 ( 257715 27999 ) ( 257769 27999 )
     U3         M1 ( 257715 27963 ) VIA12   M2 ( 257715 27963 ) ( 257769 27963 )

The top needs so many more because three of its group clusters share the
most crowded patch of the mid-array region. Clusters c00 (control), c02
(adaptation) and c05 (histogram) account for 31, 40 and 139 of the 225 nets.
Around their targets logic cells cover 82% to 93% of an 8 um square, with
2,460 to 2,630 um of held M2 to M4 wire in it. The other group clusters see
60% to 67% and 1,010 to 1,640 um, and the tile's clusters at most 76% and
1,530 um. With so few free sites the cells of these three clusters were
placed up to 8.5 um from their targets and spread over 12 to 17 um (width
plus height), so their tie nets are 21 to 26 um long against 6 to 10 um
elsewhere. The top's detailed route went through six iterations to reach
no violation (114, 44, 74, 32, 22 and 0), against the tile's three (22, 1
and 0).

Note that the stage's own report counts only the tie nets it made (28 and
16), so it cannot show the neighbours. Holding the wires harder does not
work. With the wires of every held net marked FIXED, the tile's route
stopped at once because one spare input (``spare_c12_xor2/A``) had no way
in. This was not tried on the top.

A flow that places the spares before routing avoids the problem. No wire
exists when the spares go in, so nothing is held and no count of rerouted
nets applies, and the router routes around the flops' M2 shapes from the
start. It gives up the signed-off routing of the start, so it fits a level
that is routed anew. The 56 GBd grade is such a level, and its flow places
the spares with the logic after detailed placement
(``eco/spares_placed.tcl``, ``runs/grade_g56.rst``).
