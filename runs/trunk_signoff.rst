Sign-off of the trunk flow
==========================

This record covers the sign-off run of the flow with the trunk stage and the
second ECO round (runs/clock_trunks.rst, attempt 4 and "Faults against held
wires, and the slew buffer"), the project's own checks in the same run, the
release run and the views. The flow is that of 9cf212f on the branch
trunk-reroute; main's merge of that branch has the same flow, constraints,
RTL and tests, and differs from it only in its records and README.

Full run
--------

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` in a clean clone of
9cf212f placed beside the project's folder (so that the lock is compared),
with its build folder a copy of the branch's build, in which ``make final``
had just built the second ECO round and the final stage. The clone's files
were dated before the build folder's, since the rule of the route stage's
timing reports compares dates: a first start without that remade those
reports and began the first ECO's repair session again, and was stopped,
and the build folder was copied afresh. In the run below every stage's
input stamp was current and no stage of the flow ran again. The command's lines:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  bench        16 of 16 items passed, 24 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  placement    3 of 3 items passed, 48 s
   PASS  antenna      1 of 1 items passed, 90 s
   PASS  coverage     3 of 3 items passed, 101 s
   PASS  crossings    9 of 9 items passed, 120 s
   PASS  grid         7 of 7 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 134 s
   PASS  parasitics   3 of 3 items passed, 188 s
   PASS  electrical   19 of 19 items passed, 191 s
   PASS  slack        36 of 36 items passed, 198 s
   PASS  corners      12 of 12 items passed, 202 s
   PASS  macros       11 of 11 items passed, 205 s
   PASS  constrained  19 of 19 items passed, 354 s
   PASS  clocks       16 of 16 items passed, 354 s
   PASS  exceptions   3 of 3 items passed, 354 s
   PASS  sdc          23 of 23 items passed, 355 s
   PASS  gatesim      24 of 24 items passed, 385 s
   PASS  power        4 of 4 items passed, 450 s
   PASS  routing      7 of 7 items passed, 499 s
   PASS  rtl          6 of 6 items passed, 555 s
   PASS  ir           2 of 2 items passed, 599 s
   PASS  mutants      2 of 2 items passed, 655 s
   PASS  lvs          11 of 11 items passed, 859 s
   PASS  drc          3 of 3 items passed, 2432 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_aggregate_msps=46.08 bench_steady_from_ns=59800 bench_steady_to_ns=80627 bench_latency_clocks=28
            synth_cells=44883 die_area_um2=2.7929e+06 core_area_um2=2.7194e+06 cell_area_um2=8.2681e+05
            wire_length_um=2.3098e+06 power_mw=51.267 period_ns=7.234 setup_slack_ns=0.061432 hold_slack_ns=0.027765
            timed_endpoints=27582 exceptions=21 excepted_endpoints=10580 max_delays_ns=77.234
   SIGNOFF PASS ddc_pool: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check of the command passed. runs/signoff.csv is the file that this
run wrote. Setup is +0.061 ns and hold +0.028 ns, met in both modes at every
corner. In the slow corner's slew report of the func mode, the worst pin is
``g_mac[1].u_mac.u_history.u_macro/B_ADDR[5]``, at 0.555 ns against its
limit of 0.595 ns. The largest load on a RAM output is 62.20 fF, at
``g_mac[3].u_mac.u_coefficient.u_macro/B_DOUT[10]``, against 64 fF.
Electrical passes 19 of 19, so no pin is over its slew limit, including
the two pins of the net that the round's first layout left at 0.611 ns.
The command's routing notes say that its checker skips some
LEF58_ENCLOSURE rules and holds nets with a non-default rule to the LEF's
spacing; DRC (the kit's deck) passes on the streamed layout.

The project's own checks, in the same run
-----------------------------------------

``make signoff`` then ran the project's own checks on the same database,
each also on its bad input. Every one passed except the stricter antenna
check, so the make target itself ended with an error:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the final database
     - Bad input
   * - check-trunks
     - pass: 280 trunk nets, all with CLOCK_TRUNK at double width; 80,881 um
       on Metal4 and Metal5, 419 um below them, at most 3.9 um from a pin.
       After this run the check was found to count an antenna diode as a
       load that is not a buffer, which took two trunk nets with a diode out
       of it; fixed, and run again by hand on the same database: 282 trunk
       nets, 81,724 um on Metal4 and Metal5, 424 um below them, at most
       3.9 um from a pin, pass (its bad input still fails on both faults)
     - fails on both faults (a trunk without the rule, a Metal2 wire far
       from a pin), and tells them apart
   * - check-clock-slew
     - pass: worst 0.278 ns (slow) and 0.166 ns (fast) in both modes, at
       ``clkbuf_leaf_14_clock_entry_3_net_regs/A``
     - fails on the slow clock edge
   * - check-final-floorplan
     - pass: utilization 53.0%, die 2046.72 x 1364.58 um, ratio 1.4999
     - (check-floorplan-test, in CI)
   * - check-scan
     - pass: 8 chains (712 to 714 cells on dsp_clk, 84 on apb_clk), 5,074
       of 5,074 scan flip-flops; the pattern shifts through
     - fails on the cut chain and on the flop held in reset
   * - check-reset-x, check-reset-x-netlist
     - pass
     - fail on the missing reset
   * - check-abstract
     - pass: 174 signal ports, 2 supply ports, obstructions on Metal1 to
       TopMetal1
     - fails on the moved pin, the missing pin and the TopMetal2 obstruction
   * - check-timing-model
     - pass: 298 arcs per corner, within +0.014 ns (slow) and -0.007 ns
       (fast), tolerance 0.020 ns
     - fails on the altered arc of rx_i[7] (+0.043 ns) and nothing else
   * - add-drop
     - pass: 24 of 24 runs, RTL and final netlist (runs/add_drop.rst)
     - fails on the late output, the unparsed line and the missing log
   * - check-eco-held-test
     - (bad input only)
     - all three comparisons find the moved trunk
   * - check-route-check-test
     - (bad input only; the check itself is part of ``make final``)
     - 2 markers on the copied wire of _00002_ on _00004_, both nets named
   * - check-antenna-strict
     - FAIL: one gate at a cumulative ratio of 200.33 against 200, the leaf
       clock buffer on ``clknet_5_11_0_g_engine[0].engine_clk``
       (runs/antenna_strict.rst, signoff/pending)
     - every bad report fails

Release run
-----------

``signoff run signoff/ddc_pool.toml --release -j 7 --out
build/signoff/release`` in the same clone and build, after the run above
had recorded runs/signoff.csv:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 251 s
   PASS  routing      7 of 7 items passed, 570 s
   PASS  drc          3 of 3 items passed, 1024 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          11 of 11 items passed, 1087 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ddc_pool: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars pass, and the record agrees with the run above. The
command does not read the project's own checks, so the stricter antenna
check's gate is not among its 30 checks.

Views
-----

The abstract LEF, the Liberty at both corners, the netlist and the SPEF
were built by the own checks above (check-abstract, check-timing-model).
``make views THREADS=4`` on the same build then wrote the rest into
build/views (first 16 hex digits of each file's sha256):

.. list-table::
   :header-rows: 1

   * - View
     - File
     - sha256
   * - GDS
     - ddc_pool.gds
     - 9d0d5a0efaf0e2f1
   * - Abstract LEF
     - ddc_pool.lef
     - a4897414a5635f44
   * - Netlist with supplies
     - ddc_pool.v
     - d9763e16d137134b
   * - Liberty, slow corner (aging and OCV)
     - ddc_pool_slow.lib
     - a3aa6bd567ea808a
   * - Liberty, fast corner
     - ddc_pool_fast.lib
     - a4a0b7ce2e420edb
   * - SPEF, slow and fast
     - ddc_pool.slow.spef, ddc_pool.fast.spef
     - 3e7691c1f8a3061d, c0c0c310d5e5b2a8
   * - SDC, func and shift
     - ddc_pool.func.sdc, ddc_pool.shift.sdc
     - 7dba693e19144ad0, 28b0e8da43325a8b

The abstract LEF is byte for byte the one of the database signed off before
(runs/eco_signoff.rst): the pins, the outline and the obstructions did not
change. doc/pin_order.rst, which the same target regenerates from the final
DEF, came out unchanged (174 signal pins: west 35, south 102, east 37).
From the new Liberty models, the clock insertion delays and the port
capacitance of ``dsp_clk`` changed, and doc/integration.rst gives the new
figures: 1.28 to 2.62 ns (slow) and 0.57 to 1.19 ns (fast) against 0.96 to
2.33 ns and 0.44 to 1.08 ns before, and 0.020 pF against 0.176 pF. The
earlier figures came from the flow of 4b23123, before the clock entry chain
and the buf_4 leaves (runs/clock_insertion.rst). ``make pictures`` redrew runs/routed.png from the final GDS.
