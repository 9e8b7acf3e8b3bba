Release 1.2 sign-off
====================

Release 1.2 is the register-gated flow of the branch r12, signed off from a
clean clone of b66b72d with an empty build folder: SIGNOFF PASS with 29
checks, power 37.133 mW against the goal of 41.0 mW, setup +0.220 ns and
hold +0.030 ns. The one change to the flow's stages since the second gated
run (runs/gated_signoff_2.rst) is the choice of each scan chain's head and
tail. The other commits since then fix the own checks' clock trace and a
make rule (2a93b2d, 4b46a60).

Port skew at the chain ends
---------------------------

The second gated run failed clocks on port skew at the slow corner alone::

   fail port_skew/func/slow_1p08V_125C/dsp_clk: 0.56599 ns (at most 0.5),
        u_sched.bank_wdata[6]_reg/CLK at 3.148, mean 2.582; 3 of 79 port registers over

Sign-off counts as port registers those that capture from an input port and
those that launch into an output port. The audit of that run
(``port_register`` rows of its timing audit, functional mode, slow corner)
lists 79 on ``dsp_clk``: 72 functional port registers and the heads of the
seven ``dsp_clk`` scan chains, which capture from ``scan_in`` through their
scan input. The tails are not among them, because each reaches ``scan_out``
through an AND with ``scan_en``, which the functional mode holds at 0. The
three registers over the limit were chain heads: ``u_sched.bank_wdata[22]_reg``
and ``u_sched.bank_wdata[6]_reg`` (chains 3 and 4, register_gate_2) and
``u_sched.u_admission.u_shadow.g_lane[2].free[3]_reg`` (chain 6,
register_gate_50). flow/scan_stitch.tcl had ordered each chain by place
alone, so a chain end could be any register, and a register behind a late
gate carried the gate's offset (+0.68 ns for register_gate_2 at the route
stage). On that run's final database, timed at the slow corner with
sign-off's SPEF and the functional SDC, the 79 ``dsp_clk`` port registers
were:

=============================================== ============= ====================
Port registers (second gated run, final)        Registers     Offset from mean (ns)
=============================================== ============= ====================
chain heads behind register_gate_2 and _50      3             +0.54 to +0.61
chain head behind register_gate_41              1             +0.28
chain heads behind engine 0's coarse gate       3             -0.38 to -0.33
functional ports behind register_gate_60        32            +0.25 to +0.32
functional ports behind no gate                 40            -0.23 to -0.07
=============================================== ============= ====================

The registers behind no clock gate at all (544 on ``dsp_clk``) are balanced
by the tree itself and arrived within -0.38 to +0.12 ns of the mean in that
run. b66b72d takes each chain's head and tail from those registers, of the
chain's first and last clock edge and outside a synchronizer, in turn
nearest the chain's scan ports, and stitches the rest of the chain as
before. The scan ports sit together on the south edge, so the new ends add
one short hop to each chain. Run on the second gated run's global placement,
the new stitch chose registers of ``u_sched.u_prime.word``,
``u_sched.u_banks.hold`` and ``dsp_ready_reg``, which had arrived 0.06 to
0.07 ns before the mean on that run's final database. The chain lengths are
unchanged (712 to 714, and 84 on ``apb_clk``).

The tree itself, with its late gates, is unchanged. The functional port
registers behind register_gate_60 are the worst port registers now, at
+0.31 ns.

The run
-------

Clean clone of r12 at b66b72d in /var/cache, placed so that the command
compares the lock, build folder empty, one invocation of ``make signoff THREADS=4
SIGNOFF_ARGS=--record``. A CI run of the same commit ran beside it for
its first 20 minutes.

================================ ========== ==================================
Step                             Minutes    Result
================================ ========== ==================================
synthesis to placement, spares   10         61 register gates; 85 spare groups, 680 cells
clock tree                       17         845 subtree buffers; 30 taps moved in three passes; register_gate_60 behind a chain of 16 buffers; 95 hold buffers
route stage, trunks              14         462 trunks, 64 into clock gates, 0 markers
route stage, signals             64         462 of 462 trunks unchanged, whole-layout check 0 markers
route timing reports             3          slow -0.70 / -12.24 ns, hold +0.06 ns; fast hold -0.02 ns
ECO repair                       6          231 resized, 371 pin swaps, 10 long nets buffered; 71 registers clocked later (39 sg13g2_buf_2, 18 sg13g2_dlygate4sd1_1, 14 sg13g2_dlygate4sd2_1); 9 hold buffers
ECO routing                      39         1,262 nets, 0 markers, 462 of 462 trunks unchanged
final stage, GDS                 1
sign-off command                 49
own checks                       43         beside the release run for their first 18 minutes
================================ ========== ==================================

