Lane interface
==============

The lane ``dfe_lane`` equalizes one PAM4 receive lane. Every cycle of ``clk``
it takes a 48-symbol word from the feed-forward equalizer on ``eq_i`` and,
ten cycles later, returns 48 Gray-coded decisions on ``dec_o`` and 48 error
signs on ``err_o``. A raw-sample bus passes through the block in exactly two
cycles. Coefficients, timed commands, adaptation and the error histogram are
reached over a daisy-chained register ring on ``ring_clk``.

This page gives what is seen at the ports and registers. The arithmetic is
defined in the specification (:doc:`specification`) and, to the bit, by the
reference model. For releases 1.3 to 1.5 that is ``model/dfe_model.py``
with the release patches ``eco/release_1_2.patch`` and then
``eco/release_1_3.patch`` applied, which the build does in
``build/dfe_lane_metal/source/`` (release 1.5 changes the RTL alone).
Release 1.2's model is the one with the first patch alone
(``build/dfe_lane_eco/source/``), and the file as committed in ``model/`` is
release 1.1's. This page describes release 1.5 at both grades. Releases 1.1
to 1.4 clear ``armed`` one cycle before the command acts (`Timed
commands`_).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Compute clock, 1.107 GHz (903.3 ps).
   * - ``rst_n``
     - in
     - 1
     - async
     - Reset of the ``clk`` domain, active low, asserted asynchronously.
   * - ``eq_i``
     - in
     - 384
     - ``clk``
     - Equalizer word. Symbol k (k = 0 is the oldest) is ``eq_i[8k+7:8k]``,
       8-bit two's complement.
   * - ``dec_o``
     - out
     - 96
     - ``clk``
     - Decisions. Symbol k is ``dec_o[2k+1:2k]``, Gray coded: ``00`` = -3,
       ``01`` = -1, ``11`` = +1, ``10`` = +3.
   * - ``err_o``
     - out
     - 48
     - ``clk``
     - Error signs. Bit k is 1 when the error of symbol k is negative.
   * - ``raw_i``
     - in
     - 336
     - ``clk``
     - Raw ADC word (48 samples of 7 bits), passed through.
   * - ``raw_o``
     - out
     - 336
     - ``clk``
     - ``raw_i`` delayed by exactly two cycles.
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 250 MHz, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Reset of the ``ring_clk`` domain, active low, asserted asynchronously.
   * - ``ring_i``
     - in
     - 48
     - ``ring_clk``
     - Ring flit from the western neighbour (or the host).
   * - ``ring_o``
     - out
     - 48
     - ``ring_clk``
     - Ring flit to the eastern neighbour (or back to the host).
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. Held at 0 in functional operation.
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs (see `Scan`_).
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs.

Every output comes from a flip-flop. Decisions and error signs leave the
tiles' output flops, ``raw_o`` the second raw stage, ``ring_o`` the ring node's
output register.

Reset and the first word
------------------------

Both resets are asserted asynchronously and released through a two-flop
synchronizer in their own domain. A reset of one domain leaves the other
running.

The ``clk`` domain stays in reset for 34 cycles after its synchronizer
releases, whatever the width of the ``rst_n`` pulse, so that the ring side
always sees it. Counting from the first rising edge of ``clk``
at which ``rst_n`` is high, the lane takes its first word at the 40th rising
edge. We call that edge E\ :sub:`0` and the following ones E\ :sub:`1`,
E\ :sub:`2` and so on. The cycle counter (register ``CYCLE``) reads c for
the word taken at E\ :sub:`c`.

Reset reaches the outputs through the registered reset tree, so ``dec_o``,
``err_o`` and ``raw_o`` are 0 from the fifth edge after ``rst_n`` falls.
While the ``clk`` domain is in reset:

- ``eq_i`` and ``raw_i`` are ignored;
- ``dec_o``, ``err_o`` and ``raw_o`` are 0;
- every register whose state reaches a port takes its reset value,
  including the coefficient copies in the tiles and every register behind
  a clock gate (reset forces each gate open); a few data registers that are
  always written before use (held crossing fields, derived thresholds, the
  adaptation sum pipeline) have no reset;
