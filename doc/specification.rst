Tikopia-DDC carrier down-converter pool
=======================================

``ddc_pool`` takes one antenna's complex band from the front-end decimator at
69.12 Msps and delivers up to four carriers of 5, 10, 15 or 20 MHz at 7.68,
15.36, 23.04 or 30.72 Msps to the fronthaul framer. It is one flat hardened
block on IHP SG13G2, clocked by ``dsp_clk`` at 138.24 MHz (7.234 ns). Registers
are reached over APB3 on ``apb_clk`` at 50 MHz, which is asynchronous to
``dsp_clk``. Ports and registers are listed in the interface document. The
parameter ``MAC_UNITS`` (U) is 4. This specification describes revision 2 of
the block. Revision 1 differs in two register fields and in two faults, as
given under Revisions.

Planned size
------------

The requirements estimate about 34,000 instances. Synthesis at U = 4 gives
42,669 logic cells and 44,883 synthesized cells, 25% above the estimate. Most
of the excess is in the mixers (13,232 cells) and the CICs (11,701), whose state
and shared-position selects are larger than planned. Each MAC unit adds about
2,325 logic cells, so U = 3 would come nearest the estimate (about 40,300), but
its capacity of 9 weight units (34.56 Msps) cannot carry one 20 MHz and one
10 MHz carrier. U = 4 is the smallest count that meets the required 46.08 Msps.
The specification's cell limit of 68,000 is a ceiling on synthesis, not the
planned size.

Data flow
---------

A raw sample arrives on every second clock. Each of the four carrier positions
(0 to 3) is mixed to baseband by its own NCO, decimated by a third-order CIC,
written into the sample history, and resampled to the carrier rate by a
polyphase FIR filter. Every FIR output is shared out over the U MAC units, whose
partial sums are added, rounded and released by the output aligner exactly L
clocks after the output's reference sample.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Count
     - Function
   * - ``rx_port``
     - 1
     - Input port registers, cadence check, raw sample counter, frame strobe
   * - ``mixer``
     - 2
     - Engine e serves positions 2e and 2e+1 on alternate clocks: NCO, sine
       and cosine, complex multiply, rounding to 18 bits
   * - ``cic``
     - 2
     - Third-order decimator for the engine's two positions, state in
       flip-flops, output rounded and saturated to 16 bits
   * - ``hist_wr``
     - 1
     - Write port of every history RAM: CIC outputs and priming zeros
   * - ``sched``
     - 1
     - Context banks, switching, priming, admission, output queue, MAC start
       and addresses
   * - ``mac``
     - U
     - One 16 x 16 multiplier and accumulator, its history RAM and
       coefficient RAM, a clock gate
   * - ``sum_tree``
     - 1
     - Adds the partial sums of one output, rounds and saturates to 16 bits
   * - ``out_align``
     - 1
     - Holds each output until its release clock, output port registers
   * - ``apb_regs``
     - 1
     - APB3 slave in the ``apb_clk`` domain and the request and acknowledge
       crossing into ``dsp_clk``, where every register lives

Rate plans
----------

Each context selects one of four rate plans and, independently, one of four
coefficient profiles.

.. list-table:: Rate plans
   :header-rows: 1

   * - Plan code
     - Carrier
     - Output rate
     - CIC decimation D
     - FIR ratio L/M
     - Prototype taps
     - Weight
   * - 0
     - 20 MHz
     - 30.72 Msps
     - 2
     - 8/9
     - 48
     - 8
   * - 1
     - 15 MHz
     - 23.04 Msps
     - 2
     - 2/3
     - 12
     - 6
   * - 2
     - 10 MHz
     - 15.36 Msps
     - 4
     - 8/9
     - 48
     - 4
   * - 3
     - 5 MHz
     - 7.68 Msps
     - 8
     - 8/9
     - 48
     - 2

The weight is the number of outputs in 36 clocks. Every output costs six taps
on I and six on Q, so twelve products, and the pool starts one output every
12/U = 3 clocks. The capacity is therefore 3U = 12 weight units, which is
46.08 Msps, one 20 MHz and one 10 MHz carrier.

Arithmetic
----------

Every rounding below is ``rnd(x, s) = floor((x + 2**(s-1)) / 2**s)`` on the
exact integer ``x`` (round half up), and ``sat16`` clips to -32768..32767.

