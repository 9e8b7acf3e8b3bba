Gated flow, first sign-off run
==============================

The release 1.2 flow of the branch r12 (register gates, their own clock
subtrees, trunks routed first by the route stage, spare cells) was run from
an empty build folder to GDS and through ``make signoff``, with one ECO round
whose routing holds the trunks, and without the trunk stage and its second
ECO round. The sign-off command failed on setup alone (-0.274 ns), and the
project's own clock slew check failed at tap buffers. The power goal of
41.0 mW passed at 37.18 mW. This record gives the changes that led to the
run, the run, and the fixes on r12 that follow from it, which had not yet
run through a route stage.

Changes before the run
----------------------

ECO routing with the trunks held (flow/eco_route_held.tcl, 3f3aab0)
   The ECO's changed nets had been routed in a session that held every other
   net as a special net (48,000 held nets), in passes that release the held
   nets the router's markers name. On the trunk-first route database of the
   branch r12t, pass 1 of that loop ran 85 minutes and left 366 markers
   (156 held nets named), after the first gated run's ECO had stopped on two
   markers that named no held net. The new session routes the changed nets
   on the repaired database as the route stage routes the signals: only the
   trunks are held (special wires over their own wires), every other net
   stays a regular net that the router may move, the whole layout is then
   checked with the trunks as plain nets, and every trunk must come out as
   it went in. On the same repaired database it took 28 minutes: the router
   ended with 0 markers, the whole-layout check found 0, check_antennas 0,
   and 395 of 395 trunks were unchanged.

   With the trunks routed first and held through every routing session, the
   trunk stage (trunk_route.tcl, trunk_blockers.tcl), its second ECO round
   (trunk_eco.tcl) and the held-net scripts (eco_route.tcl, eco_merge.tcl,
   eco_splice.py, route_check.tcl) were taken out of the flow, and the
   final stage reads the ECO's database. check-eco-held-test now gives the
   held-trunk bad input (a wire written onto a held trunk, a moved trunk) on
   the repaired database; check-route-held-test gives it on the route stage's.

Extracted-slew buffering in the ECO (c9965c7)
   A trial sign-off of that ECO database (``--only
   slack,electrical,clocks,power,routing,antenna -D stage=eco``) failed
   electrical on five data pins at up to 0.713 ns. The second round of
   release 1.1 had buffered such nets; that code now runs in eco.tcl: every
   net over the slew limit on the extracted parasitics gets an sg13g2_buf_8
   at its driver for its loads beyond 100 um, clock nets excepted.

Leaf reach of the register gate subtrees (1dfbb84)
   The same trial failed clocks at the typical corner: a buf_4 leaf over two
   registers 183 um apart, moved off a RAM by legalising, had 176 ps against
   150. Leaves now reach 120 um.

The run
-------

Clean clone of r12 at 1dfbb84 in /var/cache, build folder empty. ``make
signoff`` was started and stopped during global placement, and ``make route
THREADS=4`` run in its place (the stages already made were not redone).
The clone was then moved to c9965c7, whose two commits change only
flow/eco.tcl, flow/eco_route_held.tcl, flow/flow.mk, flow/final.tcl and the
ECO's tests, and ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` run in the
same build folder. It remade the route stage's timing reports (their input
stamps had been removed by make as intermediate files), then ran the ECO,
the final stage, the GDS, the sign-off command and every own check.

================================ ========== ==================================
Step                             Minutes    Result
================================ ========== ==================================
synthesis to placement, spares   12         61 register gates; 85 spare groups, 680 cells (0.39% of the core)
clock tree                       12         845 subtree buffers
route stage, trunks              16         428 trunks, 0 markers
route stage, signals             86         428 of 428 trunks unchanged, whole-layout check 0 markers
route timing reports             6          slow -0.70 / -19.32 ns, hold -0.11 ns; fast hold -0.05 ns
ECO repair                       5          136 resized, 135 pin swaps, 10 hold buffers, 13 slew nets buffered
ECO routing                      14         734 nets, 0 markers, 428 of 428 trunks unchanged, 0 antenna violations
final stage, GDS                 1
sign-off command and own checks  75
================================ ========== ==================================

The post-route work took 20 minutes, against 148 minutes for the two rounds
and the trunk stage of release 1.1. The flow's ECO session read -1.699 ns
setup before and after its repair; that figure is the path from scan_en to
scan_out[7] (see below).

Sign-off
--------