- the ring node answers every request for this lane with an error response.

After reset the pipeline holds zeros, so the first ten outputs are 0. The
reference model starts from the same state: the previous word's symbols are
0, their tentative decisions are 0 (level -3) and the last decision of the
previous word is 0 (level -3).

From the first rising edge of ``ring_clk`` after ``ring_rst_n`` falls,
``ring_o`` is 0 and ``ring_i`` is ignored. A ring reset alone cancels any
request that was crossing to ``clk``; a request whose ring reset falls
before the first rising edge of ``clk`` after the ``ring_clk`` edge that took
it is never executed.
The ``clk`` side drops the request without a response. A write already
applied stays applied.

Behind its synchronizer the node still ignores ``ring_i`` at the first two
rising edges of ``ring_clk`` at which ``ring_rst_n`` is high, and handles
it from the third. Because its synchronizers of the acknowledge and of the
``clk`` reset start at 1, it answers a request for this lane ``busy`` at the
third and fourth edges, whatever the state of the ``clk`` side. From the
fifth edge it takes requests, or answers ``error`` while the ``clk`` domain
is in reset. At 250 MHz that makes 8 ns of ``busy`` answers at either
grade, because the ``clk`` side drops its acknowledge within four ``clk``
cycles of the ring reset.

A ``clk`` reset alone, while a ring request is crossing, aborts that request.
The node sends an error response for it in a later empty slot. After the
``clk`` domain leaves reset it accepts a new request only once it has seen
the request line low, so an aborted request is never executed twice.

Datapath timing
---------------

With the lane enabled in every cycle, the word taken at E\ :sub:`c` appears
on ``dec_o`` and ``err_o`` in the cycle after E\ :sub:`c+9`, that is ten
cycles after it was presented. Outputs hold their value in cycles in which
the lane is off (`Lane on and off`_).

``raw_o`` shows in the cycle after E\ :sub:`c+1` the value that ``raw_i`` had
at E\ :sub:`c`. The raw bus runs whether the lane is on or off, and only
reset stops it.

Lane on and off
---------------

The lane is on after reset. When it is turned off, no word is taken and
every pipeline stage holds its contents, so words in flight resume where
they stopped. Only words that are taken count as words: the word counter,
the adaptation windows and the histogram's sampling interval count taken
words. Turning the lane on and off is a timed command, so it happens at a
known edge.

Register ring
-------------

Flit format
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47
     - valid
     - 1 for a flit, 0 for an empty slot (all other bits 0).
   * - 46:45
     - kind
     - ``00`` read request, ``01`` write request, ``10`` response ok,
       ``11`` response refused.
   * - 44:42
     - hop
     - Requests: number of nodes still to pass. Responses: 0.
   * - 41:32
     - address
     - Register address. A response carries its request's address.
   * - 31:0
     - data
     - Write data in a write request. An ok response carries the read
       data of a read, or the write data of a write as the request sent
       it. A refused response carries 1 for ``busy`` and 2 for ``error``.

The host sends requests into the first lane's ``ring_i``. Every node
registers its output, so a flit takes one ``ring_clk`` cycle through each
node.

Node behaviour
~~~~~~~~~~~~~~

In each ``ring_clk`` cycle the node looks at the flit on ``ring_i``:

.. list-table::
   :header-rows: 1

   * - Flit on ``ring_i``
     - Node state
     - ``ring_o`` in the next cycle
   * - request, hop > 0
     - any
     - the same flit with hop decremented
   * - request, hop = 0
     - idle
     - empty slot; the request is taken
   * - request, hop = 0
     - busy, or just after a ring reset (`Reset and the first word`_)
     - refused response, data 1 (``busy``), in the same slot
   * - request, hop = 0
     - ``clk`` domain in reset (this row wins over busy, except just after
       a ring reset)
     - refused response, data 2 (``error``), in the same slot
   * - response
     - any
     - the same flit
   * - empty slot
     - a response is waiting
     - the waiting response
   * - empty slot
     - nothing waiting
     - empty slot

