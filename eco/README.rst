Release 1.2 ECO
===============

Release 1.2 makes the histogram's sampling interval programmable
(``HIST_INTERVAL``, see the interface). It is built as a functional ECO on
release 1.1's routed lane, so the tiles, the SRAM, the pins, the power grid
and every cell of the top that the change does not need stay as they were
signed off. Release 1.1's sources in ``rtl/``, ``model/``, ``tb/`` and
``tests/`` are not changed, and ``make`` still rebuilds its databases
exactly.

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``release_1_2.patch``
     - The change to the RTL, the reference model, the testbench, the case
       generator and the generated cases (``patch -p1`` from the project's
       root). The cases in it are written by the patched
       ``tests/gen_cases.py``.
   * - ``eco.mk``
     - The make rules, included by the top Makefile.
   * - ``cones.py``
     - Finds the registers whose next state changes and writes their
       fan-in cones from the new netlist as a change list.
   * - ``eco.tcl``
     - The ECO stage on the routed database.
   * - ``instances.tcl``
     - Lists the instances of the start database for ``cones.py``.
   * - ``design.json``
     - Release 1.2's design description for sign-off, naming the patched
       copies under ``build/dfe_lane_eco/source/``.

Steps
-----

``make final-eco`` runs these, each restarted only when its inputs' content
changes:

1. The sources are copied to ``build/dfe_lane_eco/source/`` and patched.
2. The patched RTL is synthesized with the lane's own settings.
3. ``cones.py`` compares the synthesized netlists of the two releases
   register by register. Each register input, macro input and output port
   is simulated over 512 random states of the registers and inputs, and
   those that agree are then proved equal by SAT (Yosys ``equiv_simple``).
   Those that differ or are not proved, and the inputs of new registers,
   are the changed endpoints. Their fan-in cones are taken from the new
   netlist down to registers, macros and ports. Where a net of such a cone
   is equal to a net of release 1.1 that the routed database still holds,
   found by simulation and then proved, the old net is used and the logic
   behind it is not copied.
4. ``eco.tcl`` runs on release 1.1's ``6_final.odb``:

   - every placed cell is held (FIRM) and the filler cells are removed;
   - the new registers are created as scan flops (SDFH), the cone cells as
     in the new netlist, and each changed endpoint is connected to its new
     cone;
   - gates whose outputs no longer reach a pin are removed, repeatedly;
   - each new cell starts at the mean place of the pins it meets and is
     then placed legally with one site of padding on either side, which
     leaves the router room among the held cells;
   - the new logic is repaired (slew, load, setup with 40 ps of margin,
     hold with 10 ps), with every held cell and every untouched net
     dont_touch, so that only new cells are sized and only touched nets are
     buffered. The session's timing is scoped to the endpoints the ECO can
     reach (those of the changed registers and those behind a touched
     net). The rest keeps its sign-off slack, and the placement estimate
     of its long routed wires would only stop the repair at paths that it
     may not change;
   - each new flop takes the clock leaf and scan enable of the nearest flop
     of its clock branch and enters the scan chain just before it; the
     chain file is written with the new lengths;
   - the wires of every touched net are removed, and only those nets are
     routed again, globally (incremental) and in detail. Every other net is
     dont_touch for the route. The router still adjusted metal patches and
     segment ends of some untouched nets beside new pins, which
     ``runs/eco.rst`` counts;
   - fillers are placed again and the held cells get their status back.

5. The flow's own finishing steps (fill, extraction, final report and the
   GDS merge) run on the result as on release 1.1.

Sign-off
--------

``signoff/dfe_lane_eco.toml`` signs off release 1.2 with the lane's locked
limits unchanged. Its ``[frozen]`` table starts from release 1.1's lane DEF
and holds the ports, pins, pin order, outline, the place of every cell and
macro, the clock tree and the grid on M8, M9 and their vias. What the ECO
must change there is listed as an exception with its reason. The goals bound
the cells added and removed, the nets routed again and the setup and hold
slack against release 1.1.

