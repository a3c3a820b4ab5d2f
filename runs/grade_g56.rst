The 56 GBd grade
================

The 56 GBd grade is release 1.3's lane laid out anew with ``clk`` at
857.1 ps, as ``dfe_tile_g56`` and ``dfe_lane_g56`` (``make GRADE=g56``,
settings in ``flow/dfe_tile/g56.mk`` and ``flow/dfe_lane/g56.mk``). The
budgets and the plan are in the specification (56 GBd speed grade), the
review in the review table (R14-1 to R14-22). Run F1 laid out and signed
off the grade on release 1.3's RTL, and run M12, the whole ``make
signoff`` from a clean checkout, laid out the grade again with its lane
patch.

.. image:: grade_lane.png
   :width: 100%

The grade's lane of run M12 (``make GRADE=g56 grade-pictures``, scaled to
2,000 pixels wide) with its 28 spare clusters in red. The outline, the
tiles, the SRAM and the pins are release 1.3's.

Timing
------

Timed at 857.1 ps with the grade's budgets, release 1.3's layouts missed by
27.1 ps in the tile (84 endpoints: tail sum, ``hyp_i`` to the correlation
counters, the R7 chain and the tentative chain) and by 23.6 ps in the top
(24 endpoints: the adaptation adder, ``map_o`` into R8, the ring port's
read select and the register file). The cells on those paths were mostly
LVT and RVT. Synthesis at 857.1 ps, with the flow's repair and the top's
threshold recovery as in release 1.3, met every class in the first layout,
so the plan's RTL fallbacks were not needed. Each class against release
1.3, at SS (sign-off; flat rows from the project's flat timing):

.. list-table::
   :header-rows: 1

   * - Path class
     - 1.3 at 903.3 ps
     - 1.3 at 857.1 ps
     - F1 at 857.1 ps
   * - Tile, tail sum
     - +19.1
     - -27.1
     - +29.6
   * - Tile, correlation counters
     - +28.5
     - -17.7
     - +24.6
   * - Tile, R7 chain and histogram bin
     - +32.2
     - -14.0
     - +26.0
   * - Tile, tentative chain (R2)
     - +33.3
     - -12.9
     - +26.8
   * - Tile, ``hyp_i`` to the correlation counters
     - +21.8
     - -24.4
     - +44.7
   * - Top, adaptation adder
     - +22.6
     - -23.6
     - +43.3
   * - Top, register file
     - +43.9
     - -2.3
     - +53.5
   * - Top, ring port read select
     - +42.7
     - -3.5
     - +52.7
   * - ``map_o`` into R8 (flat)
     - +40.0
     - -6.2
     - +41.1
   * - Top to tile ``cc_*`` (flat)
     - +50.5
     - +4.3
     - +25.3
   * - ``raw_i``, ``raw_o``
     - +40.1, +47.0
     - +18.9, +25.8
     - +40.0, +46.8
   * - Boundary loop (flat)
     - +195.2
     - +149.0
     - +74.3

The worst paths of F1 are the tile's correlation counter
(``g_counter[19].ones10[0]`` to ``half_count[299]``, +24.6 ps, 22 cells of
which 11 full adders, 6 SLVT, 11 LVT and 5 RVT; release 1.3's was 18 cells,
1 SLVT and 17 LVT), the lane's ``scan_out`` bound on the tiles' views
(tile 1, +36.1 ps, a bound that carries nothing in operation) and, in flat
timing, tile 7's threshold register to ``tentative2[7]`` (+20.7 ps, 24
cells, 20 of them SLVT). The SLVT share stayed at 7.3% in the tile and fell
to 22.6% in the top, since the threshold recovery swapped 2,210 of 4,887
SLVT cells back to LVT.

Three classes of F1 lost more than the period. The boundary loop went from
+195.2 to +74.3 ps in flat timing: its data path is 76 ps longer and its
register drives about twice the load. The histogram's sample counter lost
88 ps, because synthesis now builds the saturating count into the counter,
where release 1.3 carries it on a spare flop. The ring reset synchronizer's
path to the ``clk`` side lost 267 ps through a chain of slow repeaters and
keeps about 300 ps. All three meet with margin, and none was changed.

Run M12 built the grade again from empty folders, with the lane patch of
the next section. The tile's RTL is unchanged and its layout came out as
F1's (every recorded figure equal, the wire length to 0.1 um). The top's
netlist differs by one register and its wires, and synthesis, placement,
the tree and repair took other paths: 9,471 synthesized cells where F1 had
9,939, and the adaptation adder is now the worst class, at +11.8 ps on the
tiles' views and +6.1 ps in flat timing (``partial_sum[0][0]`` to
``total[13]``; F1 +43.3 ps). The threshold recovery left more SLVT cells
(30.1% of the top, F1 22.6%), within the 32%. Every class meets, and no
setting was changed for it.

