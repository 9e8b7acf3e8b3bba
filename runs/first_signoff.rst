First full sign-off run
=======================

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` ran in a clean clone of
main. Synthesis to placement ran at 5647f76, and the clone was brought
forward to 4b23123 before the clock tree, route, ECO and stream-out stages
ran; the later commits changed only checks, constraints and documents, so
every stage's inputs are those of 4b23123. The command ran on the final
database and GDS with ``-j 8``, in both modes at the slow, typical and fast
corners, and wrote runs/signoff.csv (``--record``). The project's own checks
followed.

Verdict
-------

::

   SIGNOFF FAIL ddc_pool (not signed off): 22 passed; failed: routing, drc,
   lvs, parasitics, slack, electrical; not applicable: lock, frozen, rebuilt,
   levels, faults, record

The lock is not applicable in the clone's folder, which has no lock beside
it; the lock check passes in the working tree and in CI.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - bench, goals
     - pass
     - 46.08 Msps aggregate, 28 clocks of latency on every output
   * - coverage, mutants
     - pass
     - 99.3% of lines, 99.1% of branches; 90% of mutants, 85% in control
   * - gatesim, equiv, rtl, structure, size, crossings
     - pass
     - 120 crossings, all listed
   * - placement, macros, grid, antenna
     - pass
     - utilization 53.8%, cells 849,038 um2, macros 615,149 um2
   * - power, ir
     - pass
     - 59.7 mW on the workload, static drop 0.40% (4.8 mV)
   * - corners, sdc, constrained, exceptions, clocks
     - pass
     - 21 exceptions; clock slew at the typical corner 63 ps; port skew
       0.39 ns
   * - slack, setup
     - pass
     - +0.064 ns at the slow corner (func), +27.4 ns in shift
   * - slack, hold
     - fail
     - -0.128 ns slow, -0.168 ns typical, -0.176 ns fast, 11 to 26
       endpoints in each mode
   * - electrical
     - fail
     - 25 slew, 2 capacitance and 1 fanout violations at the slow corner
   * - routing, drc, lvs, parasitics
     - fail
     - 64 clock tree nets open; 128 markers on Metal4 and Metal5

Cause of the opens
------------------

Every open, router marker and DRC error is on a clock tree net. The route
stage's own database passes the routing check (7 of 7 items, run separately
on build/flow/route/ddc_pool.odb), so the nets were broken by the ECO
stage, which destroyed the wires of 791 nets whose pins had moved and routed
them again. The trunk check shows the same: 207 trunk nets are narrower
than double width on the final database. A trial ECO on the same routed
database that kept the trunk rule on throughout and held the tree's cells
in place gave exactly the same 64 opens. The nets were not among those the
ECO changed: clknet_0_dsp_clk_regs has the same three pins at the same
places in both databases, yet its wire went from 26 to 34 shapes. The
detailed router, run again on the whole routed block, rips up and reroutes
neighbouring nets, the trunks included, and leaves these rerouted trunk
nets open. The next step is to keep the routed tree out of the ECO's reach
(held as special nets while the changed nets are routed, then spliced
back), or to repair timing before the route stage's detailed routing.

The worst hold path is a clock skew between the free-running tree and a MAC
unit's gated tree, which the ECO's hold repair, reading both corners in one
session, did not see:

::

   g_mac[1].u_mac.coefficient_capture[0]_reg/CLK   0.7211   (free-running)
   g_mac[1].u_mac.coefficient_capture[0]_reg/Q     0.8663
   g_mac[1].u_mac.coefficient_operand[0]_reg/D     0.8672
   g_mac[1].u_gate.u_clock_gate/GCLK               0.8283
   g_mac[1].u_mac.coefficient_operand[0]_reg/CLK   1.0944
   library hold time                              -0.1012
   slack (fast corner)                            -0.1760

Global routing had no overflow:

::

   Layer    Resource   Demand   Usage (%)   Overflow
   Metal1      39492     7971      20.18%          0
   Metal2     188325    79366      42.14%          0
   Metal3     367583   147996      40.26%          0
   Metal4     440244    47777      10.85%          0
   Metal5     551520    56862      10.31%          0

DRC summary of the kit's decks (density not checked by the command):

::

   rule/M4.b  1 of 'Min. Metal4 space or notch: 0.21 um'
   rule/M4.d  42 of 'Min. Metal4 area = 0.144 um2'
   rule/M5.d  85 of 'Min. Metal5 area = 0.144 um2'

Timing through the stages
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
     - Source
   * - clock tree
     - -0.06
     - +0.06
     - +0.05
     - flow/report.tcl
   * - global route, after repair
     - -1.03
     - -0.08
     -
     - route stage log
   * - routed, before the ECO
     - -0.53
     - -0.14
     - -0.07
     - flow/report.tcl, extraction scaled by 1.11 and 0.89
   * - final, sign-off
     - +0.064
     - -0.128
     - -0.176
     - signoff run

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bad input
   * - check-final-floorplan
     - pass: 53.8% utilization of cells and macros, die 3:2, pins, chains
     - check-floorplan-test, in CI
   * - check-scan
     - pass: all eight chains (712 to 714 and 84 cells) shift with no
       mismatch on the final netlist, 194 s
     - check-scan-test: a cut chain and a flop held in reset both fail
   * - check-reset-x, check-reset-x-netlist
     - pass in all three reset orders, RTL and final netlist
     - check-reset-x-test, check-reset-x-netlist-test
   * - check-clock-slew
     - fail: 12 pins over 0.3 ns at the slow corner in both modes, worst
       0.380 ns; fast corner within 0.3 ns (worst 0.257 ns)
     - check-clock-slew-test: fails on a weak clock root
   * - check-trunks
     - fail: 18 trunk nets without the rule, 207 narrower than double width,
       176 with Metal3 segments over 5 um
     - check-trunks-test: fails on every planted fault

What was not run: the antenna check with the stricter copy of the kit's
deck, which sign-off does not apply, and any density fill.
