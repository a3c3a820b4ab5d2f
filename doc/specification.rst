Lane specification
==================

The lane is a PAM4 block-parallel decision-feedback equalizer for one
106.25 Gb/s receive lane at 53.125 GBd, built on ASAP7. Every cycle of the
1.107 GHz compute clock ``clk`` (903.3 ps) it takes a word of 48 symbols
from the feed-forward equalizer and, ten cycles later, returns their
Gray-coded decisions and error signs. Twelve identical hardened tiles
(``dfe_tile``) of four symbols each sit in one east-west row. The top
(``dfe_lane``) holds the boundary resolver, the coefficient sets and
adaptation, the error histogram in one SRAM, a node of the register ring
and a raw-sample pass-through. The ports and registers are specified in
:doc:`interface`, and ``model/dfe_model.py`` is the bit-exact reference.

Arithmetic
----------

All values are two's complement. A decision d in {0, 1, 2, 3} stands for
the level L(d) in {-3, -1, +1, +3}. Inside the lane decisions are kept in
this natural code, and only ``dec_o`` is Gray coded.

A coefficient set holds the level unit ``a`` (index 0), the first tap
``c1`` (index 1) and the tail taps ``c2`` to ``c(N_TAIL+1)`` (indices 2 to
N_TAIL + 1), all 8-bit signed. ``a`` is at least 1. ``N_TAIL`` is 19 as
built and may be set from 11 to 19 in ``dfe_pkg``.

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

Example: one symbol
~~~~~~~~~~~~~~~~~~~

Take a set with a = 24, c1 = 10, c2 = 3, c3 = -2 and the other tail taps
0, so the slicer thresholds are 48, 0 and -48. Symbol k has x(k) = 52, and
the tentative decisions before it are t(k-1) = 2 (+1), t(k-2) = 3 (+3) and
t(k-3) = 0 (-3).

The tentative chain does not wait for t(k-1) before it slices. It slices
x(k) - c1 L(p) for all four possible priors p at once (82, 62, 42 and 22,
giving 3, 3, 2 and 2), and the chain itself is only a select per symbol.
With t(k-1) = 2 the select gives t(k) = 2. The tail sum then gives
y(k) = 52 - 3 x 3 - (-2) x (-3) = 37.

The first tap is speculated on all four values of d(k-1):

.. list-table::
   :header-rows: 1

   * - h
     - y - c1 L(h)
     - d_h
     - e_h
     - Error sign
   * - 0 (-3)
     - 67
     - 3
     - -5
     - 1
   * - 1 (-1)
     - 47
     - 2
     - 23
     - 0
   * - 2 (+1)
     - 27
     - 2
     - 3
     - 0
   * - 3 (+3)
     - 7
     - 2
     - -17
     - 1

The hardware does not subtract here. It compares y with thresholds that are
computed once per set and prior: c1 L(h) - 2a, c1 L(h) and c1 L(h) + 2a for
the slicer, and c1 L(h) + a L(d) for the error sign. For h = 0 these slicer
thresholds are -78, -30 and 18, and y = 37 lies above all three. Only the
thresholds for priors 0 and 1 are stored. Those for priors 2 and 3 are their
negatives, so those comparators take ~y = -y - 1 instead. If the final
decision of symbol k-1 turns out to be 2, R10 keeps the row h = 2, and
``dec_o`` shows ``11`` (+1) with error sign 0.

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
     - Tentative chain over six symbols (four speculative slicers per
       symbol, five 4:1 selects in series); four tentative decisions out
       (``td_o``).
   * - R3
     - tile
     - Flops for the other tiles' tentative decisions (``td_i``) and the
       own ones delayed to match, each kept as a sign bit and an outer-level
       bit (level 3 or -3) that drive the R4 selects directly; 3c of every
       tail tap of the word's set. The set selector is kept in copies, one
       per tap residue modulo 4, so no register drives all the selects.
   * - R4
     - tile
     - Tail terms (a select of c and 3c, inverted for positive levels) and
       the carry-save levels down to four words. The +1 of each negation
       rides in a free carry bit.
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
       per hypothesis; the tile map (``map_o``); the histogram bin of the
       sampled symbol.
   * - R8
     - top
     - Group maps G0, G1, G2 (each the composition of four tile maps) and
       the prefix maps inside each group. The tiles Gray code their
       per-hypothesis results and hold them.
   * - R9
     - top
     - Boundary loop d_last <= G2(G1(G0(d_last))); entry hypothesis of every
       tile (``hyp_i``). The tiles hold their results once more.
   * - R10
     - tile
     - Final select by the entry hypothesis, Gray coding, output flops.

Latency
~~~~~~~

A word presented in the cycle before E\ :sub:`c` is in the output flops
after E\ :sub:`c+9`, so decisions appear ten cycles after the word. The
timing-recovery loop allows eleven, which leaves one spare stage. We keep it
for retiming outside the boundary loop, for example a second stage on the
wire from the tile maps to R8 if the placed design needs one. The loop itself
cannot take it, because it must close in one cycle.

The usable period is 876.3 ps (903.3 ps less 27 ps of setup uncertainty).
The tail sum is split over R4 and R5 because 16 operands (N_TAIL = 15)
after a 280 um wire were estimated at about 1,050 ps at SS with RVT cells,
well over that, and N_TAIL = 19 adds four more. The
long wires of the top, from the tile maps to the mid-array region and the
entry hypotheses back, end in R8 and R10, outside the loop.

Boundary resolver
~~~~~~~~~~~~~~~~~

A tile map is the tile's last decision d(4t+3) for each hypothesis of
d(4t-1), four 2-bit entries. Maps compose like functions, so a group map of
four tiles gives the group's last decision from the decision before it. R8
composes the maps of tiles 0-3, 4-7 and 8-11 into G0, G1 and G2 and keeps
the prefix maps inside each group. R9 runs the loop: from the previous
word's d(47) it passes three 4:1 selects of 2 bits and returns to its own
register. The loop's intermediate values are the entry decisions of tiles
0, 4 and 8, and each prefix map applied to its group's entry gives the
entry hypothesis of one more tile.

As an example, take group 0 with these maps (entries for h = 0, 1, 2, 3):

