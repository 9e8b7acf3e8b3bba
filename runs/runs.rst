Runs
====

One row per run that reached a stage. Slack is at the slow corner with the
aging and OCV derates and 0.22 ns of setup uncertainty. Area is standard
cell area without macros (macros add 615,149 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first placement
     - before the first commit
     - placement
     - -4.06
     - -1609.44
     - not run
     - not run
     - not run
     - 686,300 (estimate at floorplan)
     - placement_adders.rst
   * - balanced adder mapping
     - 33cd2f2
     - placement
     - -0.35
     - -3.68
     - not run
     - not run
     - not run
     - 686,300 (estimate at floorplan)
     - placement_adders.rst
   * - recorded placement
     - 012390a
     - placement
     - -0.30
     - -6.27
     - not run
     - not run
     - not run
     - 705,999 (estimate at floorplan)
     - placement_adders.rst
   * - first clock tree
     - 800d84c (flow), RTL of 676d1d5
     - clock tree and repair
     - -0.16
     - -0.70
     - -0.02 slow, +0.02 fast
     - not run
     - not run
     - not measured
     - below
   * - first routing
     - 800d84c
     - detailed route, not written
     - -0.71 at global route
     - -138.8 at global route
     - -0.56 at global route
     - 0
     - 0 router markers, then a crash
     - not measured
     - below
   * - clock tree trials
     - 5647f76, then 0342ba6
     - clock tree and repair
     - -1.26, then -0.06
     - -24.91, then -0.06
     - +0.04 slow, -0.01 fast; then +0.06 slow, +0.05 fast
     - not run
     - not run
     - not measured
     - clock_tree_hold.rst
   * - routed test
     - 5647f76
     - detailed route and fill, no ECO
     - -1.47 (routed)
     - -47.26 (routed)
     - -0.18 slow, -0.14 fast (routed)
     - 0
     - 0 router markers, kit DRC clean
     - 852,986
     - routed_test.rst
   * - full run
     - 4b23123
     - GDS and sign-off
     - +0.064 (sign-off)
     - 0.00 (sign-off)
     - -0.128 slow, -0.176 fast (sign-off)
     - 0
     - 128 markers and 64 opens, all on clock nets
     - 849,038
     - first_signoff.rst
   * - ECO with held nets, changed nets only
     - 62ee934 (route database of 4b23123)
     - ECO detailed routing, stopped
     - not read
     - not read
     - not read
     - 0 (470 nets)
     - 150 router markers on Metal2 at the ninth iteration
     - not read
     - eco_held_routing.rst
   * - ECO with held nets and neighbours
     - 62ee934 (route database of 4b23123)
     - ECO detailed routing
     - not read
     - not read
     - not read
     - 0 (1,365 nets)
     - 137 to 227 router markers on Metal2 from the 9th to the 35th iteration
     - not read
     - eco_held_routing.rst
   * - apb_clk root split behind two buffers
     - 80d040f (placed database of 4b23123)
     - clock tree
     - -0.06
     - -0.06
     - +0.06 slow, +0.05 fast
     - not run
     - not run
     - not read
     - none (commit message); no fanout violation in the checkpoint's report
   * - clock tree with entry buffers and moved gates
     - 7d1385b (placed database of 4b23123)
     - clock tree
     - 0.00
     - 0.00
     - +0.07 slow, +0.05 fast
     - not run
     - not run
     - not read
     - clock_tree_slew.rst
   * - hold at global route
     - e26e44f
     - route, then sign-off on the route database
     - -0.124 (sign-off)
     - -0.83 (sign-off, 16 endpoints)
     - met at every corner, worst +0.016 (sign-off)
     - 0
     - 0 markers, DRC and LVS pass
     - 826,210
     - route_stage_repair.rst
   * - ECO on that route database
     - 54e5634
     - ECO detailed routing, three passes
     - not read
     - not read
     - not read
     - 0 (943 nets)
     - 234, 20 and 4 markers at the end of three passes; the stage failed
     - not read
     - route_stage_repair.rst
   * - five-pass ECO at sign-off
     - 7596ad8 (route database of e26e44f), signed off from a clean clone of 821e969
     - ECO, GDS and sign-off
     - +0.038 (sign-off)
     - 0 (sign-off)
     - met at every corner, worst +0.039 (sign-off)
     - 0
     - DRC passes; 4 held-net routing passes (205, 20, 4, 0 markers); 2 nets open
     - 826,510
     - eco_signoff.rst
   * - fenced placement, second attempt
     - trial copy of global_place.tcl on 821e969
     - clock tree
     - -0.001 (clock tree stage)
     - -0.001
     - +0.124 slow, +0.05 fast
     - 0.0991 (global placement)
     - not run
     - 1,404,373 (design area at placement)
     - macro_channels.rst
   * - clock tree with far-leaf buffers
     - 09c2f3d (branch cts-far-leaves)
     - route
     - -0.55
     - -7.52
     - +0.05 slow, -0.03 fast
     - 0
     - 0 markers
     - not read
     - clock_tree_slew.rst
   * - ECO of 0b6b979 at sign-off
     - 0b6b979 (route database of e26e44f), signed off from a clean clone of ffa44d0
     - ECO, GDS and sign-off: SIGNOFF PASS, 28 checks
     - +0.032 (sign-off)
     - 0 (sign-off)
     - met at every corner, worst +0.039 (sign-off)
     - 0
     - DRC passes; 4 held-net routing passes (210, 18, 4, 0 markers); check-trunks fails (115 shapes)
     - 826,541
     - eco_signoff.rst
   * - trunks routed again, trial
     - uncommitted trunk_route.tcl and trunk_blockers.tcl on the ECO database of 0b6b979
     - trunk routing (session 1); session 2 stopped after nine iterations of its first pass
     - not read
     - not read
     - not read
     - 0
     - session 1: 0 markers; session 2: 143 markers at iteration 9
     - not read
     - clock_trunks.rst
   * - trunks routed again, make final
     - 6553c93 (branch trunk-reroute) on the ECO database of 0b6b979
     - trunk routing; session 2 failed after four passes
     - not read
     - not read
     - not read
     - 0
     - session 1: 0 markers, 128 trunks within 0.1 um of a pin; session 2: 146, 15, 3, 1 markers (a short to VDD)
     - not read
     - clock_trunks.rst
   * - trunks routed again, attempt 3
     - 58a94c6 (branch trunk-reroute) on the ECO database of 0b6b979
     - trunk routing; session 2 failed after five passes
     - not read
     - not read
     - not read
     - 0
     - session 2: 146, 15, 5, 3, 3 markers (three shorts of two signal nets)
     - not read
     - clock_trunks.rst
   * - trunks routed again, attempt 4
     - fc7ae22 (branch trunk-reroute) on the ECO database of 0b6b979
     - final; signoff --only timing
     - -0.075
     - not read
     - +0.020
     - 0
     - session 2: 146, 18, 4, 2, 0 markers; check-trunks passes (worst 3.9 um); 5 pins at 0.608 ns of slew
     - not read
     - clock_trunks.rst
   * - second ECO round after the trunk stage
     - e5f1a74 (branch trunk-reroute), clean clone
     - final; signoff run --record: SIGNOFF FAIL (routing, drc, lvs, electrical)
     - +0.071
     - 0
     - +0.030
     - 0
     - ECO route: 62, 2, 0 markers; sign-off: 5 Metal2 spacings (M2.b), 1 short, 2 pins at 0.611 ns of slew
     - 826,780
     - clock_trunks.rst
   * - second ECO round with the whole-layout routing check and slew buffers
     - 9cf212f (branch trunk-reroute; round built at 7d125dd), clean clone
     - final; signoff run --record: SIGNOFF PASS (29 checks)
     - +0.061
     - 0
     - +0.028
     - 0
     - ECO route: 66, 2, 0 markers, whole check 5 markers with nets, pass 4: 0 and 0; sign-off routing 7 of 7, DRC 3 of 3, LVS 11 of 11; check-trunks passes (worst 3.9 um)
     - 826,815
     - trunk_signoff.rst, clock_trunks.rst
   * - diode beside the stricter deck's gate (trial)
     - a48d3d9 (branch antenna-diode) on the build of the sign-off run
     - final; signoff run --only slack,electrical,routing
     - +0.071
     - 0
     - +0.030
     - 0
     - ECO route: 66, 2, 0 markers, whole check 5 markers with nets, pass 4: 0 and 0; stricter antenna deck passes; check-trunks passes (282 nets, worst 3.9 um); DRC and LVS not run
     - not read
     - antenna_strict.rst
   * - diode beside the stricter deck's gate, sign-off
     - b0d8922 (branch antenna-diode), clean clone with the trial's build
     - final; make signoff with --record: SIGNOFF PASS (29 checks)
     - +0.071
     - 0
     - +0.030
     - 0
     - sign-off routing 7 of 7 (0 router violations), DRC 3 of 3, LVS 11 of 11; every own check passes, the stricter antenna deck included
     - 826,815
     - antenna_signoff.rst, antenna_strict.rst
   * - register gates, first routed run (release 1.2)
     - eabf461 (branch r12)
     - route; make eco stopped on two router markers; trial sign-off on the route database: 21 checks pass, slack, electrical, clocks and the die area goal fail; power 37.079 mW
     - -0.453
     - not read (-12.23 in the flow's report)
     - -0.102
     - 0
     - route stage: router reached 0 violations; DRC not run
     - 804,226
     - register_gates.rst, power_baseline.rst
   * - turned and swapped RAMs (release 1.2, third channel attempt)
     - 685626f (branch macros) and measuring scripts outside the repository
     - placement; clock tree for the turned floorplan
     - -0.47 and -0.38 after the tree (turned)
     - -22.4 and -20.5 at placement (turned)
     - 0.00 and -0.03 fast (turned)
     - 0 at global route
     - not run
     - not read
     - macro_channels.rst
   * - ECO routing with the trunks held (trial, release 1.2)
     - 3f3aab0 (branch r12) on the trunk-first route database of r12t
     - ECO; trial sign-off (slack, electrical, clocks, power, routing, antenna) on its database: setup -0.172 ns, five data pins and two clock pins over their slew limits; power 37.136 mW
     - -0.172
     - not read (16 endpoints miss by 0.65 ns in all)
     - +0.028
     - not read
     - ECO routing 0 markers, whole-layout check 0; routing 7 of 7
     - not read
     - gated_signoff.rst
   * - gated flow, first sign-off run (release 1.2)
     - clean clone of 1dfbb84 to the route stage, then c9965c7 (branch r12)
     - make signoff: SIGNOFF FAIL, 27 checks pass, slack fails; own checks pass but check-clock-slew (0.385 ns at taps); power 37.18 mW
     - -0.274
     - not read (16 endpoints miss by 1.47 ns in all)
     - +0.004
     - 0 at global route
     - routing 7 of 7, drc 3 of 3, lvs 11 of 11
     - 815,710
     - gated_signoff.rst
   * - fixes of dc0592e through the ECO's routing (trial, release 1.2)
     - dc0592e (branch r12) on the route database of the first gated run's scratch trial
     - ECO; trial sign-off (slack, electrical, clocks, power): 7 pins over the slew limit (1.425 ns at a coefficient RAM enable), port skew 1.48 ns; power 36.977 mW
     - -0.156
     - not read (7 endpoints miss by 0.37 ns in all)
     - +0.044
     - not read
     - ECO routing 0 markers
     - not read
     - gated_signoff_2.rst
   * - ECO with long-net drive and a 0.2 ns margin (trial)
     - de248b8 (branch r12) on the same route database
     - ECO; trial sign-off as above: electrical 19 of 19, port skew 1.48 ns; power 36.995 mW
     - -0.078
     - not read (4 endpoints miss by 0.17 ns in all)
     - +0.044
     - not read
     - ECO routing 0 markers
     - not read
     - gated_signoff_2.rst
   * - ECO with useful skew, margin 0.05 ns (trial)
     - 4038601 (branch r12) on the same route database
     - ECO; trial sign-off as above: slack and electrical pass, port skew 1.48 ns; power 37.038 mW
     - +0.002
     - 0
     - +0.043
     - not read
     - ECO routing 0 markers
     - not read
     - gated_signoff_2.rst
   * - ECO with useful skew, margin 0.15 ns (trial)
     - 2ced06a (branch r12) on the same route database
     - ECO; trial sign-off as above: slack and electrical pass, port skew 1.49 ns; power 37.078 mW
     - +0.234
     - 0
     - +0.031
     - not read
     - ECO routing 0 markers
     - not read
     - gated_signoff_2.rst
   * - gated flow, second sign-off run (release 1.2)
     - clean clone of de248b8 to the route stage, then 2ced06a (branch r12)
     - make signoff: SIGNOFF FAIL, 27 checks pass, clocks fails (port skew 0.566 ns at the slow corner); power 37.215 mW
     - +0.149
     - 0
     - +0.036
     - 0 at global route
     - routing 7 of 7, drc 3 of 3, lvs 11 of 11
     - 819,920
     - gated_signoff_2.rst
   * - far taps through repeaters (trial, release 1.2)
     - 9bf6a40 (branch r12-far-taps) on the second gated run's placed database
     - route stage: gate offsets -0.59 to +0.43 ns; clock slew 0.321 ns at the slow corner, 3 pins over 0.3 ns; 749 hold buffers at the tree stage
     - -0.55
     - -27.36
     - -0.02
     - not read
     - route 0 markers, 482 of 482 trunks unchanged
     - not read
     - gated_signoff_2.rst
   * - release 1.2 sign-off run, chain ends behind no gate
     - clean clone of b66b72d (branch r12), one make invocation; release run at 460bdc0
     - make signoff: SIGNOFF PASS, 29 checks (release run 30); port skew 0.308 ns; power 37.133 mW
     - +0.220
     - 0
     - +0.030
     - 0 at global route
     - routing 7 of 7, drc 3 of 3, lvs 11 of 11
     - 817,500
     - release_1_2.rst
   * - revision 2 ECO on release 1.2's final database
     - 5cc5239
     - sign-off (SIGNOFF PASS, 30 checks)
     - +0.220
     - 0.00
     - +0.030
     - 0 markers
     - 0
     - 817,500
     - eco_rev2.rst
   * - revision 2 ECO with the mends, first mapping
     - clean clone of 46e6bd5, release 1.2 built at f3913aa in the same clone
     - sign-off: SIGNOFF FAIL, electrical (10 pins over the 0.6 ns slew limit, worst 0.632 ns); release 1.2 beside it SIGNOFF PASS, 29 checks
     - +0.220
     - 0.00
     - +0.030
     - 0 markers
     - 0
     - 817,500
     - eco_rev2_mends.rst
   * - revision 2 ECO with the mends, pinned spares
     - clean clone of bdfcdd6 with release 1.2's final database of the run above (release run at cfc8eb5); then make signoff on a clean clone of d09be56, one invocation
     - sign-off: SIGNOFF PASS, 30 checks (release run 31); release 1.2 beside it SIGNOFF PASS, 29 checks (release run 30); nets rerouted 70
     - +0.220
     - 0.00
     - +0.030
     - 0 markers
     - 0
     - 817,500
     - eco_rev2_mends.rst
   * - revision 2 ECO with the third mend (moved pins)
     - main's build at 4a6e714 with release 1.2's final database of the clean clone of d09be56; then make signoff on a clean clone of 1ca8a8a, one invocation (release run at 9c5ba3e)
     - sign-off: SIGNOFF PASS, 30 checks (release run 31); release 1.2 beside it SIGNOFF PASS, 29 checks (release run 30); nets rerouted 106
     - +0.168
     - 0.00
     - +0.030
     - 0 markers
     - 0
     - 817,500
     - eco_rev2_arm.rst

First clock tree
----------------

flow/cts.tcl built the tree, sourced the SDC again with the tree built,
and repaired setup and hold at both corners. Timing was then read in one
session per corner (flow/report.tcl).

::

   slow: wns max -0.16   tns max -0.70   worst slack min -0.02
   fast: wns max 0.00    tns max 0.00    worst slack min 0.02
   macro input hold: 353 pins with a check of 1936, worst 0.04 ns, 0 negative

Hold at every macro input is met at the fast corner without delay cells
(review finding 7). The slow-corner report still lists slew violations of
up to 0.84 ns against 0.6 ns on the scan enable tree (SCE pins and the
clock gates' GATE pins of the MAC units), which repair has to clear before
routing is judged. Routing of this checkpoint was started and had not
finished when this record was written.

First routing
-------------

flow/route.tcl ran global routing on Metal1 to Metal5 with zero overflow
(usage 21.4%, 3.37 m of wire), repaired slew and capacitance (132 and 2
nets, 144 buffers) and antennas (32 diodes, then none at global route).
Timing repair at global route had not finished its first pass after nine
minutes and was stopped, so the stage now leaves timing to the ECO stage.
Setup at global route was -0.71 ns (TNS -138.8 ns) and hold -0.56 ns.

Detailed routing cleared its markers (17,771, 3,288, 2,973, then 0) in
31 minutes and then crashed while writing the routes into the database:

::

   dbWireEncoder::newPath  (segmentation fault at the end of detailed_route)

The CLOCK_TRUNK rule of the kit copy defines only Metal4 and Metal5, but
every trunk net also has pin-access wires on Metal1 to Metal3. The same gap
had already crashed the parasitic estimate (MakeWireParasitics::layerRC),
which route.tcl and eco.tcl now avoid by taking the rule off the trunk nets
while timing is estimated. The fix is to give the rule entries for Metal1 to
Metal3 at the default width and spacing in flow/platform.py, or to build the
rule in cts.tcl. The first was taken (6402fe1), and the next routing ran to
the end without the crash (routed_test.rst). No routed database, GDS or sign-off
run exists, and check_trunks.tcl has so far run only on the clock tree
database, where it failed as it must (382 trunk nets not yet routed).

The SRAM read path had +0.21 ns of slack at the slow corner and +4.38 ns at
the fast corner after the clock tree, with the macro clock pins 0.3 to 0.5 ns
ahead of their registers.