NCO and mixer
   A position's phase for the n-th raw sample after its carrier became live is
   ``phase(n) = (PHASE + n * FREQ) mod 2**32``, with n = 0 at the strobe
   sample. The table index is ``i = phase[31:22]``. The tables hold
   ``C[i] = round(32767 * cos(2*pi*i/1024))`` and
   ``S[i] = round(32767 * sin(2*pi*i/1024))``, rounded to the nearest integer
   (no entry is a tie). The mixer computes
   ``mi = rnd(I*C[i] + Q*S[i], 15)`` and ``mq = rnd(Q*C[i] - I*S[i], 15)``,
   which always fit 18 bits, so no saturation is needed. A carrier at
   +f relative to the band centre is brought to DC with
   ``FREQ = f / 69.12 MHz * 2**32``.

CIC
   Each component has three integrators and three combs, all 27 bits wide and
   wrapping modulo 2**27. On every raw sample x of the position (sign-extended
   from 18 bits), ``i1 += x``, then ``i2 += i1``, then ``i3 += i2``, each with
   the value just updated. On an emitting sample (see the phase rule) the combs
   run after the integrators: ``c1 = i3 - d1; d1 = i3``,
   ``c2 = c1 - d2; d2 = c1``, ``c3 = c2 - d3; d3 = c2``. The output is
   ``sat16(rnd(c3, 3*log2(D) + 1))`` with ``c3`` taken as a signed 27-bit
   number. A mixer output never exceeds 46,341 in magnitude, so the result
   stays within 23,171 and the clip never acts. The RTL therefore has none. When a carrier becomes live every integrator and comb delay of its
   position is zero before the strobe sample is integrated.

FIR
   A history word holds one FIR input, I in bits 31:16 and Q in bits 15:0.
   An output of phase p with newest input ``x[0]`` and older inputs
   ``x[1] .. x[5]`` is, for each component,
   ``y = sat16(rnd(sum(c[t] * x[t] for t in 0..5), 15))``, where ``c[t]`` is
   the signed 16-bit coefficient at address ``profile*64 + p*6 + t``. The
   coefficients of a profile are its prototype's polyphase components, loaded
   by software.

Phase rule and resampler
------------------------

The raw sample counter k counts accepted samples modulo 72 and is cleared only
by the ``dsp_clk`` reset. Each live position has a decimation phase d (0 to
D-1) and a resampler phase r (0 to M-1), chosen by the hardware when the
carrier is armed. Its CIC emits on the raw samples with ``k mod D = d``. Each
emitted value is one FIR input, with index ``j = floor(k / D)`` (0 to 72/D-1).
An input with ``j mod M = r`` is written into the history but starts no output.
Every other input starts one output, whose polyphase phase is
``p = (j - r - 1) mod M`` (0 to L-1), and whose reference sample is the raw
sample k that emitted the input. The arrival pattern of every configuration is
therefore fixed and repeats every 72 raw samples.

Two live positions never emit on the same raw sample. For decimations D1 and
D2 this holds when their decimation phases differ modulo min(D1, D2). Because
at most one FIR input exists per raw sample, the history write port takes at
most one CIC write per raw sample, and no two outputs share a reference sample.

Timing
------

Clock numbers count ``dsp_clk`` rising edges. A sample captured by the input
port register at edge c0 is processed as follows.

.. list-table:: Pipeline, from the input port register (edge c0)
   :header-rows: 1

   * - Edge
     - Event
   * - c0 + 4
     - Mixer output registered (position 2e); c0 + 5 for position 2e+1
   * - c0 + 7
     - CIC output registered (even position); c0 + 8 for an odd position
   * - c0 + 8
     - History word written (even position); c0 + 9 for an odd position
   * - c0 + 6
     - Ready time of an output of an even position; c0 + 7 for an odd one
   * - s
     - Start slot: first history and coefficient read addresses registered
   * - s + 1 .. s + 3
     - RAM reads, oldest tap first, newest tap last
   * - s + 8
     - Partial sums of every unit registered
   * - s + 10
     - Sum tree result, rounded and saturated, registered
   * - c0 + 28
     - Output port register presents the output

An output can start two clocks before its newest history word is written,
because the newest word is read last, at s + 3, which is after the write at
s + 2 at the earliest. A history word is never read in the clock of its write,
since the two-port RAM has no conflict handling.

Start slots lie on a fixed grid locked to the raw samples. For a raw sample k
captured at c0, there is a start slot at c0 + 7 when ``k mod 3 = 0`` and at
c0 + 6 when ``k mod 3 = 2``. With the samples on alternate clocks the slots
are exactly 3 clocks apart.

