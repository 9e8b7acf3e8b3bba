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
       stated: the blocking carriers re-armed before the add at the same
       strobe, in place or at a free position where the search gives the
       same phases again, and with no free position a drop at an earlier
       strobe.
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
   * - 12
     - Register gate enables written from a hand list miss loads: comb delays
       cleared at an add, shadow phases loaded at an arm, hold counters after
       a strobe, the register file's request and response on every APB
       access. Sign-off's equivalence compares the final netlist only with
       its own synthesis, so it would prove a wrong enable correct.
     - Serious
     - Enables are taken from the logic. Synthesis gates each set of eight or
       more registers that share the load enable it extracted from the RTL's
       recirculation multiplexers (yosys clockgate), so every enable is the
       register's existing load condition.
     - Equivalence of the final netlist with release 1.1's synthesized
       netlist (make equiv-r11, which make r11-synth rebuilds byte for byte).
       Bench: add_drop, two_replacements and refusals among the twelve runs.
   * - 13
     - Without the post-route trunk stage, clock nets left below Metal4 fail
       the trunk rule, and a net that feeds a gate's clock pin is not counted
       as a trunk.
     - Serious
     - Clock nets routed before the signals on Metal4 and Metal5 and held
       through every later route. A gate's clock pin counts as a tree load.
     - check-trunks on the route and final databases, with the trunk count
       against release 1.1's 282.
   * - 14
     - Skew between gated subtrees read only at the tree stage misses nets
       that route shorter than estimated, which turned a safe pair into a
       hold miss of -0.176 ns in the first full run. Short paths such as the
       integrator into the first comb delay span two gates.
     - Serious
     - Each register gate gets a subtree of its own and is hung from its
       parent tree at the arrival that lines its registers up with the rest.
       Skew is read for every gate at the tree stage and after extraction.
     - The clock gates section of every timing report (flow/report.tcl), one
       corner per session, at the tree stage and on the routed and final
       databases. Sign-off hold at the fast corner.
   * - 15
     - A port budget written as one number from the clock port holds at one
       corner only, since the mean register clock arrival is about 2.6 ns at
       slow and 1.26 ns at fast.
     - Serious
     - Hand-off SDCs name a register clock pin as each budget's reference.
     - check-timing-model: plain OpenSTA with the hand-off SDCs at both
       corners, port slacks within 10 ps of the block's own timing.
   * - 16
     - The power budget is thin: about 2,000 gateable registers save 9 to
       12 mW against 10.27 mW needed, before the gates, balancing buffers and
       hold cells.
     - Serious
     - Savings budgeted by gate group before layout (runs/power_baseline.rst),
       and the tree and repair buffers counted in the recovery.
     - The power check's table split by cell kind and gate group on the
       first routed database, against the budget, and on the release 1.2
       sign-off run's database (37.133 mW against 41.0 mW).

The release 1.3 plan, revision 2 made in metal only on release 1.2's spare
cells, was reviewed with the signed-off release 1.2 design at hand.

