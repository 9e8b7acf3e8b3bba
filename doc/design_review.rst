Design review
=============

The plan was reviewed against the requirements before design work began, and
again later from the requirements and the plan alone. Each row below is a fault
that a worked case showed, the change made, and the test or run that covers it.
Bench runs are named by their scenario under tests/cases, and the scheduling
tables are those printed by the reference model (model/tables.py).

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At U = 4 with 20 + 10 MHz the pool has no idle start, so bursts of
       ready outputs wait 5 to 8 clocks, more than the 4 clocks budgeted. Four
       small carriers on badly chosen phases wait 13 to 15.
     - Serious
     - Phases fixed on the raw sample counter and chosen at arming by a
       shadow scheduler, starts on a fixed grid, newest tap read last, a
       budget of 10 clocks from the ready time (L = 28), and sets whose
       worst wait exceeds it refused.
     - Scheduling tables (worst wait of every set in every order of arming,
       and of every switch at every strobe offset). Bench: workload and
       worst four-carrier set, latency asserted on every output.
   * - 2
     - At U = 5 twelve products do not divide over five units, so the true
       capacity is 12 and a weight-14 set overruns.
     - Serious
     - U = 4 is built, at which each unit does exactly three products. U = 5
       would need a rotating product map, which this RTL does not have.
     - Not applicable at U = 4. The capacity of 12 is checked at arming
       (bench: refusals).
   * - 3
     - Clock gates close units whose memories still need the clock, so the
       first coefficient load and priming writes are lost, and dropping an
       engine's only carrier freezes its pipeline.
     - Serious
     - Macros and write paths on the ungated clock; an engine is idle only
       with no live or armed position and an empty pipeline; arming opens
       the gate.
     - Bench: coefficient load and add from reset, one 5 MHz carrier alone
       (single_carrier), and engine_drop, which drops both carriers of engine
       1 at a strobe just after an output sample, so the last output is still
       in the CIC when the engine's gate may close, then adds on it.
   * - 4
     - A reset synchronizer in a scan chain resets its domain when a shifted
       0 reaches it.
     - Serious
     - test_mode bypasses every reset synchronizer, and the resets are held
       inactive in shift.
     - Scan shift simulation through every chain (after scan stitching).
   * - 5
     - CIC phase fragmentation: after drops, three 5 MHz carriers on phases
       2, 5 and 6 leave no phase for a 15 MHz add within capacity.
     - Serious
     - Phase search at arming, a refusal with its own code, and the remedy
       (replace the blocking carrier at the same strobe) stated.
     - Scheduling tables (reachable refused sequences). Bench: refusals,
       asserting the code and that live carriers are untouched.
   * - 6
     - A dropped carrier's profile and bank are freed at the strobe while its
       last outputs still read them, and a write to an armed bank skips the
       capacity check.
     - Minor
     - Profiles and regions in use until 28 clocks after the strobe, writes
       to an armed bank refused.
     - Bench: refusals (profile in use, armed bank).
   * - 7
     - SRAM inputs need about 1.0 ns of hold at the slow corner, so about 360
       inputs would need delay cells.
     - Minor
     - Macro clock pins served about 0.5 ns early.
     - First clock tree run: hold at every macro input and the read path
       slack at both corners.
   * - 8
     - About 390 tie-off pins per unit would add 1,576 tie cells, 4.6% of the
       count that sets U.
     - Minor
     - Tie cells shared up to the fanout limit, and U set from logic cells
       without ties and buffers.
     - First synthesis: count recorded with and without ties and buffers.
   * - 9
     - At full load a backlog left by one switch never drains. With 20 +
       10 MHz and 15 + 15 MHz on positions 0 and 2, switching one set to the
       other and back at strobe offsets 0 and 2 leaves one surplus output
       each time, so the wait grows by 3 clocks per pair.
     - Serious
     - Settling: the new carriers' outputs are withheld until the first idle
       start slot after the strobe, so every set starts from an empty queue
       and never waits longer than its steady state.
     - Scheduling tables (the pair of switches repeated with and without
       settling). Bench: backlog scenario, latency asserted on every output.
   * - 10
     - Two replacements meant for one strobe can switch at different strobes
       when only one is primed, so the live set exceeds capacity for 10 ms.
     - Serious
     - All armed positions switch together, at a strobe where every armed
       position is primed, or none switches.
     - Scheduling tables (both orders of priming). Bench: two replacements
       armed for one strobe.
   * - 11
     - Write protection checked on the APB side against a mask synchronized
       from dsp_clk is stale, so a coefficient write right after arming is
       accepted and lands on a profile in use.
     - Serious
     - Armed profiles count as in use, and every coefficient and bank write
       is checked in the dsp_clk domain, with PREADY held until the result
       returns.
     - Bench: add_drop writes a coefficient in the transfer right after the
       ARM write (during the check, accepted) and after the acceptance
       (refused); refusals covers the armed bank and profiles in use.
