Integration notes
=================

The lane ``dfe_lane`` is a hard block of 506.736 x 126.090 um. It holds one
east-west row of twelve ``dfe_tile`` instances and a top region between
tiles 5 and 6 with the resolver, the ring node, the raw-bus stages and the
histogram SRAM. It runs on ``clk`` at 1.107 GHz and ``ring_clk`` at
250 MHz. It takes the equalizer word from the south and gives decisions
and error signs to the north. The raw ADC word passes from west to east on
its way to the calibration engine, and the register ring runs from west to
east through every lane of the module. The ports and registers are
specified in :doc:`interface` and the design in :doc:`specification`. Every
pin's place is listed in `Pin order`_, as written from the pin table
``flow/dfe_lane/pins.csv``.

Speed grades
------------

The lane comes in two grades with the same function, footprint, pins, pin
order and register map. The 56 GBd grade (``dfe_lane_g56_r15`` on
``dfe_tile_g56``) drops in where the 53.125 GBd lane (``dfe_lane_r15`` on
``dfe_tile_spare``) stands, and ``ID`` reads revision 0x03 in both, so
software cannot tell them apart. Both are release 1.5 and are signed off.
What differs for the chip:

.. list-table::
   :header-rows: 1

   * - Item
     - 53.125 GBd (release 1.5, as 1.3)
     - 56 GBd grade (release 1.5, as 1.4; runs M12 and K2)
   * - ``clk``
     - 903.3 ps (1.107 GHz)
     - 857.1 ps (1.1667 GHz)
   * - ``eq_i`` input budget
     - 320 ps
     - 304 ps
   * - ``dec_o``, ``err_o`` output budget
     - 360 ps
     - 342 ps
   * - ``raw_i`` input, ``raw_o`` output budget
     - 495 ps each (``raw_o`` 482 ps against the views, see Port budgets)
     - 470 ps each (``raw_o`` 468 ps against the views)
   * - ``ring_i``, ``ring_o`` (``ring_clk``, 250 MHz)
     - 2,000 ps
     - 2,000 ps
   * - ``clk`` insertion, views at 10 ps transition, SS
     - 352.7 to 436.1 ps
     - 273.4 to 362.1 ps
   * - ``clk`` insertion, FF
     - 195.0 to 246.5 ps
     - 169.1 to 216.2 ps
   * - ``ring_clk`` insertion, SS and FF
     - 152.5 to 160.9 ps, 87.1 to 93.1 ps
     - 97.9 to 112.3 ps, 58.3 to 68.4 ps
   * - Power at TT on the workload
     - 111.7 mW
     - 116 mW
   * - Static IR drop, VDD and VSS
     - 0.87%, 1.18%
     - 0.91%, 1.21%
   * - Ring side sees the ``clk`` domain out of reset
     - two ``ring_clk`` edges after edge 38
     - two ``ring_clk`` edges after edge 34
   * - ``clk`` period for which ring requests keep their order with the
       reset
     - under 4 ns
     - under 1.33 ns

The chip's constraints for a grade take its budgets and period, and its
clock tree takes the insertion delay from that grade's views
(``build/views/g56`` for the 56 GBd grade).

Hand-off views
--------------

``make views`` writes the views of the lane and of its tile from their final
routed databases, for each speed grade in a folder of its own. Nothing there
is committed. The lane's netlist keeps the twelve tiles and the SRAM as
instances, so the tile's views go with the lane's. The target refuses to run
on the placed tile that CI uses (``TILE_VIEW_STAGE`` other than ``final``).

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Grade
     - Views
     - Built from
   * - 1.5
     - ``build/views/dfe_lane``, ``build/views/dfe_tile``
     - Release 1.5 at 53.125 GBd: its metal-only ECO's lane
       (``build/dfe_lane_r15``) and the tile with its spare cells
       (``build/dfe_tile_spare``), with ``constraints/dfe_lane.*.sdc`` and
       ``constraints/dfe_tile.*.sdc``
   * - g56
     - ``build/views/g56/dfe_lane``, ``build/views/g56/dfe_tile``
     - Release 1.5 of the 56 GBd grade: ``build/dfe_lane_g56_r15`` and
       ``build/dfe_tile_g56``, with ``constraints/dfe_lane_g56.*.sdc`` and
       ``constraints/dfe_tile_g56.*.sdc``

