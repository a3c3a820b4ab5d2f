Release 1.2 as an ECO
=====================

Release 1.2 adds ``HIST_INTERVAL`` and revision 0x02 in ``ID``. It was made
as an ECO on release 1.1's routed lane (``eco/README.rst``). The start is
the lane of run N1, a rebuild of release 1.1 from its files that repeats L8
exactly. The tiles are R9's, untouched.

Change list
-----------

The synthesized netlists of both releases were compared register by
register (``eco/cones.py``). 7,562 endpoints were simulated over 512 random
states, and those that agreed were proved equal by SAT. 33 registers changed
and four are new::

   changed endpoints: 34
     changed u_control.u_port.cross_rdata[0..31]$_DFFE_PP_/D   (32)
     changed u_control.u_port.cross_refused$_DFFE_PP_/D
     changed u_control.u_registers.sample_flags[0]$_DFFE_PP_/D
   added registers: 4 (u_control.u_registers.hist_interval[0..3])

The ring port's read data and refusal flag change because a read or write
of 0x00C now answers ok with its data, where release 1.1 answered
``error``. That makes all 32 bits of the read data differ, so the whole read
multiplexer is in the change. The change list holds the four registers and
871 cone cells from the new netlist. 169 nets of the cones were proved equal
to nets that the routed lane still holds and were taken from it.

What failed on the way
----------------------

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Run
     - What was seen
     - Cause and fix
   * - E0
     - ``equiv`` and ``rtl``: 10 of 2,666 registers' next states differ
       from the synthesized netlist (``cross_rdata`` bits 0 to 3, 20 to 23
       and 30, ``cross_refused``).
     - ``cones.py`` proved all pairs of old and new nets in one SAT run.
       The proof replaces a matched signal wherever it is used, so a pair
       that was not equal stood in as proved inside another pair's proof.
       One such pair (an OR of the address decode) was taken from the old
       lane. Each output now has a gate of its own in the proof, and that
       pair is refused (seen on the same nets).
   * - E1
     - ``slack`` -567 ps at SS (``access_address`` to ``cross_rdata``),
       ``electrical`` 214 pins over the slew limit (0.739 ns), 2 over the
       load limit.
     - The cones were sized for synthesis's wire estimate. The ECO now
       repairs the new logic, with the held cells and the untouched nets
       dont_touch.
   * - E1a
     - -331 ps after that repair.
     - The repair works worst end first and stopped at ``raw_o``, which
       the placement estimate of its long routed wires puts at -44.8 ps
       (sign-off: +23.6 ps) and which it may not change. Its timing is now
       scoped to the endpoints the ECO can reach.
   * - E1b
     - +7.5 ps with the timing scoped to the 38 changed endpoints, against
       the goal of 18.6 ps.
     - Held paths through touched nets (``cycle_count`` to
       ``drain_count``, +16.8 ps) had lost slack to the new loads, and
       the new cones' estimate read 25 ps above sign-off. The scope now
       takes every endpoint behind a touched net (2,524), and the setup
       margin is 40 ps.

Tests of the change
-------------------

The patched testbench has ten runs: release 1.1's nine and ``interval``
(``tests/README.rst`` in the patch). In the whole sign-off E3 all ten pass
on the RTL and on both netlists, and the four faults of the changed logic
in ``eco/faults/`` (the mask one bit short, k = 10 refused, k not reset,
revision 0x01) each fail the bench. The sign-off command's own draw of
mutants put none in the changed lines. It caught 30 of 30 mutants over all
modules and 18 of 20 in control logic (bars 26 and 14), as for release
1.1 (run N1: 100% and 90%). The two survivors are the same in both
releases, and we find no input that could show either:

- ``update_pending`` of a tile's coefficient unit reset to 1. Reset opens
  the operand and threshold registers' gates and fills them from set A, so
  the extra load after reset writes the same values again.
- The histogram's tile pipe (``tile_pipe``) reset to ones. The first five
  taken words refill it, and their samples reach the output flops within
  the sweep that follows every reset, when samples are dropped. The lane
  cannot be turned off within those five cycles, because a command takes a
  ring access of about 30 cycles.

No better test is written for them, and they stay listed as survivors.