A request with hop 0 is never forwarded. The node is busy from the cycle it
takes a request until its response has been sent and the crossing handshake
has returned to idle. The host retries a ``busy`` request; an ``error`` is
final.

Requests cross to ``clk`` by a four-phase handshake: the ring side holds
kind, address and data, raises a request line, and waits for the
acknowledge; the ``clk`` side executes the access, holds the response and
raises the acknowledge. Both lines pass two-flop synchronizers.

Response times
~~~~~~~~~~~~~~

A host can set its time-outs from the longest times below. They hold at
the rated clocks, ``ring_clk`` at 250 MHz and ``clk`` at 903.3 ps in the
53 GBd grade or 857.1 ps in the 56 GBd grade. A response is counted from
the ``ring_clk`` edge that takes the request to the edge that puts the
response on ``ring_o``, with that slot empty. The ``busy`` time is counted
from the edge that puts the response on ``ring_o``.

.. list-table::
   :header-rows: 1

   * - Interval
     - 53 GBd grade
     - 56 GBd grade
   * - Response to a counter access (0x200 to 0x2FF)
     - 7 cycles (28 ns)
     - 7 cycles (28 ns)
   * - Response to an accepted coefficient write
     - 6 cycles (24 ns)
     - 6 cycles (24 ns)
   * - Response to any other access
     - 5 cycles (20 ns)
     - 5 cycles (20 ns)
   * - ``busy`` answers after a response
     - 2 cycles (8 ns)
     - 2 cycles (8 ns)

The ``clk`` side's synchronizer shows a taken request within two ``clk``
cycles. The request is captured at the next edge, and the acknowledge rises
one edge later, two for an accepted coefficient write and up to seven for a
counter, which waits for its ring slot and then for the SRAM. That is at
most 4, 5 or 10 ``clk`` cycles after the take (3.6, 4.5 or 9.0 ns at
903.3 ps and 3.4, 4.3 or 8.6 ns at 857.1 ps). The node's synchronizer
catches the acknowledge at the first ``ring_clk`` edge after it rises, or
at the second when it rises close to that edge, and the response goes out
three edges later. The request line falls one edge before the response can
go out, the ``clk`` side drops the acknowledge within three ``clk`` cycles,
and the node catches that in the same way, so it takes a new request at the
latest at the third edge after its response.

Registers
~~~~~~~~~