``make views-1.5`` and ``make views-g56`` build one grade alone. Both grades
come from one set of rules in ``scripts/views.mk``, and the folders of a
grade are make variables (``g56_dfe_tile_BUILD``, ``g56_dfe_lane_BUILD``,
``g56_dfe_tile_SDC``, ``g56_dfe_lane_SDC`` and ``VIEWS``), which can be set
on the command line.

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - View
     - Files
     - How it is made
   * - GDS
     - ``dfe_lane.gds``, ``dfe_tile.gds``
     - The flow's final GDS. The lane's already contains the tile layout
       and a cell ``fakeram7_256x32``, which is empty because the PDK has
       no SRAM layout.
   * - LEF
     - ``dfe_lane.lef``, ``dfe_tile.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed
       database: outline, signal pins, ``VDD`` and ``VSS`` pins, and a
       blockage over the whole block on every layer in use (M1 to M9 for
       the lane, M1 to M5 for the tile).
   * - Liberty, functional mode
     - ``dfe_lane_ss.lib``, ``_tt``, ``_ff`` and the tile's three
     - ``write_timing_model``, one session for each corner with only that
       corner's cell libraries (for the lane also the tile's functional
       view of the same corner and the SRAM's view). The parasitics are
       extracted, written as SPEF and read back first. The constraints are
       the committed functional SDC without its ``set_driving_cell`` lines,
       because a timing model would count the clock port's driver into
       every arc.
   * - Liberty, scan shift
     - ``dfe_lane_ss.shift.lib``, ``_tt``, ``_ff`` and the tile's three
       (``dfe_tile_ss.shift.lib`` and so on)
     - The same, from the committed shift SDC, in a session of its own
       that reads the SPEF of the functional session. Case analysis on
       ``scan_en`` is also left out, because a port held at a constant gets
       no arc at all. The view then has ``scan_en``'s setup and hold arcs,
       and every other arc stays as it is with the case analysis, but for
       the tile's minimum pulse width at ``clk``, which moves by less than
       0.5 ps.
   * - Netlist
     - ``dfe_lane.v``, ``dfe_tile.v``
     - The flow's final Verilog.
   * - SPEF
     - ``dfe_lane_ss.spef``, ``dfe_lane_ff.spef`` and the tile's pair
     - Written in the SS and FF sessions above. ASAP7 has one set of
       extraction rules, so both corners' files come from the same rules.
   * - SDC
     - ``dfe_lane_<corner>.func.sdc``, ``dfe_lane_<corner>.shift.sdc`` for
       SS, TT and FF, and the tile's six
     - ``write_sdc`` after the committed SDC of that mode has been read
       with the routed database and its SPEF at that corner, as sign-off
       reads it.

The committed SDC takes the reference point of every port budget from a
procedure of the sign-off installation (``at_mean_arrival``), which picks
the register whose clock arrival lies nearest the mean. In a written file
each budget stands as a plain number against that register, so the files
need no Tcl of the sign-off installation. Sign-off picks the register anew
in each corner's session, and it may be a different one at SS and at FF,
with a different common clock path to the launching registers. A file
written at one corner would therefore not match sign-off at another, and
we write one SDC for each mode and corner.

The lane's views and both levels' shift views come from
``flow/common/views.tcl``, and the SDC files from
``flow/common/write_mode_sdc.tcl``. The tile's LEF, functional Liberty and
SPEF are copies of what its abstract target writes with
``flow/dfe_tile/abstract.tcl`` into the tile's ``abstract`` folder, which
the lane's flow and sign-off read. The files without ``.shift`` in their
name are the functional views, named as before the shift views were added.
A timing model leaves out what the constraints make a false path, so where
hold is a false path at a port (the lane's reset and scan ports, and every
lane port in shift) the view has a setup arc and no hold arc.

Readback
~~~~~~~~