::

   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        16 of 16 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.27419 ns (at least 0), g_engine[1].mix_slot_reg/Q to g_engine[1].u_cic.g_component[0].integrator3[24]_reg/D; 16 of 10566 endpoints miss, by 1.47 ns in all
   PASS  corners      12 of 12 items passed
   PASS  macros       11 of 11 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 2278 s
   PASS  goals        5 of 5 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=40608 cell_area_um2=8.1571e+05 wire_length_um=2.3007e+06 power_mw=37.18 period_ns=7.234 setup_slack_ns=-0.27419 hold_slack_ns=0.004446 ...
   SIGNOFF FAIL ddc_pool (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

Hold is +0.004 ns. The power goal ([[goal]] power_mw at most 41.0 in
signoff/ddc_pool.toml) passed. The figures written to the clone's
runs/signoff.csv are not those of a signed-off run and are not committed.

Own checks
----------

Every own check and every bad input passed, except check-clock-slew:

- equiv-r11: the final netlist proved against release 1.1's synthesized
  netlist (equiv 6 of 6).
- check-trunks: 428 trunk nets of 1,609 clock nets, 64 of them into gate
  clock pins; 123,158 um on Metal4 and Metal5, 0 um below, every trunk at
  double width. This is the final database without the trunk stage.
- check-clock-slew: **FAIL**, 23 clock pins over 0.3 ns at the slow corner
  in both modes, worst 0.385 ns at clkbuf_tap_register_gate_4/A; at the fast
  corner every pin is within 0.3 ns (worst 0.251 ns). The pins are the
  inputs of 14 register gate taps, the clock pins of the MAC 0 and MAC 1
  gates (0.36 ns) and register_gate_1's output with its six leaves
  (0.356 ns). The sign-off command's electrical check passed every clock pin
  (its worst slew slack, +0.041 ns, is on a data pin): the project's check
  extracts with the kit's rules at 1.11 times the resistance and
  capacitance, and is the stricter of the two.
- check-final-floorplan: die 2046.72 x 1364.58 um (1.4999), utilization
  52.6%.
- check-scan: 8 complete chains, 5,074 stages, the 85 spare flip-flops left
  out, no mismatch.
- check-reset-x and check-reset-x-netlist: no control output unknown, in
  every reset order.
- check-abstract: the abstract matches the final database. check-timing-model:
  298 arcs and 298 port slacks per mode and corner, hand-off netlist with the
  hand-off SDC and hand-off model each within 0.001 ns of the block at the
  slow and fast corners (tolerance 0.01 ns).
- add-drop and check-clock-gates: pass.
- check-antenna-strict: no gate over the kit's limit of 200, with no
  instance named by hand (flow/antenna_gates.txt is gone).
- Bad inputs: check-trunks-test, check-clock-slew-test, check-scan-test,
  check-reset-x-test, check-reset-x-netlist-test, check-eco-held-test,
  check-route-held-test, check-antenna-strict-test, check-abstract-test,
  check-timing-model-test, add-drop-test and check-clock-gates-test each
  failed their bad input as they must. check-clock-slew-test proves little
  on this database, which the check fails already.

Power
-----

Split of the run's power/instances.tsv by scripts/power_split.py, with the
gate groups of scripts/gate_groups.py on the run's synthesized netlist,
against release 1.1 (runs/power_baseline.rst):

============================== ================ ================
Cells                          Release 1.1 mW   This run mW
============================== ================ ================
Flip-flops                     22.349           13.013
Clock tree buffers             15.442           10.802
Logic                          6.083            5.858
Repair buffers and inverters   4.685            4.613
SRAM macros                    2.679            2.679
Clock gates                    0.031            0.214
Total                          51.268           37.180
============================== ================ ================

37.18 mW is 27.5% below release 1.1 and 3.82 mW under the goal. Of the
flip-flops' 13.01 mW, the 670 behind no gate (the 85 spare flip-flops among
them) take 3.56 mW, those behind the engine gates alone 2.31 and 1.75 mW,
those behind the MAC gates alone 0.55 to 0.56 mW each, and the 2,958 behind
the 61 register gates 3.18 mW in all (the largest, register_gate_45 with
156 registers, 0.35 mW).

Why setup failed, and the fix
-----------------------------

All 16 misses run from g_engine[1].mix_slot_reg into the CIC integrators of
engine 1, which sit behind register gates tapped from the top of engine 1's
tree (register_gate_37 and its siblings), so their clock comes 0.3 to 0.5 ns
before the launching register's. The integrator3[24] register had 2.8 ns of
setup slack on its own outputs, and 0.21 ns of hold into it at the fast
corner.

The ECO's repair made 136 resizes and 135 pin swaps and left 55 endpoints
under its 0.05 ns margin. Its worst path, in every pass, was scan_en to
scan_out[7] at -1.699 ns: the flow times scan_en in the functional mode
(constraints/func.sdc leaves it free in the flow), from an input delay
counted from dsp_clk's mean arrival to apb_clk's output budget, over two
gates that no repair can change. Sign-off times that path in the shift mode
with that mode's budgets, where it passes. Two trials on copies of the run's
databases, with the path set false in the repair session and setup repaired
by sizing and pin swaps only:

