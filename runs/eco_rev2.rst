Revision 2 ECO
==============

Revision 2 adds the sticky ``ERROR.REFUSED`` flag and reads 0x0DDC0204 in
``ID``. It is made in metal only on release 1.2's final database, on the
spare cells that release 1.2 put into its base layers, and it is signed off
with its own configuration, signoff/ddc_pool_rev2.toml (``ddc_pool-rev2``).
The run below is the first whole sign-off run of the ECO. It started from
the release 1.2 database of the clean-clone run of runs/release_1_2.rst,
copied into this build folder, and is not yet the clean-clone
``make signoff`` that builds both from an empty folder.

Patched copy
------------

The sources of revision 2 are release 1.2's with the patches of eco/rev2/
applied to a copy in ``build/rev2/src`` (``make rev2-copy``). rtl.patch adds
``refusal_seen`` to the register file and changes ``ID_VALUE``. model.patch
gives the reference model the same register. tests.patch adds the scenario
refused_flag and changes four ERROR reads of locked scenarios from 0 to 0x4
(add_drop line 84, refusals line 88, resets_minimum line 21, engine_drop
line 101), because a refusal earlier in each now sets the flag. On a copy
with the RTL patch alone those four runs failed exactly there
(``read 0x008 gave 0x00000004, expected 0x00000000``). The bench has twelve
runs at most, so tb.patch lets a run chain a second scenario after both
resets (``+then=refused_flag`` on the refusals run). On a copy without
rtl.patch the chained run fails with 21 errors, the first at refused_flag
line 10 (ID 0x0ddc0104, expected 0x0ddc0204). The patched model gives the
committed expected outputs of every locked scenario (``make rev2-vectors``).

The unchanged synthesis script gives the patched copy 40,688 cells
(40,608 for release 1.2) with the same 61 register gates. The new register
``u_sched.u_reg_file.refusal_seen_reg`` is behind no gate.

Patch on spare cells
--------------------

Synthesis folds the flag's read and the revision into the register file's
read multiplexer, so no cone of the patched netlist maps onto spare cells as
it stands. eco/rev2/patch.tcl gives the change as ten gates of the kinds a
spare group holds, at taps of release 1.2's final netlist that hold the
same terms, each tap checked by the master of its driver. The sign-off
command's equivalence and RTL checks then prove the result against the
patched copy. flow/eco_spares.tcl maps each gate onto the free spare of its
kind nearest the cells it joins, and hooks the flip-flop up:

=============================== ===============================================================
Item                            Result (build/rev2/eco/patch/)
=============================== ===============================================================
spares taken                    10 cells in groups x1125_y0225, x1275_y0225 and x1425_y0225 (spares_taken.txt)
scan splice                     chain 4, ``u_sched.shadow_rphase[3]_reg`` to the flag to ``u_sched.shadow_rphase[2]_reg``, 53 um
clock                           ``clknet_leaf_123_clock_entry_4_net_regs``, the leaf of the hop's second register, 3 to 4 loads
reset, scan enable              ``net18035`` (7 to 8 loads), ``net4074`` (6 to 7); no net was full, so no spare buffer was taken
existing nets joined            32, every one at 8 loads or fewer after the patch (joined_nets.txt)
read data                       bit 2 through a spare mux; bit 8's OR term moved to ``is_id`` or the refusal, bit 9's off it, and bit 9's read term through a spare mux
hold before routing, fast       +0.190 ns worst (flag to ``reg_rdata[2]_reg``), placement parasitics
setup before routing, slow      +1.463 ns worst (into the flag)
=============================== ===============================================================

The handover of a full net's load to a spare buffer is written in the
script but was not needed on this database, so it has not run. After this
run three lines that set unused variables were taken out of
flow/eco_spares.tcl, which leaves its lists and timing report the same (run again
on the same database) but makes its
next make run the patch and route stages again.

Routing
-------

flow/eco_spares_route.tcl routes the changed nets with every other routed
net held as special wires over its own wires, the clock trunks among them,
with the fillers in place and no diode. Three held nets in the first
session and one in the second passed over pins that the patch joins, where
the route stage had left room for a tie's short wire only. The router named
each in a marker, and the next session routed it with the changed nets.

======== ================ ============================================
Session  Nets routed      Result
======== ================ ============================================
1        32               5 markers, ``_11664_``, ``net15747``, ``net15884`` in the way
2        35               1 marker, ``_11681_`` in the way
3        36               0 markers, 0 in the whole-layout check, 0 antenna violations
======== ================ ============================================