Spare cells
-----------

The grade places its spares with the logic (``eco/spares_placed.tcl``,
after detailed placement and the top's repair) and checks their reach from
every logic cell to the nearest spare of each kind
(``eco/spare_reach.py``). The place in the flow was decided by three runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Spares placed
     - Result
   * - G1
     - After detailed placement, spares legalized alone with every other
       cell held
     - Spares up to 26.3 um (tile) and 173 um (top) from their targets, in
       the nearest gap wide enough for the flop. Repair gave each spare
       input a tie cell of its own (288 tie cells in the tile), so spares
       and tie nets are dont_touch since.
   * - G2
     - After global placement, legalized with the logic
     - The tile's placement check stopped on the 16 unused spare flops,
       whose clocks are tied. The spares go in after that check.
   * - G3
     - After detailed placement and repair, every cell legalized together
     - Largest move 1.94 um (tile) and 18.7 um (top). Tile reach passes;
       the top's groups fail (ring node 44.7 um, adaptation 35.7 um,
       control 33.2 um, limit 32), and every logic cell 61.7 um (limit 60).
   * - G4, F1
     - As G3, the top's eight group clusters placed as one set
       (``eco/spare_plan_joint.py``)
     - Largest move 8.96 um in the top. Reach passes (below).

With two clusters to each group, the eight came in two heaps at about a
third and two thirds of the mid-array region's height, and nothing served
its ends. Placed as one set, they cover the region from 16 to 112 um.

.. list-table::
   :header-rows: 1

   * - Set
     - Limit
     - Largest distance to a spare of each kind, F1
     - The same, M12
   * - Every logic cell of the tile
     - 15 um
     - 13.6 to 15.0 um (``sdfh`` 15.0)
     - 13.6 to 14.7 um (``buf`` 14.7)
   * - Every logic cell of the top
     - 60 um
     - 56.3 to 59.6 um (``xor2``, a port buffer)
     - 55.9 to 57.8 um (``xor2``, a port buffer)
   * - Control unit, adaptation unit, histogram, ring node
     - 32 um
     - 17.9 to 19.3 um
     - 14.8 to 20.0 um

The margins are small in both levels (R14-6). The runs repeat exactly at a
pinned thread count, and ``checks-g56`` measures the reach on every build.
The tile's sign-off figures are the same in both runs, yet its reach
figures differ, and the reach script has not changed since F1. We did not
find why; the M12 column is what ``checks-g56`` measured in that build.

Bench at 857.1 ps
-----------------

In run F1, on release 1.3's RTL, three of the ten bench runs failed at both
levels, on the RTL and on both netlists::

   ERROR at 85.300 ns, segment 0 cycle 7: ring operation 0 ({valid 1 kind 00
   hop 0 address 001 data 00000000}): answer {valid 1 kind 11 hop 0 address
   001 data 00000002}, expected {valid 1 kind 10 hop 0 address 001 data
   00000060}

The cases of ``ring``, ``hist`` and ``interval`` send their first ring
access two cycles after the first word. Release 1.3's node reads the lane
out of reset two ``ring_clk`` edges after a reset leaf rises (edge 38), so
with a shorter ``clk`` the access can arrive first, and the lane answers
``error`` (data 2), as the register ring specifies for a ``clk`` domain in
reset. The cases, made for 903.3 ps, expect ok. The bench, built as the
sign-off builds it and run on release 1.3's RTL with only the period
changed, shows that the outcome depends on where the ``ring_clk`` edges
fall:

.. list-table::
   :header-rows: 1

   * - Period (ns)
     - 0.9033
     - 0.890
     - 0.880
     - 0.870
     - 0.866
     - 0.862
     - 0.859
     - 0.8571
   * - ``ring``
     - pass
     - pass
     - pass
     - pass
     - fail
     - fail
     - fail
     - fail

The cases and the bench are locked, so the change had to be in the lane.
We made two attempts, each a patch on release 1.3's lane
(``eco/release_1_4.patch``, the tile is untouched):

- The node's synchronizer took the end of the stretch (``held_n``,
  edge 36) in place of the leaf (commit e748418). All ten runs passed at
  857.1 and 903.3 ps. Its review (R14-16) found that the bench's phase
  passed by 225 ps, less than the crossing may take, and that 8 of 40
  phases of ``ring_clk`` still failed.
- The node reads a register of its own in the reset tree
  (``ring_view_rst_n``), released at edge 34 (commit 0594b26). Every run
  passes at every phase tried.