Addresses are 10 bits. Registers narrower than 32 bits read with the unused
bits 0, except where a value is said to be sign-extended. Writes to a
read-only or unmapped address, and writes that are refused for the reason
given below, return ``error`` and change nothing. Reads of an unmapped
address return ``error``.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 64

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - R
     - ``0x4446_0000 | N_TAIL << 8 | 0x03``. Bits 7:0 are the revision:
       0x03 for releases 1.3 to 1.5, 0x02 for release 1.2, 0x01 for release 1.1.
   * - 0x001
     - ``STATUS``
     - R
     - Bit 0 ``sel``: set given to the next word taken (0 = A, 1 = B).
       Bit 1 ``draining``: a switch is armed or the old set is still in the
       pipeline. Bit 2 ``armed``: a timed command has not yet acted. Bit 3
       ``late``: a command was armed late (sticky, cleared by reset). Bit 4
       ``adapting``. Bit 5 ``sweeping``. Bit 6 ``lane_on``: a word is taken
       at the next edge. `Timed commands`_ gives the edges at which the bits
       change around a command.
   * - 0x002
     - ``CYCLE``
     - R
     - Cycle counter: c in the cycle after E\ :sub:`c`; it counts every
       cycle after reset, on or off.
   * - 0x003
     - ``WORDS``
     - R
     - Words taken since reset.
   * - 0x004
     - ``CMD_TIME``
     - RW
     - Cycle C at which the armed command acts, 32 bits. All 32 bits are
       compared with the cycle count, without wrap-around. A C that
       ``CYCLE`` reaches only after it wraps therefore makes the command
       late. Refused while ``armed`` reads 1.
   * - 0x005
     - ``CMD``
     - RW
     - A write arms the command whose bit is set in bits 4:0 (bit 0
       ``switch``, bit 1 ``hist_clear``, bit 2 ``adapt_start``, bit 3
       ``lane_off``, bit 4 ``lane_on``). A value whose bits 4:0 do not hold
       exactly one set bit, 0 included, is refused with ``error``, and bits
       31:5 are ignored. Refused also while ``armed`` reads 1, and for the
       reasons under `Timed commands`_. Reads return the command while
       ``armed`` reads 1 and 0 otherwise.
   * - 0x006
     - ``SAMPLE``
     - RW
     - Bits 5:0: index (0 to 47) of the symbol whose error is entered into
       the histogram. Larger values are refused. Reset value 0. A new
       index applies to words that enter R6 after the write, so samples
       already past R6 keep the old one.
   * - 0x007
     - ``ADAPT_WINDOW``
     - RW
     - Bits 11:0: window length W in words, 1 to 4095. 0 is refused.
       Reset value 256. Refused while adapting.
   * - 0x008
     - ``ADAPT_COMMIT``
     - RW
     - Bits 7:0: commit after every m-th round, 0 for never. Bits 23:16:
       number of rounds R to run, 0 for no limit. Reset value 0. Refused
       while adapting.
   * - 0x009
     - ``ADAPT_ROUNDS``
     - R
     - Rounds completed since the last ``adapt_start``, 32 bits. With no
       round limit it counts on past 255, and it wraps at 2^32.
   * - 0x00A
     - ``ADAPT_STOP``
     - W
     - Any write stops adaptation at once (see `Adaptation`_).
   * - 0x00B
     - ``HIST_SAMPLES``
     - R
     - Samples entered into the histogram since its last sweep, held at
       2^32 - 1 (see `Histogram`_). Releases 1.2 and 1.1 wrap to 0.
   * - 0x00C
     - ``HIST_INTERVAL``
     - RW
     - Bits 3:0: k, 0 to 10. The histogram samples the taken words whose
       number is a multiple of 4 * 2^k (every 4th to every 4,096th word;
       see `Histogram`_). Values 11 to 15 are refused; bits 31:4 are
       ignored on a write and read as 0. Reset value 0, reset with the
       ``clk`` domain only. Release 1.1 has no such register: there 0x00C
       is unmapped and the interval is always 4.
   * - 0x040 + i
     - ``SET_A[i]``
     - RW
     - Coefficient i of set A, bits 7:0, read sign-extended. i = 0 is the
       level unit ``a``, i = 1 is ``c1``, i = 2 to N_TAIL + 1 are the tail
       taps ``c2`` to ``c(N_TAIL+1)``. Reset values: ``a`` = 32, all others
       0.
   * - 0x060 + i
     - ``SET_B[i]``
     - RW
     - The same for set B.
   * - 0x080 + i
     - ``INTEG[i]``
     - R
     - Integrator of coefficient i, 20 bits, read sign-extended. Reset
       value 0.
   * - 0x200 + j
     - ``HIST[j]``
     - RW
     - Histogram counter j = level * 64 + bin, 32 bits. Reads and writes
       return ``busy`` during a sweep.

Coefficient writes
~~~~~~~~~~~~~~~~~~

A set has one owner at a time: adaptation while it is adapting, the ring
otherwise. A ring write to ``SET_A`` or ``SET_B`` is refused with ``error``
when:

- the set is the one given to the next word taken (active);
- a switch is armed or the old set is draining (both sets are locked);
- adaptation is running;
- the write is to ``a`` (i = 0) with a value below 1.

An accepted write goes into the set's master register in the top and,
over the broadcast bus, into every tile's copy. The ok response is sent
after the write has reached the tiles, and the tiles' derived thresholds
follow within four cycles.

Timed commands
~~~~~~~~~~~~~~

A command acts at the edge E\ :sub:`C`, where C is ``CMD_TIME``. The
``clk`` side needs three edges of lead: if the arming write executes at
E\ :sub:`k` and C is below k + 2, the command is late and acts at
E\ :sub:`k+2` instead, and ``late`` reads 1 from the cycle after
E\ :sub:`k+1`. Since k depends on when the write crosses, a host that needs
a known edge arms the command well ahead of it. Only one command can be
armed.