The 50,250 held nets came out of the route unchanged, shape for shape, and
the cell count stayed at 160,748. Each session took about 12 minutes at 4
threads, most of it holding the nets and the router's pin access.

Sign-off
--------

``signoff run signoff/ddc_pool_rev2.toml --out build/signoff/rev2_full -j 7
--record`` on the ECO database, with the flow and patches of 5cc5239::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  bench        16 of 16 items passed, 71 s
   PASS  crossings    9 of 9 items passed, 204 s
   PASS  parasitics   3 of 3 items passed, 259 s
   PASS  electrical   19 of 19 items passed, 259 s
   PASS  slack        36 of 36 items passed, 267 s
   PASS  corners      12 of 12 items passed, 272 s
   PASS  coverage     3 of 3 items passed, 289 s
   PASS  antenna      1 of 1 items passed, 300 s
   PASS  equiv        6 of 6 items passed, 303 s
   PASS  placement    3 of 3 items passed, 325 s
   PASS  clocks       16 of 16 items passed, 489 s
   PASS  constrained  19 of 19 items passed, 489 s
   PASS  exceptions   3 of 3 items passed, 489 s
   PASS  frozen       5 of 5 items passed, 492 s
   PASS  sdc          23 of 23 items passed, 493 s
   PASS  grid         7 of 7 items passed, 532 s
   PASS  gatesim      24 of 24 items passed, 709 s
   PASS  macros       11 of 11 items passed, 767 s
   PASS  routing      7 of 7 items passed, 786 s
   PASS  power        4 of 4 items passed, 823 s
   PASS  rtl          6 of 6 items passed, 904 s
   PASS  ir           2 of 2 items passed, 1017 s
   PASS  mutants      2 of 2 items passed, 1143 s
   PASS  lvs          11 of 11 items passed, 1412 s
   PASS  drc          3 of 3 items passed, 3587 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
           note: nets_rerouted = 36, with no bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ddc_pool-rev2: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check compared the ECO database with release 1.2's final
database: base layers, pins, pin order, outline and ports with 0 changes
each, and cells added, removed, moved and resized all 0. The design's
figures against release 1.2's sign-off run:

===================================== ======================== ========================
Figure                                Release 1.2              Revision 2 ECO
===================================== ======================== ========================
setup, func, slow                     +0.2202 ns               +0.2201 ns
hold, fast                            +0.0302 ns               +0.0302 ns (same scan hop)
data slew, slow                       0.593 ns                 0.593 ns (same pin)
clock slew, typical                   141.42 ps                141.42 ps
port skew, func, slow, dsp_clk        0.3080 ns                0.3080 ns
port skew, func, slow, apb_clk        0.3239 ns                0.3239 ns
power, workload                       37.133 mW                37.141 mW
IR drop, VDD                          0.45%                    0.45%
wire                                  2,294,127 um             2,295,633 um
vias                                  358,713                  358,836
registers                             5,074                    5,075
nets rerouted                         (none)                   36
cells added, removed, moved           (none)                   0, 0, 0
===================================== ======================== ========================

On the ECO database with sign-off's SPEF and the flow's SDC, in an
OpenROAD session of its own for each corner, the new paths keep their
margin after routing: hold at the fast corner +0.27 ns into the flag's D,
+0.22 ns on the scan hop into it, +0.25 ns on the hop out of it and
+0.18 ns from the flag into ``reg_rdata[2]_reg``; setup at the slow
corner +1.27 ns into the flag and +5.25 ns from it.