.. list-table::
   :header-rows: 1

   * - Map
     - Entries
   * - tile 0 (m0)
     - 1, 1, 2, 3
   * - tile 1 (m1)
     - 0, 2, 2, 3
   * - tile 2 (m2)
     - 1, 1, 3, 2
   * - tile 3 (m3)
     - 2, 0, 2, 1
   * - prefix m1 after m0
     - 2, 2, 2, 3
   * - prefix m2 after that
     - 3, 3, 3, 2
   * - G0, m3 after that
     - 1, 1, 1, 2

With d(47) of the previous word equal to 3, the entry hypotheses are 3 for
tile 0, m0(3) = 3 for tile 1, 3 for tile 2 and 2 for tile 3, and group 1
enters with G0(3) = 2. If G1 = (0, 0, 3, 3) and G2 = (2, 1, 1, 0), group 2
enters with G1(2) = 3 and the loop register takes G2(3) = 0 as d(47) of this
word. The result is the same as running the serial decision chain over all
48 symbols. The model's tests compare the serial model with a second
implementation built from tile maps and this resolver.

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
     - Synchronous reset, active low, from a leaf of the top's registered
       reset tree. The tile registers it once more before use.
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
       Bit 0 is not used, because the first overlap symbol is sliced against
       the even thresholds 2a, 0 and -2a.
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
       coefficient ``cw_index_i``, at the next edge. The derived thresholds
       follow two edges later. Not stopped by ``ctl_enable_i``.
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
     - Clears every correlation counter at the next edge.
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
       Bit 0 is always 0.
   * - ``mon_symbol_i``
     - in
     - 2
     - Position (0 to 3) of the sampled symbol in this tile, taken with the
       word into R6.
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
Every step is even, so only bits 15:1 are kept. A window of at most 4,095
words moves a counter by at most 16,380, so the counters need no
saturation.

Port budgets
~~~~~~~~~~~~

The lane's port budgets are the requirements' figures. Each is the part of
the usable period (876.3 ps for ``clk``, 3,880 ps for ``ring_clk``) that
lies outside the lane.

.. list-table::
   :header-rows: 1

   * - Lane ports
     - Outside (ps)
     - Inside (ps)
   * - ``eq_i``
     - 320
     - 556
   * - ``dec_o``, ``err_o``
     - 360
     - 516
   * - ``raw_i``, ``raw_o``
     - 495
     - 381
   * - ``ring_i``, ``ring_o``
     - 2,000
     - 1,880

The tile's budgets, in ``constraints/dfe_tile.func.sdc``, follow from these
and from wire estimates at SS: a top register's clock-to-output 80 ps, 280 um
of M6 with three BUFx4 repeaters 250 ps, 200 um 205 ps, a lane port buffer
and 10 um 45 ps, a register's setup 35 ps. All are estimates until the
lane's flat timing replaces them. Every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 10 42

   * - Tile ports
     - Dir
     - Outside (ps)
     - Inside (ps)
     - Outside path
   * - ``x_i``
     - in
     - 365
     - 511
     - 320 lane budget and 45 port buffer below the tile
   * - ``ov_i``
     - in
     - 385
     - 491
     - 320 lane budget and 62 for the port buffer with fan-out two and
       50 um from the western tile's pins (382, set at 385)
   * - ``sel_i``, ``hyp_i``, ``cw_*``, ``cc_clear_i``, ``cc_count_i``,
       ``cc_index_i``, ``mon_symbol_i``, ``ctl_enable_i``, ``rst_n``,
       ``scan_en``
     - in
     - 330
     - 546
     - 80 and 250 from a register in the mid-array region
   * - ``td_i``
     - in
     - 345
     - 531
     - The larger of 80, 30 and 233 from five tiles west, and 80 and 250
       from the staging registers
   * - ``scan_in``
     - in
     - 365
     - 511
     - Taken as ``x_i``
   * - ``td_o``
     - out
     - 300
     - 576
     - The larger of 233 to five tiles east, 30 and 35, and 250 to the
       staging registers and 35 setup
   * - ``map_o``
     - out
     - 435
     - 441
     - 250, 150 for three map compositions before R8, and 35
   * - ``dec_o``, ``err_o``
     - out
     - 405
     - 471
     - 360 lane budget and 45 port buffer above the tile
   * - ``cc_data_o``
     - out
     - 285
     - 591
     - 250 and 35
   * - ``mon_level_o``, ``mon_bin_o``
     - out
     - 365
     - 511
     - 250, 80 for the histogram's tile select, and 35
   * - ``scan_out``
     - out
     - 505
     - 371
     - As ``dec_o``, and 100 for 140 um to the lane's scan pins

Every budget counts from the mean clock arrival at the registers of its
level. The clock's insertion delay therefore cancels, and only the spread
of arrival times between the port registers eats into a budget. The clock
plan bounds that spread.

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
with the lane off and reset to 0. Tiles 1 to 11 take their overlap symbols
straight from the ``eq_i`` bits of their western neighbour.

Reset tree
~~~~~~~~~~

``rst_n`` passes a two-flop synchronizer, a stretch counter that holds the
domain in reset for 34 cycles after the synchronizer releases, and a
registered fan-out tree. Every tile and the control unit register the tree's
output once more before use. The top's own units (staging and resolver,
histogram, raw pipe) take that extra stage inside the tree instead, so all
of them leave reset at the same edge. Counting the first edge with ``rst_n``
high as edge 1, the synchronizer releases at edge 2, the stretch ends at
edge 36, the root follows at 37, the leaves at 38 and the units' own
registers at 39, and the first word is taken at edge 40 (E\ :sub:`0`).
``ring_rst_n`` passes its own two-flop synchronizer.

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
     - Compute clock and the tree's synchronous reset, active low. The unit
       registers ``rst_n`` once more, and the ring node synchronizes it
       into ``ring_clk`` as it comes.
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
     - ``SAMPLE`` register. Bits 5:2 name the tile and bits 1:0 the symbol
       in it.
   * - ``mon_take``
     - out
     - 1
     - The word in the tiles' R10 registers entered them at the last edge
       and was taken as a sample: its number is a multiple of 4 * 2^k for
       the k in force when it was taken.
   * - ``hist_sweep_start``
     - out
     - 1
     - A ``hist_clear`` command acts at the next edge: the sweep writes
       counter 0 at that edge.
   * - ``hist_req``, ``hist_write``, ``hist_addr``, ``hist_wdata``
     - out
     - 1, 1, 8, 32
     - Ring access to a counter. ``hist_req`` is held until ``hist_ack`` or
       ``hist_refused``.
   * - ``hist_ack``, ``hist_refused``, ``hist_rdata``
     - in
     - 1, 1, 32
     - One-cycle answer: done (read data valid), or refused because a sweep
       runs.
   * - ``hist_sweeping``, ``hist_samples``
     - in
     - 1, 32
     - Status for ``STATUS`` and ``HIST_SAMPLES``.

