Clock trunks below Metal4
=========================

The specification (Floorplan and routing) routes every clock trunk above the
last buffer level on Metal4 and Metal5 at double width, and allows below
Metal4 only the via stack at each pin and the wire that reaches it: every
shape of a trunk net on Metal1 to Metal3 lies within 5 um of one of the
net's pins. scripts/check_trunks.tcl measures that rule on the final
database (check-trunks), and its bad input adds a Metal2 wire and takes the
rule off one trunk (check-trunks-test).

Attempt 1: layer range and rule at the route stage
--------------------------------------------------

flow/route.tcl gives every trunk net the CLOCK_TRUNK rule (0.4 um on Metal4
and Metal5) and global-routes clock nets on Metal4 and Metal5 only
(``set_routing_layers -clock Metal4-Metal5``). The detailed router follows
the guides but still leaves them. On the ECO database of 0b6b979, signed
off by the command in runs/eco_signoff.rst, check-trunks reads:

::

   pass  280 trunk nets found of 1126 clock nets
   trunk wire: 79910 um on Metal4 and Metal5, 2142 um below them, at most 138.3 um from a pin
   pass  every trunk net carries CLOCK_TRUNK (0 without)
   pass  every trunk net is routed (0 without wires)
   FAIL  trunk wires run on Metal4 and Metal5 only (115 shapes below reach over 5.0 um from a pin)
           clock_entry_0_net 17.5 um on Metal3, 13.1 um from its nearest pin
           clkbuf_split_1_clknet_0_apb_clk_net 6.4 um on Metal3, 5.9 um from its nearest pin
           ...
   pass  trunk wires on Metal4 and Metal5 are at double width (0 narrower)

Cause. Of the 115 shapes, 92 are on Metal3 and 23 on Metal2, on 66 nets;
101 trunk nets have a shape more than 4 um from a pin. Most lie 5 to 15 um
from a buffer input: the router could not put the via stack on the pin,
because other nets' Metal2, Metal3 or Metal4 wires cross the pin, and ran a
lower layer to the nearest free place. The far ones are detours: the worst,
``clknet_6_36__leaf_clock_entry_3_net_regs``, is driven at (1258, 726) um and
loads three buffers at x 1213 to 1271 um above the MAC stack, but runs
Metal3 at x 1339 um, 80 um east of its driver, 138 um from any pin.

Attempt 2: the trunks routed again on Metal4 and Metal5
-------------------------------------------------------

Two scratch sessions follow the ECO, each with every other net held as a
special net (flow/hold_nets.tcl, the same method as the ECO's routing):

1. flow/trunk_route.tcl takes the trunk nets with a shape below Metal4 more
   than 4 um from a pin, and the nets whose Metal2 to Metal4 wires lie over
   those trunks' pins (a trunk net found so is routed again too, and its
   pins count as well). The trunks are routed with the router's layers set
   to Metal4 and Metal5, so that below Metal4 they get only the via stacks
   at their pins; the other nets are hidden from the router.
2. flow/trunk_blockers.tcl reads the ECO's layout with the new trunks
   spliced in. Of the nets over the trunks' pins, those with a wire within
   0.5 um of a new trunk shape on the same layer are routed again on every
   layer with the trunks held, and the rest keep their wires. As in the ECO,
   held nets named in the router's markers are released in the next pass.

The splice is then compared with the ECO's layout: every held net must be
unchanged.

Trial on the ECO database of 0b6b979 (``make final THREADS=4`` with the
stages on the branch trunk-reroute, router at 8 threads; an earlier scratch
run with the router at 4 threads gave the same lines):

::

   trunk_route: 101 trunk nets reach 4.0 um to 138.3 um from a pin below Metal4
   trunk_route: 22 more trunk nets cross those pins and are routed again
   trunk_route: 4 more trunk nets cross those pins and are routed again
   trunk_route: 1 more trunk nets cross those pins and are routed again
   trunk_route: 128 trunk nets to route, 2184 nets over their pins routed again after them
   trunk_route: 0 markers, 0 held nets in them; 0 nets still reach over 4.0 um, worst 0.1 um