For a command that acts at E\ :sub:`C` (E\ :sub:`k+2` when late),
``STATUS`` and ``CMD`` read as follows:

- ``armed`` reads 1, and ``CMD`` reads back the command, from the cycle
  after E\ :sub:`k` up to and including the cycle after E\ :sub:`C-1`.
- ``sel`` and ``lane_on`` read their new values from the cycle after
  E\ :sub:`C-1`, because both describe the word at the next edge.
- ``adapting`` (``adapt_start``) and ``sweeping`` (``hist_clear``) read 1
  from the cycle after E\ :sub:`C`.

``switch``
   The word taken at E\ :sub:`C`, or the first word taken after it while
   the lane is off, and all later words carry the other set. Refused when
   adaptation is running. From arming until the old set has drained, both
   sets are locked. The old set drains once ten words have been taken
   starting with the first word that carries the new set; only taken words
   count, so a lane turned off holds the drain. A switch may be armed
   while the previous one drains; its flip restarts the drain count. After
   reset the selector gives set A.

``hist_clear``
   Starts a sweep at E\ :sub:`C` (see `Histogram`_).

``adapt_start``
   Loads every integrator from the active set at E\ :sub:`C` (integrator =
   coefficient * 4096 + 2048), clears the tiles' correlation counters and
   starts round 0 with the first word taken at or after E\ :sub:`C`.
   Refused while a switch is armed or draining, or while adaptation runs.

``lane_off``
   No word is taken at E\ :sub:`C` or later, until ``lane_on``.

``lane_on``
   The first word is taken at E\ :sub:`C`.

Adaptation
~~~~~~~~~~

Adaptation runs in rounds of P = W + 128 taken words. Round r begins with
the (r P)-th word taken after the start. Its first W words form the
window: for each of them the tiles add, per coefficient, the sign-sign
correlation of each of the word's 48 symbols (the specification gives the
products). In the remaining 128 words the top reads the twelve tiles'
counts, adds them and updates each integrator:

  integrator = clamp(integrator + sum, -2^19, 2^19 - 1)

and for ``a`` the lower bound is 4096 instead, so that ``a`` stays at 1 or
above. The coefficient is the integrator's bits 19:12.

When m is not 0 and r + 1 is a multiple of m, round r ends with a commit:
the top bits of every integrator are written into the inactive set, and
the first word of round r + 1 and all later words carry that set. The set
written last is then active; the old one drains over ten words as for a
switch.

When R is not 0, adaptation ends with round R - 1. ``adapting`` reads 0
from the cycle after the edge that takes that round's last word, which is
also the edge at which a commit of that round flips. This does not wait
for a further word to be taken, and holds also when the lane is turned off
right after that word.

``ADAPT_STOP`` ends adaptation at once and drops the round in progress,
with no update and no commit, and the integrators keep their values. The
exception is a stop that arrives after the round's window has ended. The
top updates the integrators one by one in the round's overhead words and
then writes the commit into the tiles, so a stop there can leave some
integrators updated, and a commit whose write has begun still completes and
flips at the round's end. Until that flip the sets count as draining
(``STATUS`` bit 1), and coefficient writes, ``switch`` and ``adapt_start``
are refused, as are writes of ``ADAPT_WINDOW`` and ``ADAPT_COMMIT``. The
drain that the flip starts then follows the rules of a switch's drain. The
host should stop adaptation only within a window, or read ``ADAPT_ROUNDS``,
the integrators and the sets afterwards.

Histogram
~~~~~~~~~

One 256 x 32 SRAM holds 4 levels x 64 bins of 32-bit counters, at address
level * 64 + bin. For the symbol chosen by ``SAMPLE``, in each taken word
whose number n (counted from 0 since reset) is a multiple of 4 * 2^k, where
k is ``HIST_INTERVAL``, the lane enters its final decision d (level 0 to 3
for -3 to +3) and its error e (the error under the final hypothesis) into
bin clamp(e, -32, 31) + 32. Counters saturate at 2^32 - 1. At k = 0 (the
reset value) this is every fourth word, as in release 1.1: about 277
million samples a second at 1.107 GHz, so the counter of the busiest bin
can saturate after about 16 s. At k = 10 it is every 4,096th word, and the
same counter lasts about 4.4 hours.

