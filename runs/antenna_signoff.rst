Sign-off with the antenna diode
===============================

This record covers the sign-off run of the flow with the diode that the
stricter antenna check asked for (runs/antenna_strict.rst, attempt 1), the
project's own checks in the same run, the release run and the views. The
flow is that of b0d8922 on the branch antenna-diode, which is the trunk flow
of runs/trunk_signoff.rst with one change: the second ECO round puts an
sg13g2_antennanp beside each gate named in flow/antenna_gates.txt and routes
that gate's net again. Main merged the branch at 3b04409. Its later commits
change make rules, records and the testbench, not the flow's scripts,
constraints or RTL.

Full run
--------

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` in a clean clone of
b0d8922 placed beside the project's folder (so that the lock is compared).
Its build folder was a copy of the branch's build, in which ``make final``
had built the second ECO round and the final stage. The clone's files were
dated before the build folder's, and ``make final`` in the clone ran no
stage before the sign-off run started. The command's lines, 61 minutes in
all with the own checks:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  bench        16 of 16 items passed, 22 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  placement    3 of 3 items passed, 41 s
   PASS  antenna      1 of 1 items passed, 85 s
   PASS  grid         7 of 7 items passed, 88 s
   PASS  crossings    9 of 9 items passed, 105 s
   PASS  coverage     3 of 3 items passed, 107 s
   PASS  equiv        6 of 6 items passed, 126 s
   PASS  macros       11 of 11 items passed, 140 s
   PASS  parasitics   3 of 3 items passed, 163 s
   PASS  electrical   19 of 19 items passed, 169 s
   PASS  slack        36 of 36 items passed, 175 s
   PASS  corners      12 of 12 items passed, 178 s
   PASS  constrained  19 of 19 items passed, 306 s
   PASS  clocks       16 of 16 items passed, 307 s
   PASS  exceptions   3 of 3 items passed, 307 s
   PASS  sdc          23 of 23 items passed, 308 s
   PASS  gatesim      24 of 24 items passed, 363 s
   PASS  power        4 of 4 items passed, 418 s
   PASS  routing      7 of 7 items passed, 434 s
   PASS  rtl          6 of 6 items passed, 486 s
   PASS  ir           2 of 2 items passed, 531 s
   PASS  mutants      2 of 2 items passed, 589 s
   PASS  lvs          11 of 11 items passed, 787 s
   PASS  drc          3 of 3 items passed, 2352 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_aggregate_msps=46.08 bench_steady_from_ns=59800 bench_steady_to_ns=80627 bench_latency_clocks=28
            synth_cells=44883 die_area_um2=2.7929e+06 core_area_um2=2.7194e+06 cell_area_um2=8.2681e+05
            wire_length_um=2.3098e+06 power_mw=51.268 period_ns=7.234 setup_slack_ns=0.071278 hold_slack_ns=0.029929
            timed_endpoints=27582 exceptions=21 excepted_endpoints=10580 max_delays_ns=77.234
   SIGNOFF PASS ddc_pool: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

runs/signoff.csv is the file that this run wrote. Setup is +0.071 ns
(func, slow) and hold +0.030 ns (fast), met in both modes at every corner.
The worst slew is 0.555 ns at ``g_mac[1].u_mac.u_history.u_macro/B_ADDR[5]``
against 0.595 ns, the largest RAM output load 62.2 fF at
``g_mac[3].u_mac.u_coefficient.u_macro/B_DOUT[10]`` against 64 fF, and the
router's checker finds 0 violations on 53,247 nets. The mutant check ran
with the testbench of b0d8922 (90% of all, 85% in control).

.. list-table::
   :header-rows: 1

   * - Figure
     - Trunk flow, 9cf212f
     - With the diode, b0d8922
   * - Setup slack, slow (ns)
     - +0.061
     - +0.071
   * - Hold slack, fast (ns)
     - +0.028
     - +0.030
   * - Power (mW)
     - 51.267
     - 51.268
   * - Cell area (um2)
     - 826,815
     - 826,815
   * - Wire length (um)
     - 2,309,786
     - 2,309,799
   * - DRC run time (s)
     - 2432
     - 2352
   * - Stricter antenna deck
     - one gate at 200.33
     - 0 gates over 200

The project's own checks, in the same run
-----------------------------------------

Every own check passed on the final database, and each failed on its bad
input, so the make target ended without error.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the final database
     - Bad input
   * - check-trunks
     - pass: 282 trunk nets, all with CLOCK_TRUNK at double width; 81,736 um
       on Metal4 and Metal5, 429 um below them, at most 3.9 um from a pin
     - fails on both faults and tells them apart
   * - check-clock-slew
     - pass: worst 0.278 ns (slow) and 0.166 ns (fast) in both modes, at
       ``clkbuf_leaf_14_clock_entry_3_net_regs/A``
     - fails on the slow clock edge (1.004 ns)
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
     - pass: 174 signal ports, 2 supply ports
     - fails on the moved pin, the missing pin and the TopMetal2 obstruction
   * - check-timing-model
     - pass: 298 arcs per corner, within +0.014 ns (slow) and -0.007 ns
       (fast), tolerance 0.020 ns
     - fails on the altered arc of rx_i[7] (+0.043 ns) and nothing else
   * - add-drop
     - pass: 24 of 24 runs, RTL and final netlist
     - fails on the late output, the unparsed line and the missing log
   * - check-eco-held-test
     - (bad input only)
     - all three comparisons find the moved trunk
   * - check-route-check-test
     - (bad input only; the check itself is part of ``make final``)
     - 2 markers on the copied wire of _00002_ on _00004_, both nets named
   * - check-antenna-strict
     - pass: 0 gate shapes over 200
     - every bad report fails

Two Metal4 spacing markers of the router's checker, each naming one trunk
net, are still found by the whole-layout check, as on the trunk flow
(runs/clock_trunks.rst). Sign-off's routing and DRC checks pass them.

The diode leaves the command's cell area figure unchanged (826,814.8 um2
in both runs).

Release run
-----------

``signoff run signoff/ddc_pool.toml --release -j 7 --out
build/signoff/release`` on main at 86cf2ac with the same build folder, after
runs/signoff.csv of the run above had been committed. Main's flow scripts,
constraints and RTL are those of b0d8922, and the GDS that the command read
is the same file (sha256 f2da3bb7e840f7e4...). The testbench is main's, which
catches two more mutants (runs/mutant_survivors.rst), so bench, gatesim,
coverage and mutants ran with it. 14 minutes:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 34 s
   PASS  coverage     3 of 3 items passed, 134 s
   PASS  slack        36 of 36 items passed, 177 s
   PASS  gatesim      24 of 24 items passed, 435 s
   PASS  routing      7 of 7 items passed, 460 s
   PASS  drc          3 of 3 items passed, 805 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          11 of 11 items passed, 806 s
   PASS  mutants      2 of 2 items passed, 854 s
           note: survivor 10 (all): rtl/sched.sv:277: 'in_use[2 * engine] || in_use[2 * engine + 1]' stuck at 1, in the logic of u_sched.engine_active
           note: survivor 18 (all): rtl/clock_gate.sv:8: g_mac[0].u_mac.u_coefficient.scan_en inverted at pin SCE of g_engine[1].u_gate.u_clock_gate
           note: survivor 93 (control): rtl/out_queue.sv:320: bit 0 of a constant inverted in 'pipeline_left - 4'd1', in the logic of u_sched.u_queue.pipeline_left
           note: survivor 105 (control): rtl/mixer.sv:307: g_engine[1].u_mixer.product_valid stuck at 1 in 'product_valid || rounding_valid', in the logic of g_engine[1].u_mixer.pipeline_busy
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ddc_pool: 30 passed; not applicable: frozen, rebuilt, levels, faults

The other 20 checks passed as in the run above (lines left out here). The
run's report gives mutants at 93.3% of all and 90.0% in control, coverage at
99.32% of lines and 99.13% of branches, setup +0.071 ns and hold +0.030 ns,
and the record agrees with runs/signoff.csv. ``make add-drop`` on the same
commit and build passed 24 of 24 runs (runs/add_drop.rst), and CI's test
command on a clean clone of 86cf2ac passed 13 of 13 in 14.5 minutes.

Views
-----

The abstract LEF, the Liberty at both corners, the netlist and the SPEF
were built by the own checks above. ``make views THREADS=4`` on main with
the same build folder (3b04409 and its make rules) then wrote the rest into
build/views, and while the make rules were reworked the timing views were
written again from the same database (first 16 hex digits of each file's
sha256):

.. list-table::
   :header-rows: 1

   * - View
     - File
     - sha256
   * - GDS
     - ddc_pool.gds
     - f2da3bb7e840f7e4
   * - Abstract LEF
     - ddc_pool.lef
     - a4897414a5635f44
   * - Netlist with supplies
     - ddc_pool.v
     - 86fa27ab0ba7acb7
   * - Liberty, slow corner (aging and OCV)
     - ddc_pool_slow.lib
     - 2a57c0fcfea4c498
   * - Liberty, fast corner
     - ddc_pool_fast.lib
     - d1b816ca204a4753
   * - SPEF, slow and fast
     - ddc_pool.slow.spef, ddc_pool.fast.spef
     - 8c033cd920b21a1f, 925f688566009fdd
   * - SDC, func and shift
     - ddc_pool.func.sdc, ddc_pool.shift.sdc
     - 7dba693e19144ad0, 28b0e8da43325a8b

The GDS is the one that the command read (its hash is in the run's
report). The abstract LEF is byte for byte the one of the trunk flow. The
Liberty files came out the same each time they were written; the SPEF files
carry the time of writing in their ``*DATE`` line, so their hash changes
with every write. Against the trunk flow's models, the port arcs moved by
at most 1 ps, and the worst setup slack of every port group in
doc/integration.rst is unchanged at both corners. doc/pin_order.rst came
out unchanged. ``make runs/routed.png`` redrew the routed picture from the
final GDS.