The latency L is 28 clocks for every position, plan and profile. An output
must start no later than its deadline ``c0 + 16``, because the sum tree result
is registered 10 clocks after the start and the aligner needs two more. The
scheduling budget is therefore 10 clocks from the ready time of an even
position and 9 from that of an odd one.

.. list-table:: Latency budget
   :header-rows: 1

   * - Stage
     - Clocks
   * - Mixer (operand, two multiply stages, add and round)
     - 4
   * - Second position of an engine
     - 1
   * - CIC integrators, comb and rounding
     - 3
   * - History write
     - 1
   * - Early start (newest tap last)
     - -2
   * - Scheduling wait, worst case allowed
     - 9
   * - RAM read, capture, operand transport
     - 3
   * - Multiply
     - 2
   * - Accumulate (3 products)
     - 3
   * - Sum tree and rounding
     - 2
   * - Aligner and output register
     - 2
   * - Total, L
     - 28

Scheduling
----------

Each output becomes ready at its ready time and waits in the output queue. At
every start slot the scheduler starts the queued output with the earliest ready
time. Ready times are distinct, because reference samples are. Every unit then
does three of the twelve products of that output: units 0 and 1 form I and
units 2 and 3 form Q, units 0 and 2 using taps 5, 4 and 3, units 1 and 3 taps
2, 1 and 0, in that order. The sum tree adds units 0 and 1 for I and units 2
and 3 for Q.

An output still queued after its deadline is dropped, and the sticky error
``LATE`` is set. This never happens to a set that the admission check has
accepted. A slot at which the queue is empty is idle.

Carrier add and drop
--------------------

Each position has a live and a shadow register bank, and a live and a shadow
history region of 32 words in every history RAM (region ``2*position + bank``,
address ``32*region + word``). Software writes the shadow bank and arms the
position. The hardware then runs the admission check described below. When it
accepts, the position is armed, and the scheduler primes the shadow region by
writing zeros into its 32 words of every history RAM, using clocks in which no
CIC output is written. The lowest-numbered armed position that is not yet
primed and whose shadow region is free is primed first, one word in each free
clock. A position armed as a drop is primed too. When a lower-numbered position
is armed meanwhile, it takes over, and the other keeps the words it has.

At a frame strobe, all armed positions switch together, and only if every one
of them is primed. Otherwise none switches, and they wait for a later strobe.
At the switch the shadow bank and region of each armed position become live, its
NCO starts at its initial phase, its CIC starts from zero state with the strobe
sample, and its write pointer starts at word 0 of the new region, whose older
words are zero. A dropped or replaced carrier's last output is the last whose
reference sample precedes the strobe sample, and outputs of the old carrier still
in flight keep reading the old region. Every output carries its own tag,
profile, phase and addresses from its reference sample on. The old region and
the old profile stay in use until c0 + 28 of the strobe sample, so the region
is primed for a later switch no sooner than that. The banks swap, so after the
switch the shadow bank holds the configuration that was live before it, and it
can be written at once. Other positions are not touched, so their outputs stay
bit-exact and keep their output clocks.

A bank armed with its enable bit clear is a drop, which is always accepted.
A disarm clears the armed and primed state of every armed position, because
each check after the first counted the positions armed before it.

Settling
~~~~~~~~

Outputs of the carriers that became live at a strobe are withheld until the
first idle start slot at or after the strobe sample's c0 + 6. Withheld outputs
take no slot and are never delivered. The first output delivered by a new
carrier is the first whose ready time is later than that idle slot. A further
switch during settling adds its new carriers to the withheld set, and settling
ends for all of them together. A further switch that only drops carriers does
not move the window.

This rule keeps the queue from carrying a surplus from one configuration into
the next. At full load the pool has no idle slot, so a backlog left by a switch
would otherwise never drain, and each later switch could add to it. During
settling only carriers that were live before the strobe are queued, and they
are a subset of the earlier set, so none of them waits longer than it did
before. After the idle slot the new set runs from an empty queue, and a first
in, first out queue started empty never holds more than the same queue in its
periodic steady state, which the admission check has measured.

Admission check
~~~~~~~~~~~~~~~

The check runs in the ``dsp_clk`` domain on the resulting set: every armed
position with its armed bank, including the one being armed, and every other
position with its live bank. It ends with one of these results.

