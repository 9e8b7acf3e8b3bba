Gated flow, second sign-off run
===============================

The release 1.2 flow of the branch r12 was run again from a clean clone
with an empty build folder to GDS and through ``make signoff``, after the
fixes of the first gated run (runs/gated_signoff.rst) and three more that
trials of those fixes found. The sign-off command passed 27 checks and
failed clocks alone: port skew at the slow corner, 0.566 ns against 0.5 ns,
on three registers behind register_gate_2. Setup (+0.149 ns), hold
(+0.036 ns), electrical, DRC, LVS and power (37.215 mW against the goal of
41.0 mW) passed. Release 1.2 is not signed off by this run. The cause, and a
fix on r12 judged at the clock tree and route stages, follow the run.

Trials before the run
---------------------

The fixes of dc0592e (the false path from scan_en to scan_out in the flow's
branch of the functional SDC, setup repair in the ECO by sizing and pin
swaps, taps within 300 um on tree nets that feed no clock gate) had been
tried through the ECO's repair only. Their ECO database, in the scratch
folder of runs/gated_signoff.rst, was routed by flow/eco_route_held.tcl of
dc0592e (4 threads, 25 minutes: 615 nets, 0 markers, 446 of 446 trunks
unchanged) and judged by ``signoff run signoff/ddc_pool.toml --only
slack,electrical,clocks,power -D stage=eco``, with
scripts/check_clock_slew.tcl on the same database (column "dc0592e"
below). Each failure was traced to its cause, fixed on r12, and the fix
tried on the same route database (the later columns; the ECO's repair and
routing of each commit, then the same command). The clock tree of those
databases is the one of dc0592e, so their port skew shows the tree's fault,
not the fix of it.

============================ ============ ============ ============ ============
Sign-off item (trial)        dc0592e      de248b8      4038601      2ced06a
============================ ============ ============ ============ ============
setup (ns)                   -0.156       -0.078       +0.002       +0.234
hold (ns)                    +0.044       +0.044       +0.043       +0.031
electrical                   7 pins over  19 of 19     19 of 19     19 of 19
port skew, slow (ns)         1.48         1.48         1.48         1.49
power (mW)                   36.977       36.995       37.038       37.078
nets routed again by the ECO 615          1,122        1,431        1,349
============================ ============ ============ ============ ============

Clock slew stayed within 0.3 ns on every clock pin (worst 0.284 ns at the
slow corner and 0.163 ns at the fast corner, dc0592e and 4038601), so the
tap reach had cured the slew of runs/gated_signoff.rst.

