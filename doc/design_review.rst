Design review
=============

Faults found in the plan before design work (DR), on a second reading of
it (S), and in the reviews of release 1.2's change (R12) and of release
1.3's spare plan and change (R13) before they were written (R13-7 and
R13-8 from the review of the registered all-ones term that release 1.3
took after its first metal-only run), and in the review of the 56 GBd
grade's plan before its final layout (R14, with R14-16 to R14-22 from the
review of the grade's lane patch), and faults found in the delivered
releases 1.3 and 1.4 (R15, answered by release 1.5), each with the case
that fails and how the design answers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - The tiles' coefficient copies are clocked only on a write, and with
       the lane off every stage is gated. A reset then leaves them at their
       old values while the masters and the selector reset, and every later
       word differs from the model.
     - serious
     - Every clock gate's enable includes the reset, so gated registers
       reset too.
     - Bench run ``reset_clk``
   * - DR-2
     - ``rst_n`` falls while a ring write crosses. The node answers error,
       but the request line stays up and the write runs again after reset.
       A write in the first cycle after reset can also reach tiles still in
       reset and be answered ok.
     - serious
     - A leaf of the reset tree, synchronized into ``ring_clk``, aborts the
       pending request with an error. After reset the ``clk`` side takes a
       request only once it has seen the line low. The ring side sees the
       lane out of reset only after every unit has left reset.
     - Bench runs ``reset_clk``, ``reset_pulse``, ``reset_ring``
   * - DR-3
     - The host loads set B over several writes while an adaptation commit
       overwrites B and switches. The later writes are refused, the earlier
       ones are lost, and the host's own switch returns to a stale set A. A
       commit during a requested switch would write a set still in the
       pipeline.
     - serious
     - One owner at a time: adaptation while it runs, the ring otherwise.
       Refused writes answer error. An armed switch and a drain lock both
       sets. ``adapt_start`` is refused while a switch is armed or drains,
       and a round (at least 129 words) outlasts the 10-word drain, so a
       commit never meets a drain.
     - Bench runs ``adapt``, ``drain``, ``workload``
   * - DR-4
     - Two requests for one lane in consecutive ring slots. The second
       either overwrites the held data while ``clk`` samples it, or is
       decremented from hop 0, wraps and reaches another lane.
     - serious
     - A hop-0 request is never forwarded. A busy node answers busy in the
       same slot and the host retries.
     - Bench run ``ring``
   * - DR-5
     - At N_TAIL = 16 symbol 20 needs t(3) of tile 0, five tiles west, and
       tile 4 needs the previous word's symbol 47. Only four tiles were
       wired, and only tiles 8 to 11 staged for tiles 0 to 3.
     - serious
     - The reach is S = ceil((N_TAIL + 1) / 4) tiles, tiles 0 to S-1 take
       the previous word of tiles 12-S to 11, and wiring, M6 count and the
       R3 budget are sized for five.
     - Model tests at N_TAIL = 11 to 19, and bench run ``workload`` at
       N_TAIL = 11, 15 and 19
   * - DR-6
     - R3 took other tiles' decisions over up to 280 um, then the c or 3c
       select and a 16-operand carry-save tree: about 1,050 ps at SS with
       RVT cells against 876 ps, and about 950 ps even from the adjacent
       tile.
     - serious
     - ``td_i`` is registered at the tile input (R3), and the reduction is
       split over R4 and R5. Word to decisions is 10 of 11 cycles.
     - Tile sign-off at SS: R4 +22.9 ps, R5 +27.0 ps, whole tile +30.9 ps
       (``runs/tile_signoff.rst``); whole tile +19.1 ps in runs R7 and
       R9. Flat lane timing at SS +12.5 ps in runs L5 and L8
       (``runs/closure.rst``)
   * - DR-7
     - The SRAM has no reset, so the first update reads X and a ring read
       returns X. A clear in one slot of four takes 1,024 cycles while
       sampling goes on, and early bins gain up to 255 more counts.
     - serious
     - After reset and on a clear, a sweep writes zero to all 256 words in
       every slot with sampling held off. Ring accesses during it are
       answered busy.
     - Bench run ``hist``, and the four-state run after reset
       (``make four-state``, RTL and netlist: no unknown output once reset
       has reached it)
   * - DR-8
     - The selector flips and the lane is turned off three cycles later.
       Words that carry the old set stay in R4 to R10 while a cycle counter
       runs out, a ring write to the old set is accepted, and those words
       finish with new values.
     - minor
     - The drain counter counts only taken words.
     - Bench run ``drain``
   * - DR-9
     - Integrators without saturation wrap from 127 to -128. A ring write
       of a <= 0 collapses or reverses the thresholds, so two slicer
       decoders disagree.
     - minor
     - Integrators saturate, the one of ``a`` at 4,096 (a = 1) from below,
       and a write of a below 1 is refused.
     - Bench runs ``rails``, ``ring``
   * - DR-10
     - Tile 0 re-slices the previous word's symbols 46 and 47. With c1 = 10
       in set A and 40 in set B, x(47) = 100 gives +3 or -1 depending on the
       set, and t(0) flips.
     - minor
     - The whole tentative chain uses the set of the word being equalized,
       and the model does the same.
     - Bench run ``workload`` (at two of its five switches tile 0's
       decisions depend on this)
   * - DR-11
     - A set holds N_TAIL + 2 coefficients, but the plan asked for
       18 + (N_TAIL - 15) integrators, one of them with no input.
     - minor
     - N_TAIL + 2 integrators.
     - Bench runs ``ring``, ``adapt`` (every integrator read)
   * - DR-12
     - The limits lock 44,000 cells (tile) and 28,000 (top), twice the
       estimates, so the size check passes a design three times the
       estimate.
     - minor
     - None. The figure is the size check's ceiling, set wide because
       synthesis settings alone move the count by half. The estimate is
       held by the project's own cell count, the outline by the die-area
       goal added at RTL freeze.
     - Cell count per level in the runs table: 11,895 (tile) and 9,466 (top)
       at RTL freeze; the outline at freeze is in the specification. The
       die-area goal joins the limits with the outline.
   * - S-1
     - The first adaptation commit wrote the integrators over the trained
       working set although they had never been loaded, so the lane fell
       back to coefficients near 0.
     - serious
     - ``adapt_start`` loads every integrator from the active set
       (coefficient x 4,096 + 2,048) and clears the correlation counters.
     - Bench run ``adapt`` (integrators at round 0, and a second start from
       the trained set)
   * - S-2
     - A ``clk`` reset shorter than a ring clock period could pass unseen by
       the ring side, leaving both sides of the handshake waiting.
     - serious
     - The ``clk`` domain stays in reset for 34 cycles after its
       synchronizer releases, so the ring side always sees it.
     - Bench run ``reset_pulse`` (3 ns pulses)
   * - S-3
     - After a ring reset alone, an acknowledge left from the old request
       could answer a new one.
     - serious
     - The ring reset is synchronized into ``clk`` and cancels the ``clk``
       side's transfer. The ring side's acknowledge synchronizer resets to
       1, so the node answers busy until the acknowledge reads low.
     - Bench run ``reset_ring``
   * - S-4
     - A balanced clock tree adds its insertion delay to the path from the
       second raw stage to ``raw_o``, which could use up the 495 ps budget.
     - serious
     - None in the design. The budgets count from the mean clock arrival at
       the port registers, so insertion delay costs only through the skew
       between port registers, which the clock plan bounds.
     - After the tree the slowest ``raw_o`` path has +25.9 ps at SS, its
       register 4 ps after the mean arrival, so no early branch is needed
       (``runs/lane_signoff.rst``). In run L8 the lane's setup slack at SS
       is +23.6 ps with every port path included, and skew across the
       hierarchy is 71.2 ps at SS (``runs/closure.rst``). These figures
       carry sign-off's common-path credit, which a chip timing the lane by
       its views does not get; against the views ``raw_o`` misses its
       budget (R15-3)
   * - R12-1
     - After reset the sweep runs E\ :sub:`0` to E\ :sub:`255` at k = 0, and
       k = 10 is written at E\ :sub:`250`. Word 248 was taken under k = 0
       and reaches the output flops after the sweep. The interface entered
       it, while the specification said sampling restarts with the next
       multiple of 4 * 2^k (word 4,096), so ``HIST_SAMPLES`` read 1 by one
       document and 0 by the other until E\ :sub:`4105`.
     - minor
     - Both documents say a word is sampled when its flag was set as it was
       taken, that up to three words taken under the old k can be entered
       after a sweep that follows the write, and that a host wanting a
       clean histogram lets nine words be taken before the ``hist_clear``.
     - Bench run ``interval`` (changes written with words in flight, and
       a write during a ``hist_clear`` sweep), model unit tests
   * - R12-2
     - The interface named the committed model as the bit-exact reference,
       but it stays at release 1.1: it reads revision 0x01, refuses 0x00C
       and decides sampling with n mod 4 at the output flops, which also
       misjudges the nine words in flight after a change of k.
     - serious
     - The interface names release 1.2's reference as the model with
       ``eco/release_1_2.patch`` applied. The patched model decides the
       flag as a word is taken, with the k of that edge.
     - Model unit tests for k = 0, 1 and 10 and words in flight; bench runs
       ``interval`` and ``ring`` on the patched design
   * - R12-3
     - The integration notes give 842 flops for each of chains 12 to 14,
       and the specification said the clock tree is that of release 1.1.
       The new flops lengthen one chain and add sinks to the tree, so a
       tester set up from the notes would mis-shift that chain.
     - serious
     - The integration notes give the chain lengths of both releases, from
       the chain file that the ECO writes, and the specification says the
       tree keeps its buffers with the new flops as added sinks.
     - Scan shift check on the ECO layout (``make checks-eco``), which
       reads the chain file of that layout
   * - R12-4
     - With the lane on at k = 0, 2^32 samples arrive after 15.5 s, and
       the documents did not say what ``HIST_SAMPLES`` reads then. The RTL
       and the model wrap to 0.
     - minor
     - The interface says ``HIST_SAMPLES`` counts modulo 2^32.
     - None by simulation: the wrap takes 2^32 samples. The counter's
       increment is covered by every ``HIST_SAMPLES`` read in runs
       ``hist`` and ``interval``
   * - R12-5
     - A write of k crosses to ``clk`` and the ring reset falls after the
       ``clk`` side has seen the request. The write can still execute with
       no response, so "a ring reset alone leaves k" could not be checked.
     - minor
     - The interface says a write of k that was crossing when the ring
       reset fell may or may not be applied, as for any register, and that
       the host reads k back after a ring reset.
     - Bench run ``interval`` (k kept over a ring reset with no write
       crossing). The crossing case is not simulated, because its outcome
       depends on the crossing latency, which the case generator refuses
   * - R13-1
     - The plan rewired the "update" and "hold" pins of the 32 counter
       gates, taking each D gate to be an AO32. In the routed lane only 18
       are, update is the inverse of hold (clear or write slot), and several
       bits take the terms through gates further back. With that rewiring a
       ``hist_clear`` at a count of 0x0000_1400 leaves 0x0000_1400 (bits 10,
       12 and 19 are not cleared), and a sample at 0xFFFF_FFFF gives
       0x9D3C_FFEF.
     - serious
     - The counter's next state sees the write slot through a single net.
       Its four counter loads move to a copy that is also high while the
       count is full, so every gate behind it holds, and the ``flight``
       register keeps the old term through a gate of its own. "Full" is the
       OR chain of bits 30:0 (a function of the count alone) and bit 31,
       not the neighbouring OR3 that carries hold, which would close a loop,
       and it is registered (see the release 1.3 section of the
       specification for why).
     - Sign-off's equivalence of ``dfe_lane_metal`` with release 1.3's
       netlist; run ``saturate`` on the routed netlist
   * - R13-2
     - The plan's ID fix ORed an address-0x000 decode into bit 0 of the
       response. The decode ignores the access type, so a ring write to
       0x000, which is refused with data 0x0000_0002, would answer
       0x0000_0003. The ``ring`` run makes exactly that write.
     - serious
     - The decode is ORed into a term of read-data bit 0's multiplexer, so
       the response's own selection (read, write, refusal, histogram and
       coefficient answers) applies to it. The term was found by
       simulating both netlists with the address and count flops biased,
       and it has 217 ps of slack at SS, where an OR at the response
       register missed setup by 18.0 ps.
     - Sign-off's equivalence; bench run ``ring`` (ID read, refused write
       to 0x000) on the RTL and both netlists
   * - R13-3
     - With 20 clusters spread farthest point first and 8 at the groups'
       centroids, top cells lay up to 67.2 um from a spare, against the
       planned 40 um. About 32 clusters (2.06%) would reach 40 um, over
       the 2% share.
     - minor
     - The group clusters are placed first on their own cells, and the
       other 20 spread and then moved to the middle of the cells they
       serve. The limits are 60 um for every top cell and 32 um for the
       control, adaptation, histogram and ring-node cells (measured 55.0
       and 30.1 um at most).
     - Reach check of the placed spares (``make spare-lane``), which failed
       on the first placement
   * - R13-4
     - The planned ``saturate`` run forced ``hist_samples``, a name that
       the netlists do not have, and sign-off's bench may not reach inside
       the design. At k = 0 a sample enters every fourth word, so 2^32 - 2
       and 2^32 - 1 last four cycles each and cannot be read over the ring.
       The model still wrapped and read revision 0x02, so regenerated cases
       would have failed the right RTL.
     - serious
     - ``saturate`` is a check of our own: it forces the count in the RTL
       and forces each counter flop's D for one edge in a netlist, with
       ``HIST_INTERVAL`` at 10 so that each count lasts 4,096 words. The
       model saturates and reads 0x03 before the cases are regenerated.
     - Run ``saturate`` on the RTL and both netlists (fails on release
       1.2's RTL); faults of the changed logic
   * - R13-5
     - In the tile, 16 clusters spread farthest point first left 249 cells
       beyond the planned 15 um, the farthest at 17.7 um.
     - minor
     - The clusters are moved to the middle of the cells they serve after
       the spread; the farthest cell is 14.1 um away.
     - Reach check of the placed spares (``make spare-tile``)
   * - R13-6
     - The plan said a ring read returns ``HIST_SAMPLES`` as of the ring
       slot. It is a plain register, read in the cycle in which the access
       executes, so a read taken one edge before a write slot returns one
       sample less than the next ring slot would.
     - minor
     - The interface says a read returns the count as it stands when the
       register block answers the access.
     - Bench runs ``hist`` and ``interval`` (every ``HIST_SAMPLES`` read
       against the model)
   * - R13-7
     - Neither the RTL assertion ("the count did not change at the edge
       before a write slot") nor the ``saturate`` run checked the
       all-ones term itself. With the term cut to bits 30:0, a count of
       0x7FFF_FFFF holds at the next write slot instead of going to
       0x8000_0000, and every check passed.
     - minor
     - A second assertion holds the registered term equal to the count's
       all-ones term at every write slot, and ``saturate`` also loads
       0x7FFF_FFFE and reads 0x7FFF_FFFF and 0x8000_0000. A term that drops
       one of bits 2 to 30 shows in no simulation, since no run reaches
       such a count; ``make prove-samples`` proves the count's next state
       and the registered term for every count by induction on the
       histogram unit. The review's own proof (registered against
       combinational form) is not in the project.
     - Run ``saturate`` (fails with the term cut to bits 30:0);
       ``make prove-samples`` (refuses six mutants, two of them a term
       without bit 5 or bit 30); sign-off's equivalence of the layout with
       release 1.3's netlist
   * - R13-8
     - The specification said the assertion holds the count stable at
       every write slot's edge, but the count changes at that edge; what
       is held is the edge before. The RTL comment left out the clk reset
       among the ways the count changes.
     - minor
     - Both are reworded.
     - None needed
   * - R14-1
     - Three runs of release 1.3's bench (``ring``, ``hist``,
       ``interval``) fail at 857.1 ps: their first ring access, two cycles
       after the first word, reaches the node before the ring side has
       seen the ``clk`` domain leave reset, and the lane answers ``error``
       (data 2) where the case expects ok. Coverage, mutants and the
       netlist runs stop on the same runs, at both levels.
     - serious
     - The grade's lane patch (``eco/release_1_4.patch``) gives the ring
       node a view of the reset that releases at edge 34, four edges
       before the leaves (R14-16). Cases and bench are unchanged.
     - Sign-off bench, netlist runs, coverage and mutants of
       ``dfe_tile_g56`` and ``dfe_lane_g56`` in M12; the period and phase
       sweeps in ``runs/grade_g56.rst``
   * - R14-2
     - The grade's joint cluster plan was an option of
       ``eco/spare_plan.py``, which release 1.3's spare plans depend on by
       time, so the next build would have rerun release 1.3's spare,
       metal-only and view stages (with the same plan).
     - serious
     - The joint plan is a script of its own
       (``eco/spare_plan_joint.py``); ``eco/spare_plan.py`` is release
       1.3's again.
     - ``git diff 7607784 -- eco/spare_plan.py`` is empty; run M12
       rebuilds release 1.3 with the figures of T3, U3 and X3
   * - R14-3
     - The four-state check wrote into ``build/checks/four_state`` for
       every release and grade, and ``make signoff`` now runs the grade's
       checks beside release 1.1's, so each could read the other's log.
     - serious
     - ``checks-g56`` gives the check a folder of its own.
     - ``checks-g56`` in runs F1 and M12
   * - R14-4
     - The tile's budgets made from top wires keep their picoseconds, but
       in flat timing the top takes more on 14 of 15 port classes
       (``cw_*`` about 407 ps against 330), so the tile's own sign-off does
       not bound those paths in context. The tightest flat margins at SS
       were 25 to 43 ps.
     - minor
     - As in release 1.3, the budgets are the tile's targets; the lane's
       sign-off on the views and flat timing bound the paths, and the
       specification now says so.
     - Lane sign-off on the views and ``flat-timing`` in ``checks-g56``
   * - R14-5
     - The exploration's tile sign-off and typical view were of an
       earlier tile layout, and the lane's flow read only the slow and
       fast views, so its typical timing and tile power could be stale
       (the exploration read 23.8 mW for the lane).
     - minor
     - The grade's lane floorplan depends on the typical view too, and
       every figure of the record comes from run F1, built from an empty
       folder.
     - Run F1
   * - R14-6
     - The per-kind spare reach passed by 0.4 um in the top (60 um) and
       0.3 um in the tile (15 um).
     - minor
     - None; the runs repeat exactly at a pinned thread count, and the
       check runs in every ``checks-g56``.
     - ``spare-reach-grade`` in F1 and M12
   * - R14-7
     - The specification's grade section named a record that did not
       exist yet and said that the grade runs the whole bench list.
     - minor
     - Rewritten after run F1, with the open bench runs.
     - None needed
   * - R14-8
     - The boundary loop lost 121 ps (flat SS 195.2 to 74.3 ps) where the
       period takes 46.2, as the top's power recovery put slower cells in
       it.
     - note
     - None; the loop meets in one cycle with margin.
     - ``flat-timing`` (``boundary_loop``) in ``checks-g56``
   * - R14-9
     - The grade's checks ran neither the view correlation nor the pin
       comparison with release 1.3's lane LEF.
     - note
     - ``checks-g56`` runs ``view-correlation``, and ``make signoff``
       ends with ``views-pins``.
     - F1 and M12
   * - R14-10
     - The grade's locked tile limits have no die-area goal.
     - note
     - ``signoff/dfe_tile_g56.toml`` sets release 1.3's (3,350 to
       3,490 um2).
     - Sign-off goals of ``dfe_tile_g56``
   * - R14-11
     - ``make signoff`` could run 18 threads on 15 cores.
     - note
     - The grade's half runs on 4 threads.
     - M12
   * - R14-12
     - Run in the working build, CI writes the grade's tile views from
       its placement, which a later lane build would take.
     - note
     - None; CI runs in a clean clone, and release 1.1 has the same
       rule. ``make abstract-tile`` after CI writes the final views again.
     - None
   * - R14-13
     - The lane's worst sign-off path was the ``scan_out`` bound on the
       tiles' views, which carries nothing in operation and counts the
       tile's insertion delay.
     - note
     - None.
     - Lane sign-off
   * - R14-14
     - Both grades read the same ``ID`` (revision 0x03).
     - note
     - Stated in the specification and the integration notes; telling
       them apart would take an RTL change.
     - None
   * - R14-15
     - The grade's levels had no row in ``runs/signoff.csv``.
     - note
     - Recorded from run F1, and again from M12 after the lane patch.
     - ``record`` in M12
   * - R14-16
     - The first lane patch took the node's view from the end of the
       stretch (``held_n``, edge 36). The bench passed at its own
       ``ring_clk`` phase by 225 ps, less than the crossing may take, and
       8 of 40 phases still failed the three runs.
     - serious
     - A register of its own that releases at edge 34 (``ring_view_rst_n``),
       which leaves 0.86 ns for the crossing.
     - Phase sweep, 40 of 40 at 857.1 and 903.3 ps, in
       ``runs/grade_g56.rst``
   * - R14-17
     - With the early view, a request taken in the last cycles of reset is
       already up when the ring port leaves reset. The port then never sees
       the line low, never serves it, and the node answers busy until a
       ring reset. The order holds only while the ``clk`` period is under
       8 ns divided by the edges between view and port (1.33 ns, release 1.3
       4 ns).
     - serious
     - None in the design, since the grade is specified at 857.1 ps. The
       specification and the integration notes give the bound, and the
       ring port asserts that its first sample after reset reads low.
     - ``make reset-flood`` in ``checks-g56``. Clean at 40 phases up to
       1.33 ns, and the assertion fires from 1.36 ns
   * - R14-18
     - When ``rst_n`` falls, the view falls at the first edge and the units
       at the fourth, so above 1.33 ns the node could abort a request that
       the ``clk`` side then executes. Its effect is lost in the same
       reset, as in release 1.3.
     - note
     - None.
     - ``make reset-flood`` (``rst_n`` pulses across requests)
   * - R14-19
     - The integration notes, the specification's reset paragraph and its
       grade section still described the leaf as the node's view and the
       grade's RTL as release 1.3's.
     - minor
     - Rewritten for the grade.
     - None needed
   * - R14-20
     - The new assertion cannot fire in the locked cases, which send no
       request across a release.
     - minor
     - A directed check floods the node across the release.
     - ``make reset-flood``. It fails at 1.5 ns and with the view taken at
       edge 2
   * - R14-21
     - With ``held_n`` as the crossing's source, one register fed the
       synchronizer, the stretch's own enable and the root.
     - minor
     - The view is a register that drives the synchronizer alone.
     - ``crossings`` in the sign-off of ``dfe_lane_g56``
   * - R14-22
     - The name ``ready_n`` read as an active-low ready.
     - note
     - Named ``ring_view_rst_n``.
     - None needed
   * - R15-1
     - With ``adapt_start`` armed for C, a ``switch`` write that the
       ``clk`` side executes in the cycle after E\ :sub:`C-1` is answered
       ok and flips the selector at E\ :sub:`C+1` while adaptation runs.
       In that cycle ``STATUS`` shows no command armed, ``CMD`` reads 0 and
       a ``CMD_TIME`` write is accepted. Every release and both grades.
     - serious
     - Release 1.5: the register ``armed_before`` keeps the command counted
       as armed until it acts, in ``STATUS``, the ``CMD`` readback and the
       ``CMD`` and ``CMD_TIME`` write checks. Made in metal on both
       delivered lanes. Releases 1.1 to 1.4 keep the fault.
     - ``make armed-edge`` (12 checks fail on releases 1.3 and 1.4, none on
       1.5, N_TAIL 11 and 19); sign-off of ``dfe_lane_r15`` and
       ``dfe_lane_g56_r15`` with two planted faults
   * - R15-2
     - In the 56 GBd grade, with ``ring_clk`` not yet running and the ring
       reset given without a ``ring_clk`` edge, the node's request register
       keeps its power-up value. At 1 the assertion
       ``request_low_after_reset`` fails when the port leaves reset.
     - minor
     - Release 1.5 of the grade: the assertion waits for ``ring_ready``.
       The netlist is unchanged by this.
     - ``make ring-idle-reset`` (fails on release 1.4, passes on 1.5);
       a planted fault in the sign-off of ``dfe_lane_g56_r15``
   * - R15-3
     - ``raw_o`` meets its budget in sign-off only with the credit of the
       clock path that the ``raw_o`` registers share with the lane's
       reference register. The engine's capture register is outside the
       lane and gets no such credit, so against the lane's views ``raw_o``
       misses the 495 ps budget (470 ps in the grade) at SS.
     - serious
     - None in this release. Listed in ``signoff/pending``, and the
       integration notes give the chip the figure against the views. An
       early clock branch for the second raw stage (S-4) would answer it.
     - ``make views-readback`` fails on a negative slack against a view
   * - R15-4
     - CI ran no function check of the 56 GBd grade, whose lane is the only
       one with a patch of its own and the only bench run at 857.1 ps.
     - minor
     - CI runs the sign-off command's function checks of ``dfe_tile_g56``,
       ``dfe_lane_g56`` and ``dfe_lane_g56_r15``.
     - ``make ci``