Whether a word is sampled is decided when the word is taken, with the k in
force at that edge, and the decision travels with the word to the output
flops:

- A write of ``HIST_INTERVAL`` takes effect at the edge at which it
  executes, E\ :sub:`w`. The word taken at E\ :sub:`w` and all earlier
  words, including the up to nine still in the pipeline, keep the old k;
  words taken after E\ :sub:`w` use the new one. A host that needs a known
  first word for a new k can turn the lane off with a timed command, write
  ``HIST_INTERVAL`` and turn it on again.
- A sample whose word was taken under the old k is entered, or skipped,
  as the old k says, even when the write executes at the very edge at
  which the sample is entered. A write never cancels, delays or adds a
  sample of a word already taken.
- The number n counts every taken word since reset, whatever k was, so
  after a change the first word sampled under the new k is the first word
  taken after the write whose number is a multiple of the new 4 * 2^k. No
  count restarts at the write.
- A sweep (after reset or for ``hist_clear``) neither reads nor changes k,
  and a write of k during a sweep is accepted. Samples whose words reach
  the output flops during the sweep are dropped, as for any k. After the
  sweep, sampling goes on with the next word that was marked for sampling
  when it was taken, under whichever k was then in force. Words taken
  under the old k before a write can therefore still be entered after a
  sweep that follows it (at most three at k = 0). For a histogram that
  holds only samples under the new k, the host lets at least nine words be
  taken after the write before the ``hist_clear`` acts.
- A ``clk`` reset sets k to 0, together with the word count, so the lane
  after it behaves as release 1.1. A ring reset alone does not reset k.
  As for any register, a write of k that was crossing to ``clk`` when the
  ring reset fell may or may not have been applied (`Reset and the first
  word`_), so the host reads k back after a ring reset.

A sample is taken at the edge at which its word's decisions enter the
output flops (E\ :sub:`n+9` with the lane on throughout). It is dropped
if a sweep is running at that edge.

A sweep writes 0 to all 256 counters, one per cycle, at 256 consecutive
edges. One runs after reset, at E\ :sub:`0` to E\ :sub:`255`, and one for
each ``hist_clear`` command, at E\ :sub:`C` to E\ :sub:`C+255`. Samples
taken before a sweep starts are erased by it. ``HIST_SAMPLES`` returns to
0 at the start of every sweep, and otherwise counts every entered sample up
to 2^32 - 1, where it holds until the next sweep, like the bins.

Updates follow a four-cycle slot plan: read, increment, write, and one
slot for ring access. A sample's counter is read in the first read slot
from the second edge after the sample is taken, and written back two edges
later. The write slot therefore comes 4 to 7 edges after the sample is
taken, depending on where that edge falls in the plan. A ring read returns
the counter as of its slot, so it includes every update whose write slot
came before. A ring write lands in the ring slot, and the next update of
that counter increments the written value.

``HIST_SAMPLES`` rises in the sample's write slot, together with its bin,
at most seven edges after the sample is taken. A read of ``HIST_SAMPLES``
does not wait for a histogram slot. It returns the count as it stands in
the cycle in which the register block answers the access, which includes
every sample whose write slot came before that cycle. For example, at
k = 0 with the lane on since reset, the first sample that the reset sweep
leaves is that of word 248. The 51st sample, of word 448, enters R10 at
E\ :sub:`457` and its write slot is E\ :sub:`462`, so a read answered in
the cycle after E\ :sub:`460` returns 50.

Scan
----

Every flip-flop is a scan flip-flop, except the first stages of
synchronizers and both flops of the two reset synchronizers. Chains 0 to 11 run through tiles 0 to 11; chains 12 to 14
hold the top's ``clk`` flip-flops and chain 15 its ``ring_clk``
flip-flops. No chain mixes clocks. In scan shift (``scan_en`` = 1, both
clocks at 100 MHz) the SRAM's enable is held off. The chains are stitched
after placement, so in the RTL every ``scan_out`` bit is 0.