Coefficient sets
----------------

The lane keeps two coefficient sets, A and B. The control unit holds the
master copies, and every tile holds a working copy of both together with
their derived thresholds. A broadcast bus writes one coefficient per cycle
into the masters and all twelve tiles.

As in the multi-context calibration pipeline of Huang Le-tian and Li
Guang-jun, "A Dynamic Reconfigurable Architecture of Pipelined ADC Digital
Domain" (in Chinese, section 3, on the design of the architecture), the set
selector travels with each word. It is registered with the word in R1 and
moves with it to R7, and each stage reads the set that its own copy names.
A switch therefore never mixes sets within a word, and no stage needs to
know where the switch happened.

A switch goes as follows:

#. The host writes the inactive set over the ring. Each accepted write
   reaches the masters and the tiles, and the tiles' thresholds follow two
   edges after the coefficient.
#. The host arms ``switch`` for cycle C. The command is compared two cycles
   ahead, so the selector flips at E\ :sub:`C-1` and the word taken at
   E\ :sub:`C` is the first to carry the new set. The ``armed`` register
   clears at E\ :sub:`C-1` as well, and a register of one cycle
   (``armed_before``) keeps the command counted as armed until it acts at
   E\ :sub:`C`, so ``STATUS``, the ``CMD`` readback and the checks of
   ``CMD`` and ``CMD_TIME`` writes see it armed in the cycle between. The
   same holds for every timed command.
#. The old set drains. The drain counter is loaded with 10 at the flip and
   counts down once per taken word, so the old set is free again once ten
   words carrying the new set have been taken.

The drain counter follows section 4.2 of the same paper (the circuit that
gives the usage state of the configuration registers), which finds whether a
register group is still in use from the position of the last stage that
works with it. We count only taken words, because our pipeline holds while
the lane is off, and a counter of plain cycles would free the old set while
words that carry it are still in R4 to R10.

A set has one owner at a time: adaptation while it runs or its last commit
is still to flip, the ring otherwise. From the arming of a switch until the
old set has drained, both sets are locked. The writes and commands that
these rules refuse are listed in :doc:`interface`. Because a lane serves one
ring access at a time, a switch armed after a write's ok response always
acts more than four cycles after that write, so the thresholds are in place.

Adaptation
----------

Adaptation is sign-sign and runs in rounds of P = W + 128 taken words. The
first W words of a round form the window (``ADAPT_WINDOW``, 1 to 4,095, 256
after reset). For each window word the tiles add the word's products into
their correlation counters. The last window word's counts are in the
counters once word W + 8 of the round is taken, and from word W + 9 the top
reads the counters index by index, adds the twelve tiles' values in a
four-stage pipeline and updates one integrator per cycle. All of this, and
a commit, finishes well inside the 128 words.

Each coefficient has a 20-bit integrator. Its bits 19:12 are the coefficient
and bits 11:0 a fraction, so a count of 4,096 moves the coefficient by one.
An update clamps to [-2^19, 2^19 - 1], and for ``a`` the lower bound is
4,096 so that ``a`` stays at 1 or above. The largest sum of one round is 12
tiles x 4 symbols x 4,095 words = 196,560, which fits in 20 bits and moves a
coefficient by at most 48.

``adapt_start`` loads every integrator from the active set as coefficient x
4,096 + 2,048 and clears the tiles' counters. The added half puts the
integrator in the middle of the coefficient's step, so a small sum of either
sign leaves the coefficient as it was.

When commits are enabled (every m-th round), the top writes bits 19:12 of
every integrator into the inactive set over the broadcast bus once the
round's updates are done, and the selector flips for the first word of the
next round. The old set then drains as for a switch.

As an example, with c1 = 10 the integrator starts at 10 x 4,096 + 2,048 =
43,008. A round whose twelve tiles sum to +2,600 for ``c1`` takes it to
45,608, whose bits 19:12 are 11, so the next commit writes ``c1`` = 11.

Error histogram
---------------

The histogram is one ``fakeram7_256x32`` (single port, 8.36 x 42 um) at
address {level, bin}. For every taken word whose number is a multiple of
4 * 2^k, with k = ``HIST_INTERVAL`` (0 to 10, reset 0), the lane samples one
symbol (``SAMPLE``) and increments the counter of its final decision and of
bin clamp(e, -32, 31) + 32. Counters saturate at 2^32 - 1. The symbol's
position in its tile is taken with the word into R6, and the tile number
travels alongside the word to R10.