``make views-readback`` loads the views as a chip flow would and times the
ports against the routed databases, in both modes at SS, TT and FF, for
both grades (``make views-readback-1.5`` and ``views-readback-g56`` read
back one). It takes the views as they stand and builds none. For each
level, mode and corner it runs four sessions and reports the worst setup
and hold slack of each port group. The table goes to
``build/views/readback/table.txt`` and ``build/views/g56/readback/table.txt``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Session
     - Design and constraints
   * - signoff
     - The routed database with its SPEF and the committed SDC of the mode.
   * - delivered
     - The same database with the written SDC of that mode and corner.
   * - database
     - The same database with the boundary constraints: the written SDC's
       clocks, drivers, loads, derates and port exceptions, with every
       budget moved from its reference register to the clock pin by the
       clock arrival measured there.
   * - view
     - The view's LEF and the Liberty of the mode under a wrapper that
       instantiates the block, with the same boundary constraints. The LEF
       must match the routed die, have a power and a ground pin, block
       every layer that the routed layout uses, and have exactly the
       Liberty cell's pins.

Two things in the boundary constraints differ from the written SDC, because
a view can't show them. A bound on a port path that ignores clock latency
(``set_max_delay -ignore_clock_latency``, on the reset and scan ports and
on every port in shift) counts the latency in the database and view
sessions, since a view's arcs hold the block's clock insertion. Such rows
therefore read higher or lower than sign-off by that insertion. A path into
a block pin that has no arc of its own (each tile's unused ``ov_i[0]``) is
cut in the database session, since a bound from a port would otherwise make
that pin an endpoint that the view doesn't have.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Level
     - Mode
     - Port groups
   * - Lane
     - func
     - ``eq_i``, ``raw_i``, ``ring_i``, ``dec_o``, ``err_o``, ``raw_o``,
       ``ring_o`` (setup and hold), ``rst_n``, ``ring_rst_n``, ``scan_in``,
       ``scan_out`` (setup)
   * - Lane
     - shift
     - The same eleven groups, each setup alone
   * - Tile
     - func
     - ``x_i``, ``ov_i``, ``td_i``, ``hyp_i``, ``sel_i``, ``cw_*``,
       ``cc_clear_i``, ``cc_count_i``, ``cc_index_i``, ``ctl_enable_i``,
       ``mon_symbol_i``, ``rst_n``, ``scan_en``, ``scan_in``, ``dec_o``,
       ``err_o``, ``td_o``, ``map_o``, ``cc_data_o``, ``mon_level_o``,
       ``mon_bin_o``, ``scan_out`` (setup and hold)
   * - Tile
     - shift
     - The same without ``scan_en``

Where the constraints make hold a false path, a group reads back setup
alone, and its hold row must show no timed path in every session. The
groups are checked against the port list of the routed database. Every
port that a mode times must be in a group of that mode, every port in a
group must be timed there, and its pin in that mode's Liberty view must
have the arcs of its checks. The database's ports must equal the LEF's
pins and the netlist view's ports. The clock ports (``clk``, and
``ring_clk`` on the lane) are checked as clocks: each mode defines a clock
on them, and each view has them as clock pins. The table gives the number
of groups and says whether every port is covered. Three ports are left out
on purpose and reported with their reasons.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Level
     - Port
     - Reason
   * - Lane
     - ``scan_en``
     - Held by case analysis in both modes (0 in func, 1 in shift), so no
       path from it is timed. Its arcs in the shift views are checked to be
       present but are not compared with the database.
   * - Tile
     - ``ov_i[0]``
     - Not used inside the tile, which registers ``ov_i[15:1]`` only.
   * - Tile
     - ``cc_data_o[0]``
     - Driven by a tie-low cell, as the count is sent above a constant 0
       bit.

The readback fails when a view is missing or empty, a session fails, a
report cannot be read, the view differs from the database by more than
5 ps, the delivered SDC differs from the committed one by more than 5 ps,
or the coverage above is incomplete. It also fails when the lane's GDS has
a top cell other than ``dfe_lane``, or lacks the tile layout or the SRAM
cell. The views' arcs are tables over transition and load, so
interpolation leaves a few ps between a view and its database, while a
view of the wrong corner moves the slacks by tens to hundreds of ps. A
tolerance of 5 ps keeps the two apart and stays below the 8 ps hold
uncertainty. A tile layout inside the lane's GDS that differs from the
tile's own GDS is reported as a warning only.

The 56 GBd lane is meant to drop in where the 53.125 GBd lane stands, so
the readback of g56 also runs ``make views-pins``. It compares the g56
lane's LEF with that of grade 1.5 (``scripts/pin_compare.py``): macro name,
size, pin names and order, and each pin's direction, use, layers and
rectangles must be equal, and it fails on the first difference.