Eight of release 1.1's nine case folders are byte for byte the same in
release 1.2. The ``ring`` case changes where the specification does: the
revision in ``ID`` and address 0x00C, which is now mapped. Release 1.1's
bench and cases run unchanged on the patched RTL (``tests/run_bench.sh
--rtl build/dfe_lane_eco/source/rtl``) pass eight runs and fail ``ring`` at
exactly those three accesses::

   ring         FAIL   1.18 s
       ERROR at 465.300 ns, segment 0 cycle 425: ring operation 3 ({valid 1 kind 00 hop 0 address 000 data 00000000}): answer {valid 1 kind 10 hop 0 address 000 data 44461302}, expected {valid 1 kind 10 hop 0 address 000 data 44461301}
       ERROR at 3633.300 ns, segment 0 cycle 3929: ring operation 74 ({valid 1 kind 00 hop 0 address 00c data 00000000}): answer {valid 1 kind 10 hop 0 address 00c data 00000000}, expected {valid 1 kind 11 hop 0 address 00c data 00000002}
       ERROR at 4385.300 ns, segment 0 cycle 4761: ring operation 87 ({valid 1 kind 01 hop 0 address 00c data 0000005a}): answer {valid 1 kind 10 hop 0 address 00c data 0000005a}, expected {valid 1 kind 11 hop 0 address 00c data 00000002}
   8 passed, 1 failed

The ``interval`` run was also seen to fail on release 1.1's RTL and on
each planted fault when the bench was written.

Runs E2 and E3
--------------