.. list-table:: Arming results
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 1
     - ``ACCEPTED``
     - The position is armed with the phases chosen
   * - 2
     - ``CAPACITY``
     - The weights of the resulting set add up to more than 12
   * - 3
     - ``PHASE``
     - No decimation phase is free of every other position's emitting samples
   * - 4
     - ``WAIT``
     - Every legal choice of phases lets some output wait past its deadline
   * - 5
     - ``ARMED``
     - The position was already armed

Where several results apply, ``ARMED`` comes first, then a drop's
``ACCEPTED``, then ``CAPACITY``, ``PHASE`` and ``WAIT``. For example, a 20 MHz
add to 10 MHz on d = 0 and 5 MHz on d = 1 is over capacity and has no free
phase, and gives ``CAPACITY``. A drop is armed with phases 0, so after its
switch ``LIVE`` of the position reads the fields as written and phases 0.

Phases are chosen by searching every decimation phase d in increasing order,
skipping those that break the phase rule, and for each every resampler phase r
in increasing order. For each candidate a shadow scheduler runs the resulting
set from an empty queue over two periods of 72 raw samples, with the ready
times, slots and queue order stated above, the raw sample counter running from
0, and no deadline. The slots go on until every output of the second period
has started. It records the largest ``start - (c0 + 6)`` over the outputs whose
reference sample lies in the second period. The candidate with the smallest
figure is kept, the first one on a tie. The set is accepted when that figure is
at most 10. Live carriers never change phase.

After one period the queue of a set started empty is periodic, so the second
period's largest wait is the worst wait of the set's steady state. The
reference model runs the same search, so the chosen phases and every result
are known to the testbench. The check holds ``STATUS.BUSY`` for exactly 2,000
clocks from the clock in which the ARM write executes, whatever its result.
While it runs, the bank of the position being checked cannot be written, and
its profile is in use from the clock in which the check accepts it. A
coefficient write that executes during the check therefore goes ahead, and one
that executes after the acceptance is refused.

From an empty pool, every set of one or two carriers, and the sets 10 + 10 +
10, 10 + 10 + 5, 10 + 5 + 5, 5 + 5 + 5, 10 + 5 + 5 + 5 and 5 + 5 + 5 + 5 MHz,
are accepted on every choice of positions and in every order of arming. This
includes one 20 MHz and one 10 MHz carrier. The sets 20 + 5 + 5, 15 + 10 + 5,
15 + 5 + 5, 15 + 5 + 5 + 5 and 10 + 10 + 5 + 5 MHz can be refused, depending on
the positions and the order, because a decimation phase chosen for an early
carrier can block a later one. The scheduling tables give every case.
After drops the phases of the carriers that stay can block a later add
(for example three 5 MHz carriers on decimation phases 2, 5 and 6 leave no free
phase for a 15 MHz carrier). Such an add is refused with ``PHASE`` or ``WAIT``
and leaves the live carriers untouched. The remedy is to re-arm the blocking
carriers before the add, to switch at the same strobe. The search is
deterministic, so a carrier re-armed in place with the same other carriers
often gets its old phases back. It is then re-armed at a free position
instead, with its old position armed as a drop. For example, with 10 MHz on
position 0 (d = 0, r = 0) and 5 MHz on position 1 (d = 1, r = 0), a 15 MHz add
at position 2 gives ``PHASE``, and so does the same add after the 5 MHz
carrier is re-armed in place. Position 1 armed as a drop, then the add at
position 2, then the 5 MHz carrier at position 3 are all accepted. Where no
position is free, a carrier must first be dropped at an earlier strobe. For
example, three 5 MHz carriers on positions 0, 1 and 3 at d = 0, 1 and 3 refuse
a 15 MHz add at position 2 whatever order they are re-armed in. The reference
model lists the reachable refusals.

Write protection
~~~~~~~~~~~~~~~~

A profile is in use while a live or armed position selects it, and until
c0 + 28 of the strobe that drops or replaces the last carrier selecting it.
A position selects a profile only while its bank has ``ENABLE`` set, so an
armed drop leaves its profile free.
A coefficient write into a profile in use is refused with PSLVERR and leaves
the RAMs unchanged. A write into the shadow bank of an armed position is
refused with PSLVERR. Both checks are made in the ``dsp_clk`` domain in the
clock in which the write would take effect, and the APB transfer completes only
when the result has returned. A coefficient write can therefore never meet a
MAC read of the same word, and an armed bank cannot change after its admission
check.

