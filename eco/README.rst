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