The router stacked 647 vias from Metal1 to Metal4 and drew no wire on
Metal1 to Metal3. A first trial that left the nets over the pins in place
ended its sixteen iterations with 124 markers, all shorts and spacing on
Metal3 and Metal4 at the stacks. A first trial of session 2 that routed all
2184 of those nets again, held against everything else, ended with 258
markers (252 Metal2 spacing), each between a rerouted net and a held signal
net; with only the 1025 nets near a new trunk shape, the first pass went
from 3522 markers to 143 in nine iterations.

Session 2 then ran in passes, each with six router iterations and the held
nets named by the markers of the passes before released:

::

   trunk_blockers: 1025 nets routed again (0 released by markers before), 1159 nets over the trunks' pins keep their wires
   trunk_blockers: 146 markers left, 124 held nets named in them
   trunk_blockers: 1149 nets routed again (124 released by markers before), ...
   trunk_blockers: 15 markers left, 13 held nets named in them
   trunk_blockers: 1162 nets routed again (137 released by markers before), ...
   trunk_blockers: 3 markers left, 2 held nets named in them
   trunk_blockers: 1164 nets routed again (139 released by markers before), ...
   trunk_blockers: 1 markers left, 0 held nets named in them
   trunk_blockers: 1 markers name no held net

The last marker is a short on Metal2 between VDD and ``_37617_``, at
(1126.94, 324.94) um, a net that pass 1 released because its held wire
blocked a rerouted one. Routed again, it reaches its pin only through a
grid via's Metal2 pad. A fourth pass that gave the router 24 more iterations
on that one marker ended with the same short. check_antennas also found 2
nets over their ratio in that pass; the antenna rounds run only once no
marker is left, so they did not run. The stage failed, so no database with
the new trunks was written, and it is not in the flow on main.

What attempt 2 showed: routed with Metal4 as their lowest layer, all 128
trunk nets get via stacks at their pins and nothing else below Metal4 (worst
reach 0.1 um, against 138.3 um), with no marker, once the nets over their
pins are out of the way. The cost is in those nets: about 1,160 of them
must be routed again, with the rest held, and that converges pass by pass
like the ECO's routing but is left with a net that only the grid blocks.

Attempt 3: keep back a net that only the grid blocks
----------------------------------------------------

58a94c6 on the branch trunk-reroute: a released net whose markers name no
net other than a supply keeps its wire from the ECO's layout in the next
pass, and the net that it blocked is routed round it. ``make final
THREADS=4`` in a worktree of that branch, with a copy of the same build:

::

   trunk_blockers: 146 markers left, 124 held nets named in them, 0 routed nets to keep back
   trunk_blockers: 15 markers left, 13 held nets named in them, 1 routed nets to keep back
   trunk_blockers: 5 markers left, 3 held nets named in them, 0 routed nets to keep back
   trunk_blockers: 3 markers left, 1 held nets named in them, 0 routed nets to keep back
   trunk_blockers: 3 markers left, 1 held nets named in them, 0 routed nets to keep back
   trunk_blockers: 3 markers after 3 in the pass before

The same short came earlier this time (pass 2, named so since the pass ran
with markers named by held nets as well), and ``_37617_`` kept its old wire
from pass 3 on. The last two passes ended with three shorts between it and
``u_sched.u_banks.word[18]``, which must move and finds no other way past
the new via stack and the grid via there. The stage failed again, so no
database was written.

Attempt 4: route the place round a marker that names no held net
----------------------------------------------------------------

Attempt 3 showed that a marker between a released net and a supply, or
between two released nets, cannot be ended by releasing held nets, since it
names none: the router keeps the pin access it chose for one net, and the
other net's wire, or a held net beside them, takes it. fc7ae22 on the
branch trunk-reroute drops the keeping back of attempt 3.
After each pass, every marker that names no held net releases, for the next
pass, every net (trunks and supplies aside) with a wire or a pin within
4 um of it, so that the router has that place to itself, as it had in the
ECO's routing; a marker that names a held net releases that net only, as
before. The loop stops with an error when a pass leaves markers but names no
net that it did not route (the next pass would repeat it), or after eight
passes. ``make final THREADS=4`` in a worktree of the branch, on a copy of
the same build:

::

   trunk_blockers: 1025 nets routed again (0 released by markers before), 1159 nets over the trunks' pins keep their wires
   trunk_blockers: 146 markers left, 124 held nets named in them, 44 nets within reach of them, 165 nets not routed in this pass
   trunk_blockers: 1188 nets routed again (163 released by markers before), ...
   trunk_blockers: 18 markers left, 16 held nets named in them, 0 nets within reach of them, 16 nets not routed in this pass
   trunk_blockers: 1204 nets routed again (179 released by markers before), ...
   trunk_blockers: 4 markers left, 4 held nets named in them, 0 nets within reach of them, 4 nets not routed in this pass
   trunk_blockers: 1208 nets routed again (183 released by markers before), ...
   trunk_blockers: 2 markers left, 2 held nets named in them, 0 nets within reach of them, 2 nets not routed in this pass
   trunk_blockers: 1210 nets routed again (185 released by markers before), ...
   trunk_blockers: 0 markers left, 0 held nets named in them, 0 nets within reach of them, 0 nets not routed in this pass
   eco_splice: 1210 nets from build/flow/trunk_blockers/ddc_pool.def, 52029 held
   eco_splice: 51656 held nets with wires, 0 changed, 0 missing, 1338 nets routed again

The last pass ran its antenna rounds (check_antennas found 2, 1, then 0
nets, each round with a repair and a detailed route) and ended with no
marker. The comparison read the trunk stage's DEF against the ECO's: every
one of the 51,656 held nets with wires is unchanged, and 1,338 nets (the 128
trunks and 1,210 signal nets) were routed again.

Two other trials of the same pass loop, run beside it and stopped, chose
the reach:

- every marker, held net named or not, releasing the nets within 2 um of
  it: pass 1 released 1,380 more nets, and pass 2 ended with 143 markers
  (against 18 here), since each released net met new held neighbours;
- only markers that name no held net, within 2 um: 146, 14, 3, 1, 1 and 1
  markers over six passes, the last three each naming a different held
  net next to the one released before (u_sched.primed[0], net21133, then
  u_sched.u_prime.word[6] near (1160, 383) um).

check-trunks on the final database of this stage (``make check-trunks`` in
the worktree):

::

   pass  280 trunk nets found of 1126 clock nets
   trunk wire: 80881 um on Metal4 and Metal5, 419 um below them, at most 3.9 um from a pin
   pass  every trunk net carries CLOCK_TRUNK (0 without)
   pass  every trunk net is routed (0 without wires)
   pass  trunk wires run on Metal4 and Metal5 only (0 shapes below reach over 5.0 um from a pin)
   pass  trunk wires on Metal4 and Metal5 are at double width (0 narrower)
   check_trunks: every trunk is on Metal4 or Metal5 at double width

Below Metal4, 419 um of trunk wire is left (2,142 um before), all of it
within 3.9 um of a pin: the via stacks and pin access of the 128 trunks
routed again, and the short reaches of trunks that were within 4 um
already and kept their wires. check-trunks-test now tells both of its
faults apart on this database (a Metal2 wire 48.1 um from a pin, and a
trunk without the rule), and check-eco-held-test finds its moved trunk in
both the ECO's and the trunk stage's comparisons.

Timing after the trunk stage, and a second ECO round
----------------------------------------------------

Routing 1,338 nets again moves their parasitics. ``signoff run ... --only
timing`` on the trunk stage's final database (in the worktree) read:

::

   setup/func/slow_1p08V_125C | -0.075397 ns (at least 0), g_engine[1].mix_slot_reg/Q to g_engine[1].u_cic.g_component[0].integrator3[52]_reg/D; 1 of 10506 endpoints miss
   slew/func/slow_1p08V_125C | 5 pins over; worst place19973/A 0.6077 ns (at most 0.6), ANTENNA_5/A 0.6077 ns (at most 0.6)
   figures: ... setup_slack_ns=-0.075397 hold_slack_ns=0.019788 ...

against +0.032 ns, +0.039 ns and no slew miss on the ECO's database. The
slew net is one to which the trunk stage's antenna rounds added a diode
(ANTENNA_5). The trunk stage's database is therefore timed and repaired
again by the ECO's own method, as a stage (7673b3a, on the branch): report.tcl extracts
and scales its parasitics at each corner, flow/trunk_eco.tcl repairs it
(a copy of eco.tcl, see below), eco_route.tcl routes the changed nets with
every other net held, trunks included, in passes, and eco_merge.tcl and the
comparison follow, all in the flow folder trunk_eco; the final stage reads
its checkpoint.