Refused transfers
~~~~~~~~~~~~~~~~~

The register file refuses six kinds of transfer:

- a transfer to an unmapped address,
- a write to a read-only register (``ID``, ``STATUS`` or ``LIVE[p]``),
- a read of ``ARM``,
- a write to ``ARM`` while ``STATUS.BUSY`` is set, a disarm included,
- a write into the shadow bank of an armed position, or of the position whose
  check is running,
- a coefficient write into a profile in use.

A refused transfer has no effect and completes with PSLVERR. A bridge that does
not carry PSLVERR (an APB2 fabric, or one that drops the response error) would
leave a refused configuration write unnoticed, so the register file also sets
the sticky flag ``ERROR.REFUSED`` in the ``dsp_clk`` clock in which it refuses
the transfer. Software clears the flag by writing a 1 to bit 2 of ``ERROR``,
and a 0 there leaves it. A write to ``ERROR`` is never refused, and only one
transfer at a time reaches the register file, so a set and a clear never meet
in one clock.

The flag belongs to the ``dsp_clk`` domain, so ``dsp_rst_n`` clears it and an
``apb_clk`` reset keeps it. A transfer that completes with PSLVERR because the
``dsp_clk`` domain is in reset or not yet ready, or that the ``dsp_clk`` reset
cuts, does not set it, whatever its address.

Clocks, resets and test
-----------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - Period in func
     - Period in shift
   * - ``dsp_clk``
     - ``dsp_clk``
     - 7.234 ns
     - 50 ns
   * - ``apb_clk``
     - ``apb_clk``
     - 20 ns
     - 50 ns

Each domain has its own active-low reset, asserted asynchronously and released
through a two-flop synchronizer in its own domain. Each reset must be held low
for at least 60 ns, three ``apb_clk`` periods, so that the other domain's view
of it and both ends of the crossing are cleared before release.

A ``dsp_clk`` reset clears every carrier, bank, queue, pipeline valid bit and
error, the raw sample counter and the ``dsp_clk`` end of the APB crossing. It
also clears, asynchronously, the ``apb_clk`` end of the crossing. After
``dsp_rst_n`` rises, the first sample is accepted at the third ``dsp_clk``
edge, and the APB side sees the domain ready from the second ``apb_clk`` edge
after that one. Each count is one edge later where a synchronizer resolves
late. Until then ``rx_valid`` is ignored, and an APB transfer that the slave
answers completes in its first access cycle with PSLVERR and has no effect.

The RAM contents are kept, so the coefficients survive a ``dsp_clk`` reset.
Port A's address and data registers have no reset, so a coefficient write
that the reset cuts can change only the word it addressed, and it may have
been written although its transfer ends with PSLVERR. The history RAMs' write
address registers are cleared by the reset, so a history write that it cuts
can land on another word. This is harmless, because every history region is
primed before a carrier uses it.

An ``apb_clk`` reset clears the APB slave and the ``apb_clk`` end of the
crossing. The slave leaves reset at the second ``apb_clk`` edge after
``apb_rst_n`` rises (the third where its synchronizer resolves late) and
answers from the next edge on. A transfer started before then waits in its
access phase until that edge. A request already taken by the ``dsp_clk`` side
is executed exactly once, and its result is discarded. No request is issued
while the ``apb_clk`` domain is in reset, and carriers keep running.

Configuration crosses from ``apb_clk`` to ``dsp_clk`` by a four-phase request
and acknowledge handshake, with address and data held stable from request to
acknowledge. Status returns with the acknowledge.

The macros and their write paths run on the ungated ``dsp_clk``. Clock gates
(``sg13g2_slgcp_1``) close each mixer engine and the MAC logic of each unit.
An engine's gate is open while either of its positions is live or armed, or its
pipeline holds a valid sample. A unit's gate is open while any position is live
or armed, or an output is queued or in its pipeline. Every gate is held open by
``scan_en``.

Full scan uses eight chains, seven of ``dsp_clk`` flip-flops and one of
``apb_clk`` flip-flops, stitched by placement. No chain ends on the first stage
of a synchronizer. With ``test_mode`` high each reset synchronizer passes its
port straight through, and both resets are held inactive during shift, so a
shifted 0 can never reset a domain. While ``scan_en`` is high every memory
enable is held low.

Memories
--------