.. list-table:: Findings of the revision 2 review
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - A used spare flip-flop fails the scan or the floorplan check, which
       fault any spare flip-flop on a chain or with a clock, reset or scan
       enable not tied. Renamed to pass them, it fails the frozen check as
       one cell removed and one added.
     - Serious
     - Spares keep their names. The ECO writes the list of spares it took
       (spares_taken.txt), and both checks hold taken spares to the rules
       of working flip-flops. The splice goes into chains 0 to 6 only.
     - rev2-check-scan and rev2-check-final-floorplan on the ECO database
       with the list; check-scan-taken-test and
       check-final-floorplan-taken-test, which must fail on a taken spare
       left off its chain and on an untaken spare that is clocked; frozen
       in the ECO's sign-off run.
   * - 18
     - equiv-r11 fails on the ECO netlist by construction, since it proves
       against release 1.1's function and ID and ERROR now read otherwise.
     - Serious
     - On the ECO database the own proof is against the patched copy
       synthesized without register gates. equiv-r11 stays on release 1.2's
       database.
     - rev2-equiv-ungated in make signoff, and the ECO sign-off's equiv
       against the patched copy's synthesis.
   * - 19
     - A late tag for a dropped output is not available at the late pulse,
       and a correct select needs about 20 multiplexers and 8 flip-flops,
       more than the spares near the output queue hold. The ID revision is
       folded into the read multiplexer rather than held as constants.
     - Serious
     - Function changed to the sticky ERROR.REFUSED flag and revision 2.
       The late tag is left out, and spares are counted by what a group
       holds.
     - Scenario refused_flag of the patched testbench (each refusal kind,
       a clear, a refusal after a clear, a read while set, a dsp_rst_n in
       mid-transfer and the first access after it, ID 0x0DDC0204), chained
       after refusals in one run. Every locked scenario passes on the
       patched copy.
   * - 20
     - Under a fanout rule of 16, one more load on the reset or scan enable
       nets, which already carry up to 8, fails the electrical check, which
       applies the kit's default_max_fanout of 8.
     - Serious
     - Every net that the ECO joins stays within 8 loads, and a full net
       hands one load to a spare buffer.
     - Electrical check in the ECO's sign-off run; joined_nets.txt of the
       patch stage, with each net's fanout before and after.
   * - 21
     - Routing as in release 1.2's ECO removes the fillers, inserts antenna
       diodes and places fillers again, which changes the base layers and
       breaks the no-cell goal.
     - Medium
     - Only the changed nets are routed, with the fillers in place, no
       diode and every other net held. A held net in the way of a changed
       pin is routed again in the next session and counted. An antenna or
       a cell count change stops the script.
     - Frozen check (base layers) and the goals cells_added, cells_removed
       and cells_moved at 0 in the ECO's sign-off; its antenna check and
       rev2-check-antenna-strict on the ECO's GDS.
   * - 22
     - A disarm that executes in the clock of a position's last priming write
       is undone at the next edge, since the registered completion marks the
       position primed without checking that it is still armed. Re-armed, the
       position is never primed again and can switch as soon as its check
       accepts.
     - Medium
     - Revision 2 marks a position primed only while it is armed, on a
       spare mux, or a spare nand2 and inverter, for each position.
     - Scenario disarm_primed of the patched testbench, which fails on
       revision 2 without the mend; rev2-equiv-ungated and the ECO sign-off's
       equiv against the patched copy.
   * - 23
     - The flip-flops that drive port A's address and data of every
       coefficient RAM are cleared by the ``dsp_clk`` reset. A reset that falls
       in the clock of a coefficient write can reach them at different times
       and land the write on another profile's word.
     - Serious
     - Revision 2 takes the reset off these 24 flip-flops (their reset pins
       tied high by three spare inverters). The history RAMs' write port
       keeps its reset, because every region is primed before a carrier
       reads it.
     - rev2-check-port-a-reset on the patched copy's synthesis and on the
       ECO netlist, and rev2-check-port-a-reset-test, which must fail on
       release 1.2's final netlist.
   * - 24
     - An ``ARM`` write that executes in the clock of a strobe that switches
       the same position weighs the enable and plan of the bank going live,
       not of the bank left in the shadow, and can arm the shadow bank with
       phases chosen for the other configuration. A 5 MHz carrier re-armed
       so goes live on the decimation phase of a live 10 MHz carrier, which
       then loses about half its outputs with ``ERROR.LATE`` clear.
     - Serious
     - Revision 2 reads the check's own enable and plan from the shadow
       bank of the position under check, from the clock after the ARM, when
       the strobe has swapped the banks. In metal the three mux4 cells that
       loaded the own enable and plan registers select by
       ``check_position`` and drive those registers' loads, with no spare
       cell.
     - Scenario arm_at_switch of the patched testbench, which fails on
       revision 2 without the mend; rev2-check-arm-at-switch, which counts
       its ARMs that meet the clock and fails on none; the model test
       test_arm_switch; rev2-equiv-ungated and the ECO sign-off's equiv
       against the patched copy.