The first trial ran eco.tcl itself on a copy of the trunk stage's database
and stopped in the setup repair:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place19816/X' and net 'net19816' at grid (853200, 572400): found route to 1 pins, expected 5

The database is read back from DEF and carries no global routes (0 guides
on that net), and a second trial that routed the design globally first, in
a session of its own, stopped at the same net. flow/trunk_eco.tcl therefore
routes globally in the repair session itself and repairs setup by sizing and
pin swaps only (``-skip_buffering -skip_gate_cloning -skip_buffer_removal``),
which build no tree from the global routes; hold and slew are repaired as
in eco.tcl. Its lines:

::

   eco: routed setup -1.072 ns, hold -0.020 ns, 5 slew violations
   [INFO RSZ-0039] Resized 1 instances.                      (slew)
   [INFO RSZ-0051] Resized 24 instances: 24 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 47 instances.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   eco: 2 unchanged nets lost their wires
   eco: 186 nets to route again
   eco: 30 cells new, resized or moved

The flow's -1.072 ns is at ``scan_out[7]``, which the flow times with
scan_en free and sign-off in its shift mode; the same endpoint led the first
ECO (-1.060 ns). The setup repair took the other 62 endpoints under the
0.05 ns margin to none.

The changed nets then routed in three passes of eco_route.tcl, with every
other net held (62 markers naming 30 held nets, then 2 naming 1, then 0),
and the comparison found every held net unchanged:

::

   eco: 62 markers left, 30 held nets named in them
   eco: 2 markers left, 1 held nets named in them
   eco: 0 markers left, 0 held nets named in them
   eco_splice: 411 nets from build/flow/trunk_eco/eco_route/ddc_pool.def, 52834 held
   eco_splice: 52589 held nets with wires, 0 changed, 0 missing, 411 nets routed again

scripts/check_trunks.tcl on the final database of this flow (e5f1a74 on the
branch, run by hand in a clean clone of that commit with a copy of the
build) gives the same lines as on the trunk stage's database: 0 shapes over
5 um, worst 3.9 um.

Sign-off of that database
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ddc_pool.toml --out build/signoff/full -j 8 --record``
in that clone (e5f1a74):

::

   FAIL  electrical   17 of 19 items passed, 188 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst place19973/A 0.6106 ns (at most 0.6), ANTENNA_5/A 0.6106 ns (at most 0.6)
           fail slew/shift/slow_1p08V_125C: 2 pins over; worst place19973/A 0.6106 ns (at most 0.6), ANTENNA_5/A 0.6106 ns (at most 0.6)
   PASS  slack        36 of 36 items passed, 194 s
   FAIL  lvs          10 of 11 items passed, 854 s
           fail shorts: 1 shorts: net23321 [ANTENNA_31/A (1109.04, 587.79)] with net22215 [engine_active[0]_reg/SCE (1118.16, 587.79)]

The run ended:

::

   FAIL  routing      5 of 8 items passed, 526 s
           fail rules/Metal_Spacing/Metal2: 5 in .../routing/violations.txt: _12935_ and clknet_5_6_0_g_engine[0].engine_clk at 477.120 1098.932 um, clknet_5_18_0_g_engine[1].engine_clk and clknet_leaf_167_g_engine[1].engine_clk at 544.800 322.325 um, clknet_5_1_0_g_engine[0].engine_clk and clknet_leaf_101_g_engine[0].engine_clk at 389.280 942.245 um and 2 more
           fail rules/Short/Metal1: 3 in .../routing/violations.txt: net22215 and net23321 at 1110.278 585.060 um, ...
           fail shorts: 1 shorts: net22215 to net23321 on Via1 at 1110.717 585.060 um
   FAIL  drc          3 of 4 items passed, 2360 s
           fail rule/M2.b: 5 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (201.12, 976.71) in ddc_pool, (389.28, 942.25) in ddc_pool, (477.12, 1098.93) in ddc_pool and 2 more
   figures: ... cell_area_um2=8.2678e+05 wire_length_um=2.3098e+06 power_mw=51.262 period_ns=7.234 setup_slack_ns=0.071317 hold_slack_ns=0.029658 ...
   SIGNOFF FAIL ddc_pool (not signed off): 24 passed; failed: routing, drc, lvs, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