- the ECO repair on the route database: the flow's worst setup went to
  +0.051 ns with no endpoint under the margin (138 resizes, 129 swaps,
  10 hold buffers, hold +0.004 ns in the flow's timing);
- a second ECO round on the ECO database: -0.481 to +0.051 ns (36 and then
  4 resizes, 108 and 21 pin swaps). The same round with buffering allowed stopped with
  RSZ-0074 ("found route to 1 pins, expected 3"), as release 1.1's second
  round had.

Neither trial was routed and signed off, so the sign-off slack that the fix
gives is not measured. On r12 (dc0592e) the false path is now in the flow's
branch of constraints/func.sdc, which every flow stage reads (sign-off reads
the file without that branch, so its modes and exceptions do not change),
and the ECO repairs setup by sizing and pin swaps only.

Clock slew at the taps, and the fix
-----------------------------------

The taps that fail were moved by the tree stage's correction passes to tree
nets 490 to 745 um away, in search of a later arrival (register_gate_4, the
worst, to clkbuf_1_1_0_clock_entry_4_net at 727 um; register_gate_13 and
register_gate_17 to delaybuf_2_dsp_clk at 567 um), some on nets that also
feed the MAC units' gates, whose clock pins then failed too. On r12, flow/cts.tcl now
hangs a tap only from a tree net within 300 um that feeds no clock gate,
and a gate that drives buffers drives them through a root buffer (buf_8,
or buf_16 over 200 um). At the clock tree stage, with placement
parasitics, no clock pin of the run's own tree exceeded 0.25 ns, so these
slews show only on extracted wires: the change is judged at the route
stage, which has not run yet.

The clock tree stage on the run's placed database, its timing read by
flow/report.tcl at each corner:

=================================== ========= ========= ===========
Clock tree stage                    Run       Taps      Taps and
                                              changed   false path
=================================== ========= ========= ===========
Setup repair, worst after pass 1    -1.727    -1.812    -0.193
Hold buffers of the tree stage      936       1,355     164
Slow corner, WNS / TNS (ns)         -0.19 /   -0.08 /   -0.07 /
                                    -0.86     -0.24     -0.26
Slow corner, worst hold (ns)        +0.06     +0.05     +0.05
Fast corner, worst hold (ns)        +0.04     +0.04     +0.04
Register gate offsets (ns)          -1.63 to  -1.80 to  -1.80 to
                                    +0.60     +0.73     +0.73
=================================== ========= ========= ===========

The offsets' low end is register_gate_1 on apb_clk, read against dsp_clk's
free-running mean. Limiting the taps to 300 um widened the offsets and, with
the unrepairable path still in, raised the tree stage's hold buffers by
half; with the path set false the stage's setup repair ended near its goal
and added 164 hold buffers.

Route stage and ECO repair of the fixes
---------------------------------------

The clock tree database of the last column above was taken through the route
stage (flow/route_trunks.tcl and flow/route.tcl of dc0592e, 4 threads) in a
scratch folder, its timing read by flow/report.tcl at each corner and its
clock slew by scripts/check_clock_slew.tcl, then repaired by flow/eco.tcl of
dc0592e (8 threads). This is not a run of make, and the ECO's routing, the
final stage and sign-off did not run on it.

- Route stage: global route without overflow; 446 trunks, 64 into clock
  gates, routed first with 0 markers; 446 of 446 unchanged by the signal
  route; whole-layout check 0 markers.
- check_clock_slew on the route database: every clock pin within 0.3 ns,
  worst 0.284 ns at the slow corner (a RAM clock buffer's input) and
  0.163 ns at the fast corner, where the run above had 0.385 ns at taps on
  its final database.
- Route timing: slow -1.15 / -19.39 ns, hold +0.02 ns; fast hold -0.04 ns.
  The worst path is again g_engine[1].mix_slot_reg into
  integrator3[24]_reg, with the capture clock where it was (2.21 ns against
  2.14 ns with the early derate), but with buf_1 and buf_2 stages in
  mix_slot's fan-out tree where the run had buf_16 and buf_8.
- ECO repair: the flow's worst setup went from -1.151 ns to +0.050 ns, with
  115 resizes and 139 pin swaps, 8 hold buffers (hold +0.010 ns in the
  flow's timing), 9 nets over the slew limit buffered at their drivers, and
  615 nets left to route.

An attempt to line each gate's registers up with the latest register that
launches into them, from the fan-in of their data pins (get_fanin
-startpoints_only in the clock tree session), stopped OpenROAD with a
segmentation fault and is not in the flow.

Left
----

- A run from a clean clone with the fixes above in one make invocation,
  then ``make signoff``, the release run and ``make views``. The scratch
  trial above shows clock slew within the limit at the route stage and the
  ECO's repair at its margin in the flow's timing; sign-off slack after the
  ECO's routing is not yet measured.
- The spare table in the integration notes on r12 (77 groups, 616 cells)
  was generated from release 1.1's placement with spares; the gated
  placement of this run has 85 groups and 680 cells. ``make spare-table``
  writes it again from the released placement.
- Hold at sign-off was +0.004 ns. The ECO repairs hold without margin,
  since a margin of 0.06 ns had added hold cells that sign-off did not need
  in release 1.1.
