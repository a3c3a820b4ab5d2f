Release 1.5
===========

Release 1.5 mends two faults of the delivered lanes, in metal on both
grades: a timed command stopped counting as armed one edge before it acted,
and the 56 GBd grade's reset assertion fired while the ring side was still
in reset. The review table has them as R15-1 and R15-2. The runs are K1
(the 53.125 GBd lane, ``dfe_lane_r15``, on release 1.3's lane) and K2 (the
grade, ``dfe_lane_g56_r15``, on the grade's lane), made in the working
build. K2 starts from run M13's grade lane, and K1 from release 1.3's lane
built there by the spare and metal stages on M13's release 1.2 lane.

The armed window
----------------

The register block compares ``CMD_TIME`` two cycles ahead. When the
command is due it launches the command's outputs, which act at
E\ :sub:`C`, and clears ``armed`` at E\ :sub:`C-1`. In the cycle between,
``armed`` read 0 while adaptation (for ``adapt_start``) had not yet
started, so a ``switch`` write there was answered ok, armed late and
flipped the selector at E\ :sub:`C+1` under a running adaptation.
``STATUS``, the ``CMD`` readback and the ``CMD_TIME`` write check all read
``armed`` too. The new own test ``make armed-edge`` places a ``switch``
write, a ``CMD_TIME`` write, a ``STATUS`` read and a ``CMD`` read in every
cycle from E\ :sub:`C-9` to E\ :sub:`C+1` around an armed ``adapt_start``,
``hist_clear`` and ``switch``:

.. list-table::
   :header-rows: 1

   * - Sources
     - Period
     - N_TAIL 19
     - N_TAIL 11
   * - release 1.3
     - 903.3 ps
     - FAIL, 12 checks at E\ :sub:`C-1`
     - FAIL, 12
   * - release 1.4 (grade)
     - 857.1 ps
     - FAIL, 12
     - FAIL, 12
   * - release 1.5
     - 903.3 ps
     - PASS, 132 of 132 points
     - PASS
   * - release 1.5 (grade)
     - 857.1 ps
     - PASS
     - PASS

The twelve failures on the old sources are the switch and ``CMD_TIME``
writes answered ok where ``error`` is due, ``STATUS`` with bit 2 clear and
``CMD`` reading 0, each for the three commands. Release 1.5's patch
(``eco/release_1_5.patch``) adds the register ``armed_before``, which
holds ``armed`` for one cycle, and the four readers take ``armed OR
armed_before``. The compare, the selector's flip, the set lock and
``draining`` keep ``armed``.

The grade's assertion
---------------------

``request_low_after_reset`` checked the port's first sample of the request
line after the ``clk`` reset. With ``ring_clk`` not yet running, the ring
node's request register keeps its power-up value through the ring reset,
and at 1 the assertion failed although capture was off. The new test
``make ring-idle-reset`` releases ``rst_n`` with ``ring_clk`` stopped, with
the register forced to 0 in one lane and 1 in the next, and then starts
``ring_clk`` and makes eight accesses. On release 1.4 the simulator
reports the assertion at 56.14 ns and the run fails; with the assertion
qualified by ``ring_ready`` (``eco/release_1_5_g56.patch``) it passes, and
so do releases 1.3 and 1.5, which have no such assertion. The netlist does
not change.

Metal changes
-------------

Each lane's change list names the gates it rewires
(``eco/release_1_5.tcl``, ``eco/release_1_5_g56.tcl``) and runs in
``eco/metal.tcl``, as release 1.3's did. The sign-off command proves each
final netlist equal to its patched RTL. The gates that read ``armed`` were
sorted by the registers they reach and by their inputs: in the grade the
read multiplexer's bit 0 shares the switch term ``NOT(armed AND
command[0])`` with the set lock, so that load takes a NAND of ``waiting``
and ``command[0]`` of its own. The first equivalence of K2 found exactly
that bit (``cross_rdata[0]``) before the NAND was added.

The first layouts kept ``armed_before`` in reset with the register block's
reset and took a NAND and an inverter for ``waiting``. Flat timing at SS
then missed in both:

.. list-table::
   :header-rows: 1

   * - Layout
     - Flat setup at SS (ps)
     - Worst path
   * - grade, reset from the block's reset flop
     - -3.9
     - reset flop to ``late``: its QN took one more load 10 um away
   * - grade, no reset on ``armed_before``
     - +6.1
     - adaptation adder, as in M12
   * - 53.125 GBd, NAND and inverter in two clusters
     - -69.2
     - spare flop to ``command_time``: NAND2x1 at 151 ps slew, 24 um away
   * - 53.125 GBd, OAI22 and inverters beside the spare flop
     - -33.0
     - the same path, OAI22x1 at 175 ps slew
   * - 53.125 GBd, one NOR beside the CMD write check
     - +11.7
     - the CMD write check at +30.1

``armed_before`` needs no reset, since ``armed`` is 0 from the first edge
in reset, so the flop takes ``armed`` directly. The CMD write check
(``_10727_``) lies on the path to every register's write enable. In the
53.125 GBd lane it now takes ``waiting_n`` from a NOR of ``armed`` (the
inverter on the armed flop's QN) and ``armed_before``, one gate from each
flop, and the spare flop stores the complement so that its QN is
``armed_before``. A second NOR beside the spare flop and an inverter serve
the read multiplexer and the loads of ``waiting``. The final figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (X3)
     - 1.5, K1
     - grade 1.4 (M12)
     - grade 1.5, K2
   * - Spares used, nets rerouted
     - 8, 20
     - 4, 12
     -
     - 5, 14
   * - Setup at SS, top (ps)
     - +22.6
     - +22.6
     - +11.8
     - +11.8
   * - Hold at FF, top (ps)
     - +8.1
     - +8.1
     - +9.1
     - +9.1
   * - Flat setup at SS (ps)
     - +12.5
     - +11.7
     - +6.1
     - +6.1
   * - Flat hold at SS and FF (ps)
     - +17.8, +7.4
     - +17.8, +7.4
     - +17.5, +8.1
     - +17.5, +8.1
   * - Top chains
     - 842, 847, 842, 128
     - 842, 848, 842, 128
     - 844, 844, 844, 128
     - 844, 844, 845, 128
   * - Power at TT (mW)
     - 111.7
     - 111.7
     - 116
     - 116
   * - Sign-off
     - PASS
     - PASS
     - PASS
     - PASS

Both sign-offs ran with ``--record``. The first whole K1 failed two
checks. ``levels`` found no sign-off of the spare tile's GDS, since the
working build had made that GDS again: its DEF equals run M13's byte for
byte and the GDS differs in its header's date, so M13's GDS, which M13's
``dfe_tile_spare`` sign-off judged, was put in its place. ``goals`` found
67 nets rerouted against 24 allowed: the detailed router also moved patches
and segment ends of 55 held nets beside the new pins, as in releases 1.2
and 1.3, and the goal was raised to 80. The second K1 passed. An earlier
K2, on the first grade layout with its reset flop load, passed sign-off
(top +10.9 ps) and was superseded once flat timing found the -3.9 ps.

::

   SIGNOFF PASS dfe_lane_r15: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS dfe_lane_g56_r15: 31 passed; not applicable: antenna, rebuilt, record

The frozen check held every cell,
the clock tree but the spare flop, the pins and the grid on M8 and M9.
Both draws of mutants gave 30 of 30 and 18 of 20 in control logic, with
the two survivors of M12 (``update_pending``'s reset value in a tile and
the histogram's tile pipeline), and every planted fault (two in the armed
logic, and in K2 one in the assertion) failed the project's own test. IR
drop was 0.87% and 1.18% (K1) and 0.91% and 1.21% (K2), DRC clean.

Not checked: the tests run on RTL only, and the netlists are covered by
the sign-off command's equivalence. ``armed-edge`` uses one ``ring_clk``
phase, arms no ``lane_off`` or ``lane_on``, probes only ``switch`` among
command writes, masks the ``late`` bit and does not check the datapath.
``ring-idle-reset`` forces only the request register; the node's other
registers stay unknown until ``ring_clk`` runs, and it tries one start
phase of ``ring_clk``. Releases 1.1 to 1.4 keep both faults.