Spare cells
-----------

From release 1.3 both levels carry spare cells for metal-only fixes, in
clusters of 14 RVT cells (a scan flop, two each of NAND2, NOR2 and
inverters, AOI22, OAI22, XOR2, a buffer, a hold buffer and a tie-low and
tie-high cell; see the specification). Each tile holds 16 clusters and the
top 28. Every spare is named ``spare_cNN_KIND``. An unused spare has its
inputs on its cluster's tie-low net ``spare_cNN_tie0`` and its output open,
and its flop is on no scan chain. Release 1.3's change uses eight spares of
the top's clusters c01 and c04 (``eco/release_1_3.tcl``), and release 1.5's
four more of clusters c01 and c02 (``eco/release_1_5.tcl``), so 380 top
spares and all 224 of each tile remain. In the 56 GBd grade, whose spares
stand among the logic, release 1.5 uses five spares of the top's cluster
c06 (``eco/release_1_5_g56.tcl``). The views and netlists hold the spares as
cells, and timing sees the unused flops as unclocked registers with a tied
clock pin.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Uncertainty, setup and hold (ps)
   * - ``clk``
     - functional
     - 903.3 ps (1.107 GHz)
     - 27, 8
   * - ``ring_clk``
     - functional
     - 4 ns (250 MHz)
     - 120, 8
   * - ``clk`` and ``ring_clk``
     - scan shift
     - 10 ns (100 MHz)
     - as in the functional mode

