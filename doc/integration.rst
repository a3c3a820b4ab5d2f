Integration notes
=================

The lane ``dfe_lane`` is a hard block of one row of twelve tiles with a
top-level region in the middle of the array. It needs ``clk`` at 1.107 GHz
and ``ring_clk`` at 250 MHz, takes the equalizer word from the south and
gives decisions to the north, passes the raw ADC word from west to east, and
joins the module's register ring from west to east. Its behaviour at the
ports is in :doc:`interface` and its design in :doc:`specification`.

Views
-----

The Makefile builds every view from a clean checkout. The tile's views are
made the same way and are delivered with the lane, because the lane's
netlist keeps the twelve tiles as instances.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - View
     - Content
     - State
   * - GDS
     - The lane with its tiles and the SRAM merged into one layout.
     - Not yet built (the flow reaches placement).
   * - LEF
     - Outline, signal pins on M4 and M5, supply pins on M9, and
       blockages on the layers that the lane uses.
     - Tile's built, lane's not yet.
   * - Liberty
     - Timing views at SS, TT and FF. Each corner is written in a session
       of its own with only that corner's cell libraries loaded, from the
       constraints without their ``set_driving_cell`` lines.
     - Tile's built from the placed tile, lane's not yet.
   * - Netlist
     - Verilog of the routed lane with the tiles as instances, and the
       tile's own netlist.
     - Not yet built.
   * - SPEF
     - Extracted parasitics of the lane's top and of the tile.
     - Not yet built.
   * - SDC
     - ``constraints/dfe_lane.func.sdc`` (functional) and
       ``constraints/dfe_lane.shift.sdc`` (scan shift), and the tile's pair.
     - In the repository.

The SDC files take the reference point of every port budget, the mean clock
arrival at the port registers, from a procedure of the sign-off
installation (``at_mean_arrival``). A chip flow without that procedure must
give the same reference by its own means.

Pins
----

The exact orders come from ``flow/dfe_lane/footprint.tcl``, which places
every pin by query from the tile's abstract.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Edge
     - Layer
     - Pins, in order
   * - South
     - M5
     - ``eq_i``: the eight bits of symbol k lie under tile k/4, each at the
       x of the tile pin that it feeds, so symbol 0 is at the west end and
       symbol 47 at the east end.
   * - North
     - M5
     - ``dec_o`` (two bits of symbol k) and ``err_o`` (bit k) above tile
       k/4, each at the x of the tile pin that drives it.
   * - West
     - M4
     - ``raw_i[0]`` to ``raw_i[335]``, then ``ring_i[0]`` to
       ``ring_i[47]``, from south to north, evenly spread between the port
       strips.
   * - East
     - M4
     - ``raw_o`` and ``ring_o`` in the same order, every output bit at the
       height of its input bit, so that neighbours join by straight wires.
   * - South, mid-array
     - M5
     - From west to east across the 32 um region between tiles 5 and 6:
       ``scan_in[0]`` to ``scan_in[15]``, ``rst_n``, ``ring_clk``, ``clk``,
       ``ring_rst_n``, ``scan_en``, ``scan_out[0]`` to ``scan_out[15]``.
       ``clk`` is the middle pin.
   * - Over the die
     - M9
     - ``VDD`` and ``VSS`` straps, 1.6 um wide, each net repeating every
       21.6 um.