The ECO read the routed setup at -0.697 ns, -0.230 ns after sizing,
+0.032 ns after the useful skew and +0.054 ns after the hold repair, all on
the routed parasitics at 1.11 times; hold +0.001 ns.

Sign-off
--------

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  bench        16 of 16 items passed, 49 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  placement    3 of 3 items passed, 86 s
   PASS  antenna      1 of 1 items passed, 153 s
   PASS  crossings    9 of 9 items passed, 176 s
   PASS  coverage     3 of 3 items passed, 188 s
   PASS  grid         7 of 7 items passed, 197 s
   PASS  equiv        6 of 6 items passed, 208 s
   PASS  parasitics   3 of 3 items passed, 290 s
   PASS  electrical   19 of 19 items passed, 292 s
   PASS  slack        36 of 36 items passed, 306 s
   PASS  corners      12 of 12 items passed, 309 s
   PASS  macros       11 of 11 items passed, 315 s
   PASS  gatesim      24 of 24 items passed, 562 s
   PASS  exceptions   3 of 3 items passed, 615 s
   PASS  constrained  19 of 19 items passed, 615 s
   PASS  clocks       16 of 16 items passed, 622 s
   PASS  sdc          23 of 23 items passed, 626 s
   PASS  power        4 of 4 items passed, 632 s
   PASS  routing      7 of 7 items passed, 652 s
   PASS  rtl          6 of 6 items passed, 728 s
   PASS  ir           2 of 2 items passed, 800 s
   PASS  mutants      2 of 2 items passed, 805 s
   PASS  lvs          11 of 11 items passed, 1067 s
   PASS  drc          3 of 3 items passed, 2825 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_aggregate_msps=46.08 bench_steady_from_ns=59800 bench_steady_to_ns=80627 bench_latency_clocks=28
            synth_cells=40608 die_area_um2=2.7929e+06 core_area_um2=2.7194e+06 cell_area_um2=8.175e+05
            wire_length_um=2.2941e+06 power_mw=37.133 period_ns=7.234 setup_slack_ns=0.2202 hold_slack_ns=0.030212
            timed_endpoints=27763 exceptions=21 excepted_endpoints=10702 max_delays_ns=77.234
   SIGNOFF PASS ddc_pool: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

runs/signoff.csv is the file that this run wrote (460bdc0). Some items of
the run's report:

===================================== ============================================================
Item                                  Result
===================================== ============================================================
port skew, func, slow, ``dsp_clk``    0.308 ns (at most 0.5), ``g_engine[0].u_mixer.encoded_i[8]_reg``; 0 of 79 over
port skew, func, slow, ``apb_clk``    0.324 ns (at most 0.6), ``reg_wdata[9]_reg``
port skew, func, typical and fast     0.144 and 0.073 ns (``dsp_clk``)
clock slew at typical                 141.4 ps (at most 150), ``prime_addr[0]_reg/CLK``
setup, func, slow                     +0.220 ns, ``g_engine[1].mix_slot_reg`` into engine 1's CIC integrators
hold, fast                            +0.030 ns, a scan path into ``u_sched.u_prime.word[11]_reg/SCD``
slew, slow                            0.593 ns at ``u_sched.u_queue.picked_phase[1]_reg/D`` (at most 0.6)
capacitance                           57.9 fF at a coefficient RAM output (at most 64)
static IR drop                        0.45% on VDD, 0.34% on VSS (at most 3%)
routing                               0 of 50,520 signal nets open, 0 shorts, 0 rule violations
power goal                            37.133 mW (at most 41)
===================================== ============================================================

The worst hold path is a scan hop into one of the new chain ends
(``u_sched.u_prime.word[11]_reg``, the tail of chain 2), at +0.030 ns,
about release 1.1's worst hold margin (+0.030 ns).