(This run's runs/signoff.csv stayed in that clone; main's is the signed-off
run's.) Setup (+0.071 ns) and hold (+0.030 ns) are met in both modes at
every corner, but the held-net routing left real faults that neither
router reported: five Metal2 spacings of 0.21 um, each between a trunk or
leaf clock net's pin access and a net routed again beside it, and one
short. LVS finds the same short,
between the antenna diode ANTENNA_31, which the second round's eco_route
antenna repair placed (it is in that session's DEF and in none before), and
the held net of ``engine_active[0]_reg/SCE`` (net22215), on Metal1 and
Via1 at (1110.3 to 1110.7, 585.06) um; the router's own report had no
marker. The routers of the held-net sessions see held nets only as special
wires, and these faults suggest that they do not hold every rule against
them; the next section reads this further. The slew miss is on
``g_engine[0].u_mixer.product_slot``, driven by the flip-flop
``g_engine[0].u_mixer.product_slot_reg`` (sg13g2_sdfrbpq_2) at (913, 378) um
and loading ``place19973`` and the diode ``ANTENNA_5`` at (818, 711 to 714)
um and a scan input at (982, 378) um, 936 um of wire: the trunk stage routed
it again over a longer way and its antenna round added the diode. The
second round's own report of the trunk stage's database read the same miss
(0.61 ns at ``place19973/A`` and ``ANTENNA_5/A``, and at three pins of
another net). Its repair_design, which runs after ``global_route
-start_incremental`` and so estimates wires by the wire-load model
(EST-0027 in its log), resized one cell, which mended the other net, and
counted no slew miss left. The fix is a buffer on that net near its loads,
placed from the extracted parasitics as the RAM output buffers of eco.tcl
are; it was added next (below).

Faults against held wires, and the slew buffer
----------------------------------------------

The router's own checker (``drt::check_drc``, which sign-off's routing check
also runs) was run on three layouts, each read from its DEF, once on a
gcell grid of 29.1 / 7 um and once on one of 37 / 7 um, keeping the markers
found on both (flow/route_check.tcl, 1.5 minutes at 8 threads):

- main's signed-off final layout (ECO of 0b6b979): 0 markers.
- the trunk stage's layout (trunk checkpoint, e5f1a74): the five Metal2
  spacings that sign-off found, and two Metal4 spacings that each name a
  single trunk net, which sign-off's routing and DRC checks do not mark on
  the streamed layout.
- the second round's final layout of the clean clone of e5f1a74: the same
  seven and the Metal1 short at ANTENNA_31.

The five spacings therefore come from the trunk stage, and the short from
the second round. At (201.12, 976.7) um, for instance, the trunk net
``clknet_5_9_0_g_engine[0].engine_clk``, which trunk_route.tcl routed, has a
minimum-area patch on Metal2 below its via stack at the pin of clkload137
(``NEW Metal2 TAPER ( 201120 977340 ) RECT ( -100 -570 100 0 )`` in that
session's DEF). It ends 0.125 um from the Via2 pad of the held leaf net
``clknet_leaf_52_g_engine[0].engine_clk``, against 0.21 um. That session's
marker report named nothing, and neither did any later one: the router does
not mark a fault between its own wires and a held net's special wires. The
diode of the short was placed by the second round's antenna repair under the
held wire of net23321, and no router marker named that either.

Change (7d125dd and 9cf212f, branch trunk-reroute):

- In the second round, once a pass of eco_route leaves no router marker,
  its wires are spliced and merged in the folder trunk_eco/eco_check, and
  the whole layout is checked as above. The nets that the check's markers
  name, other than trunk nets and supplies, are released for the next pass.
  The stage ends once the check names none. Markers that name only a trunk
  net are listed in the log and left to sign-off.
- Each net that the extracted parasitics put over the slew limit gets an
  sg13g2_buf_8 at its driver, which drives the loads that lie more than
  100 um away. The round's repair_design runs before this and misses such
  nets, since it estimates wires by the wire-load model.
- check-route-check-test (tests/cases/eco/bad_route_check.sh) copies a
  Metal2 wire of one net onto another net in the final DEF. The check must
  mark the short and name both nets. Run by hand on the clean clone's layout
  of e5f1a74, it found 10 markers and named both nets (_00002_ and _00004_).

The run (make final THREADS=4 in the branch's work tree at 7d125dd; the
trunk stage was not run again, since none of its inputs changed):

::

   eco: routed setup -1.072 ns, hold -0.020 ns, 5 slew violations
   eco: g_engine[0].u_mixer.product_slot, 2 loads beyond 100 um buffered at its driver g_engine[0].u_mixer.product_slot_reg/Q
   eco: g_engine[1].u_cic.comb_run, 3 loads beyond 100 um buffered at its driver g_engine[1].u_cic.comb_run_reg/Q
   eco: 2 nets over the slew limit buffered
   eco: 176 nets to route again
   eco_route: pass 1
   eco: 66 markers left, 31 held nets named in them
   eco_route: pass 2
   eco: 2 markers left, 1 held nets named in them
   eco_route: pass 3
   eco: 0 markers left, 0 held nets named in them
   route_check: 7 markers on both grids, 5 naming nets that may be routed again (5 nets)
   eco_route: pass 3, 5 markers of the whole check name nets that may be routed again
   eco_route: pass 4
   eco: 0 markers left, 0 held nets named in them
   route_check: 2 markers on both grids, 0 naming nets that may be routed again (0 nets)
   eco_route: pass 4, 0 markers of the whole check name nets that may be routed again
   eco_splice: 52594 held nets with wires, 0 changed, 0 missing, 408 nets routed again

The setup figure of -1.072 ns is the flow session's own timing of the trunk
stage's database, with scan_en and test_mode left free (the worst endpoint
is scan_out[7]). Sign-off times each mode with those inputs held, as below.
The round took 93 minutes: 45 for the first pass with its antenna rounds,
then 13, 8 and 12, with 3 minutes for each check.

Sign-off of the trunk flow
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` in a clean clone of
9cf212f with a copy of that build (runs/trunk_signoff.rst):

::

   PASS  electrical   19 of 19 items passed, 191 s
   PASS  slack        36 of 36 items passed, 198 s
   PASS  routing      7 of 7 items passed, 499 s
   PASS  lvs          11 of 11 items passed, 859 s
   PASS  drc          3 of 3 items passed, 2432 s
   figures: ... cell_area_um2=8.2681e+05 wire_length_um=2.3098e+06 power_mw=51.267
            period_ns=7.234 setup_slack_ns=0.061432 hold_slack_ns=0.027765 ...
   SIGNOFF PASS ddc_pool: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and check-trunks in the same run:

::

   pass  280 trunk nets found of 1126 clock nets
   trunk wire: 80881 um on Metal4 and Metal5, 419 um below them, at most 3.9 um from a pin
   pass  every trunk net carries CLOCK_TRUNK (0 without)
   pass  every trunk net is routed (0 without wires)
   pass  trunk wires run on Metal4 and Metal5 only (0 shapes below reach over 5.0 um from a pin)
   pass  trunk wires on Metal4 and Metal5 are at double width (0 narrower)
   check_trunks: every trunk is on Metal4 or Metal5 at double width

scripts/check_trunks.tcl took a trunk to be a clock net that drives only
buffers and inverters, so a trunk with an antenna diode on it was left out
of the check. With diodes no longer counted as loads, it finds 282 trunk
nets on the same database (the database of main's build, a copy of the
sign-off run's), and passes: 81,724 um on Metal4 and Metal5, 424 um below
them, at most 3.9 um from a pin. check-trunks-test still fails on both of
its faults.

Where it stands
---------------

The rule is met on a signed-off database: attempt 4's trunk stage, with the
second ECO round and its whole-layout routing check, gives SIGNOFF PASS
(29 checks) and check-trunks passes with no shape below Metal4 more than
3.9 um from a pin, against 115 shapes and a worst of 138.3 um on the
database signed off before. Main's flow builds this database since the
merge of trunk-reroute, and the trunks item has left signoff/pending.

Two weaknesses stay listed. The held-net routing depends on the
whole-layout check to find faults against held wires, which the router
itself does not mark; the check runs only in the second ECO round, so a
fault that the trunk stage leaves is mended there, not in the trunk stage.
And two Metal4 markers of the router's checker, each naming a single trunk
net, are left to sign-off, whose routing and DRC checks pass them.