Port skew (flow/cts.tcl, c59cd4c and de248b8)
   Within the tap reach of 300 um, register_gate_60 found only tree nets
   at about 0.65 ns, 1.5 ns before the arrival that its registers need, and
   32 port registers behind it (the mixer's input registers) were 1.48 ns
   early. Such a gate's tap is now fed through a chain of sg13g2_buf_2
   beside it, lengthened over up to four passes by the offset that its
   registers show and the stage delay that each pass measures. Only gates on
   the free-running trees more than 0.5 ns early get one: a first version
   that chained every early gate read -1.0 to -1.57 ns for the gates under
   the engine gates, which the route stage had not shown (-0.02 to
   +0.51 ns against the mean), put 11 to 16 buffers under each and moved the
   mean of all registers from 2.755 to 3.124 ns. The late gates were left as
   they were, and that is what the run below failed on.

RAM enable slew (flow/eco.tcl, c59cd4c and de248b8)
   The ECO's repair_design counted the antenna diodes on the coefficient
   RAMs' write and memory enable net as fanout, split the net, and left an
   sg13g2_buf_1 on 483 um of wire, which it judged by wire-load model
   (1.425 ns at g_mac[2]'s coefficient RAM at sign-off). Every buffer new in
   the ECO whose net reaches a load more than 100 um away now gets the drive
   of an sg13g2_buf_8 (c59cd4c's version stopped on a box method that an
   instance's box lacks; de248b8 reads cell locations). In the trial three
   buffers were changed (385 to 483 um) and electrical passed.

Setup (flow/eco.tcl, c59cd4c to 2ced06a)
   A resized or pin-swapped cell's nets lose their routed parasitics in the
   ECO session, which then times them by wire-load model. The ECO read
   +0.050 ns (margin 0.05 ns) and +0.2 ns (margin 0.2 ns, de248b8) on the
   path from g_engine[1].mix_slot_reg into engine 1's CIC integrators, which
   sign-off read at -0.156 and -0.078 ns, and the flow's own extraction
   (flow/report.tcl, 1.11 times the resistance and capacitance) at
   -0.31 ns on the second of those databases. With the routed parasitics
   read again after each pass, sizing alone stopped at -0.385 ns and sizing
   with pin swaps at -0.256 ns: the path's cells have no larger size, and
   its capture registers behind register_gate_37 are clocked 0.44 ns before
   the launching register. The ECO now reads the routed parasitics again
   after sizing and clocks each capture register still short of the margin
   later through one cell in front of its clock pin on its leaf net
   (sg13g2_buf_2, sg13g2_dlygate4sd1_1 or sg13g2_dlygate4sd2_1, 0.13, 0.22 or
   0.30 ns at the slow corner, by the delay needed), then repairs hold and
   sizes again. One cell, not a chain, so that no clock net drives only
   buffers and so becomes a trunk; a register that is the last on its leaf
   takes at least the first delay cell. With a margin of 0.05 ns (4038601)
   44 registers were moved and sign-off read +0.002 ns; with 0.15 ns
   (2ced06a) 82 registers and +0.234 ns.

The run
-------

Clean clone of r12 at de248b8 in /var/cache, build folder empty, ``make
signoff THREADS=4 SIGNOFF_ARGS=--record``. The route stage ended at 20:09,
earlier than expected, and the ECO ran with de248b8's flow/eco.tcl before
the trial of 4038601 had shown the repair's wire-load error. That make was
stopped during the ECO's routing, the clone moved to 2ced06a (whose
commits change only flow/eco.tcl and scripts/power_split.py), and ``make
signoff THREADS=4 SIGNOFF_ARGS=--record`` started again in the same build
folder. The stages' input stamps compare content, so make ran the route
stage's timing reports again (their SPEF carries the date) and every stage
from the ECO on; the stages up to the route stage are those that a clean
clone of 2ced06a builds, since their inputs are the same files. This is
therefore not one make invocation, and the record says so.

================================ ========== ==================================
Step                             Minutes    Result
================================ ========== ==================================
synthesis to placement, spares   8          61 register gates; 85 spare groups, 680 cells (0.39% of the core)
clock tree                       14         845 subtree buffers; register_gate_60 behind a chain of 16 buffers (0.105 ns a stage); 162 hold buffers
route stage, trunks              12         462 trunks, 64 into clock gates, 0 markers
route stage, signals             53         462 of 462 trunks unchanged, whole-layout check 0 markers
route timing reports             2          slow -0.52 / -15.04 ns, hold -0.02 ns; fast hold -0.05 ns
first ECO (de248b8), stopped     23         repaired; its routing stopped after 20 minutes
route timing reports again       2          the same figures
ECO repair (2ced06a)             4          253 resized, 276 pin swaps; 82 registers clocked later (42 sg13g2_buf_2, 22 sg13g2_dlygate4sd1_1, 18 sg13g2_dlygate4sd2_1); 7 hold buffers
ECO routing                      27         1,441 nets, 0 markers, 462 of 462 trunks unchanged
final stage, GDS                 1
sign-off command                 39
own checks                       26
================================ ========== ==================================

The ECO read the routed setup at -0.522 ns, -0.230 ns after sizing,
+0.028 ns after the useful skew and -0.001 ns after the hold repair, all on
the routed parasitics at 1.11 times; hold +0.010 ns.

Sign-off
--------

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  bench        16 of 16 items passed, 24 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  placement    3 of 3 items passed, 46 s
   PASS  antenna      1 of 1 items passed, 87 s
   PASS  grid         7 of 7 items passed, 111 s
   PASS  crossings    9 of 9 items passed, 116 s
   PASS  coverage     3 of 3 items passed, 118 s
   PASS  equiv        6 of 6 items passed, 149 s
   PASS  parasitics   3 of 3 items passed, 166 s
   PASS  electrical   19 of 19 items passed, 166 s
   PASS  slack        36 of 36 items passed, 175 s
   PASS  corners      12 of 12 items passed, 192 s
   PASS  macros       11 of 11 items passed, 192 s
   PASS  constrained  19 of 19 items passed, 332 s
   FAIL  clocks       15 of 16 items passed, 332 s
           fail port_skew/func/slow_1p08V_125C/dsp_clk: 0.56599 ns (at most 0.5), u_sched.bank_wdata[6]_reg/CLK at 3.148, mean 2.582; 3 of 79 port registers over
   PASS  exceptions   3 of 3 items passed, 332 s
   PASS  sdc          23 of 23 items passed, 333 s
   PASS  gatesim      24 of 24 items passed, 404 s
   PASS  routing      7 of 7 items passed, 487 s
   PASS  power        4 of 4 items passed, 495 s
   PASS  rtl          6 of 6 items passed, 570 s
   PASS  ir           2 of 2 items passed, 614 s
   PASS  mutants      2 of 2 items passed, 633 s
   PASS  lvs          11 of 11 items passed, 809 s
   PASS  drc          3 of 3 items passed, 2280 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_aggregate_msps=46.08 bench_steady_from_ns=59800 bench_steady_to_ns=80627 bench_latency_clocks=28 synth_cells=40608 die_area_um2=2.7929e+06 core_area_um2=2.7194e+06 cell_area_um2=8.1992e+05 wire_length_um=2.2992e+06 power_mw=37.215 period_ns=7.234 setup_slack_ns=0.1493 hold_slack_ns=0.03647 timed_endpoints=27763 exceptions=21 excepted_endpoints=10702 max_delays_ns=77.234
   SIGNOFF FAIL ddc_pool (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone lay in /var/cache, with no lock folder beside it, so lock was not
compared (``signoff lock`` passes on the project itself). The power goal
([[goal]] power_mw at most 41.0) passed. The figures that the clone's
runs/signoff.csv received are not those of a signed-off run and are not
committed.

Own checks
----------

In the same make, after the command:

- equiv-r11: the final netlist proved against release 1.1's synthesized
  netlist (equiv 6 of 6).
- check-trunks: 462 trunk nets of 1,685 clock nets, 64 of them into gate
  clock pins; 114,668 um on Metal4 and Metal5, 0 um below, every trunk at
  double width with the rule, without the trunk stage.
- check-clock-slew: every clock pin within 0.3 ns in both modes, worst
  0.277 ns at the slow corner (a RAM clock buffer's input) and 0.162 ns at
  the fast corner.
- check-final-floorplan: **FAIL**, four dsp_clk chains read as clocked by
  dsp_clk and "none"; outline, utilization (52.8%), macros, pins, layers and
  spares passed.
- check-scan: **FAIL**, the chain trace stopped on the same four chains.
- check-reset-x and check-reset-x-netlist: no control output unknown, in
  every reset order.
- check-abstract: the abstract matches the final database (174 signal
  ports). check-timing-model: 298 arcs per corner within 0.000 ns of the
  block; the hand-off netlist and model with the hand-off SDCs within
  0.003 ns (slow) and 0.000 ns (fast) of the block's port slacks, tolerance
  0.01 ns.
- add-drop: 24 of 24 runs on the RTL and the final netlist. check-clock-gates:
  333 windows in 13 runs, none wrong.
- check-antenna-strict: no gate over the kit's limit of 200.
- Bad inputs: check-trunks-test, check-clock-slew-test, check-reset-x-test,
  check-reset-x-netlist-test, check-eco-held-test, check-route-held-test,
  check-antenna-strict-test, check-abstract-test, check-timing-model-test,
  add-drop-test and check-clock-gates-test each failed their bad input as
  they must. check-scan-test **failed**: its three bad inputs stopped in the
  chain trace, not at the faults they carry.

The two checks and check-scan-test failed on their own clock trace: it
followed buffers, inverters and clock gates only, and the ECO's useful skew
had put delay cells (sg13g2_dlygate4sd1_1 and sg13g2_dlygate4sd2_1) in front
of 40 register clock pins. 2a93b2d lets both traces (scripts/check_floorplan.tcl,
scripts/scan_chains.tcl) pass through those cells, and the three were run
again on the same final database with the commands of their make rules
(make itself would have remade the route reports, see below):

- check-final-floorplan: 0 failures; every dsp_clk chain clocked by dsp_clk
  alone, chain 7 by apb_clk alone.
- check-scan: 8 complete chains, 5,074 stages, the 85 spare flip-flops left
  out, pattern shifted through with no mismatch (165 s).
- check-scan-test: each bad input failed for its own fault: the cut chain
  (chain 3 ends short of scan_out[3], 415 flip-flops on no chain), the
  flip-flop held in reset (scan_out differs from the shifted pattern) and
  the spare flip-flop put on a chain (its clock is not tied).

The run's make removed the route reports' input stamps at its end, as
intermediate files: the ``.PRECIOUS`` pattern ``%.inputs`` did not match
their rule's pattern ``%_timing_slow.inputs``. A first ``make
check-final-floorplan`` afterwards started the route report again, whose
parasitics carry the date and would have started the ECO; it was stopped
before it wrote anything (the route database and parasitics kept their
times). 4b46a60 names the rule's own pattern, which a two-rule makefile
showed to keep the stamp where the old form removed it.

Power
-----

Split of the run's power/instances.tsv against release 1.1's by
scripts/power_split.py, with the gate groups of scripts/gate_groups.py on
the run's synthesized netlist (the same groups as in runs/gated_signoff.rst)::

    python3 scripts/power_split.py instances.tsv --groups groups.tsv \
        --before release_1_1_instances.tsv

By cell kind (before: release 1.1's sign-off run)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================== ======= ========= ======= ========= ==========
Cells                          Before  Before mW After   After mW  Change mW
============================== ======= ========= ======= ========= ==========
Flip-flops                        5074    22.349    5159    13.019     -9.330
Clock tree buffers                1491    15.442    1887    10.792     -4.650
Logic                            35628     6.083   32145     5.864     -0.219
Repair buffers and inverters     10108     4.685   10721     4.651     -0.034
SRAM macros                          8     2.679       8     2.679     +0.000
Clock gates                          6     0.031      67     0.211     +0.180
Fill, ties and diodes           112110     0.000  110726     0.000     +0.000
Total                           164425    51.268  160713    37.215    -14.053
============================== ======= ========= ======= ========= ==========

Flip-flops by clock gate group, before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================= ======= ========= ======= ========= ==========
Group                             Before  Before mW After   After mW  Change mW
================================= ======= ========= ======= ========= ==========
ungated                               585     3.553     670     3.567     +0.014
g_engine[0].u_gate.u_clock_gate       524     2.308     524     2.300     -0.009
g_engine[1].u_gate.u_clock_gate       530     1.740     530     1.751     +0.010
g_mac[0].u_gate.u_clock_gate          120     0.562     120     0.562     -0.001
g_mac[3].u_gate.u_clock_gate          119     0.554     119     0.559     +0.005
g_mac[1].u_gate.u_clock_gate          119     0.555     119     0.553     -0.003
g_mac[2].u_gate.u_clock_gate          119     0.558     119     0.546     -0.011
register_gate_45                      156     0.535     156     0.346     -0.189
register_gate_46                      156     0.509     156     0.199     -0.309
register_gate_40                      156     0.392     156     0.310     -0.082
register_gate_47                      156     0.482     156     0.189     -0.293
register_gate_10                       61     0.351      61     0.188     -0.163
register_gate_60                       39     0.286      39     0.230     -0.056
register_gate_48                      156     0.502     156     0.013     -0.489
register_gate_37                      156     0.339     156     0.163     -0.176
register_gate_44                      156     0.314     156     0.171     -0.143
register_gate_14                       81     0.483      81     0.001     -0.481
register_gate_18                       81     0.480      81     0.002     -0.478
register_gate_9                        81     0.462      81     0.003     -0.459
register_gate_22                       81     0.454      81     0.003     -0.452
register_gate_43                      156     0.328     156     0.010     -0.317
register_gate_41                       64     0.213      64     0.119     -0.094
register_gate_0                        34     0.159      34     0.118     -0.041
register_gate_27                       34     0.158      34     0.117     -0.041
register_gate_39                       28     0.190      28     0.084     -0.105
register_gate_5                        34     0.155      34     0.117     -0.038
register_gate_42                       34     0.155      34     0.115     -0.040
register_gate_23                       46     0.266      46     0.000     -0.266
register_gate_56                       42     0.227      42     0.038     -0.189
register_gate_51                       42     0.227      42     0.038     -0.188
register_gate_57                       42     0.227      42     0.037     -0.190
register_gate_53                       42     0.226      42     0.036     -0.190
register_gate_30                       26     0.163      26     0.096     -0.067
register_gate_29                       24     0.150      24     0.095     -0.055
register_gate_2                        43     0.235      43     0.008     -0.227
register_gate_49                       64     0.149      64     0.087     -0.062
register_gate_50                       36     0.191      36     0.017     -0.175
register_gate_4                        33     0.186      33     0.005     -0.181
register_gate_13                       32     0.190      32     0.000     -0.190
register_gate_8                        32     0.190      32     0.000     -0.190
register_gate_17                       32     0.190      32     0.001     -0.189
register_gate_21                       32     0.190      32     0.001     -0.189
register_gate_16                       32     0.189      32     0.001     -0.189
register_gate_12                       32     0.190      32     0.000     -0.190
register_gate_20                       32     0.174      32     0.000     -0.174
register_gate_7                        32     0.169      32     0.000     -0.169
register_gate_32                       25     0.140      25     0.016     -0.123
register_gate_34                       25     0.136      25     0.018     -0.118
register_gate_31                       25     0.135      25     0.016     -0.119
register_gate_36                       25     0.134      25     0.018     -0.116
register_gate_35                       25     0.134      25     0.018     -0.116
register_gate_33                       25     0.133      25     0.017     -0.116
register_gate_3                        24     0.136      24     0.003     -0.133
register_gate_26                       11     0.063      11     0.064     +0.001
register_gate_24                       17     0.099      17     0.009     -0.091
register_gate_1                        43     0.087      43     0.008     -0.079
register_gate_38                       13     0.074      13     0.016     -0.058
register_gate_25                       12     0.064      12     0.000     -0.064
register_gate_55                       10     0.055      10     0.004     -0.052
register_gate_58                       10     0.054      10     0.004     -0.050
register_gate_54                       10     0.054      10     0.004     -0.050
register_gate_52                       10     0.054      10     0.004     -0.049
register_gate_11                        9     0.054       9     0.000     -0.054
register_gate_15                        9     0.054       9     0.000     -0.054
register_gate_6                         9     0.051       9     0.000     -0.051
register_gate_19                        9     0.049       9     0.000     -0.049
register_gate_59                        8     0.045       8     0.001     -0.043
register_gate_28                        8     0.040       8     0.004     -0.036
Total                                5074    22.349    5159    13.019     -9.330
================================= ======= ========= ======= ========= ==========

Clock tree buffers include the 82 cells of the ECO's useful skew and the
16 of register_gate_60's chain. 37.215 mW is 27.4% below release 1.1 and
3.79 mW under the goal.

Why port skew failed, and the fix
---------------------------------

The three port registers over the limit are behind register_gate_2 (43
registers, u_sched.bank_wdata), at 3.148 ns against a mean of 2.582 ns. At
the route stage register_gate_2 was +0.681 ns off the mean, and gates 4, 7,
9 and 22 +0.62 to +0.77 ns: their taps hang from the deepest level of the
free-running tree, the only nets within 300 um, while the arrival that they
need is on the tree's upper levels, 500 to 900 um away. The first gated run
had hung them there, and its port skew passed, but its long tap wires broke
the clock slew limit (runs/gated_signoff.rst). The chains of de248b8 can
only make a gate later.

A fix was tried on the branch r12-far-taps (9bf6a40), not on r12: a tap
may again hang from a tree net at any distance that feeds no clock gate,
and one more than 300 um away is fed through a repeater of its own beside
that net's buffer (sg13g2_buf_8, or sg13g2_buf_16 beyond 500 um), so that
the long wire has a driver of its own and the tree net keeps its load; the
choice of a far net counts the repeater's delay (0.15 ns). The chains stay
for gates still more than 0.5 ns early. It ran on this run's placed
database through the clock tree and route stages (flow/cts.tcl,
flow/route_trunks.tcl and flow/route.tcl of 9bf6a40, 4 threads, scratch
folder, not a make run), with flow/report.tcl at each corner and
scripts/check_clock_slew.tcl (functional mode) on the route database:

=================================== =================== ===================
Figure                              This run (r12)      Far taps (trial)
=================================== =================== ===================
taps through a repeater             0                   36
hold buffers at the tree stage      162                 749
gate offsets at the route stage     -0.19 to +0.77 ns   -0.59 to +0.43 ns
register_gate_2, route stage        +0.68 ns            -0.13 ns
register_gate_60, route stage       +0.38 ns (chain)    -0.59 ns
route stage setup, slow (WNS / TNS) -0.52 / -15.04 ns   -0.55 / -27.36 ns
route stage hold, slow and fast     -0.02 / -0.05 ns    -0.02 / -0.02 ns
clock slew, slow corner             0.277 ns (final)    **0.321 ns**, 3 pins over 0.3 ns
clock slew, fast corner             0.162 ns (final)    0.188 ns
=================================== =================== ===================

The offsets exclude register_gate_1 on apb_clk, which is read against
dsp_clk's mean. The late gates came within 0.2 ns of the mean, but
register_gate_60, whose tap went to a net 1,031 um away, read -0.13 ns at
the tree stage and -0.59 ns at the route stage, too little at the first for
a chain; two RAM clock buffers (0.321 and 0.320 ns) and one tap input
(0.307 ns) broke the project's clock slew limit at the slow corner; and the
tree stage needed 4.6 times the hold buffers. The change is therefore not
on r12.

Left
----

- Port skew: a tree stage that puts every register gate within 0.5 ns of
  the mean at the route stage without breaking the clock slew limit. The
  two attempts so far are a reach of 300 um (late gates, this run) and far
  taps with repeaters (the trial above). The gates' arrivals at the tree
  stage differ from those at the route stage by 0.4 to 0.5 ns for
  register_gate_60 (within 0.08 ns after its chain at the tree stage and
  +0.38 ns at the route stage in this run; -0.13 and -0.59 ns in the
  trial), so the next attempt is judged at the route stage.
- Then a clean-clone run of one commit to sign-off, the release run,
  ``make views``, ``make spare-table`` and the pictures. No view of this
  run's database is released.
- The ECO now skews 82 capture registers; hold at sign-off was +0.036 ns.
- The run's figures in the clone's runs/signoff.csv are not committed.
