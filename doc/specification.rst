Lane specification
==================

The lane is a PAM4 block-parallel decision-feedback equalizer for one
106.25 Gb/s receive lane at 53.125 GBd. The ports and registers are in
:doc:`interface`. This page defines the arithmetic, the pipeline and the
units, and the interface between the tiles and the top.

Arithmetic
----------

All values are two's complement. A decision d in {0, 1, 2, 3} stands for
the level L(d) in {-3, -1, +1, +3}. Inside the lane decisions are kept in
this natural code; only ``dec_o`` is Gray coded.

A coefficient set holds the level unit ``a`` (index 0), the first tap
``c1`` (index 1) and the tail taps ``c2`` to ``c(N_TAIL+1)`` (indices 2 to
N_TAIL + 1), all 8-bit signed. ``a`` is at least 1.

The slicer gives slice(v) = 3 for v >= 2a, 2 for 0 <= v < 2a, 1 for
-2a <= v < 0 and 0 below -2a.

For symbol k of the lane's stream (symbol 0 of a word is the oldest), with
the coefficient set of the word that k belongs to unless said otherwise:

Tentative decision
   t(k) = slice(x(k) - c1 L(t(k-1))). Each tile starts this chain at its
   first overlap symbol with no correction (t = slice(x)), runs it over its
   two overlap symbols and then over its four own symbols. A symbol's
   tentative decision is the one made by the tile that owns it. The whole
   chain uses the set of the word being equalized, also for overlap
   symbols of the previous word.

Tail cancellation
   y(k) = sat11(x(k) - sum over j = 2 .. N_TAIL + 1 of cj L(t(k-j))),
   summed at full width and saturated once to [-1024, 1023]. Here t(k-j)
   of a symbol of the previous word is the decision its own tile made with
   the previous word's set.

First tap, for each hypothesis h of d(k-1)
   d_h(k) = slice(y(k) - c1 L(h)) and e_h(k) = y(k) - c1 L(h) - a L(d_h(k)).

Final decision
   d(k) = d_h(k) with h = d(k-1), and e(k) = e_h(k) with the same h. The
   first symbol of a word takes h from the previous word's symbol 47. The
   error sign is 1 when e(k) < 0.

Sign-sign correlation
   With s(k) = +1 when e(k) >= 0 and -1 when e(k) < 0, and sgn(L) = +1 for
   d in {2, 3} and -1 for d in {0, 1}, the product for symbol k is
   s(k) sgn(L(t(k-j))) for tail tap j, s(k) sgn(L(d(k-1))) for ``c1`` and
   s(k) sgn(L(d(k))) for ``a``.

After reset the lane behaves as if the previous word had x = 0, t = 0 and
d = 0 in every symbol.

Pipeline
--------

Each stage ends in a register. A word taken into R1 at edge E\ :sub:`c`
is in the register of stage Rn after edge E\ :sub:`c+n-1`.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Stage
     - Where
     - Work
   * - R1
     - tile
     - Input flops: own four symbols, two overlap symbols, the word's set
       selector.
   * - R2
     - tile
     - Tentative chain over six symbols; four tentative decisions out
       (``td_o``).
   * - R3
     - tile
     - Flops for the other tiles' tentative decisions (``td_i``); own
       decisions delayed to match.
   * - R4
     - tile
     - Tail terms (a select of c and 3c, negated) and the first carry-save
       levels.
   * - R5
     - tile
     - Last carry-save levels, carry-propagate add, saturation to 11 bits.
   * - R6
     - tile
     - First-tap candidates: for each symbol and each prior decision p, the
       decision d_p and the error sign, from 12 slicer and 16 error
       comparisons against the set's thresholds.
   * - R7
     - tile
     - One 4-step decision chain per hypothesis: decisions and error signs
       per hypothesis; the tile map (``map_o``).
   * - R8
     - top
     - Group maps G0, G1, G2 (each the composition of four tile maps) and
       the prefix maps inside each group.
   * - R9
     - top
     - Boundary loop d_last <= G2(G1(G0(d_last))); entry hypothesis of every
       tile (``hyp_i``).
   * - R10
     - tile
     - Final select by the entry hypothesis, Gray coding, output flops.

Tile interface
--------------