The tile's present abstract (38.0 x 91.5 um, sized at N_TAIL = 15) gives
an outline of 600.2 x 104.0 um. At N_TAIL = 19 it comes to about
600 x 115 um. Both are estimates, because the outline is still open and may
become narrower and taller (see the specification's floorplan).

Clocks
------

``clk`` enters at the middle of the region's south edge, and the lane's own
tree balances the twelve tiles against the top's flops for at most 100 ps
of skew inside the lane. The chip's tree should treat the lane's ``clk`` pin
as a sink with the insertion delay given in the lane's Liberty view.
``ring_clk`` is asynchronous to ``clk``. Neither clock is divided or
generated inside the lane, and no port uses a divided clock.

When the chip is timed with the lane's constraints, keep these rules:

- ``clk`` at 903.3 ps with 27 ps setup and 8 ps hold uncertainty, and
  ``ring_clk`` at 4 ns with 120 ps and 8 ps, in the functional mode.
- The crossings between the two clocks are bounded to one ``clk`` period
  (``set_max_delay -ignore_clock_latency``) with no hold check. Do not
  replace these bounds by asynchronous clock groups, which would drop them.
- ``rst_n`` and ``ring_rst_n`` reach only their synchronizers. Their paths
  are bounded to one period of their own clock with no hold check.
- ``scan_en`` is held at 0 by case analysis in the functional mode.
- The boundary loop is reported as its own path group, ``boundary_loop``.
- In the shift mode both clocks run at 100 MHz and ``scan_en`` is 1.

Port timing
-----------

Budgets count from the mean clock arrival at the lane's port registers, so
the lane's insertion delay does not enter them. The chip's side of each path
may use the part given here, at SS with 5% OCV. The lane meets hold with
0 ps outside (every minimum delay is 0), so the chip's side of a path must
never be faster than that.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Chip's part of the cycle (ps)
   * - ``eq_i``
     - ``clk``
     - 320 before the lane's registers take it
   * - ``dec_o``, ``err_o``
     - ``clk``
     - 360 after the lane's registers launch it
   * - ``raw_i``, ``raw_o``
     - ``clk``
     - 495 at each end
   * - ``ring_i``, ``ring_o``
     - ``ring_clk``
     - 2,000 at each end

Between two lanes on the ring the chip's wire may take what the two lanes
leave of the 3,880 ps usable period, which their Liberty views give. The
lane's own part at each end is expected well under 1 ns (estimate).

Every input was timed with a BUFx2_ASAP7_75t_R driving it, and every output
with a 5 fF load. Each data port has its own BUFx4 buffer in the lane's
6 um port strip, next to its pin.

Reset sequencing
----------------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are active low, asserted asynchronously and released through
synchronizers inside the lane, so they may be released at any time and in
either order, and a pulse of any width is taken. A reset of one domain
leaves the other running.

After ``rst_n`` is released the lane takes its first word at the 40th
``clk`` edge, and the first ten outputs are 0. The histogram clears itself
over the next 256 cycles and answers its counters busy meanwhile. While the
``clk`` domain is in reset the lane's ring node answers every request for
this lane with ``error``, so the host can retry until a request is taken.

While ``ring_rst_n`` is low the lane's ring node sends empty slots and
ignores ``ring_i``, which cuts the ring for every lane behind it. Flits in
flight through the lane at that moment are lost. The ring domains of all
lanes should therefore be reset together at power-up, and later only with no
request in flight. After a ring reset a node answers busy for a few ring
cycles.

Register ring
-------------

The host drives ``ring_i`` of the first lane, each lane's ``ring_o`` drives
the next lane's ``ring_i``, and the last lane's ``ring_o`` returns to the
host. A request carries the number of lanes it must still pass in its hop
field, so the first lane is hop 0 and the eighth hop 7. The 3-bit field
allows at most eight lanes in one chain, which is the module's eight. A
request whose hop count exceeds the chain comes back to the host with hop
reduced, untaken.

Every lane registers its output, so a flit takes one ``ring_clk`` cycle
per lane, eight cycles round the chain. In the testbench, which drives one
lane directly, an access is answered within 31 ``clk`` cycles of being sent
(``tests/README.rst``). A full round trip on an eight-lane chain is therefore
about 14 ring cycles, or 56 ns (estimate). Each lane serves one request at a
time and answers a second one busy, but requests for different lanes may be
in flight together.

Power
-----

The lane's supply pins are its M9 straps, with M8 straps below them and via
stacks down to the tiles' M5 straps. The lane's static IR budget is 3% per
rail from its M9 pins to any cell, split as 1.5% for the top and 1.5% for
each tile because the two drops add. The chip's own drop down to the lane's
M9 pins is not part of it and must be budgeted by the chip. The histogram
SRAM is counted as 2.5 mW (estimate). No power figure for the whole lane
exists yet.

What the chip provides
----------------------

- ``clk`` at 1.107 GHz and ``ring_clk`` at 250 MHz at the pins in the
  region's south edge, each meeting the uncertainties above.
- The equalizer word on ``eq_i`` from below the lane, symbol by symbol under
  its own tile, within the 320 ps budget.
- Loads on ``dec_o`` and ``err_o`` north of the lane, and on ``raw_o`` at
  the east edge for the background calibration engine, within their
  budgets and 5 fF each.
- The ring connections to the neighbouring lanes or the host.
- ``rst_n`` and ``ring_rst_n`` as above.
- Scan shift at 100 MHz on both clocks with ``scan_en`` at 1, and
  ``scan_en`` at 0 in functional operation. There are 16 chains: chains 0
  to 11 run through tiles 0 to 11, chains 12 to 14 through the top's
  ``clk`` flops and chain 15 through its ``ring_clk`` flops. Their lengths
  are known once they are stitched after placement. During shift the
  histogram SRAM is disabled, so its contents are not tested by the chains.
- Supply on M9 with the chip's share of the drop kept outside the lane's
  3%.