Own checks
----------

In the same make, after the command. Every own check passed on the final
database, each bad input failed for its own fault, and the make ended with
status 0 after 245 minutes in all.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the final database
     - Bad input
   * - equiv-r11
     - equiv 6 of 6: the final netlist proved against release 1.1's
       synthesized netlist
     - (the command's own check)
   * - check-trunks
     - pass: 462 trunk nets of 1,682 clock nets, 64 into gate clock pins,
       every one with CLOCK_TRUNK at double width; 111,721 um on Metal4 and
       Metal5, 0 um below them, without the trunk stage
     - fails on both faults (a trunk without its rule, a trunk on Metal2)
   * - check-clock-slew
     - pass: worst 0.245 ns (slow) and 0.138 ns (fast) in both modes, at
       the input of a history RAM's clock buffer
     - fails on the slow clock edge (1.004 ns)
   * - check-final-floorplan
     - pass: utilization 52.7%, die 2046.72 x 1364.58 um, ratio 1.4999;
       macros, pins, layers, 85 spare flip-flops tied; 8 chains, each
       clocked by one clock, 5,074 of 5,074 scan flip-flops on a chain
     - (check-floorplan-test, in CI)
   * - check-scan
     - pass: 8 complete chains, 5,074 stages, 85 spare flip-flops left out;
       the pattern shifts through with no mismatch
     - fails on the cut chain, the flip-flop held in reset and the spare
       flip-flop put on a chain
   * - check-reset-x, check-reset-x-netlist
     - pass: no control output unknown after reset in three reset orders
     - fail on the missing reset
   * - check-abstract
     - pass: 174 signal ports, 2 supply ports
     - fails on the moved pin, the missing pin and the TopMetal2 obstruction
   * - check-timing-model
     - pass: 298 arcs per corner within 0.000 ns (tolerance 0.020 ns); the
       hand-off netlist (both modes) and model (functional mode) with the
       hand-off SDCs in plain OpenSTA within 0.000 ns of the block's 298
       port slacks at both corners (tolerance 0.010 ns)
     - fails on the altered arc of rx_i[7] (+0.050 ns), and on the
       ``dsp_clk`` budgets counted from the clock port, and on nothing else
   * - add-drop
     - pass: 24 of 24 runs, RTL and final netlist; 30,163 outputs of each
       bit-exact at 28 clocks, 2,320 of staying carriers across 37 switches
     - fails on the late output, the unparsed line and the missing log
   * - check-clock-gates
     - pass: 333 windows in 13 RTL runs, none wrong
     - rejects each of the mutants that hold a gate open
   * - check-eco-held-test, check-route-held-test
     - (bad input only)
     - the written wire gives way and the moved trunk is named
   * - check-antenna-strict
     - pass: no gate over the kit's limit of 200, with no instance named by
       hand
     - every bad report fails (missing, over the limit, wrong rule, missing
       item, cut file)

Release run
-----------

``signoff run signoff/ddc_pool.toml --release -j 7 --out
build/signoff/release`` in the same clone and build folder, moved to 460bdc0,
which adds runs/signoff.csv of the run above to b66b72d and changes nothing
else. It ran beside the own checks and took 18 minutes:

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 45 s
   PASS  coverage     3 of 3 items passed, 172 s
   PASS  slack        36 of 36 items passed, 226 s
   PASS  clocks       16 of 16 items passed, 413 s
   PASS  gatesim      24 of 24 items passed, 476 s
   PASS  power        4 of 4 items passed, 546 s
   PASS  drc          3 of 3 items passed, 1015 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1019 s
           note: survivor 10 (all): rtl/sched.sv:277: 'in_use[2 * engine] || in_use[2 * engine + 1]' stuck at 1, in the logic of u_sched.engine_active
           note: survivor 18 (all): rtl/clock_gate.sv:8: g_mac[0].u_mac.u_coefficient.scan_en inverted at pin SCE of g_engine[1].u_gate.u_clock_gate
           note: survivor 93 (control): rtl/out_queue.sv:320: bit 0 of a constant inverted in 'pipeline_left - 4'd1', in the logic of u_sched.u_queue.pipeline_left
           note: survivor 105 (control): rtl/mixer.sv:307: g_engine[1].u_mixer.product_valid stuck at 1 in 'product_valid || rounding_valid', in the logic of g_engine[1].u_mixer.pipeline_busy
   PASS  lvs          11 of 11 items passed, 1055 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ddc_pool: 30 passed; not applicable: frozen, rebuilt, levels, faults

The other 20 checks passed as in the run above (lines left out here), with
the same figures. Coverage is 99.32% of lines and 99.13% of branches, and
the mutants 93.3% of all (28 of 30, 3 more proved equivalent) and 90.0% in
control (18 of 20), with the same four survivors as release 1.1
(runs/mutant_survivors.rst). The record check agrees with runs/signoff.csv.

Power
-----

Split of the run's power/instances.tsv against release 1.1's by
scripts/power_split.py, with the gate groups of scripts/gate_groups.py on
the run's synthesized netlist::

    python3 scripts/gate_groups.py build/flow/synth/ddc_pool.json > groups.tsv
    python3 scripts/power_split.py build/signoff/full/power/instances.tsv \
        --groups groups.tsv --before release_1_1_instances.tsv

By cell kind (before: release 1.1's sign-off run)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================== ======= ========= ======= ========= ==========
Cells                          Before  Before mW After   After mW  Change mW
============================== ======= ========= ======= ========= ==========
Flip-flops                        5074    22.349    5159    13.025     -9.323
Clock tree buffers                1491    15.442    1876    10.723     -4.719
Logic                            35628     6.083   32145     5.865     -0.218
Repair buffers and inverters     10108     4.685   10586     4.630     -0.055
SRAM macros                          8     2.679       8     2.679     +0.000
Clock gates                          6     0.031      67     0.211     +0.180
Fill, ties and diodes           112110     0.000  110907     0.000     +0.000
Total                           164425    51.268  160748    37.133    -14.135
============================== ======= ========= ======= ========= ==========

37.133 mW is 27.6% below release 1.1 (51.268 mW) and 3.87 mW under the
goal. The flip-flops (-9.32 mW) and the clock tree buffers (-4.72 mW)
give the saving, and the 61 register gates cost 0.18 mW. The clock tree
buffers include the 71 cells of the ECO's useful skew and the 16 of
register_gate_60's chain. The run's units, with each coarse gate's tree
counted apart, are in the script's own output (not copied here). The
second gated run measured 37.215 mW.

Flip-flops by clock gate group, before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================= ======= ========= ======= ========= ==========
Group                             Before  Before mW After   After mW  Change mW
================================= ======= ========= ======= ========= ==========
ungated                               585     3.553     670     3.572     +0.019
g_engine[0].u_gate.u_clock_gate       524     2.308     524     2.300     -0.008
g_engine[1].u_gate.u_clock_gate       530     1.740     530     1.753     +0.013
g_mac[0].u_gate.u_clock_gate          120     0.562     120     0.562     -0.000
g_mac[3].u_gate.u_clock_gate          119     0.554     119     0.558     +0.003
g_mac[1].u_gate.u_clock_gate          119     0.555     119     0.553     -0.003
g_mac[2].u_gate.u_clock_gate          119     0.558     119     0.546     -0.012
register_gate_45                      156     0.535     156     0.346     -0.189
register_gate_46                      156     0.509     156     0.199     -0.309
register_gate_40                      156     0.392     156     0.310     -0.082
register_gate_47                      156     0.482     156     0.189     -0.293
register_gate_10                       61     0.351      61     0.188     -0.163
register_gate_60                       39     0.286      39     0.230     -0.056
register_gate_48                      156     0.502     156     0.013     -0.489
register_gate_37                      156     0.339     156     0.163     -0.176
register_gate_14                       81     0.483      81     0.001     -0.481
register_gate_44                      156     0.314     156     0.170     -0.143
register_gate_18                       81     0.480      81     0.002     -0.478
register_gate_9                        81     0.462      81     0.003     -0.459
register_gate_22                       81     0.454      81     0.003     -0.451
register_gate_43                      156     0.328     156     0.010     -0.318
register_gate_41                       64     0.213      64     0.119     -0.094
register_gate_0                        34     0.159      34     0.118     -0.041
register_gate_27                       34     0.158      34     0.117     -0.041
register_gate_39                       28     0.190      28     0.085     -0.105
register_gate_5                        34     0.155      34     0.117     -0.038
register_gate_42                       34     0.155      34     0.115     -0.040
register_gate_23                       46     0.266      46     0.000     -0.266
register_gate_56                       42     0.227      42     0.038     -0.189
register_gate_51                       42     0.227      42     0.038     -0.188
register_gate_57                       42     0.227      42     0.037     -0.190
register_gate_53                       42     0.226      42     0.036     -0.190
register_gate_30                       26     0.163      26     0.095     -0.067
register_gate_29                       24     0.150      24     0.096     -0.054
register_gate_2                        43     0.235      43     0.008     -0.227
register_gate_49                       64     0.149      64     0.087     -0.062
register_gate_50                       36     0.191      36     0.017     -0.175
register_gate_4                        33     0.186      33     0.005     -0.181
register_gate_13                       32     0.190      32     0.000     -0.190
register_gate_8                        32     0.190      32     0.000     -0.190
register_gate_17                       32     0.190      32     0.001     -0.189
register_gate_21                       32     0.190      32     0.001     -0.189
register_gate_12                       32     0.190      32     0.000     -0.190
register_gate_16                       32     0.189      32     0.000     -0.189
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
register_gate_54                       10     0.054      10     0.004     -0.050
register_gate_58                       10     0.054      10     0.004     -0.050
register_gate_52                       10     0.054      10     0.004     -0.049
register_gate_11                        9     0.054       9     0.000     -0.054
register_gate_15                        9     0.054       9     0.000     -0.054
register_gate_6                         9     0.051       9     0.000     -0.051
register_gate_19                        9     0.049       9     0.000     -0.049
register_gate_59                        8     0.045       8     0.001     -0.043
register_gate_28                        8     0.040       8     0.004     -0.036
Total                                5074    22.349    5159    13.025     -9.323
================================= ======= ========= ======= ========= ==========

"After" counts the 85 spare flip-flops, whose clocks are tied, among the
ungated ones.

Views
-----

The own checks above built the abstract, the netlist with supplies, the
timing models, the SPEF and the hand-off SDCs from the final database.
``make views THREADS=4`` then ran in the same build folder after the make
had ended: it copied the GDS and wrote doc/pin_order.rst, which came out
unchanged, and rebuilt nothing else. ``make spare-table`` wrote the table of
85 groups into doc/integration.rst, and ``make pictures`` wrote
runs/placed.png and runs/routed.png. First 16 hex digits of each view's
sha256:

========================== ==================
View                       sha256
========================== ==================
ddc_pool.gds               b63978edbabeadb5
ddc_pool.lef               a34300e7b956ca6e
ddc_pool.v                 95df9ab32659b6f3
ddc_pool_slow.lib          b030e6ab0664c9eb
ddc_pool_slow_early.lib    aa84dc82ed02aa6d
ddc_pool_fast.lib          3a8e5b1600f6dd46
ddc_pool_fast_early.lib    5a64ad022ae939eb
ddc_pool.slow.spef         7dd7e7c56a82309c
ddc_pool.fast.spef         9eb52beb4ecd6d80
ddc_pool.func.sdc          1437041572779fb3
ddc_pool.shift.sdc         183a7c9979001d92
========================== ==================

The GDS is the final stage's file, the one that DRC and LVS read.
doc/integration.rst gives this database's figures.

Left open
---------

- Register gates hung from the tree's lower levels stay late (up to
  +0.75 ns at the route stage); no port register is behind a gate more
  than 0.5 ns late now, and the worst port register
  (+0.31 ns, register_gate_60) keeps 0.19 ns of the limit.
- Registers joined by short paths are not grouped under one gate, and the
  ECO's useful skew (71 registers) takes hold margin; hold at sign-off is
  +0.030 ns.
- ``apb_clk``'s insertion delay in the timing models spans 0.25 to
  1.01 ns at the slow corner (0.35 to 0.45 ns in release 1.1): on the
  route database the 43 registers behind register_gate_1 arrive about
  0.35 ns after the domain's mean and the ungated ones about 0.35 ns before
  it. Its reference pin lies at 0.948 ns against a port skew mean of
  0.684 ns. Port skew on ``apb_clk`` passes (0.324 ns against 0.6 ns).
  The spread was not looked into further.