Runs that fail, by period, with the bench's own ``ring_clk`` phase (ten
runs each, compiled with assertions on):

.. list-table::
   :header-rows: 1

   * - Period (ns)
     - Release 1.3's RTL
     - Grade's RTL (edge 34)
   * - 0.75
     - ``ring``, ``hist``, ``interval``, ``reset_ring``
     - ``reset_ring``
   * - 0.78, 0.80
     - none
     - none
   * - 0.82, 0.84, 0.8571
     - ``ring``, ``hist``, ``interval``
     - none
   * - 0.87, 0.88, 0.9033
     - none
     - none
   * - 0.92, 0.95
     - ``ring``, ``hist``, ``interval``
     - none
   * - 1.0, 1.1, 1.2
     - none
     - none

At 0.75 ns ``reset_ring`` fails for both RTLs, for a cause that we did not
look into, since neither grade runs there. Phases of ``ring_clk`` that fail,
of 40 (0.0 to 3.9 ns after the bench's start, on a copy of the bench whose
``ring_clk`` start is a plusarg, not committed):

.. list-table::
   :header-rows: 1

   * - RTL, period
     - ``ring``, ``hist``, ``interval``
     - ``reset_clk``, ``reset_pulse``, ``reset_ring``
   * - Release 1.3, 903.3 ps
     - 24 each
     - 0
   * - First patch (edge 36), 857.1 ps
     - 8 each
     - 0
   * - Grade (edge 34), 857.1 ps
     - 0
     - 0
   * - Grade (edge 34), 903.3 ps
     - 0
     - 0

The early view must not let a request reach the ``clk`` side before its
units leave reset (R14-17). A directed test that floods the node with reads
across the release, built by hand with assertions on, showed where the order
breaks, at 40 phases for each period:

.. list-table::
   :header-rows: 1

   * - Period (ns)
     - 0.8571 to 1.33
     - 1.36
     - 1.4
     - 1.5
     - 2.0
   * - Phases with ``request_low_after_reset`` failing
     - 0
     - 1
     - 3
     - 10
     - 39

That is the 1.33 ns bound that the specification derives. The same test
with a 5 ns ``rst_n`` pulse at 44 places across the traffic, at four phases
and at 0.8571, 0.9033 and 1.2 ns, saw no failed assertion and no stall (at
least 118 answers in each trial). ``make reset-flood`` is the project's own
form of this test at 857.1 ps, in ``checks-g56``.

Release 1.3 and the grade
-------------------------

Release 1.3's figures are from runs T3 and X3 and release 1.3's flat
timing; the grade's from M12 and its ``checks-g56`` (the tile's equal F1's).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (903.3 ps)
     - Grade (857.1 ps, M12)
   * - Tile setup SS, hold FF
     - +19.1, +7.2 ps
     - +24.6, +5.7 ps
   * - Tile setup FF, hold SS
     - +262.7, +17.6 ps
     - +247.0, +17.4 ps
   * - Lane top setup SS, hold FF (tiles by views)
     - +22.6, +8.1 ps
     - +11.8, +9.1 ps
   * - Lane top setup FF, hold SS
     - +169.8, +22.5 ps
     - +167.6, +23.4 ps
   * - Shift mode, lane setup SS, hold FF
     - +505.1, +8.1 ps
     - +406.3, +9.1 ps
   * - Flat, setup SS, hold SS, hold FF
     - +12.5, +17.8, +7.4 ps
     - +6.1, +17.5, +8.1 ps
   * - Boundary loop, flat setup SS, hold FF
     - +195.2, +139.9 ps
     - +156.4, +109.0 ps
   * - Skew across the hierarchy, SS and FF
     - 69.5, 43.9 ps
     - 79.6, 43.5 ps
   * - Insertion, tile (mean arrival SS and FF)
     - 276.3, 152.1 ps
     - 243.7, 132.7 ps
   * - Insertion, lane ``clk`` (views, 10 ps at the pin), SS and FF
     - 352.7 to 436.1, 195.0 to 246.5 ps
     - 273.4 to 362.1, 169.1 to 216.2 ps
   * - IR drop, tile VDD and VSS
     - 0.20%, 0.20%
     - 0.22%, 0.21%
   * - IR drop, lane VDD and VSS
     - 0.87%, 1.18%
     - 0.91%, 1.21%
   * - Power at TT, workload
     - tile 7.38 mW, lane 111.7 mW
     - tile 7.72 mW, lane 116 mW (limit 122.9)
   * - DRC (sign-off deck, sampled windows), router violations
     - 0, 0
     - 0, 0
   * - Gcell edges over the adjusted capacity at the start of detailed
       routing, tile and top
     - 1, 0
     - 1, 1 (with free tracks)
   * - SLVT share, tile and top
     - 7.2%, 26.3%
     - 7.3%, 30.1%
   * - Tile utilization (scan netlist and taps)
     - 59.8%
     - 60.2%
   * - Cells after layout, tile and top
     - 13,301, 22,131
     - 13,337, 21,481
   * - Synthesized cells, tile and top
     - 11,895, 9,576
     - 12,083, 9,471
   * - Scan chains, tile and top
     - 2,035; 842, 847, 842, 128
     - 2,035; 844, 844, 844, 128
   * - Spares, tile and top
     - 224, 392 (8 used)
     - 224, 392
   * - Largest distance from a logic cell to a spare of each kind
     - tile 15.7 um, ring node 32.5 um, over the limits of 15 and 32
       (measured after its sign-off, ``runs/spares.rst``)
     - tile 14.7 um, groups 20.0 um, top 57.8 um (limits 15, 32 and 60)