E2 is the ECO of commit 4d983b7 and its whole sign-off. The ECO stage was
run again during it (the chain file's header had lost its format), which
gave the same DEF; E3 is the whole sign-off of that layout, with
``--record``, and gives E2's figures::

   PASS  slack        39 of 39 items passed, 111 s
   PASS  equiv        6 of 6 items passed, 123 s
   PASS  frozen       11 of 11 items passed, 156 s
   PASS  ir           2 of 2 items passed, 540 s
   PASS  mutants      2 of 2 items passed, 1465 s
   PASS  drc          3 of 3 items passed, 1735 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  faults       4 of 4 items passed, 98 s
   SIGNOFF PASS dfe_lane_eco: 31 passed; not applicable: antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added
     - 1,301: the 4 registers and 849 of the cone cells, and 448 from the
       repair (421 buffers on long or loaded nets, 20 gates restructured,
       5 buffers for slew and load, 2 hold buffers); the repair replaced
       22 cone cells
   * - Cells removed
     - 722, the old cones' gates left without load
   * - Cells resized or moved
     - 0 (frozen)
   * - Nets rerouted (frozen)
     - 3,777: 1,301 new, 722 gone and 1,755 with other wires, of which
       549 were not touched by the ECO
   * - Largest move of a new cell
     - 12.7 um from its first place to a legal one (411 cells moved more
       than 12 rows, the region being 70% full)
   * - Global route
     - incremental over 2,507 nets; 93 gcell edges over the adjusted
       capacity by 104 tracks, all with free tracks
   * - Detailed route
     - 0 violations after one call

.. image:: eco_cells.png
   :width: 300

The mid-array region of the ECO's layout with the SRAM at the top, the new
cells in red (``make eco-picture``). They lie in the middle of the region,
around the control unit's registers that the read multiplexer selects and
the ring port's crossing registers.

The frozen check passes with its exceptions: the 722 removed gates and the
four new sinks of the clock tree. Ports, pins, pin order, outline, every
held cell's place, the clock tree's cells and the grid on M8, M9, V7 and
V8 are as in release 1.1. The grid below M8 (the M1 and M2 rails and the
M5 straps of the top) shares its layers with the signal routing, so the
frozen table cannot hold those layers whole. Its shapes are special wires,
which the ECO does not edit, and sign-off's ``grid`` and ``ir`` checks pass
on the ECO's layout with the same drop as release 1.1.

The detailed router was given every untouched net as dont_touch, and still
adjusted the wires of 549 of them, with metal patches and segment ends
moved beside new pins (for example ``_00020_``: one M2 patch and an M3
segment end 72 nm further). Their paths are otherwise those of release 1.1.
This is the one place where "only touched nets rerouted" does not hold.

Before and after
----------------

Figures from the whole sign-off runs N1 (release 1.1) and E3 (release 1.2,
the same layout as E2), and from ``make checks`` and ``make checks-eco`` on
the two layouts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (N1)
     - Release 1.2 (E3)
   * - Setup slack, func, SS (top, tiles by view)
     - +23.6 ps
     - +23.4 ps
   * - Hold slack, func, SS
     - +22.5 ps
     - +22.5 ps
   * - Setup slack, func, FF
     - +169.6 ps
     - +169.6 ps
   * - Hold slack, func, FF
     - +8.1 ps
     - +8.1 ps
   * - Setup slack, shift, SS
     - +509.8 ps
     - +505.1 ps
   * - Flat timing, func SS: setup, hold
     - +12.5 ps, +17.7 ps
     - +12.5 ps, +17.7 ps
   * - Flat timing, func FF: setup, hold
     - +164.2 ps, +7.4 ps
     - +169.6 ps, +7.4 ps
   * - Flat timing, shift SS setup, shift FF hold
     - +501.4 ps, +7.4 ps
     - +498.2 ps, +7.4 ps
   * - Boundary loop, setup SS, hold FF (flat)
     - +195.2 ps, +139.9 ps
     - +195.2 ps, +139.9 ps
   * - Skew across the hierarchy, SS and FF (flat)
     - 71.2 ps, 45.4 ps
     - 69.5 ps, 44.6 ps
   * - Static drop, VDD (at tile 11)
     - 0.87%
     - 0.87%
   * - Static drop, VSS (at the SRAM)
     - 1.178%
     - 1.178%
   * - Power, TT, workload
     - 111.64 mW
     - 111.69 mW
   * - DRC (deck), router violations
     - 0, 0
     - 0, 0
   * - Global route over capacity
     - 0 edges at the start of detailed routing
     - 93 edges of the incremental route, all with free tracks; 0
       detailed-route violations
   * - Cells in the top, cell area
     - 21,160, 2,828.7 um2
     - 21,739, 2,877.7 um2
   * - SLVT share of the top
     - 26.7%
     - 26.8%
   * - Scan chains of the top
     - 3 x 842, 128
     - 842, 846, 842, 128

Closing run of release 1.2
--------------------------

``make signoff`` and then ``make views views-readback`` ran on a fresh clone
of commit e8a12c9 with an empty HOME, 8 threads and an empty ``build/`` (M6;
no lock folder beside the clone, so ``lock`` is not applicable there, while
``signoff run --only lock`` passes for all three configurations in the
working checkout and E3 compared it). Both took 70 minutes together and
ended with exit 0. The ECO's report, DEF and chain file are byte for byte
those of E3, and ``record`` compared every level with ``signoff.csv``.
Lines from its log::

   SIGNOFF PASS dfe_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dfe_lane: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  frozen       11 of 11 items passed, 101 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  faults       4 of 4 items passed, 75 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dfe_lane_eco: 31 passed; not applicable: lock, antenna, rebuilt
   flat func  ss  setup WNS 12.5 TNS 0.0  hold WNS 17.7 TNS 0.0  boundary_loop setup 195.2 hold 288.7 ps  (extracted parasitics, propagated clocks)  ok
   flat func  ff  setup WNS 169.6 TNS 0.0  hold WNS 7.4 TNS 0.0  boundary_loop setup 531.3 hold 139.9 ps  (extracted parasitics, propagated clocks)  ok
   clock skew ss: 26955 registers of clk (12 tiles, 2535 in the top), skew 69.5 ps, limit 100  ok
   slvt dfe_lane  26.8% of 21739 cells (SLVT 5829, LVT 4004, RVT 11906), at most 32%  ok
   chain 13: 846 flops, the pattern leaves after exactly 846 shifts
   938 clk and 212 ring_clk cycles checked, 11 requests answered (3 refused), 0 unknown samples
   views readback: PASS (0 problems)

The same run's checks on release 1.1's layout give N1's figures (flat SS
setup +12.5 ps, skew 71.2 ps, chains of 842). CI (``.ci/run``) passed on a
clean clone of commit 03e5e26 in 14.8 minutes, with the function checks of
``dfe_lane_eco``.

What was not run
----------------

The DRC deck runs on the sign-off command's sample of windows, as for
release 1.1. The ECO's repair times the lane with placement estimates, and
sign-off is the judge of its result.

The ``interval`` run leaves these open (``tests/README.rst`` of the patch):

- A write of ``HIST_INTERVAL`` with the lane on, whose landing edge decides
  which words in flight are sampled, is not checked: the case generator
  refuses outcomes that depend on the crossing latency. Words in flight are
  checked with the lane off, and the change in mid-traffic is placed where
  every landing edge gives the same samples. A write at the very edge at
  which a sample is entered is not pinned down either.
- After a ``clk`` reset alone, the first access is sent as ``rst_n`` rises
  and retried after its error answers (two in the run), so it lands in the
  first cycles after the domain leaves reset, not at a chosen edge.
- 64 of the 256 counters are read after each phase; ``HIST_SAMPLES`` is
  always checked in full.
- In the ``ring`` run, the refused writes of 11 to 15 would also be refused
  by release 1.1 (0x00C is unmapped there); the read of ``HIST_INTERVAL``
  tells the releases apart.
- A write of k crossing when the ring reset falls (R12-5) is not simulated.