``make eco-picture`` draws the region of the new cells, marked in red
(it needs ImageMagick's ``convert``, which nothing else in the build uses).

``make checks-eco`` runs the project's own checks (flat timing with the
boundary loop, skew, SLVT share, layout targets, scan shift, four-state) on
the ECO layout, and ``make signoff`` runs them on both lane layouts.
``runs/eco.rst`` holds the record.

Release 1.3: spare cells and a metal-only change
================================================

Release 1.3 adds spare cells to the routed tile and to release 1.2's routed
lane (the spare base), and then makes ``HIST_SAMPLES`` saturate and ``ID``
read revision 0x03 with those spares and metal alone. The specification
gives the cluster, the counts and the reach. Releases 1.1 and 1.2 are
rebuilt as before.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``spare_plan.py``
     - Places the clusters from a routed DEF, and measures the reach of the
       placed spares against a limit (``--measure``).
   * - ``spares.tcl``
     - The spare stage on a routed database.
   * - ``spare.mk``
     - Make rules of the spare tile (``final-spare-tile``) and the spare
       lane (``final-spare-lane``), their reach checks and own checks
       (``checks-spare``).
   * - ``release_1_3.patch``
     - Release 1.3's change to the RTL, model, model tests, cases and
       tests, on release 1.2's patched sources; it adds the ``saturate``
       test (``tb/saturate/``, ``tests/run_saturate.sh``).
   * - ``release_1_3.tcl``
     - The change list: which spares, by kind and nearest gate, and which
       pins move to which net.
   * - ``metal.tcl``
     - The metal-only stage that runs the change list.
   * - ``base_layers.py``
     - Compares the layers below M1 of two GDS files, layer by layer.
   * - ``metal.mk``
     - Make rules of release 1.3 (``final-metal``, ``saturate``,
       ``prove-samples``, ``base-layers``, ``checks-metal``,
       ``spare-pictures``).
   * - ``formal/prove_samples.py``, ``formal/samples_props.sv``,
       ``formal/cell_stubs.sv``
     - Proof of ``HIST_SAMPLES`` on release 1.3's RTL (below), its
       properties, and stand-ins for the clock-gate cell and the SRAM.
   * - ``design_1_3.json``
     - Release 1.3's design description for sign-off.

Spare stage
-----------

``spares.tcl`` runs on a level's ``6_final.odb``. Fillers are removed and
every cell is held (FIRM). Each cluster's 14 cells start at the cluster's
target and are placed legally with a site of padding on either side, and
only the new cells move. The tie nets are the only nets routed: global
routing is incremental, and every other net is dont_touch for the detailed
route. Fillers come back, and the flow's fill, extraction, final report and
GDS merge follow. For the tile, the abstract is then written as before, and
the build fails if its LEF differs from the start's.

Metal-only stage
----------------

``metal.tcl`` reads the spare lane's ``6_final.odb`` and sources
``release_1_3.tcl``. A spare is taken by kind, the nearest unused one
(all its inputs still on a tie net) to a named gate. Its inputs leave the
tie net for the design's nets, its output drives a new net, and loads of
the design move to those nets. A used spare flop takes the clock and scan
enable of a neighbouring flop and enters the chain before it, and the chain
file is written again. Only the nets whose pins changed lose their wires and
are routed again. No cell is created, removed, moved or resized, and
fillers stay. ``base_layers.py`` then holds the GDS to the spare lane's on
every layer below M1, after it has found a shape planted on the active
layer of a copy.

The gates and nets that the change list names were found in the spare
lane's netlist. The counter's write-slot net and the terms of read-data
bit 0 were located by simulating the spare lane's netlist and release
1.3's synthesized netlist side by side, with the count and address flops
biased towards all ones and all zeros, and by trying each net of the read
multiplexer's cone as the place of the OR. Sign-off's equivalence check
then proves the patched layout equal to release 1.3's netlist.