Both clock pins sit in the middle of the top region's south edge, with
``clk`` as the middle pin. ``ring_clk`` is asynchronous to ``clk``. Neither
clock is divided or generated inside the lane, and no port uses a divided
clock. The lane's own tree drives the twelve tile clock pins and the top's
flops, so the chip's tree should treat the lane's ``clk`` pin as one sink
with the insertion delay of the lane's Liberty view
(``min_clock_tree_path`` and ``max_clock_tree_path`` of pin ``clk``). The
views of release 1.2 (the ECO's layout, run E3) give 352.5 ps to the
earliest and 436.1 ps to the latest register at SS, and 194.4 to 246.5 ps
at FF, for a 10 ps transition at the pin (``ring_clk``: 152.5 to 160.9 ps at
SS, 87.1 to 93.1 ps at FF). Release 1.1's views (run L8) gave 350.4 to
436.1 ps and 193.4 to 246.5 ps (``ring_clk``: 150.9 to 160.2 ps and 86.6 to
92.7 ps).

A chip flow that times the lane's netlist with the tile's views sees each
tile's own insertion from its ``clk`` pin to its earliest and latest
register. The table gives the rising edge from the tile's views of its
final layout (run R9, the netlist and layout of R7). The views tabulate it
over the transition at the pin (indices 0, 5, 10, 20, 40, 80, 160 and about
319 ps), and in the lane's final layout (run L8) the top delivers 20.2 to
33.0 ps at SS and 11.4 to 17.1 ps at FF, so we give the two indices around
that.

.. list-table::
   :header-rows: 1

   * - Corner
     - Transition index (ps)
     - Earliest register (ps)
     - Latest register (ps)
   * - SS
     - 20
     - 255.89
     - 289.12
   * - SS
     - 40
     - 263.73
     - 296.96
   * - FF
     - 10
     - 135.25
     - 157.13
   * - FF
     - 20
     - 138.41
     - 160.28

When the chip is timed with the lane's constraints, the crossings between
the two clocks are bounded to one ``clk`` period
(``set_max_delay -ignore_clock_latency``) with no hold check. They must not
be replaced by asynchronous clock groups, which would drop the bounds. The
boundary loop is reported as its own path group, ``boundary_loop``.

In scan shift ``scan_en`` is 1 and both clocks run at 100 MHz, and in
functional operation ``scan_en`` must be held at 0. The 16 chains are
stitched after placement, so their lengths belong to the final layouts
(runs R9 and L8 for release 1.1, and the chain files that the ECO stages
write for releases 1.2, 1.3 and 1.5). During shift the SRAM's enable is
held off, so its contents are not tested by the chains. Release 1.2's four
``HIST_INTERVAL`` flops join chain 13, just before the flops whose clock
leaf they share, and so do release 1.3's ``samples_full`` flop and release
1.5's ``armed_before`` flop, both spares. In the 56 GBd grade,
``armed_before`` joins chain 14 (845 flops; the grade's top chains are 844,
844, 845 and 128). The other spare flops (16 in each tile, 26 in the 53.125 GBd top
in release 1.5) are on no chain; their clock, scan enable, scan input and
data are tied low.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops, release 1.1
     - Flops, release 1.2
     - Flops, release 1.3
     - Flops, release 1.5
     - Clock
   * - 0 to 11, one through each tile
     - 2,035 each
     - 2,035 each
     - 2,035 each
     - 2,035 each
     - ``clk``
   * - 12 and 14, the top
     - 842 each
     - 842 each
     - 842 each
     - 842 each
     - ``clk``
   * - 13, the top
     - 842
     - 846
     - 847
     - 848
     - ``clk``
   * - 15, the ring node and its synchronizers
     - 128
     - 128
     - 128
     - 128
     - ``ring_clk``

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Release
   * - ``rst_n``
     - ``clk``
     - Two-flop synchronizer, then a stretch of 34 cycles and a registered
       fan-out tree
   * - ``ring_rst_n``
     - ``ring_clk``
     - Two-flop synchronizer

Both resets are active low. Each synchronizer clears at once when its pin
falls and releases in step with its own clock, so a pulse of any width is
taken, the two may be released at any time and in either order, and a
reset of one domain leaves the other running. Each reset port reaches only
its own synchronizer, and the constraints bound that path to one period of
its clock with no hold check.

Counting the first ``clk`` edge with ``rst_n`` high as edge 1, the ``clk``
domain leaves reset as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 2
     - The synchronizer releases.
   * - 34
     - In the 56 GBd grade, the ring side's view of the reset releases.
   * - 36
     - The stretch ends.
   * - 37, 38
     - The tree's root, then its leaves, follow.
   * - 39
     - Every unit's own reset register releases.
   * - 40
     - The first word is taken (E\ :sub:`0`).

While the ``clk`` domain is in reset, ``eq_i`` and ``raw_i`` are ignored.
``dec_o``, ``err_o`` and ``raw_o`` go to 0 at the fifth ``clk`` edge after
``rst_n`` falls, so ``clk`` must run for the outputs to clear. The ring
node answers every request for this lane with an error response. A
request that was crossing is aborted and gets its error response in a later
empty slot, while flits for other lanes pass as usual. The ring side sees
the lane out of reset two ``ring_clk`` edges after the tree's leaves rise,
and in the 56 GBd grade two ``ring_clk`` edges after edge 34. The grade
keeps its requests ordered with the reset only while ``clk`` runs faster
than 1.33 ns (release 1.3 up to 4 ns), so ring accesses around a reset
need ``clk`` at its rated period. After the release the first ten outputs are 0, ``raw_o``
gives 0 until its two stages refill, and the histogram clears itself at
E\ :sub:`0` to E\ :sub:`255`, answering accesses to its counters with busy
meanwhile.

From the first ``ring_clk`` edge after ``ring_rst_n`` falls, ``ring_o`` is 0
and ``ring_i`` is ignored. A ring reset of one lane therefore cuts the
chain for every lane behind it, and flits passing through that lane are
lost. A request that was crossing to ``clk`` is cancelled. A write that was
already applied stays applied but is not answered. After the release the
node ignores ``ring_i`` for two ``ring_clk`` edges, answers busy at the
next two (8 ns) and takes requests from the fifth. :doc:`interface` gives
the longest response times.
The datapath, adaptation and the histogram carry on through a ring reset.

Port budgets
------------

Each budget is the part of the usable period (876.3 ps for ``clk``, 3,880 ps
for ``ring_clk``) that the neighbour may take outside the lane. Every
minimum is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Edge
     - Clock
     - Outside (ps)
     - Left inside (ps)
   * - ``eq_i``
     - in
     - south
     - ``clk``
     - 320
     - 556
   * - ``dec_o``, ``err_o``
     - out
     - north
     - ``clk``
     - 360
     - 516
   * - ``raw_i``
     - in
     - west
     - ``clk``
     - 495
     - 381
   * - ``raw_o``
     - out
     - east
     - ``clk``
     - 495
     - 381
   * - ``ring_i``
     - in
     - west
     - ``ring_clk``
     - 2,000
     - 1,880
   * - ``ring_o``
     - out
     - east
     - ``ring_clk``
     - 2,000
     - 1,880

Budgets count from the mean clock arrival at the lane's own registers,
which is how sign-off defines them. Sign-off times the lane with every tile
as its view, so that mean covers the top's registers and not the tiles'.
The lane's insertion delay thus cancels out of every budget. For an input,
the neighbour's data must reach the lane's pin at most the budget after
that mean arrival, and must not change before it. For an output, the
neighbour's path from the lane's pin to its register may take the budget,
with no hold requirement beyond the pin. Every input was timed with a
``BUFx2_ASAP7_75t_R`` driving it and every output with a 5 fF load. Each
data port has its own buffer, placed in the lane's port strip next to its
pin.

A view has no register for a budget to refer to. Against the lane's view
the budgets must be counted from the ``clk`` pin plus the clock arrival at
the reference register that the written SDC names, and the readback writes
that arrival at each corner into
``build/views/readback/dfe_lane_database_func_<corner>.log``. Sign-off credits
the common clock path between the launching register and the reference
register on output ports. Against a view that credit is gone, so the output
slacks read lower than in sign-off. The readback of release 1.5's views
gives the worst slack of each output group at SS both ways (lane runs K1
and K2):

.. list-table::
   :header-rows: 1

   * - Ports
     - 53.125 GBd, sign-off (ps)
     - 53.125 GBd, against the view (ps)
     - 56 GBd, sign-off (ps)
     - 56 GBd, against the view (ps)
   * - ``dec_o``
     - +158.9
     - +150.2
     - +93.0
     - +87.3
   * - ``err_o``
     - +149.6
     - +140.8
     - +106.6
     - +100.8
   * - ``raw_o``
     - +17.5
     - -12.4
     - +21.8
     - -1.0

``raw_o`` does not meet its budget for a chip that times the lane by its
views: the lane takes 12.4 ps more than its share at 53.125 GBd and 1.0 ps
more in the 56 GBd grade. The difference from sign-off is the common clock
path between the ``raw_o`` registers and the reference register, whose
derates sign-off credits back. The calibration engine's capture register
is on the chip's own clock branch and gets no such credit, whether the
chip times the lane by its views or by its netlist and SPEF. The engine's
side of ``raw_o`` must therefore take at most 482 ps at 53.125 GBd (495 ps
less 12.4 ps, rounded down) and 468 ps in the 56 GBd grade (470 ps less
1.0 ps, rounded down), counted from the lane's ``clk`` pin plus the reference register's
clock arrival as above. The miss is listed in ``signoff/pending``, and
``make views-readback`` fails on it.

The chip must apply its 5% OCV derate to the lane instance's arcs, as to
any other cell (``set_timing_derate -cell_delay``). The views'
clock-to-output and clock insertion arcs are nominal, while their setup and
hold arcs already contain the lane's own 5% derates, so no ``-cell_check``
derate should be added on top.

Register ring
-------------

The lanes of the module form one chain on ``ring_clk``. The host drives
``ring_i`` of the first lane, each lane's ``ring_o`` drives ``ring_i`` of
the lane east of it, and the last lane's ``ring_o`` returns to the host.
Every ``ring_o`` bit lies at the height of its ``ring_i`` bit, so abutted
lanes join by straight wires. The flit format and the node's behaviour are
given in :doc:`interface`.

A request's hop field counts the nodes it must still pass. A node forwards
a request with hop above 0 after decrementing it, and takes a request with
hop 0 or answers it in the same slot. The first lane of the chain is
therefore hop 0 and the eighth hop 7, and the 3-bit field reaches the
module's eight lanes. A request whose hop exceeds the chain returns to the
host untaken. Responses pass later nodes unchanged, and a node sends its
own response in the next empty slot. Each node registers its output, so a
flit takes one ``ring_clk`` cycle through each lane. Each lane serves one
request at a time and answers a second one busy, but requests for
different lanes may be in flight together.

Between two lanes the chip's wire may take what is left of the 3,880 ps
usable period after the ``ring_o`` clock-to-output of one lane and the
``ring_i`` setup of the next, as their views give them, and after any
difference in ``ring_clk`` arrival between the two.

Raw-sample bus
--------------

The calibration engine east of the lane takes the 336-bit raw ADC word (48
samples of 7 bits) on ``clk`` through the lane. It enters on ``raw_i`` at the
west edge and passes two flop stages in the top region to ``raw_o`` at the
east edge. ``raw_o`` shows in the cycle after E\ :sub:`c+1` the value that
``raw_i`` had at E\ :sub:`c`, so the latency is exactly two ``clk``
cycles. Every ``raw_o`` bit lies at the height of its ``raw_i`` bit.

The bus runs whether the lane is on or off, and only a ``clk`` reset stops
it, with ``raw_o`` at 0. The driver of ``raw_i`` on the west gets the
495 ps budget above (470 ps in the 56 GBd grade), and the engine's side of
``raw_o`` gets 482 ps (468 ps), as Port budgets explains. The testbench checks ``raw_o`` against ``raw_i`` two edges
earlier in every run and measured ``bench_raw_latency_cycles`` = 2 in the
tile sign-off (run R9), whose bench runs the whole lane. The lane's
limits require exactly 2.

Power
-----

The lane's supply pins are its M9 straps over the whole die, 2 um wide,
with ``VDD`` and ``VSS`` in turn and each net repeating every 6 um. M8
straps lie below them, with via stacks down to the tiles' M5 straps, which
are the tiles' supply pins. Sign-off feeds the grid from a staggered array
of bumps on M9, given in ``signoff/dfe_lane.toml`` (``[power]``).

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump columns, x (um)
     - Bump rows, y (um)
   * - ``VDD``
     - 12 + 42k, k = 0 to 11 (12 to 474)
     - 10.5, 52.5, 94.5
   * - ``VSS``
     - 33 + 42k, k = 0 to 11 (33 to 495)
     - 31.5, 73.5, 115.5

Rows are 21 um apart with the two rails in turn, so the nearest bumps are
30 um apart and both rails have a column within 12 um of the end tiles'
middles. Each bump has a 16 um pad inside the die over the nearest M9
strap of its rail and feeds that strap at three points 6 um apart. The
analysis takes every bump as an ideal source, so the lane's figures hold
only with the supply brought in at these points. The chip's own drop down
to them is outside the lane's budget.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
     - Source
   * - Tile, each of twelve
     - 7.378
     - Tile sign-off (run R9)
   * - SRAM
     - 2.5
     - Estimate, set in the lane's limits
   * - Lane, all parts
     - 111.7 mW (with the SRAM estimate)
     - Lane sign-off of release 1.2 (run E3); 111.6 mW for release 1.1
       (run L8)

Sign-off takes power at the typical corner with the activity of the
testbench's workload run, which is simulated without cell delays, so glitch
power is left out. The lane's static IR drop may be 3% per rail from its M9
pins to any cell. A tile's cells see the top's drop to the tile pins plus
the tile's own drop, so the two levels share the 3% as 1.0% for the tile
and 2.0% for the top.

.. list-table::
   :header-rows: 1

   * - Level
     - ``VDD``
     - ``VSS``
     - Limit
   * - Tile (run R9)
     - 0.20%
     - 0.20%
     - 1.0%
   * - Top, to the tile pins (runs L8 and E3)
     - 0.87%
     - 1.18% (at the SRAM)
     - 2.0%

Added, the lane uses at most 1.38% of its 3% on the worse rail (1.18% at the top and 0.20% in a tile).

Histogram SRAM
--------------

The histogram is one ``fakeram7_256x32`` (single port, 8.36 x 42 um) at the
north end of the top region against tile 6. The PDK gives it a typical view
only (0.7 V, 25 C), which the lane's flow and sign-off read at every
corner. The constraints therefore derate its timing by 10% each way
(``set_timing_derate`` 0.90 early and 1.10 late on the macro). Its power is
taken as 2.5 mW for the lane's power and IR drop. Every figure that rests on
the macro is an estimate: the timing of paths to and from it, the lane's
power and the lane's IR drop. The PDK has no layout of it either, so its
cell in the lane's GDS is empty. The SRAM has no reset and is cleared by the
sweep after every ``clk`` reset, and it is not on a scan chain.

.. include:: pin_order_section.rst