Every tile input feeds flops, or one stage of logic before flops; every
tile output comes from a flop. A tile t owns symbols 4t to 4t + 3.
``N_TAIL`` and the reach S = ceil((N_TAIL + 1) / 4) come from ``dfe_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 18 6 12 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Compute clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's registered reset tree.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1
     - Scan. ``scan_out`` is 0 in the RTL.
   * - ``x_i``
     - in
     - 32
     - Own symbols 4t .. 4t+3 (``x_i[8p+7:8p]`` is symbol 4t+p), captured in
       R1.
   * - ``ov_i``
     - in
     - 16
     - Overlap symbols 4t-2 (bits 7:0) and 4t-1 (bits 15:8), captured in R1.
   * - ``sel_i``
     - in
     - 1
     - Set selector of the word, captured in R1 with it.
   * - ``td_i``
     - in
     - 2 (N_TAIL+1)
     - ``td_i[2j+1:2j]`` is t(4t-1-j), j = 0 .. N_TAIL, as held in the
       source tiles' R2 registers; captured in R3.
   * - ``td_o``
     - out
     - 8
     - ``td_o[2p+1:2p]`` is t(4t+p), the R2 register.
   * - ``cw_valid_i``, ``cw_set_i``, ``cw_index_i``, ``cw_data_i``
     - in
     - 1, 1, 5, 8
     - Coefficient write into the tile's copy of set ``cw_set_i`` (0 = A),
       coefficient ``cw_index_i``. Derived thresholds follow within four
       cycles. Not stopped by ``ctl_enable_i``.
   * - ``map_o``
     - out
     - 8
     - Tile map, R7: ``map_o[2h+1:2h]`` is the tile's last decision under
       hypothesis h for d(4t-1).
   * - ``hyp_i``
     - in
     - 2
     - Entry hypothesis d(4t-1) of the word in R9, feeding the R10 select.
   * - ``dec_o``
     - out
     - 8
     - R10: Gray-coded decisions of symbols 4t .. 4t+3.
   * - ``err_o``
     - out
     - 4
     - R10: error signs.
   * - ``cc_clear_i``
     - in
     - 1
     - Clears every correlation counter.
   * - ``cc_count_i``
     - in
     - 1
     - Adds, at the next edge, the correlations of the word now in the R10
       register. The top raises it for one cycle per counted word, in the
       cycle after the word entered R10.
   * - ``cc_index_i``
     - in
     - 5
     - Counter to read.
   * - ``cc_data_o``
     - out
     - 16
     - Registered copy of counter ``cc_index_i`` (signed), one cycle later.
   * - ``mon_symbol_i``
     - in
     - 2
     - Position (0 to 3) of the sampled symbol in this tile.
   * - ``mon_level_o``, ``mon_bin_o``
     - out
     - 2, 6
     - For the word in R10: final decision (natural code) and
       clamp(e, -32, 31) + 32 of symbol ``mon_symbol_i``.
   * - ``ctl_enable_i``
     - in
     - 1
     - Lane on, valid for the next edge. When 0, every pipeline register
       holds (R1 to R10 and the delayed copies).

Correlation counters are 16-bit signed, one per coefficient (index as in
the set). A word adds, per counter, the sum of its four symbols' products.

Top units
---------

The top ``dfe_lane`` holds the tiles, the raw-sample pipe, the staging of
the previous word, the boundary resolver (``dfe_resolver``), the histogram
(``dfe_histogram`` with the SRAM wrapper ``dfe_hist_ram``), the reset
synchronizers and registered reset tree, and the control unit
``dfe_control``. The control unit holds the ring node and its crossing, the
register map, the cycle and word counters, the timed commands, the set
selector and drain, the coefficient masters and broadcast, and the
adaptation engine.

The previous word reaches tiles 0 to S-1 through staging registers in the
top: ``eq_i`` symbols 46 and 47 for tile 0's overlap, and the ``td_o`` of
tiles 12-S to 11 for the ``td_i`` bits that lie before symbol 0. Both hold
with the lane off and reset to 0.

Reset tree
~~~~~~~~~~

``rst_n`` passes a two-flop synchronizer, a stretch counter that holds the
domain in reset for 32 cycles after the synchronizer releases, and a
registered fan-out tree. Every tile and the control unit register the tree's
output once more before use, so that all of them leave reset at the same
edge. The depths are chosen so that the first word is taken at the 40th
edge after ``rst_n`` is first seen high. ``ring_rst_n`` passes its own
two-flop synchronizer.

Control unit ports
~~~~~~~~~~~~~~~~~~

Outputs are registered. "Next edge" is the rising edge of ``clk`` that ends
the current cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Compute clock and the tree's synchronous reset, active low.
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - Ring clock and the ring domain's synchronized reset, active low.
   * - ``scan_en``
     - in
     - 1
     - Test enable of the unit's clock gates.
   * - ``ring_i``, ``ring_o``
     - in, out
     - 48
     - Ring flits.
   * - ``lane_on``
     - out
     - 1
     - A word is taken at the next edge and every pipeline stage advances.
   * - ``word_sel``
     - out
     - 1
     - Set of the word taken at the next edge.
   * - ``cw_valid``, ``cw_set``, ``cw_index``, ``cw_data``
     - out
     - 1, 1, 5, 8
     - Coefficient broadcast to every tile.
   * - ``cc_clear``, ``cc_count``, ``cc_index``
     - out
     - 1, 1, 5
     - Correlation counter control to every tile.
   * - ``cc_data``
     - in
     - 192
     - Tile t's ``cc_data_o`` at bits 16t+15 .. 16t.
   * - ``sample_index``
     - out
     - 6
     - ``SAMPLE`` register.
   * - ``mon_take``
     - out
     - 1
     - The word in the tiles' R10 registers entered them at the last edge
       and its number is a multiple of 4.
   * - ``hist_sweep_start``
     - out
     - 1
     - A ``hist_clear`` command acts at the next edge: the sweep writes
       counter 0 at that edge.
   * - ``hist_req``, ``hist_write``, ``hist_addr``, ``hist_wdata``
     - out
     - 1, 1, 8, 32
     - Ring access to a counter. ``hist_req`` is held until ``hist_ack``.
   * - ``hist_ack``, ``hist_refused``, ``hist_rdata``
     - in
     - 1, 1, 32
     - One-cycle answer: done (read data valid), or refused because a sweep
       runs.
   * - ``hist_sweeping``, ``hist_samples``
     - in
     - 1, 32
     - Status for ``STATUS`` and ``HIST_SAMPLES``.