Proof of the count
------------------

The ``saturate`` test forces the count to a few values near 2^32 - 1; a
fault of the all-ones term at any other count shows in no simulation.
``make prove-samples`` (run by ``checks-metal`` and by CI) therefore proves,
with SymbiYosys by k-induction at depth 10 on the histogram unit of release
1.3's RTL (SBY 0.68, Yosys 0.69 with ``read_slang``, Yices 2.7.0, about a
second), that in every reachable state:

- reset or a sweep at an edge gives a count of 0 at the next;
- a write slot below 2^32 - 1 adds one, and at 2^32 - 1 or with no write
  slot the count holds;
- at each write slot the count equals that of the edge before and the
  registered term equals the count's all-ones term (the RTL's assertions
  ``count_settled`` and ``full_term_current``, restated, since the Verilog
  reader here does not take their SVA; the script cuts them from its copy
  and fails if either is missing).

The only assumption is reset at the first edge. The SRAM's read data are
free at every edge and the clock gate passes the clock: the count depends
on neither. What a write slot is (a sample accepted, read and incremented)
is not part of the proof; the bench checks it against the model. The
script then applies six mutants of the change to its copy (a term without
bit 5, without bit 30, holding at 2^32 - 2, still wrapping, a sweep that
keeps the count, a count on every slot of a sample in flight) and passes
only if none is proved and the prover names the property each one breaks.
Only a proof by induction passes; a failed step, an error, a time-out or a
model with fewer assertions than the properties fails.

Sign-off
--------

``signoff/dfe_tile_spare.toml`` and ``signoff/dfe_lane_spare.toml`` sign
off the spare base with each level's locked limits. Their frozen tables
start from the tile of run R9 and the lane of run E3 and keep every cell,
connection and place, the clock tree (the spares' flops listed) and the
ports and pins. ``signoff/dfe_lane_metal.toml`` starts from the spare lane
and keeps the places, the base layers, the clock tree (the used spare flop
listed) and the grid on M8 and M9. The goals are in each file.

Release 1.5: the armed window in metal
======================================

Release 1.5 makes one RTL change at both grades, a register
``armed_before`` in ``dfe_registers.sv`` that keeps a timed command counted
as armed until it acts, and qualifies the 56 GBd grade's reset assertion
with ``ring_ready``. Both are patches on the patched sources of the release
before (``release_1_5.patch`` on release 1.3's, and it with
``release_1_5_g56.patch`` on release 1.4's), applied by ``make
r15-source`` under ``build/dfe_lane_r15/source`` and
``build/dfe_lane_g56_r15/source``.

The layouts change by the metal-only stage of release 1.3
(``metal.tcl``), with a change list for each lane: ``release_1_5.tcl`` on
release 1.3's routed lane and ``release_1_5_g56.tcl`` on the grade's. A
list takes its spares by kind and by the instance they should lie near,
and moves the loads of ``armed`` that the new RTL gives to ``waiting``.
Which loads those are was read from each netlist, by the registers each
gate reaches and by the inputs beside ``armed``, and the sign-off
command's equivalence of the final netlist with the patched RTL confirms
it. The grade's spares and their tie nets are dont_touch, so the stage
clears the flag on each spare it takes and on the tie net it leaves.

``signoff/dfe_lane_r15.toml`` and ``signoff/dfe_lane_g56_r15.toml`` sign
the two layouts off with the locked limits of their grade. Their frozen
tables start from the lane before and keep the places, the base layers,
the pins, the clock tree (the used spare flop listed) and the grid on M8
and M9, and their goals allow no cell added, removed, moved or resized and
at most 2 ps of setup or hold lost. Two planted faults in the armed logic,
and in the grade one in the assertion, must each fail the project's own
test (``make armed-edge-r15``, ``armed-edge-g56-r15``,
``ring-idle-reset-g56-r15``). ``runs/release_1_5.rst`` keeps the record.