.. list-table:: Memories, per MAC unit
   :header-rows: 1

   * - Memory
     - Macro
     - Size (um)
     - Ports
   * - History
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - A writes CIC outputs and priming zeros, B reads for the MAC
   * - Coefficients
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - 419.95 x 136.97
     - A writes from APB (every unit) and reads back (unit 0), B reads for
       the MAC

Every unit holds a full copy of the history and of the coefficients, so history
and coefficient writes are broadcast. The macros sit behind wrappers, with the
BIST inputs tied inactive, the bit masks tied to all ones, and A_DLY and B_DLY
tied to 1. Read data leave a macro about 5.3 ns after the clock at the slow
corner, or 5.9 ns with the aging derate, so only a capture register sits on
them.

Floorplan
---------

The die is a 3:2 rectangle at 53% utilization, counting cells and macros over
the core. The macros form a stack flush with the north edge of the core, one
row per MAC unit, history RAM west and coefficient RAM east, about 1143 um
wide. Rows face each other in pairs across east-west channels of about 190 um,
which hold the two units' capture registers and MAC logic. Row 0 is R0 with its
pins facing south, row 1 is MX with its pins facing north, and so on. The stack
is about 930 um tall.

Samples enter on the west edge, where the mixers and CICs fill the region west
of the stack, about 620 um wide. The history write bus and the scheduler's
addresses enter the channels at their west mouths. The partial sums leave at the
east mouths into the sum tree, and the aligner drives the east edge. APB, the
register file, the crossings and the scan ports sit along the south edge.
Signals therefore run along the channels on Metal1 to Metal4 and seldom cross a
macro, where only Metal5 is free.

Signals are routed on Metal1 to Metal5. The grid uses Metal1 rails, Metal5
straps that also cross the macros' Metal4 supply pins, and TopMetal1 straps,
which carry the block's supply pins. TopMetal2 is left to the chip. Clock
trunks above the last buffer level are routed on Metal4 and Metal5 at double
width. Below Metal4 a trunk net has only the via stack at each of its pins and
the wire that reaches it, so every shape of a trunk net on Metal1 to Metal3
lies within 5 um of one of the net's pins. dsp_clk enters at the west edge and
is carried by a chain of buffers to the middle of its registers, where its
tree is rooted. The macros' clock pins are
served about 0.5 ns ahead of their registers, because their inputs need about
1.0 ns of hold at the slow corner.

Revisions
---------

Revision 2 is made from the signed-off layout of release 1.2 by a change in
metal only, on the spare cells that it carries. Apart from the register fields
in the table and the three faults below, every register, port and output is the
same in both revisions, bit for bit, at the latency of 28 clocks.

.. list-table:: Revisions
   :header-rows: 1

   * - Revision
     - Release
     - ``ID``
     - ``ERROR`` bit 2
   * - 1
     - 1.1 and 1.2
     - 0x0DDC0104
     - Reads 0, writes ignored
   * - 2
     - 1.3
     - 0x0DDC0204
     - ``REFUSED``

Revision 1 has three faults that revision 2 mends:

- A disarm that executes in the ``dsp_clk`` clock of a position's last priming
  write clears ``ARMED`` and ``PRIMED``, but ``PRIMED`` is set again at the
  next clock. When the position is armed again it is not primed again, and it
  reads ``PRIMED`` as soon as the check accepts, so it can switch at the next
  strobe. The cut priming has already zeroed the region, so no output is
  wrong, but software cannot rely on the priming that the acceptance starts.
- Port A's address and data registers of the coefficient RAMs are cleared by
  the ``dsp_clk`` reset. A reset that falls in the clock of a coefficient
  write can therefore move the write onto a word whose address has some of
  the addressed word's 1 bits cleared (``COEF[0x45]``, ``COEF[0x85]`` or
  ``COEF[0x05]`` for ``COEF[0xC5]``), possibly with some data bits cleared,
  and nothing reports it. After a ``dsp_clk`` reset in a coefficient write,
  software must reload the coefficients of every profile.
- An ``ARM`` write that executes in the clock of a strobe that switches the
  same position weighs the enable and plan of the bank that the strobe makes
  live, not the configuration that the switch leaves in the shadow bank, and
  can accept that configuration with phases chosen for the other one. A
  carrier re-armed in this way can go live on the decimation phase of another
  carrier. Both then emit on the same raw samples, and the other carrier loses
  outputs with ``ERROR.LATE`` clear. Software avoids it by writing ``ARM`` for
  an armed position only to disarm.