Whether a word is sampled is decided as it is taken into R1: the control
unit compares the low k + 2 bits of the word count (the word's number) with
zero, using the k held at that edge, and a one-bit flag per word travels
with the word through R1 to R9 (``sample_flags``). The flag of the word
entering R10 raises ``mon_take``. A write of ``HIST_INTERVAL`` therefore
acts on the words taken after the edge at which it executes, and never on
a word in flight, and the word count is not restarted by it. The register
is reset with the ``clk`` domain, so after a ``clk`` reset the histogram
samples every fourth word as in release 1.1, and a ring reset leaves it.

The SRAM port follows a four-cycle slot plan, counted from reset:

.. list-table::
   :header-rows: 1

   * - Slot
     - Use
   * - 0
     - Read the counter of the waiting sample
   * - 1
     - Read data arrive and are incremented, with saturation
   * - 2
     - Write the counter back
   * - 3
     - Ring read or write

A sample arrives at most once every four cycles, so at most one is waiting
and one in flight. Two samples of one bin cannot overlap, because the second
is read in a later slot 0 than the first one's write. A ring write lands
after any write of the same frame, and the next sample increments the
written value.

A sweep writes zero to all 256 words at 256 consecutive edges, taking every
slot. It runs after reset (E\ :sub:`0` to E\ :sub:`255`), because the SRAM
has no reset, and on every ``hist_clear``. Samples in flight are cancelled,
no sample is taken, ring accesses to the counters are answered busy and
``HIST_SAMPLES`` returns to 0. Sampling restarts with the next word whose
flag was set when it was taken (number a multiple of 4 * 2^k for the k of
that edge). A sweep neither reads nor changes k. In scan shift the SRAM's
enable is held off, because the macro is not on a chain.

Register ring
-------------

The flit format, the node's behaviour and the register map are in
:doc:`interface`. A request with hop 0 is never forwarded, so two requests
to one lane in consecutive slots cannot reach another lane. An idle node
takes its request and answers in a later empty slot, and a busy node
answers busy in the same slot.

The ring side hands a taken request to ``clk`` by a four-phase handshake.
It holds kind, address and data and raises the request line. The ``clk``
side synchronizes the line with two flops, captures the held fields,
executes the access, holds the response and raises the acknowledge. The
ring side synchronizes the acknowledge, drops the request and queues the
response, and the ``clk`` side then drops the acknowledge. The node stays
busy until the acknowledge reads low again. The held fields are stable for
at least two ``clk`` cycles before the synchronized line rises, so every
crossing path is bounded to one ``clk`` period in the constraints.

Reset of one domain alone
-------------------------

Each domain has its own two-flop reset synchronizer and a synchronous reset
behind it, because the ASAP7 scan flops have no asynchronous reset. The
enable of every clock gate includes the reset, so registers behind a gate
reset too. A reset of one domain alone leaves the other running, and no
port accepts a transfer while the logic behind it is in reset.

``rst_n`` alone
   Any low pulse clears the synchronizer at once. The domain then stays in
   reset until edge 39 after ``rst_n`` returns high (see `Reset tree`_), so
   the leaves of the reset tree stay low for at least 35 cycles (about
   32 ns, nearly eight ``ring_clk`` periods) however short the pulse. The
   ring node synchronizes a leaf of the reset tree into ``ring_clk``. While
   it reads low, a request for this lane gets an error response in its own
   slot, and a request already crossing and not yet acknowledged gets an
   error response in a later empty slot. Flits for other lanes pass as
   usual. After reset the ``clk`` side takes a request only once it has
   seen the request line low (its synchronizer resets to 1), so a request
   that was up across the reset is not executed again. The ring side sees
   the lane out of reset only two ``ring_clk`` edges after the leaf rises,
   by which time every unit has left reset. The datapath restarts from
   zeros, the raw pipe gives 0 until it refills, and the histogram sweeps.
   The 56 GBd grade's node reads a register of its own that releases at
   edge 34 instead of the leaf (`Ring side's view of the reset`_).

``ring_rst_n`` alone
   The ring node clears its output, its request line and any waiting
   response, and ignores ``ring_i``, so the chain through this lane is cut
   for the duration. The held request fields have no reset, because the
   ``clk`` side may still be capturing them. The synchronized ring reset
   also passes a two-flop synchronizer into ``clk``. While it reads low the
   ``clk`` side captures nothing new, cancels a transfer in progress and
   drops its acknowledge. An access already executed stays executed but is
   not answered. After the release the node's acknowledge synchronizer
   starts at 1, so the node answers busy until the acknowledge reads low,
   and an old acknowledge can never answer a new request. The lane-state
   synchronizer also starts at 1, so the node answers busy rather than
   error in that time. The datapath, adaptation and histogram carry on.

Both together
   Each domain behaves as if reset alone, and the order of release is free.

Floorplan
---------

One row of twelve tiles runs east-west, tile 0 at the west. A mid-array top
region between tiles 5 and 6 holds the resolver, the coefficient masters,
the adaptation unit, the histogram and its SRAM, the ring node and its
synchronizers, both raw-bus flop stages, the staging registers, the reset
synchronizers and the clock root. Everything with a wire to many tiles
therefore sits in the middle, and the longest top nets (edge or tile 0 to
the region) are about 280 um. Port strips of 6 um along all four edges hold
the port buffers, and the ten plain channels between the other tile pairs
are 10 um wide (the limit is 12 um) and hold repeaters for the top's nets.
The SRAM stands at the north end of the region against tile 6, pins facing
west into the region.

Equalizer bits enter each tile from the south right below it, and decisions
leave north right above it. The raw bus and the ring run west to east. The
clocks, resets and scan pins sit at the south edge of the region, ``clk``
in the middle. The exact pin orders are in :doc:`integration`.

Outline
~~~~~~~

The first sizing took the estimate of 22,000 cells at 58% utilization,
which makes a tile of about 38 x 130 um, and with 6 um strips, ten 10 um
channels and a 32 um region an outline of about 600 x 146 um (4.1:1).

The tile synthesized to about half the estimate, so the outline follows
from the real area instead. At a 38 um width the tile came out 38.0 x
89.9 um and the lane 600.2 x 102.3 um (5.9:1, run L1). The lane's width is
twelve tiles plus the channels, the region and the strips, so only a
narrower, taller tile keeps the same area at about 4:1 (``runs/lane_outline.rst``).

RTL freeze
~~~~~~~~~~

The RTL is frozen at the commit that states this section. Later RTL
changes need a reason from a report, a review or a failing test. The
outline that follows from it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Tile, synthesized
     - 11,895 cells, 2,035 registers, 1,784.6 um2
   * - Tile, after the scan swap
     - about 1,909 um2 (the floorplan's basis)
   * - Tile core at 58%
     - 29.376 x 112.050 um, 3,291.6 um2 (415 rows)
   * - Tile die
     - 30.240 x 113.130 um, 3,421.1 um2
   * - Lane die and core
     - 506.736 x 126.090 um, 63,894 um2 (4.02:1); the core is the die
   * - Mid-array region, channels, strips
     - about 32 um, ten of 9.94 um, about 6 um

Tile utilization is the density the core is sized at: the cell area of the
scan netlist, tap and end cells included, over the core area, 58 +- 5%
(``make layout-targets`` measures it on the floorplan database, 59.8% in
runs R7 and R9). The clock tree, hold buffers and setup repair come on top
of it, and the final density is reported beside it (62.9% in runs R7 and
R9: tree 0.7, hold 0.8 and repair 1.8 points).

Routing layers
~~~~~~~~~~~~~~

Tiles route on M1 to M5 with their pins on M4 and M5. The top's signals use
M6 (east-west) and M7 (north-south) over the tiles, and M8 and M9 carry
power. The table gives the M6 demand where it peaks, at the west side of
the mid-array region, for the five-tile reach of N_TAIL = 19 as built.

.. list-table::
   :header-rows: 1

   * - Nets crossing
     - Bits
   * - Raw bus (``raw_i`` to the first stage)
     - 336
   * - Ring in
     - 48
   * - Tile maps of tiles 0 to 5
     - 48
   * - Entry hypotheses back
     - 12
   * - Correlation read data
     - 96
   * - Histogram sample
     - 48
   * - Staged previous word to tiles 0 to 4 (``td_i`` and ``ov_i``)
     - 56
   * - Tentative decisions of tiles 1 to 5 to tiles east of the region
     - 40
   * - Broadcast and controls (``cw_*``, ``cc_*``, ``mon_symbol_i``,
       ``sel_i``, ``ctl_enable_i``, reset leaves, ``scan_en``)
     - 33
   * - Scan chains of tiles 0 to 5
     - 12
   * - Total
     - 729

M6 has a pitch of 64 nm, so the 113.13 um tile offers about 1,767 tracks,
and the demand is about 41% of them before repeaters and the clock.

Clocks, test and power
----------------------

``clk`` enters at the south edge of the mid-array region. The top's clock
tree drives the twelve tile clock pins and the top's flops, balanced against
each tile's insertion delay from its timing view, for at most 100 ps of skew
across the hierarchy, measured on flat timing. ``ring_clk`` (250 MHz,
asynchronous to ``clk``) clocks only the ring node and its synchronizers in
the region. No port uses a divided clock.

Wrapped integrated clock gates, with ``scan_en`` as test enable, gate the
tile pipeline and the top's staging and resolver when the lane is off, each
coefficient register of the tiles and the masters, the threshold registers,
the correlation counters, each integrator and the histogram's address and
data registers.

Every flop is a scan flop (SDFH in place of DFFHQN, swapped after the
floorplan), except the first stage of every synchronizer and both flops of
the two reset synchronizers, which keep their asynchronous clear. There are
16 chains, one per tile, three for the top's ``clk`` flops and one for its
``ring_clk`` flops, so no chain mixes clocks. They are stitched by location
after global placement, one clock branch at a time: all flops behind one
clock gate (or on the free clock) are stitched before the chain moves to
the nearest other branch, so that few shift paths see the skew between
branches. In scan shift ``scan_en`` is 1 and both clocks run at 100 MHz.

The tile's grid has M1 and M2 rails and M5 straps of 0.408 um at a 5.4 um
pitch, which are its supply pins. The top adds its own rails and M5 straps
in the region, channels and strips, and M8 and M9 straps over the whole
die, with via stacks from M8 down to the tiles' M5 straps. The lane may
drop 3% per rail. A tile's cells see the top's drop to the tile pins plus
the tile's own drop, so the two add. The top's grid carries every tile's
current from the bumps, so it gets the larger share: 2.0% for the top and
1.0% for the tile. The SRAM is taken as 2.5 mW, an estimate, because the
macro has no power view.

SLVT cells may be at most 32% of the cells of the tile and of the top.

Size
----

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate (cells)
     - Ceiling in the limits
     - Synthesized at RTL freeze
   * - Tile
     - 22,000
     - 44,000
     - 11,895 (N_TAIL = 19)
   * - Top
     - 14,000
     - 28,000
     - 9,466
   * - Lane (12 tiles, the top and the SRAM)
     - 278,000
     -
     - 152,206

The ceilings are twice the estimates because synthesis settings alone move
the count by half. The tail-tap count moves the tile's size most, and 11 to
19 taps are accepted, so 19 was taken as the value nearest the estimate.
Throughput does not depend on it. We added no logic to reach a size.

Release 1.2
-----------

Release 1.2 makes the histogram's sampling interval programmable: register
``HIST_INTERVAL`` (0x00C, k = 0 to 10, the interval 4 * 2^k taken words)
and revision 0x02 in ``ID``. Nothing else changes in function. The tiles,
the SRAM, the pins and the power grid are those of release 1.1, and the
clock tree keeps its buffers, with the new flops as added sinks on its
leaves. The new flops lengthen one of the top's ``clk`` chains
(:doc:`integration` gives the chain lengths of both releases).
Release 1.1 samples every fourth taken word, has 0x00C unmapped (a read or
write returns ``error``) and reads revision 0x01 in ``ID``.

The change is made as an engineering change order (ECO) on release 1.1's
routed lane database, not by a new layout from the RTL. The frozen RTL,
model, testbench and cases of release 1.1 stay in ``rtl/``, ``model/``,
``tb/`` and ``tests/``; release 1.2's differences to them are the patch
``eco/release_1_2.patch``, which the build applies to a copy under
``build/``. The ECO brings in the fan-in cones of the changed registers from
the synthesized 1.2 netlist, removes the gates left without load, keeps
every other cell in place, places the new cells beside their logic and
routes only the nets it touched. The new flops are scan flops in the chain
of their clock branch. ``eco/README.rst`` gives the steps and
``runs/eco.rst`` the record. Release 1.2's top synthesizes to 9,522 cells
(9,415 for release 1.1), and after the ECO the top holds 21,739 cells
(21,160), of which 1,301 are new and 722 of release 1.1's were removed.

Spare cells
-----------

From release 1.3 both hardened levels carry spare cells, so that a fix
found after tape-out can be made in the metal layers alone. The spares are
placed in clusters of 14 cells, all RVT, so neither level's SLVT share can
rise. The mix follows what the release 1.2 ECO needed (four new scan flops,
and cones made mostly of AND-OR, OR-AND, inverter and buffer cells) and the
cells that the two netlists use most, in their smallest drive that still
drives a short net:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``SDFHx1``
     - 1
     - a new register (the flow's only scan flop)
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - gating, and AND or OR of inverted flop outputs (every flop has QN
       only)
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - AND-OR and OR-AND terms
   * - ``XOR2x2``
     - 1
     - compare and count logic
   * - ``INVx2``
     - 2
     - polarity
   * - ``BUFx4``
     - 1
     - a net with many loads, such as a register bank's enable
   * - ``HB1xp67``
     - 1
     - hold repair, the flow's hold buffer
   * - ``TIELOx1``
     - 1
     - ties every input of the cluster's spares
   * - ``TIEHIx1``
     - 1
     - a constant 1 for a fix, output open

An unused spare has every input on its cluster's tie-low net and its
output open. The spare flop has D, SI, SE and CLK tied low and is on no
scan chain until a fix uses it, so the scan check counts it apart. Every
spare is named ``spare_cNN_KIND`` (``spare_c04_nor2_1``), and a fix takes
the nearest unused spare of a kind by that name.

The share of each level's logic cells is about 1.5 to 2%. The tile has
16 clusters (224 cells, 1.71% of its 13,077) and the top 28 clusters
(392 cells, 1.80% of its 21,739). The clusters are placed by
``eco/spare_plan.py`` from the routed layout: each of the top's control
unit (register file and ring port), adaptation unit, histogram and ring
node first gets two clusters, placed on its own cells so that its farthest
cell is as near as two clusters allow. The remaining clusters are placed
farthest point first over all logic cells and then moved to the middle of
the cells they serve, which shortens the largest distance. The reach of the
placed spares, from a logic cell to the middle of the nearest cluster, is
checked after the stage:

.. list-table::
   :header-rows: 1

   * - Cells
     - Limit (Manhattan)
     - Largest distance
   * - Every logic cell of the tile
     - 15 um
     - 14.1 um
   * - Every logic cell of the top
     - 60 um
     - 55.0 um
   * - Control unit, adaptation unit, histogram, ring node
     - 32 um
     - 27.1, 30.1, 26.2 and 30.1 um

The top's far cells are repeaters in the channels and the port strips,
which a fix seldom needs. Thirty-two clusters would bring the top to about
40 um but exceed the 2% share.

The spares are added by an ECO stage on each level's routed database
(``eco/spares.tcl``): fillers make way, every existing cell is held in
place, the spares are legalized on free sites near their targets with one
site of padding, only the tie nets are routed while every other net is held,
and fillers come back before the flow's fill, extraction and GDS. The tile
with spares keeps its pins and abstract exactly (the build compares the LEF
byte for byte), so the twelve instances in the lane take it without change.

Release 1.3
-----------

Release 1.3 makes ``HIST_SAMPLES`` hold at 2^32 - 1 instead of wrapping to
0, as the bins already do, so that the ratio of a bin to the sample count
stays right once the busiest bin saturates (after about 15.5 s at k = 0).
A sweep still returns it to 0, and ``ID`` reads revision 0x03. Releases 1.2
and 1.1 wrap ``HIST_SAMPLES`` to 0.

The count's all-ones term is taken from a register (``samples_full``),
because the count changes only in a write slot or during a sweep and write
slots are four edges apart. Taken from the end of the counter's carry
chain, the term missed setup by 213.6 ps in the routed lane. Two assertions
in the RTL hold that the count did not change at the edge before a write
slot and that the registered term equals the all-ones term of the count
that the slot sees.

The change is made in metal only, on the spare lane: the release 1.2 lane
with spare cells, on the tile with spare cells. Eight spares of two
clusters and 20 nets realize it (``eco/release_1_3.tcl``). No cell is
added, removed, moved or resized, and the layers below M1 are the spare
lane's. The spare flop holds ``samples_full`` and joins the clock leaf of
the count's flops and scan chain 13 (847 flops in release 1.3). The
counter's next state sees the write slot through one net, whose four
counter loads move to a copy that is also high while ``samples_full`` is
set, and the ``flight`` register keeps the old term through two spares of
its own. For revision 0x03, one term of read-data bit 0's multiplexer is
ORed with the decode of address 0x000. The RTL, model, testbench and cases
of release 1.3 are the patch ``eco/release_1_3.patch`` on release 1.2's
patched sources, and ``runs/spares.rst`` keeps the record.

56 GBd speed grade
------------------

The module's 112 Gb/s lane mode runs the host side at 56 GBd, so the lane
has a second speed grade: release 1.3's function with ``clk`` at 56 GBd / 48
= 1.1667 GHz (857.1 ps, 46.2 ps shorter than 903.3 ps). It drops in where
release 1.3 sits, with the same outline (506.74 x 126.09 um), pin positions
and pin order, and it is signed off as two levels of its own,
``dfe_tile_g56`` and ``dfe_lane_g56``. Release 1.3 stays the 53.125 GBd
grade. Its cycle latencies, register map and ``ID`` (revision 0x03) are
release 1.3's, so software cannot tell the two grades apart by a register.
The tile's RTL is release 1.3's. The lane's differs in one place, the
clock of the ring side's view of the ``clk`` reset (below), and runs
release 1.3's whole bench list with its cases as they are.

Ring side's view of the reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three bench runs (``ring``, ``hist`` and ``interval``) send their first ring
access two cycles after the first word. With release 1.3's RTL the ring
node reads the ``clk`` domain out of reset two ``ring_clk`` edges after a
leaf of the reset tree rises (edge 38), and at 857.1 ps the access comes
earlier than that, so the lane answers ``error`` where the cases expect
ok::

   ERROR at 85.300 ns, segment 0 cycle 7: ring operation 0 ({valid 1 kind 00
   hop 0 address 001 data 00000000}): answer {valid 1 kind 11 hop 0 address
   001 data 00000002}, expected {valid 1 kind 10 hop 0 address 001 data
   00000060}

Whether the access wins depends on where the ``ring_clk`` edges fall
against edge 38. With the bench's own phase, release 1.3's RTL fails the
three runs at 0.82, 0.84, 0.8571, 0.92 and 0.95 ns of the periods we tried
and passes them at 0.78, 0.80, 0.87 to 0.9033 ns and from 1.0 ns up. Over
40 phases of ``ring_clk`` it fails 24 of them even at 903.3 ps.

The access is answered at every phase once the node's view rises at least
6 ns, plus the crossing's delay, before edge 42, where the bench's request
reaches the node. The grade's patch (``eco/release_1_4.patch``) therefore
gives the node a view of its own, a register in the reset tree
(``ring_view_rst_n``) that releases at edge 34, four edges before the
leaves. That leaves 0.86 ns at 857.1 ps for the crossing, whose
constraint is one ``clk`` period. A first patch took the view from the end
of the stretch (``held_n``, edge 36); it passed the bench's phase by 225 ps
but failed 8 of the 40 phases, and its source also drove the stretch and
the root.

A request taken on the early view must still reach the ``clk`` side after
its units have left reset. The node's synchronizer and its request register
put at least two ``ring_clk`` periods (8 ns) between edge 34 and a request
on the crossing, and the ``clk`` side's request synchronizer first samples
the line at edge 40. When ``rst_n`` falls, the view falls at the first
``clk`` edge and the units are in reset from the fourth, while the node
reads the view low 4 ns later at the earliest. Both orders hold while the
``clk`` period is under 1.33 ns (release 1.3's under 4 ns), and the grade
is specified at 857.1 ps. If ``clk`` ran slower than 1.33 ns, a request
taken in the last cycles of reset could stay unserved, and the node would
answer busy until a ring reset. For the host the only change is that the
window of error answers after a ``clk`` reset ends four ``clk`` cycles
earlier, as it starts two cycles earlier when ``rst_n`` falls.

An assertion in the ring port (``request_low_after_reset``) checks that the
first sample of the request line after the port leaves reset reads low,
once the port sees the ring side out of reset (``ring_ready``). While the
ring side is in reset the node's request register may still hold its
power-up value, for example when ``ring_clk`` starts after ``clk``, and
capture is off then, so the assertion does not judge that sample.
``make ring-idle-reset`` runs that case with the register at either value.
The bench's cases never send a request into that window, so
``make reset-flood`` floods the node with reads across the release at 40
phases of ``ring_clk``, with and without a short ``rst_n`` pulse. With the
patch all ten bench runs pass at each of the 13 periods we tried from 0.78
to 1.2 ns, and at all 40 phases at 857.1 and 903.3 ps
(``runs/grade_g56.rst``).

Clock and port budgets
~~~~~~~~~~~~~~~~~~~~~~

Uncertainty (27 ps setup, 8 ps hold), 5% OCV, the 250 MHz ring clock and
the 100 MHz scan shift are those of release 1.3. The lane's port budgets
scale with the period, so that the neighbours keep their share of the
cycle:

.. list-table::
   :header-rows: 1

   * - Port
     - 53.125 GBd (ps)
     - 56 GBd (ps)
   * - ``eq_i`` input
     - 320
     - 304
   * - ``dec_o``, ``err_o`` output
     - 360
     - 342
   * - ``raw_i`` input, ``raw_o`` output
     - 495 each
     - 470 each
   * - ``ring_i``, ``ring_o`` (``ring_clk``)
     - 2,000
     - 2,000

The tile's budgets follow from the lane's in the same way as before. Those
made from a lane budget shrink with it, and those made from a wire in the
top keep their picoseconds, since the wire is the same. As in release 1.3,
the wire budgets are the tile's targets and not a bound on the top: in
flat timing the top takes more than the budget on most of these ports
(``cw_*`` about 407 ps against 330), and the lane's sign-off on the tiles'
views and the project's flat timing bound those paths in context.

.. list-table::
   :header-rows: 1

   * - Tile port
     - 53.125 GBd (ps)
     - 56 GBd (ps)
     - Made from
   * - ``x_i``, ``scan_in``
     - 365
     - 349
     - ``eq_i`` and 45 for the port buffer
   * - ``ov_i``
     - 385
     - 366
     - ``eq_i``, 62 for the buffer and 50 um from the western tile
   * - ``dec_o``, ``err_o``
     - 405
     - 387
     - ``dec_o`` and 45
   * - ``scan_out``
     - 505
     - 487
     - ``dec_o``, 45 and 100 for 140 um to the lane's scan port
   * - ``sel_i``, ``hyp_i``, ``cw_*``, ``cc_*``, ``ctl_enable_i``,
       ``mon_symbol_i``, ``rst_n``, ``scan_en``
     - 330
     - 330
     - top register and wire
   * - ``td_i``, ``td_o``, ``map_o``, ``cc_data_o``, ``mon_level_o``,
       ``mon_bin_o``
     - 345, 300, 435, 285, 365
     - the same
     - top wire

A register-to-register path and every bound of one compute period (the
crossings, ``rst_n`` and the scan ports in operation) lose the whole
46.2 ps. Paths through ``x_i``, ``ov_i`` and ``scan_in`` lose 30.2 ps,
through ``dec_o``, ``err_o`` and ``scan_out`` 28.2 ps, and the raw bus
21.2 ps at each end. The ring ports lose nothing.

Where the 46.2 ps come from
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's sign-off reports, timed again at 857.1 ps with the grade's
budgets, show which path classes miss if the layout stays as it is. The
figures are setup slack at SS. Tile figures are from the tile sign-off of
run T3, top figures from the lane sign-off of run X3 (tiles by their
views), and the two boundary rows also from release 1.3's flat timing.

.. list-table::
   :header-rows: 1

   * - Path class
     - At 903.3 ps
     - At 857.1 ps
   * - Tile, tail sum (coefficient to ``whole``)
     - +19.1
     - -27.1 (40 endpoints)
   * - Tile, ``hyp_i`` to the correlation counters
     - +21.8
     - -24.4 (33)
   * - Tile, correlation counters
     - +28.5
     - -17.7 (2)
   * - Tile, decision chain and histogram bin (R7)
     - +32.2
     - -14.0 (7)
   * - Tile, tentative chain (R2)
     - +33.3
     - -12.9 (2)
   * - Tile, candidates (R6) and thresholds
     - +54.2
     - +8.0
   * - Tile, other inputs and outputs
     - +60 or more
     - +14 or more
   * - Top, adaptation adder
     - +22.6
     - -23.6 (12)
   * - Top, ring port read select (``cross_rdata``)
     - +42.7
     - -3.5 (3)
   * - Top, register file
     - +43.9
     - -2.3 (3)
   * - Top, histogram SRAM read
     - +60.3
     - +14.1
   * - Tile ``map_o`` to the top's R8 (flat)
     - +43.3
     - -2.9
   * - Top to tile ``hyp_i``, ``cw_*``, ``cc_*``, ``ctl_enable_i`` (flat)
     - +49.6 to +53
     - +3.4 to +6.5
   * - ``raw_i`` to the first stage, second stage to ``raw_o``
     - +40.1, +47.0
     - +18.9, +25.8
   * - ``eq_i`` to the tiles and staging, tiles to ``dec_o`` and ``err_o``
     - +78 or more
     - +48 or more
   * - Boundary loop
     - +207.9 (flat +195.2)
     - +161.7
   * - Ring crossings, ``rst_n``
     - +505 or more
     - +459 or more

The tile misses by up to 27.1 ps and the top by up to 23.6 ps. The missing
paths run through carry chains of full adders (tail sum, correlation,
adaptation) and wide selects, and most of their cells are LVT or RVT: the
tile is 7.3% SLVT and the top 26.3%. In our own timing of these paths,
swapping their cells to SLVT without any resizing closed every class but
the tentative chain (-9 ps, whose cells are already SLVT), and raised the
tile's share to 11.4% and the top's to 27.8%. The raw bus and the
boundary loop keep their margins.

The grade therefore takes its time from the flow, in this order. Synthesis
maps at 857.1 ps, so that the adder chains and the tentative chain come out
shorter and with more SLVT cells where they are slow. Repair after the
clock tree and on the global routes then sizes and swaps Vt on what is left,
and the top's threshold recovery (``flow/dfe_lane/vt_swap.tcl``) takes back
SLVT cells that have more than 40 ps to spare, which keeps each level under
32% SLVT. Placement, the clock tree and their settings stay as in release
1.3. An RTL change, as a patch on release 1.3's sources, is kept for a
path class that the routed grade still misses after that. The spare latency
stage outside the boundary loop (see Known risks) would serve the
``map_o`` wire, and a fifth adder stage the adaptation adder. Neither was
needed. In the grade's first layout (run F1, release 1.3's RTL) every
class met at SS, the tile by +24.6 ps, the top by +36.1 ps on the tiles'
views and the flat lane by +20.7 ps, with 7.3% SLVT in the tile and 22.6%
in the top. In its final layout (run M12, with the lane patch of `Ring
side's view of the reset`_) the tile is F1's, and the top meets by
+11.8 ps and the flat lane by +6.1 ps, both on the adaptation adder, with
30.1% SLVT in the top (``runs/grade_g56.rst`` has each class before and
after).

Floorplan, tile placement, the SRAM's place, pins and grid are release
1.3's, made by the same scripts with the grade's settings in
``flow/dfe_tile/g56.mk`` and ``flow/dfe_lane/g56.mk``. The tile's outline
and pins do not change, so the lane's geometry, which follows from the
tile's abstract, is the same, and the build compares the grade's lane LEF
with release 1.3's pin by pin (``make views-pins``).

Spare cells of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The grade carries release 1.3's spare plan (cluster mix, 16 clusters in
the tile and 28 in the top, all RVT, names, tie-offs, off the chains), but
the clusters are placed with the logic instead of on the routed layout.
Once detailed placement and the top's placement repair are done,
``eco/spares_placed.tcl`` plans the clusters on the legal placement,
puts each cluster's cells at its target and legalizes every cell, so that
the spares find room beside their targets. Legalizing the spares alone
around held cells put some of them 26 um (tile) and 173 um (top) from
their targets, in the nearest gap wide enough for a flop.
The clock tree, repair and routing then take them as they take any cell.
Spares and their tie nets are dont_touch, because repair would otherwise
give every spare input a tie cell of its own.

The top's control unit, adaptation unit, histogram and ring node share the
mid-array region, so their eight clusters are placed as one set over all of
their cells (``eco/spare_plan_joint.py``) rather than two to each. With two
to each, the eight clusters came in two heaps at a third and at two thirds
of the region's height, and the ring node's far cells were 44.7 um from a
spare. Reach is measured
from every logic cell to the nearest spare of each kind, not to a cluster's
middle (``eco/spare_reach.py``), against the limits of release 1.3: 15 um
in the tile, 60 um in the top and 32 um in the four units.

Known risks
-----------

Boundary loop
   The loop runs from the previous word's last decision through three group
   maps back to its register, and in a flat design the wire between the
   maps would span the array. We compose the maps in R8, right after the
   wire from the tiles, and keep only the loop register and its three 2-bit
   selects in R9, all inside the mid-array region. The loop is its own path
   group (``boundary_loop``) in the lane's constraints, so flat timing
   reports it apart.

Fixed latency
   The 11-cycle bound keeps the group maps from being pipelined out of the
   loop. The pipeline takes ten cycles, so one spare stage remains for
   retiming outside the loop.

Fanout and neighbour traffic
   The loop register drives the first of the three selects and the entry
   hypotheses of tiles 0 to 3, and each intermediate value drives the next
   select and the entry hypotheses of its own group, all beside it. The
   twelve entry-hypothesis registers drive one 4:1 select per output bit in
   each tile in R10, and the tiles Gray code their
   results in R8 so that nothing else stands after ``hyp_i``. Tentative
   decisions leave each tile from R2 flops and enter up to five tiles east
   into R3 flops, a full cycle for about 200 um. Overlap symbols fan out two
   ways at the port buffer.

Pass-through bus
   The 336-bit raw word passes two flop stages in the mid-array region. The
   placement script puts them in two columns, the first at the region's
   west side and the second just west of the SRAM, each bit at the height of
   its pins, so that the bus runs straight on M6 over the tiles. It takes
   336 of the M6 tracks counted above. Its budgets leave about 381 ps inside
   the lane at each end (estimate: 45 for the port buffer, 250 for about
   280 um and 35 setup, or 80, 250 and 45 on the way out), so the spread of
   clock arrival at the raw flops must stay small. The second stage sits
   on the balanced tree, and its ``raw_o`` paths meet the budget only with
   sign-off's credit for the clock path they share with the lane's
   reference register. Against the views, which a chip uses, ``raw_o``
   misses by 12.4 ps at 53.125 GBd and by 1.0 ps in the 56 GBd grade (runs
   K1 and K2), so the integration notes give the engine a smaller share.
   Clocking the second stage from an early branch would recover it.

Margins of the 56 GBd grade
   In run M12 the grade's adaptation adder meets by 6.1 ps in flat timing
   and by 11.8 ps on the tiles' views, and the top holds 30.1% SLVT cells
   against the 32% allowed. A change of the top's netlist reruns its
   synthesis, placement and repair, which moved that adder by 37 ps between
   runs F1 and M12, so every build's flat timing and SLVT share are read
   again (``make checks-g56``). The adaptation adder's fifth stage is the
   RTL fallback.

Reset order in the 56 GBd grade
   The grade's ring side reads the ``clk`` domain out of reset four edges
   before its units leave it. A ring request and the reset then keep their
   order only while ``clk`` runs faster than 1.33 ns, so ring accesses
   around a reset need ``clk`` at its rated period (`Ring side's view of the
   reset`_).
