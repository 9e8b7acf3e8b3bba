# Tikopia-DDC carrier down-converter pool

`ddc_pool` takes one antenna's complex band at 69.12 Msps and delivers up to
four carriers of 5, 10, 15 or 20 MHz at LTE and NR rates, each mixed to
baseband by its own NCO, decimated by a third-order CIC and resampled by a
polyphase FIR filter shared over four MAC units with eight SRAM macros. It is
one flat block on IHP SG13G2, clocked by `dsp_clk` at 138.24 MHz, with APB3
registers on `apb_clk` at 50 MHz. Carriers are added and dropped at a frame
strobe without disturbing the others, and every output leaves exactly 28
clocks after its newest input sample.

![routed block](runs/routed.png)

Release 1.2 is **signed off by the sign-off command**: `make signoff
THREADS=4 SIGNOFF_ARGS=--record` from a clean clone of b66b72d with an
empty build folder gave SIGNOFF PASS with 29 checks passed, and `signoff
run signoff/ddc_pool.toml --release` on the same build (460bdc0, which adds
the run's runs/signoff.csv) gave SIGNOFF PASS with 30 (runs/release_1_2.rst).
Power on the workload is 37.133 mW against the goal of 41.0 mW, 27.6% below
release 1.1's 51.268 mW, from register-level clock gating. Setup is
+0.220 ns and hold +0.030 ns, met in both modes at every corner, and DRC,
LVS, routing, electrical, clocks, IR and the rest pass. Every one of the
project's own checks passes on the same database, among them the clock
trunk rule (no trunk shape below Metal4) without the post-route trunk
stage, and the stricter antenna check. Nothing is pending. The RTL is
frozen at 2c6fc7e (runs/rtl_freeze.rst) and unchanged in release 1.2.

Release 1.3 is revision 2, a metal-only ECO on release 1.2's spare cells
that adds `ERROR.REFUSED` and mends three faults of the frozen RTL. It is
**signed off by the sign-off command**: `make signoff THREADS=4
SIGNOFF_ARGS=--record` from a clean clone of 1ca8a8a with an empty build
folder built both releases and gave SIGNOFF PASS for release 1.2 (29
checks) and for the ECO (30), with every own check of both passing, and
the release runs on the same build gave SIGNOFF PASS with 30 and 31
checks (runs/eco_rev2_arm.rst). Power is 37.141 mW, setup +0.168 ns and
hold +0.030 ns.

## Targets and results

Figures come from the commit and run named in each row. "Sign-off run" is
the `make signoff` of runs/release_1_2.rst on the release 1.2 database
(clean clone of b66b72d, SIGNOFF PASS), with the project's own checks in
the same run. "Release run" is the `signoff run --release` of the same
record, on the same build at 460bdc0. "Full run" is the first sign-off run
of runs/first_signoff.rst, flow of 4b23123. Release 1.1's figures are in
its record, runs/antenna_signoff.rst.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Function, bit-exact to the reference model | every output | 12 bench runs pass on RTL, synthesized and final netlists (bench 16 of 16, gatesim 24 of 24) | sign-off run, release run | closed |
| Latency | at most 28 clocks, same for every carrier | 28 on every output | sign-off run | closed |
| Aggregate throughput | at least 46.08 Msps | 46.08 Msps (20 + 10 MHz at full load) | sign-off run | closed |
| Coverage | 90% of lines and branches | coverage 3 of 3 items pass, 99.32% of lines, 99.13% of branches | release run | closed |
| Mutants | 85% of 30, 70% of 20 in control | mutants 2 of 2 items pass: 93.3%, 90.0% in control; four survivors change no port (runs/mutant_survivors.rst) | release run | closed |
| Size | about 34,000 instances | 40,608 synthesized cells with the register gates (44,883 in release 1.1; runs/synthesis_count.rst) | sign-off run | recorded, see below |
| Setup, slow corner with aging and OCV | slack not negative at 7.234 ns | +0.220 ns (func), met in shift | sign-off run | closed |
| Hold, slow, typical and fast | slack not negative | met in both modes at every corner, worst +0.030 ns | sign-off run | closed |
| Outline | 3:2 at 53% | die 2046.72 x 1364.58 um (1.4999), utilization 52.7%, cell area 817,500 um2 | sign-off run, check-final-floorplan there | closed |
| Max transition, capacitance, fanout | 0.6 ns data, 0.3 ns clock, 16 (Liberty's 8 on IHP) | electrical 19 of 19: worst slew 0.593 ns at a register D pin (limit 0.6 ns), RAM outputs at most 57.9 fF, fanout 8; clock slew worst 0.245 ns slow, 0.138 ns fast | sign-off run; check-clock-slew there | closed |
| Clock slew at the typical corner, port skew | 150 ps; port registers within 0.5 ns of the mean (sign-off) | clocks 16 of 16 pass, 141.4 ps worst at the register clock pins; port skew at most 0.308 ns (func, slow) | sign-off run | closed |
| Power, workload at 7.234 ns, typical corner | at most 41.0 mW from release 1.2 on | 37.133 mW (release 1.1: 51.268 mW); the command's power goal passes | sign-off run, release run (runs/release_1_2.rst) | closed |
| Scan | 8 chains, 7 dsp_clk and 1 apb_clk | all 8 chains, lengths 712 to 714 and 84, heads and tails behind no clock gate, pattern shifted through with no mismatch on the final netlist | check-scan in the sign-off run | closed |
| Clock gates close idle engines and MAC units | no gated clock edge while idle | 333 windows in 13 RTL runs, none wrong; each of the four mutants that hold a gate open is rejected | check-clock-gates and its bad input (runs/mutant_survivors.rst) and in the sign-off run | closed on the RTL |
| Control outputs known after reset | no unknown | none unknown in three reset orders, on the RTL and on the final netlist | check-reset-x and check-reset-x-netlist in the sign-off run | closed |
| Clock trunks (exit criterion 2) | Metal4 and Metal5 at double width, below Metal4 only within 5 um of a pin | 462 trunk nets of 1,682 clock nets, 64 into clock gates, every one with the rule at double width; 111,721 um on Metal4 and Metal5, 0 um below them | check-trunks in the sign-off run | closed |
| Crossings | every crossing listed | crossings 9 of 9 items pass | sign-off run | closed |
| Static IR drop | 3% per rail | ir 2 of 2 at 37.13 mW (0.45% on VDD, 0.34% on VSS) | sign-off run | closed |
| Routing, DRC, LVS | no violation | routing 7 of 7 (0 router violations), drc 3 of 3 (2825 s), lvs 11 of 11, parasitics 3 of 3 | sign-off run | closed |
| Carrier add and drop (exit criterion 3) | other carriers bit-exact across a switch, latency unchanged | 24 of 24 runs: 30,163 outputs bit-exact and all at 28 clocks on RTL and final netlist; 2,320 outputs of staying carriers across 37 switches | add-drop in the sign-off run, runs/add_drop.rst | closed |
| Hand-off views | GDS, LEF, Liberty at both corners, SDC, pin order | built by the own checks and `make views` from the signed-off database; the abstract matches its 174 signal ports; 298 model arcs per corner within 0.000 ns of the block; the hand-off netlist, model and SDCs in plain OpenSTA within 0.000 ns of the block's port slacks at both corners (tolerance 0.010 ns) | check-abstract and check-timing-model in the sign-off run, `make views` on the same build, doc/integration.rst | built |
| Revision 2 (release 1.3), metal-only ECO | SIGNOFF PASS on the ECO database; no cell added, removed or moved; power at most 41.0 mW | SIGNOFF PASS, 30 checks (release run 31); frozen 5 of 5 with 0 changes, cells added, removed, moved 0, nets rerouted 106, 22 spares taken, 27 pins moved onto existing nets; power 37.141 mW, setup +0.168 ns, hold +0.030 ns; every own check passes on the ECO database, rev2-check-port-a-reset and rev2-check-arm-at-switch among them; disarm_primed and arm_at_switch pass on the patched copy | `make signoff` on a clean clone of 1ca8a8a, release run on the same build (runs/eco_rev2_arm.rst) | closed |
| Antennas | no violation | antenna 1 of 1; stricter deck (check-antenna-strict): no gate over the kit's limit of 200, with no instance named by hand | sign-off run, stricter deck in the same run | closed |

The logic cell count sets `MAC_UNITS`. Each MAC unit adds about 2,325 logic
cells, so U = 3 would come nearest 34,000 (about 40,300), but three units give
a capacity of 9 weight units, 34.56 Msps, which cannot carry one 20 MHz and one
10 MHz carrier and misses the specification's 46.08 Msps. U = 4 is therefore
kept, the smallest count that meets the throughput. The count is 25% above the
requirements' estimate, mostly in the mixers (13,232) and CICs (11,701), whose
state and shared-position selects are larger than planned.

## Release 1.1

Release 1.1 is the signed-off database of the trunk flow with the antenna
diode: the trunk stage and second ECO round on the ECO of 0b6b979, with an
sg13g2_antennanp beside the leaf clock buffer that the stricter antenna deck
named, built by `make final` and signed off by `make signoff THREADS=4
SIGNOFF_ARGS=--record` from a clean clone of b0d8922 (SIGNOFF PASS, 29
checks, runs/antenna_signoff.rst), from which it is rebuilt. Main has
release 1.2's flow since the merge of the branch r12. `signoff run signoff/ddc_pool.toml
--release` on main at 86cf2ac with the same build gave SIGNOFF PASS with 30
checks, lock and record included (same record, "Release run"). `make views` on that build writes the GDS, the abstract LEF, Liberty
at the slow corner (aging and OCV) and the fast corner, the netlist with
supplies, SPEF at both corners, the SDC of each mode, and
doc/pin_order.rst. Their hashes are in the same record. The abstract LEF,
the pins and the port budgets' slack are those of release 1.0.
doc/integration.rst gives the chip the outline, pins, budgets with their
measured slack, grid, scan, exceptions and what the chip provides.

Every target of the specification and every check of the project is met on
this database. Release 1.0 (runs/trunk_signoff.rst, clean clone of 9cf212f)
differs from it by that one diode and the rerouted trunk net, and missed
only the stricter antenna deck (one gate at 200.33).

## Release 1.2

Release 1.2 recovers power: 37.133 mW on the same workload, period and
corner, against the goal of at most 41.0 mW, 20% below release 1.1, with
every other target held. runs/power_baseline.rst splits release 1.1's
51.27 mW by cell kind and unit: the flip-flops (22.35 mW) and the clock
network (15.44 mW) took 73%.

Synthesis puts every set of eight or more registers that share a load
enable behind a register gate (`sg13g2_slgcp_1`, test enable on `scan_en`),
with the enable that synthesis extracts from the unchanged RTL: 61 gates
over 2,958 flip-flops in the sign-off run (scripts/gate_groups.py), below the
six coarse idle gates. `make r11-synth`
rebuilds release 1.1's netlist byte for byte, and sign-off's equivalence
check proves the final gated netlist against it (`make equiv-r11`, passed
in the sign-off run). The clock tree stage builds each gate's subtree
itself and hangs the gate from its parent tree at the arrival that lines
its registers up, within 300 um, with a delay chain for a gate that would
otherwise be more than 0.5 ns early; every timing report gives each gate's
offset. The route stage routes the clock trunks first on Metal4 and
Metal5 at double width and holds them while the signals route, so the
trunk stage and second ECO round of release 1.1 are gone: the post-route
work took 46 minutes in the sign-off run, against 148 in release 1.1. The
ECO repairs setup by sizing and pin swaps on the routed parasitics, clocks
a capture register still short of 0.15 ns later through one cell on its
leaf net (71 registers), and then repairs hold. Each scan chain's head and
tail are registers behind no clock gate, because they are port registers
and sign-off holds them within 0.5 ns of the mean clock arrival.

In the sign-off run the flip-flops draw 13.03 mW (22.35 in release 1.1) and
the clock tree buffers 10.72 mW (15.44), and the 61 register gates cost
0.18 mW; runs/release_1_2.rst splits the power by cell kind and by gate
group, before and after. `make views` on the same build wrote the hand-off
views (their hashes are in the same record), and doc/integration.rst gives
the chip the release 1.2 figures, the spare cell table included.

The way there, each step with its record: the power baseline and budget
(runs/power_baseline.rst), the register gates and the first routed trial
(runs/register_gates.rst), spare cells and hand-off SDCs with resolved
reference pins (doc/integration.rst), the third attempt at the upper macro
channel (runs/macro_channels.rst, not kept), trunks routed by the route
stage (runs/route_trunks.rst), the first gated sign-off run, which failed
setup on a path that only the flow timed and clock slew on long tap wires
(runs/gated_signoff.rst), and the second, which failed port skew alone at
three scan chain heads behind late register gates (runs/gated_signoff_2.rst).
The design review's faults in the release 1.2 plan are rows 12 to 16 of
doc/design_review.rst, each with the test or run that covers it.

## Release 1.3

Release 1.3 is revision 2 of the block (doc/specification.rst, Revisions).
It adds the sticky `ERROR.REFUSED` flag, set in the `dsp_clk` clock in
which the register file refuses a transfer and cleared by a 1 written to
bit 2, and reads 0x0DDC0204 in `ID`. It mends three faults of the frozen
RTL (design review rows 22 to 24). A disarm in the clock of a position's
last priming write left the position primed. A `dsp_clk` reset in the
clock of a coefficient write could land the write on another profile's
word, because port A's address and data flip-flops had a reset. An `ARM`
in the clock of a strobe that switches the same position weighed the bank
going live, and could arm the bank left in the shadow with phases that put
it on another carrier's raw samples. Everything else stays bit-exact at
latency 28.

It is made in metal only on release 1.2's final database. Release 1.2's
RTL, testbench, scenarios and stage scripts stay as they are, and
`make final` still builds release 1.2. The RTL, model, testbench and
scenario changes are patches in eco/rev2/ that `make rev2-copy` applies to
a copy in `build/rev2/src`, and the patched copy is synthesized by the
unchanged script. eco/rev2/patch.tcl gives the change at taps of release
1.2's final netlist as 22 gates and 25 pins moved between existing nets.
flow/eco_spares.tcl maps the gates onto spare cells in eight groups near
the register file and the scheduler, with the flip-flop spliced into
chain 4 and three spare inverters holding the 24 port A resets high. The
moved pins make the three mux4 cells of the check's own enable and plan
select the shadow bank by `check_position` and drive those registers'
loads. Every joined net stays within 8 loads and every changed net within
0.44 ns of slew before routing. Only the changed nets are routed, with
every other net, the fillers and the clock trunks held. Held signal nets
that lay over a new pin, or within 2 um of a marker against a supply net,
were routed again with them (106 nets in all, 19 of them held nets).
signoff/ddc_pool_rev2.toml signs the ECO database off against the patched
copy, with release 1.2's limits, modes and crossings, a frozen check of
the base layers, pins, pin order, outline and ports against release 1.2's
final database, and goals of no cell added, removed or moved and power at
most 41.0 mW.

Each mend has a test that fails on revision 2 without it. The scenarios
disarm_primed and arm_at_switch of the patched testbench are chained after
single_carrier and four_carriers, and scripts/check_port_a_reset.tcl fails
on release 1.2's netlists. rev2-check-arm-at-switch counts the ARMs of
arm_at_switch that execute in the clock of the strobe that switches their
position (4 of 16 in the chained run) and fails on none. The records are
runs/eco_rev2_mends.rst for the first two mends and runs/eco_rev2_arm.rst
for the third, with the sign-off of the present layout.

The first revision 2 ECO, the refusal flag alone, runs at f3913aa
(runs/eco_rev2.rst), and the ECO with the first two mends at 17d2c13
(runs/eco_rev2_mends.rst). Four locked scenarios read `ERROR` as 0 after a
refusal, and on revision 2 the flag makes it 0x4, so the patched copy's
scenarios expect 0x4 there. The design review's faults in the release 1.3
plan are rows 17 to 24 of doc/design_review.rst.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout,
Python 3.11 with numpy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.
Only SIGNOFF PASS from `signoff` is signed off.

## Use

| Command | What it does |
|---|---|
| `.ci/run` | the test command, run by CI: `make test` |
| `make test` | lock, NCO table and vectors up to date, model tests, `signoff --only lock,design,bench`, mutants, coverage, the four-state reset simulation and the clock gate check with their bad cases, revision 2's copy, model tests, vectors, bench and the probe of arm_at_switch; beside them the flow through placement with its checks, `signoff --early` on the placed database, the floorplan and scan check |
| `make vectors` | expected outputs of every scenario from the reference model |
| `make tables` | the scheduling tables in doc/scheduling_tables.rst |
| `make place` | synthesis, floorplan, scan replacement, power grid, placement, stitching |
| `make final` | clock tree, routing (the clock trunks first, on Metal4 and Metal5, then the signals with the trunks held), one ECO round whose routing holds the trunks, fill and GDS (`build/flow/final/`) |
| `make signoff` | every stage to GDS, `signoff run` on the result, then the project's own checks and each of them on a bad input; beside them revision 2's ECO on the final database, its sign-off and its own checks (`make rev2-signoff`) |
| `make views` | hand-off views from the final database into `build/views/`: GDS, abstract LEF, Liberty at the slow and fast corners, netlist with supplies, SPEF per corner, SDC of each mode, and doc/pin_order.rst |
| `make r11-synth` | release 1.1's synthesized netlist, byte for byte, from the same script without register gates (`build/r11/synth/`) |
| `make equiv-r11` | sign-off's equivalence check of the final netlist against release 1.1's synthesized netlist |
| `make spare-table` | the table of spare cell groups in doc/integration.rst, from the placed database |
| `make add-drop` | every bench run on the RTL and the final netlist with per-output records, and the add and drop report (runs/add_drop.rst) |
| `make rev2-copy` | revision 2's sources: a copy of rtl, tb, model, tests/cases and design.json in `build/rev2/src` with eco/rev2/*.patch applied, its expected outputs from the patched model, and `build/rev2/design.json` |
| `make rev2-bench`, `rev2-model-test`, `rev2-vectors` | the patched copy's bench (`signoff run signoff/ddc_pool_rev2.toml --only lock,design,bench`), its model tests, and the locked scenarios' expected outputs from the patched model against the committed ones |
| `make rev2-synth`, `rev2-ungated` | the patched copy synthesized by the unchanged script, with register gates (revision 2's files.synth) and without |
| `make rev2-final` | the ECO on release 1.2's final database: the patch on spare cells (`build/rev2/eco/patch/`, with spares_taken.txt, joined_nets.txt, the hold and setup of the new paths and the slew of every changed pin before routing, slew_placement.txt), the route of the changed nets with every other net held, and GDS (`build/rev2/eco/final/`) |
| `make rev2-signoff` | `signoff run signoff/ddc_pool_rev2.toml` on the ECO database, then release 1.2's own checks on the ECO database and netlist; `make signoff` runs it beside release 1.2's sign-off |
| `make rev2-views` | release 1.3's hand-off views from the ECO database into `build/rev2/views/` |
| `make rev2-picture` | runs/eco_rev2.png, the ECO's wiring against release 1.2's around the register file |

The project's own checks cover what `signoff` does not measure:

| Check | Make target | Bad input |
|---|---|---|
| scan shift through all eight chains on the final netlist | `check-scan` | `check-scan-test` (a chain cut, a flop held in reset) |
| four-state reset simulation of the RTL and of the final netlist, no control output unknown | `check-reset-x`, `check-reset-x-netlist` | `check-reset-x-test`, `check-reset-x-netlist-test` |
| coefficient RAM port A: no flop whose asynchronous clear or set is not held inactive by a tie cell drives A_ADDR or A_DIN, traced back through combinational cells by their Liberty arcs (the history RAMs' count is printed only) | `rev2-check-port-a-reset` (revision 2's synthesized netlist and the ECO's final netlist) | `rev2-check-port-a-reset-test` (release 1.2's final netlist, a copy with the 24 resets held active and one with an undriven address net, which must fail, and a copy mended on a tie-high net and a tie-low inverter, which must pass) |
| the scenario arm_at_switch reaches its fault: in the chained run and alone, at least one ARM executes in the clock of a strobe that switches its position (Verilator, with a monitor of admission) | `rev2-check-arm-at-switch` | `rev2-check-arm-at-switch-test` (single_carrier alone, which must fail) |
| clock gates: in every bench run and an idle-drop scenario, no edge of an engine's or MAC unit's gated clock while its positions are neither live nor armed (from a reset, or 32 samples after STATUS shows it) and an edge in every clock while a position is live or scan_en is high | `check-clock-gates` | `check-clock-gates-test` (engine 0's enable stuck at 1, scan_en inverted at engine 1's gate, the MAC pipeline count stuck, engine 1's mixer busy stuck) |
| clock slew at every tree pin, 0.3 ns, each corner and mode | `check-clock-slew` | `check-clock-slew-test` |
| clock trunks on Metal4 and Metal5 at double width | `check-trunks` | `check-trunks-test` |
| antenna ratios of the GDS with a stricter copy of the kit's deck, which counts a diode only where it joins the net at or below the layer judged | `check-antenna-strict` | `check-antenna-strict-test` (a ratio over 200, a rule that is not a metal ratio, an item without its ratio, a report cut short) |
| floorplan, outline, utilization, pins, chains | `check-floorplan`, `check-final-floorplan` | `check-floorplan-test` |
| the same two checks with a list of taken spares (`TAKEN=file`), and on revision 2's ECO database with its list | `make check-scan TAKEN=file`, `make check-final-floorplan TAKEN=file`, `rev2-check-scan`, `rev2-check-final-floorplan` | `check-scan-taken-test`, `check-final-floorplan-taken-test` (a spare flip-flop taken properly, which must pass, one left off its chain, an untaken one clocked, one on a gated clock, a tie-high reset and a tied scan enable, one on chain 7, and lists that are missing, malformed or name no spare) |
| abstract LEF against the final database (outline, pins, obstructions, TopMetal2 free) | `check-abstract` | `check-abstract-test` (a moved pin, a missing pin, a TopMetal2 obstruction) |
| timing models against the block's own port paths, 20 ps, slow and fast | `check-timing-model` | `check-timing-model-test` (one arc 50 ps longer) |
| add and drop: outputs bit-exact across each switch, latency 28 on every output, RTL and netlist | `add-drop` | `add-drop-test` (a late output, an unparsed line, a missing log) |
| clock trunks held: every trunk's shapes after the signal route and after the ECO's routing equal to those before | part of `make final` | `check-route-held-test`, `check-eco-held-test` (a wire written onto a held trunk, a moved trunk) |

`build/` holds every result. It can be a link to a folder outside the
checkout; `make` rebuilds every stage from committed files, and a stage runs
again only when the content of its inputs changes.

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, scheduling tables |
| rtl/ | SystemVerilog, one module per file |
| tb/, tests/cases/ | testbench and its scenarios with expected outputs |
| model/ | bit-exact reference model, its tests, vector and table generators |
| constraints/ | SDC for the func and shift modes |
| flow/ | kit copy, synthesis and OpenROAD stages, make rules |
| scripts/ | test driver and the project's own checks |
| signoff/ | sign-off configurations (release 1.2 and revision 2) and the locked limits |
| eco/ | revision 2: its patches to the sources, the patch on spare cells, and the make rules |
| runs/ | table of runs and a record of each run that decided something |

## Open items

- disarm_primed meets the clock of the last priming write in some of its
  sixteen rounds only (3 in the chained run, 2 alone), by the phase of
  `apb_clk`. A change of the testbench's clocks could leave it with none,
  and it would then pass without the mend. arm_at_switch has the same
  dependence (4 of 16 rounds chained, 8 alone), but rev2-check-arm-at-switch
  fails when it meets none.
- The reference model leaves a dropped bank's phases as they were when the
  drop is armed, where the specification and the RTL give phases 0. No
  scenario reads `CONFIG` or `LIVE` after arming a drop over a bank with
  other phases, so the bench does not compare them.
- The check's own enable and plan registers stay in the ECO's netlist with
  a scan hop as their only load, since a metal-only change cannot remove
  them. The patched copy's synthesis has none, and equiv passes.
- eco/rev2/patch.tcl names its taps, loads, moved pins and pinned spares by
  release 1.2's final database, which `make final` rebuilds exactly at
  THREADS=4. The ECO checks the driver of each tap, each moved pin on its
  net, and that each pinned spare is free and of its kind, and stops if the
  database differs, so a rebuilt release 1.2 with another netlist needs
  them found again.
- The ECO's handover of a full net's load to a spare buffer has not run:
  the reset and scan enable nets nearest the flag had room. The slew bound
  of the patch stage (0.44 ns on placement parasitics) rests on the rise
  seen on one database, up to 0.16 ns to the routed figure.
- The scan and floorplan checks hold a taken gate only to the list, not to
  its connections, which the equivalence checks cover instead.
- doc/interface.rst states that a refused transfer that `apb_rst_n` cuts
  after the `dsp_clk` side has taken it still sets `REFUSED`. Neither the
  model nor a scenario tests that case.

- flow/eco_route_held.tcl repeats the route stage's antenna rounds and
  whole-layout check loop (about 60 lines of flow/route.tcl), since moving
  them into a shared file would change route.tcl and run the route stage
  again for no change of result.
- Since ff0bf41 the route and clock tree reports, the GDS stream and the
  timing and abstract views run again only when the content of their
  inputs changes, like the stages. Before, a fresh checkout beside an old
  build folder remade the route reports, whose parasitics carry the date,
  and so the first ECO's repair session, and streamed the GDS again with
  new dates in it. A build folder made before that commit has none of the
  new stamps, so its first make runs those steps once more. In the build
  folder of runs/antenna_signoff.rst they were written with the content of
  that build, and `make final` and `make views` then ran nothing.
- Four mutants survive the bench (runs/mutant_survivors.rst): each only
  holds a clock gate open while the specification has it closed, in clocks
  where no valid data moves, so no port shows a difference. Sign-off's
  bench reads only ports, so they stay survivors there. check-clock-gates,
  which watches the gated clocks, rejects each of the four.
- A second make run in the same build folder at the same time races on the
  stages' input stamps (one removed the other's stamp file and a stage ran
  again); run one make at a time in a build folder.
- The upper macro channel, attempted three times: units 0 and 1 read pins in
  the east half of their RAMs and much of their datapath sits east of the
  stack. Two fenced placements put every unit in its channel but cost setup
  at placement. The third turned or swapped the RAMs without fences: turned,
  unit 0 moved from about half to three quarters in its channel with wire
  and power within the scatter, but lost about 0.3 ns of setup after the
  tree; swapped, it raised the wire. None is in the flow
  (runs/macro_channels.rst).
- Clock slew passes with 55 ps to spare in release 1.2 (0.245 ns against
  0.3 ns at the slow corner, check-clock-slew in the sign-off run). A tree
  that moves far leaves behind their own buffers was tried on release 1.1
  (branch cts-far-leaves, runs/clock_tree_slew.rst) and is not in the flow.
- Release 1.2's plan keeps registers joined by short paths under one gate.
  The gated flow does not: synthesis gives one gate to each load enable,
  and the clock tree stage lines each gate's registers up with its parent
  tree instead, with skew read per gate at the tree stage and after
  extraction. Hold passes at sign-off (+0.030 ns), but the grouping itself
  is not built.
- The ECO clocks capture registers that sizing leaves short later through
  a buffer or delay cell on their leaf net (71 registers in the release 1.2
  sign-off run), which takes hold margin from the paths into them; the ECO
  repairs hold after it. The worst hold at sign-off, +0.030 ns, is on a
  scan hop into a register that was not moved.
- Register gates whose nearest tree nets lie on the tree's lower levels
  stay late: at the route stage of the release 1.2 sign-off run the gate
  offsets reach +0.75 ns (register_gate_9). No port register is behind
  those gates, since the scan chain ends are now taken from the registers
  behind no gate, and the worst port register is behind register_gate_60
  at +0.31 ns of the 0.5 ns that sign-off allows. A netlist in which a
  late gate clocked a functional port register would fail port skew again.
  Taps on far tree nets through repeaters of their own fixed the late
  gates but broke the clock slew limit (runs/gated_signoff_2.rst).
- The specification's cell limit of 68,000 is a ceiling on synthesis. The
  planned size is given against the requirements' estimate in the
  specification (Planned size) and in the table above.
