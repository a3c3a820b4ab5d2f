Tile to GDS and its first sign-off
==================================

The tile went from synthesis to GDS with the RTL of commit 362dd9f and the
flow of commit 3d31aa8 (runs R1 to R5 in the table). Before the clock tree
we changed the tile RTL for the paths that the placed runs showed:

- the correlation accumulate (``sign10`` into the 15-bit counter, -7.6 ps
  at P3) now adds a count of positive products that is registered with R10;
- R3 keeps a sign and an outer-level bit per decision, which takes an XNOR
  and a fan-out-54 inverter out of the R4 path;
- the R3 and R1 set selectors are kept as copies per tap residue and per
  prior, so no register drives all 152 selects.

The placed run after the change was worse (-19.7 ps), because placement
does no setup repair and a small flop drove the R2 chain; the repair after
the tree fixed it::

   clock_tree_synthesis -max_skew 30 -max_slew 70
   [INFO CTS-0901]  Latency 253.6 - 267.0 ps, skew 13.4 ps, largest slew at a register 67.7 ps
   repair_timing -setup_margin 0 -hold_margin 10
       final | ... |   17.998 |        0.0 | ...
   [INFO RSZ-0032] Inserted 347 hold buffers.

Global routing started with 186 tracks of overflow on its first pass and
ended with none; the tightest gcell was at 87%. Detailed routing ended with
0 violations and 65,164 um of wire on M2 to M5.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (R1)
     - Final (R5, sign-off)
   * - Setup WNS at SS
     - -19.7 ps (estimated)
     - +30.9 ps
   * - Hold WNS at FF
     -
     - +9.7 ps
   * - Clock skew
     -
     - 12.1 ps
   * - Utilization
     - 61.5%
     - 63.2%
   * - Cells (placed, without fill)
     - 13,707 with taps
     - 13,210
   * - IR drop
     -
     - 0.27% (limit 1.5%)

The first whole sign-off run failed on structure, gatesim and record.
Structure flagged ``cc_data_o[0]`` (always 0, every count step is even) and
``ov_i[0]`` (never read: the first overlap symbol's thresholds are even);
both are listed under ``[[allow]]`` with those reasons. Gatesim stopped at
time 0 in every random start, on an assertion of the control unit around
the tile::

   [0] %Error: dfe_ring_port.sv:135: Assertion failed in dfe_lane_tb.dut.u_control.u_port.done_only_when_executing

The unit's own reset register can start high in a random start, so the
assertion was live before reset had reached it. The control unit's
assertions now also read the lane's reset pin (commit 213f4e8). With that,
the whole run gave::

   PASS  gatesim      18 of 18 items passed, 723 s
   PASS  mutants      2 of 2 items passed, 876 s
   SIGNOFF PASS dfe_tile

The tile's views for the lane (LEF, Liberty at SS, TT and FF, each written
in a session of its own from the routed database) give a clock insertion
of 166 to 202 ps at SS and 89 to 109 ps at FF from the ``clk`` pin. The
recorded figures are in ``signoff.csv``. The PASS was run with the assertion
fix in the working tree before it was committed in its final form; the
release run repeats it on the committed files. ASAP7 has no antenna rules,
so that check had nothing to judge.
