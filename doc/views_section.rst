Hand-off views
--------------

``make views`` writes the views of the lane and of its tile from their
routed databases into ``build/views/dfe_lane`` and ``build/views/dfe_tile``.
Nothing there is committed. The lane's netlist keeps the twelve tiles and
the SRAM as instances, so the tile's views go with the lane's.
``make views-readback`` then loads them as a chip flow would and times the
ports against the routed databases.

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
   * - Liberty
     - ``dfe_lane_ss.lib``, ``_tt``, ``_ff`` and the tile's three
     - ``write_timing_model``, one session for each corner with only that
       corner's cell libraries (and the tile's view of the same corner for
       the lane). The parasitics are extracted, written as SPEF and read
       back first. The constraints are the committed functional SDC without
       its ``set_driving_cell`` lines.
   * - Netlist
     - ``dfe_lane.v``, ``dfe_tile.v``
     - The flow's final Verilog.
   * - SPEF
     - ``dfe_lane_ss.spef``, ``dfe_lane_ff.spef`` and the tile's pair
     - Written in the SS and FF sessions above. ASAP7 has one set of
       extraction rules, so both files hold the same extraction. The lane's
       two are identical, and the tile's differ only in the last digit of
       41 lines.
   * - SDC
     - ``dfe_lane_<corner>.func.sdc``, ``dfe_lane_<corner>.shift.sdc`` and
       the tile's six
     - ``write_sdc`` after the committed SDC of that mode is read in a
       session at that corner, as sign-off reads it. Each port budget
       stands as a plain number against the reference register that the
       sign-off procedure chose, so the files need no Tcl of the sign-off
       installation. The register differs between corners, which is why
       there is a file for each corner.

The lane's views come from ``flow/common/views.tcl`` and the SDC files from
``flow/common/write_mode_sdc.tcl``. The tile's LEF, Liberty and SPEF are
copies of what its abstract target writes with ``flow/dfe_tile/abstract.tcl``.

Using the timing views
~~~~~~~~~~~~~~~~~~~~~~

The views describe the functional mode, with ``scan_en`` held at 0. Their
setup and hold arcs already contain the block's own 5% derates, while the
clock-to-output arcs are nominal. The chip's global ``set_timing_derate
-cell_delay`` must therefore reach the lane instance like any other cell, and
no ``-cell_check`` derate should be added on top.

A view has no register to which a port budget can refer. The budgets in the
SDC count from the lane's mean clock arrival, so against the view they must
be counted from the ``clk`` pin plus that arrival. The readback writes the
arrival at each corner into ``build/views/readback/dfe_lane_database_<corner>.log``.
Note that sign-off credits the common clock path between the launching
register and the reference register on the output ports. Against a view that
credit is gone, so the output slacks read lower than in sign-off (by up to
30 ps on ``raw_o`` at SS).

Readback
~~~~~~~~

For each level and corner the readback runs four sessions and reports the
worst slack, setup and hold, of each port group: ``eq_i`` and ``raw_i`` to
their registers and registers to ``dec_o``, ``err_o`` and ``raw_o`` on the
lane, and ``x_i``, ``ov_i``, ``td_i``, ``hyp_i``, ``dec_o``, ``err_o``,
``td_o`` and ``map_o`` on the tile.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Session
     - Design and constraints
   * - signoff
     - The routed database with its SPEF and the committed SDC.
   * - delivered
     - The same database with the written SDC of that corner.
   * - database
     - The same database with the boundary constraints: the written SDC's
       clocks, drivers, loads, derates and port exceptions, with every
       budget moved from its reference register to the ``clk`` pin by the
       clock arrival measured there.
   * - view
     - The view's LEF and Liberty under a wrapper that instantiates the
       block, with the same boundary constraints. The LEF must match the
       routed die, have a power and a ground pin, block every layer that
       the routed layout uses, and have exactly the Liberty cell's pins.

The readback fails when a view is missing, a session fails, a report cannot
be read, the view differs from the database by more than 5 ps, or the
written SDC differs from the committed one by more than 5 ps. The views'
arcs are tables over transition and load, and the largest difference seen
from interpolation was 4.1 ps (the tile's ``hyp_i`` setup at SS). A view
from the wrong corner moves the figures by 35 to 280 ps, so 5 ps keeps
interpolation apart from a real fault and stays below the 8 ps hold
uncertainty.

The figures in this section come from one readback of the tile's final
layout and of a routed lane that had been built before the tile's views
were last written.