In F1 the grade's global route ended with six gcell edges over the
capacity that the router keeps in reserve, in the mid-array region south of
the SRAM (x 251 to 260 um, y 22 to 30 um), where the histogram's, the
control unit's and two spare clusters' cells meet; in M12 one such edge
was left. Every such edge has free tracks, and detailed routing ended with
no violation, but release 1.3's top started its detailed routing with
none. The tile's one edge is there in release
1.3 too. The lane's chains hold the top's flops in a
different order from release 1.3's, because the grade was placed anew; the
chain ports and their count are the same.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - What it decided
     - Result
   * - G1
     - tile and lane, 6 threads
     - Place of the spares in the flow (above); the tile at 857.1 ps
       without any change of settings
     - Tile: setup +30.1 ps, hold +8.9 ps at sign-off; the bench's three
       cases fail (R14-1)
   * - G2, G3
     - tile and lane
     - Spares after the level's placement check, legalized with all cells
     - Top reach misses on the groups
   * - G4
     - lane
     - Joint group clusters; the lane's first sign-off at 857.1 ps
     - Setup +36.1 ps, hold +8.1 ps, IR 1.12%, DRC 0; power read 23.8 mW
       from a stale typical tile view (R14-5)
   * - F1
     - tile and lane, 4 threads, empty folders
     - The grade's layout on release 1.3's RTL, signed off with
       ``--record``
     - SIGNOFF OPEN at both levels, open only on the three bench cases;
       every own check passes (``checks-g56``)
   * - M12
     - every release and the grade with its lane patch, from a clean
       checkout of 0594b26, grade on 4 threads
     - The grade's final layout and its sign-off
     - ``dfe_tile_g56`` and ``dfe_lane_g56`` SIGNOFF PASS; every own check
       passes (``checks-g56`` with ``reset-flood``); views and readback
       of both grades pass

M12's tile sign-off of the grade first failed, since the grade's lane
sources, which its bench reads, were made only with the lane (mended in
7d2a750). It passed when run again in the same build. The lane's first
full sign-off failed only ``record``, whose figures had moved from F1's
(setup 36.1 to 11.8 ps, 9,939 to 9,471 synthesized cells, wire length
488,579 to 454,638 um). We recorded the four checks that give them
(``--record --only size,placement,routing,slack``) and ran the whole
sign-off again. Power and the count of timed endpoints stayed at F1's in
``runs/signoff.csv`` (116.3 mW and 14,776, against M12's 116.0 mW and
14,780)::

   PASS  crossings    10 of 10 items passed, 125 s
   PASS  slack        39 of 39 items passed, 162 s
   PASS  bench        14 of 14 items passed, 268 s
   PASS  gatesim      20 of 20 items passed, 505 s
   PASS  mutants      2 of 2 items passed, 2090 s
   PASS  drc          3 of 3 items passed, 2597 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dfe_lane_g56: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The mutant draw caught 30 of 30 over all modules and 18 of 20 in control
logic. Two survivors are listed. One holds ``update_pending`` of a tile's
coefficient unit at 1 in reset, so that the tile reloads its operands once
after reset; they hold their reset values then, since no ring write can
reach the tile before edge 41, so we see no output that could differ. The
other sets the histogram's tile pipeline to ones in reset; its value is
used only by counting, which starts after the 256-cycle clearing sweep.
Neither was proved equivalent by the sign-off command, the bench is locked,
and no test of ours catches them.

What was not run or not judged: the grade's DRC ran on the sign-off
command's sampled windows, as for every release; the SRAM has a typical
view only and a power estimate; the phase sweep and the period sweep of the
bench ran on Verilator builds outside the sign-off, and the flood test's
periods other than 857.1 ps on a build by hand.
