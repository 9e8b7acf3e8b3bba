Surviving mutants
=================

The sign-off command's mutant check passed in every full run (90% of all
30 mutants, 85% of the 20 in control logic, against 85% and 70%), but left
six survivors, which it names in its notes:

::

   note: survivor 4 (all): rtl/context_banks.sv:278: u_sched.u_banks.arm_position[0] inverted in 'arm_position == 2'(position)', in the logic of u_sched.u_banks.profile_busy (Yosys's $eq, pin A, bit 0 of 2)
   note: survivor 10 (all): rtl/sched.sv:277: 'in_use[2 * engine] || in_use[2 * engine + 1]' stuck at 1, in the logic of u_sched.engine_active
   note: survivor 18 (all): rtl/clock_gate.sv:8: g_mac[0].u_mac.u_coefficient.scan_en inverted at pin SCE of g_engine[1].u_gate.u_clock_gate
   note: survivor 93 (control): rtl/out_queue.sv:320: bit 0 of a constant inverted in 'pipeline_left - 4'd1', in the logic of u_sched.u_queue.pipeline_left
   note: survivor 103 (control): rtl/apb_regs.sv:77: u_apb_regs.issue stuck at 1 as the condition of 'if (issue) begin', in the logic of u_apb_regs.reg_addr
   note: survivor 105 (control): rtl/mixer.sv:307: g_engine[1].u_mixer.product_valid stuck at 1 in 'product_valid || rounding_valid', in the logic of g_engine[1].u_mixer.pipeline_busy

Each was read against the specification. Two change behaviour that the
specification defines and the bench did not exercise, and the bench now
catches them. The RTL was not changed.

Mutant 103: the APB slave loads its address register in every apb_clk cycle
instead of at the setup phase. The bench's master drove the bus to zero
between transfers, so the slave saw the same address either way. APB3
allows any address while PSEL is low, so the master now drives its next
command's address, direction and data there, also from the moment an
apb_clk reset cuts a transfer. The interface notes ("Requests that meet")
say that a request the dsp_clk side has taken before an apb_clk reset is
executed exactly once, and the specification ("Clocks, resets and test")
that address and data are held from request to acknowledge. In
resets_minimum, each cut write to 0x120 is now followed by a read of 0x130
before the read of 0x120. The mutant writes the cut value into 0x130 ("read
0x130 gave 0x22220001, expected 0x00000000").

Mutant 4: when the admission check of position 3 accepts, the profile of
position 2's unarmed shadow bank is marked in use for that clock. A write
into a profile that is not in use must go ahead in any clock ("Write
protection"). With apb_clk at exactly 20 ns, no APB write can take effect in
the accept clock, which comes 2,000 dsp_clk cycles after the ARM write.
The plusarg ``+apb_period_ns`` now sets a run's apb_clk period, and
odd_positions runs at 20.01 ns, so that the phase of the two clocks drifts
as between free-running clocks, within the 1% that the bench allows. That
scenario now writes CONFIG[2] with profile 0 (never armed), and writes and
reads back a coefficient of profile 0 in the accept clock. The mutant
answers with PSLVERR where none is expected. A write into position 3's own
profile in that clock, which must be refused, is not checked, since the
scenario generator rejects responses that depend on APB timing.

The other four change no port in any run:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect
   * - 10
     - engine 0's clock gate held open
   * - 18
     - engine 1's clock gate open whenever scan_en is low
   * - 93
     - ``pipeline_left`` never counts down, so the MAC units' gates stay
       open after the first output
   * - 105
     - engine 1's clock gate held open

Each clocks registers while the specification has their gate closed ("Clocks,
resets and test": open while either of the engine's positions is live or
armed or its pipeline holds a valid sample, and a MAC unit's while an output
is queued or in its pipeline). In those clocks every valid bit is low, so
nothing is written or released, and the state that matters is set again
before a carrier uses it: the NCO loads at the switch, the CIC is cleared,
the first MAC product starts from zero, and the outputs and history writes
are masked by their valid bits. Every output and APB response of all twelve
runs was traced in every cycle with each of these mutants, and the traces
equal those of the design, while those of mutants 4 and 103 differ. The
sign-off bench may only read ports, so these four stay as survivors there.

The requirement that clock gates close idle engines and MAC units is not
measured by the sign-off command, so the project's own check
check-clock-gates now covers it. A monitor top holds the unchanged bench and
counts the edges of the six gated clocks (``g_engine[0..1].u_gate``,
``g_mac[0..3].u_gate``). It takes its windows from the ports only: a gate
must stay still from the release of the dsp_clk reset until the first ARM
write to one of its positions, and from 32 accepted samples after a STATUS
read shows its positions neither live nor armed (the Timing table of the
specification gives about 12 samples for a dropped carrier to leave the
engine and the MAC units, and start slots come only with samples). It must
have an edge in every clock while STATUS shows a position live and not
armed, and in every clock of 64 idle clocks with scan_en high. It runs the
twelve bench runs and an idle-drop scenario (tests/cases/clock_gates.scn,
one carrier per engine, dropped one engine at a time, then idle). On the RTL
it judges 333 windows in 13 runs and passes, in 27 s. Its bad-input test
applies each of the four mutations as a patch to a copy of the RTL and
passes only if the check fails on exactly the expected windows:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Windows that the check finds wrong
   * - 10 (applied to engine 0)
     - engine 0 closed since reset (1888 edges in 1891 clocks), closed after
       drain
   * - 18
     - engine 1 closed since reset (5092 edges) and after drain, held open by
       scan_en (0 edges in 64 clocks)
   * - 93
     - MAC units 0 to 3 closed after drain (1096 edges in 1096 clocks)
   * - 105
     - engine 1 closed since reset and closed after drain

Windows that the check does not judge: the clocks from an ARM write to the
next STATUS read with no admission check running (the specification gives
no exact clock at which a position becomes armed), the clocks from a drop's
strobe until 32 samples after the read, and a position armed but not live.
The windows rest on STATUS as the design reports it. The four MAC gates
share one enable, so the check cannot tell them apart, and the scan_en
window is a single one of 64 clocks. Runs start from zeroed registers.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - Mutants caught
     - Coverage (lines, branches)
   * - testbench of b0d8922, ``make mutants`` and ``make coverage``
     - 16 of 16, 19 s
     - 27 of 30 all (90%), 17 of 20 control (85%)
     - 99.32%, 99.13%
   * - testbench of a3131cb, ``make mutants`` and ``make coverage``
     - 16 of 16, 17 s
     - 93.3% all, 90.0% control
     - 99.32%, 99.13%
   * - release run on main at 86cf2ac (runs/antenna_signoff.rst)
     - 16 of 16, 34 s
     - 93.3% all, 90.0% control; survivors 10, 18, 93 and 105
     - 99.32%, 99.13%