``signoff run signoff/ddc_pool_rev2.toml --release -j 7 --out
build/signoff/rev2_release`` on the same build at 3af0eb0, whose
runs/signoff.csv holds the figures that the run above recorded, gave
SIGNOFF PASS with 31 checks in 23 minutes, record 19 of 19 among them
(coverage 99.55% of lines and 99.42% of branches, mutants 93.3% of all and
90.0% in control, with release 1.2's four survivors).

Own checks
----------

Release 1.2's own checks, run again on the ECO database and netlist with
the make targets of eco/rev2.mk, beside the command:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the ECO database
   * - rev2-equiv-ungated
     - equiv 6 of 6: the ECO netlist proved against the patched copy
       synthesized without register gates (in place of equiv-r11, which
       stays on release 1.2's database)
   * - rev2-check-trunks
     - pass: 462 trunk nets of 1,682 clock nets, every one on Metal4 and
       Metal5 at double width, 0 shapes below reach over 5 um from a pin
   * - rev2-check-clock-slew
     - pass: 9,045 pins, worst 0.245 ns slow and 0.138 ns fast, both modes
   * - rev2-check-final-floorplan
     - pass with the taken list: utilization 52.7%, the taken flip-flop on
       dsp_clk, the synchronized reset and scan_en, on chain 4; 84 spare
       flip-flops and 670 untaken spare cells tied
   * - rev2-check-scan
     - pass with the taken list: 8 chains, 5,075 stages, chain 4 of 714,
       84 spare flip-flops left out, no mismatch
   * - rev2-check-reset-x, rev2-check-reset-x-netlist
     - pass on the patched RTL and on the ECO netlist, with the patched
       reset testbench
   * - rev2-check-abstract
     - pass: 174 signal ports, 2 supply ports, matching the ECO database
   * - rev2-check-timing-model
     - pass: every arc within 0.020 ns of the block; hand-off netlist and
       model port slacks within 0.001 ns at both corners
   * - rev2-add-drop
     - pass: 26 of 26 runs (the chained run split in two) on the patched
       RTL and the ECO netlist
   * - rev2-check-clock-gates
     - pass on the patched RTL
   * - rev2-check-antenna-strict
     - pass: no gate over the kit's limit of 200
   * - rev2-check-trunks-test, rev2-check-clock-slew-test,
       rev2-check-reset-x-netlist-test, rev2-check-abstract-test,
       rev2-check-timing-model-test
     - each fails on its bad input made from the ECO database
   * - check-scan-taken-test, check-final-floorplan-taken-test
     - run on release 1.2's database: each check fails on a taken spare
       left off its chain and on an untaken spare that is clocked, and
       passes on a spare taken properly

The first clock gate run failed on the chained run alone: the resets
between refusals and refused_flag came 1 ns after a rising edge, and the
check counted one clock without an edge in every live window that they
cut. The chained scenario's resets now start at a falling edge, as a
scenario's own resets do (ac79fc0), and the check passes.

Views
-----

The own checks built the views of the ECO database in ``build/rev2/views``,
and ``make rev2-views`` afterwards found every one current. They are the
hand-off of revision 2 as this run made it:

============================= ================================================================
View                          SHA-256
============================= ================================================================
ddc_pool.gds                  174ad71a756a7c519700569cd267a78d32d57b79ca507909f868fa37a39c3ec1
ddc_pool.lef                  a34300e7b956ca6e2c7fb31775f0d965be0bd0c0650d0926e6aefd3bc7eb47bf
ddc_pool.v                    affe60eda9266abe8d46bced37d313556e40b8babe4bded76b43dbffd1d9a0f8
ddc_pool_slow.lib             d51113fe73a89f94ed2d377065a8ee9030f2129c92019382082b51fdf0aa8722
ddc_pool_slow_early.lib       642d2d68aca3f995c84cd54cc4df945140b663770d25677c1bfa3eb2bdd8f245
ddc_pool_fast.lib             a74116a87402a40d718ec6ef1b1511d4992355a11559c1d04d538e6fe88b4115
ddc_pool_fast_early.lib       91f948ee7c43a2b220001a42f4c7cd953baf941c5d0eef6f8f539edcf5759d31
ddc_pool.slow.spef            491b306d044879d3a691a72fa9f57787ba20075ba2bc5ccdc9f0e99d2ada4901
ddc_pool.fast.spef            fec8d4fbd0b2190c36dc18ed40bc9457fba9370d34dce0c7deb2c89f097840c5
ddc_pool.func.sdc             d4604d1fadd76ed88348d422188a5ff4c7a7da3349a66482660faf1215d072f9
ddc_pool.shift.sdc            84ef017ac883de0ebb412bb794503786ae7576cd564befafc8bc4c5683abae29
============================= ================================================================

Second run, from a clean clone
------------------------------

``make rev2-signoff THREADS=4`` on a clean clone of f7c6b3a, whose build
folder held only the kit copy and release 1.2's final database (copied
from the build above), made the copy, both syntheses, the ECO, the GDS, the
sign-off and the own checks in 93 minutes, with the own checks beside the
command. The route again took three sessions, releasing the same four
held nets. The ECO's DEF, netlist and list of taken spares and the patched
copy's synthesized netlist were byte for byte those of the first run. The
command gave SIGNOFF PASS with 31 checks, record 19 of 19 among them
against the figures of the first run, and every own check passed, the
stricter antenna check included.

Later work
----------

This record is of the first revision 2 ECO, the refusal flag alone, whose
patch runs at f3913aa. Release 1.3 carries two mends as well, and its ECO
was made again from release 1.2's database and signed off from clean clones
(runs/eco_rev2_mends.rst).
