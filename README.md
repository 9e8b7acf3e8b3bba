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

The block is **signed off by the sign-off command**: `make signoff
THREADS=4 SIGNOFF_ARGS=--record` from a clean clone of b0d8922, whose flow
main has had since the merge of the branch antenna-diode, gave SIGNOFF PASS
with 29 checks passed (runs/antenna_signoff.rst). Setup is +0.071 ns and
hold +0.030 ns, met in both modes at every corner; DRC, LVS, routing,
parasitics, electrical, power, IR and the rest pass. Every one of the
project's own checks passes on the same database, among them the clock
trunk rule (exit criterion 2: no trunk shape below Metal4 lies more than
3.9 um from a pin, runs/clock_trunks.rst) and the stricter antenna check,
which the diode beside one leaf clock buffer brought from 200.33 to under
the limit of 200 (runs/antenna_strict.rst). check-clock-gates, an RTL
check added after that run, passes in CI (runs/mutant_survivors.rst).
Nothing is pending. The RTL is
frozen at 2c6fc7e (runs/rtl_freeze.rst).

## Targets and results

Figures come from the commit and run named in each row. "Sign-off run" is
the `make signoff` of runs/antenna_signoff.rst on the final database of the
trunk flow with the antenna diode (clean clone of b0d8922, SIGNOFF PASS),
with the project's own checks in the same run. "Release run" is the
`signoff run --release` of the same record, on main's later commit named
there, whose testbench catches two more mutants. "Full run" is the first
sign-off run of runs/first_signoff.rst, flow of 4b23123. "Open" means not
yet met.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Function, bit-exact to the reference model | every output | 12 bench runs pass on RTL, synthesized and final netlists (bench, gatesim 24 of 24) | sign-off run | closed |
| Latency | at most 28 clocks, same for every carrier | 28 on every output | sign-off run | closed |
| Aggregate throughput | at least 46.08 Msps | 46.08 Msps (20 + 10 MHz at full load) | sign-off run | closed |
| Coverage | 90% of lines and branches | coverage 3 of 3 items pass, 99.3% of lines, 99.1% of branches | sign-off run, release run | closed |
| Mutants | 85% of 30, 70% of 20 in control | mutants 2 of 2 items pass: 93.3%, 90.0% in control; four survivors change no port (runs/mutant_survivors.rst) | release run (90%, 85% with the testbench of the sign-off run) | closed |
| Size | about 34,000 instances | 42,669 logic cells, 44,883 synthesized cells | runs/synthesis_count.rst, full run | recorded, see below |
| Setup, slow corner with aging and OCV | slack not negative at 7.234 ns | +0.071 ns (func), met in shift | sign-off run | closed |
| Hold, slow, typical and fast | slack not negative | met in both modes at every corner, worst +0.030 ns | sign-off run | closed |
| Outline | 3:2 at 53% | die 2046.72 x 1364.58 um (1.4999), utilization 53.0%, cell area 826,815 um2 | sign-off run, check-final-floorplan there | closed |
| Max transition, capacitance, fanout | 0.6 ns data, 0.3 ns clock, 16 (Liberty's 8 on IHP) | electrical 19 of 19: worst slew slack +0.040 ns (0.555 ns at a RAM address pin, limit 0.595 ns), RAM outputs at most 62.20 fF, fanout 8; clock slew worst 0.278 ns slow, 0.166 ns fast | sign-off run; check-clock-slew there | closed |
| Clock slew at the typical corner | 150 ps (sign-off) | clocks 16 of 16 pass, 75.7 ps worst at the register clock pins; port skew at most 0.143 ns (func, limit 0.5 ns) | sign-off run | closed |
| Scan | 8 chains, 7 dsp_clk and 1 apb_clk | all 8 chains, lengths 712 to 714 and 84, pattern shifted through with no mismatch on the final netlist | check-scan in the sign-off run | closed |
| Clock gates close idle engines and MAC units | no gated clock edge while idle | 333 windows in 13 RTL runs, none wrong; each of the four mutants that hold a gate open is rejected | check-clock-gates and its bad input in CI on a clean clone of 6caa9f5 (runs/mutant_survivors.rst) | closed on the RTL |
| Control outputs known after reset | no unknown | none unknown in three reset orders, on the RTL and on the final netlist | check-reset-x and check-reset-x-netlist in the sign-off run | closed |
| Clock trunks (exit criterion 2) | Metal4 and Metal5 at double width, below Metal4 only within 5 um of a pin | every trunk net has the rule and double width; 0 shapes below Metal4 more than 5 um from a pin, worst 3.9 um (282 trunk nets, 81,736 um on Metal4 and Metal5, 429 um below) | check-trunks in the sign-off run (runs/clock_trunks.rst) | closed |
| Crossings | every crossing listed | crossings 9 of 9 items pass | sign-off run | closed |
| Static IR drop | 3% per rail | ir 2 of 2 at 51.27 mW (0.49% drop) | sign-off run | closed |
| Routing, DRC, LVS | no violation | routing 7 of 7 (0 router violations), drc 3 of 3 (2352 s), lvs 11 of 11, parasitics 3 of 3 | sign-off run | closed |
| Carrier add and drop (exit criterion 3) | other carriers bit-exact across a switch, latency unchanged | 24 of 24 runs: 30,163 outputs bit-exact and all at 28 clocks on RTL and final netlist; 2,320 outputs of staying carriers across 37 switches | add-drop in the sign-off run, runs/add_drop.rst | closed |
| Hand-off views | GDS, LEF, Liberty at both corners, SDC, pin order | built by `make views` from the signed-off database; the abstract matches its 174 signal ports; 298 model arcs per corner within 14 ps (slow) and 7 ps (fast) of the block's paths | check-abstract and check-timing-model in the sign-off run, doc/integration.rst | built |
| Power, workload at 7.234 ns, typical corner | at most 41.0 mW from release 1.2 on | 51.268 mW, signed off in release 1.1; 37.215 mW on the gated flow's final database, where the command's power goal passed and clocks alone failed (port skew 0.566 ns) | sign-off run; branch r12, `make signoff` on a clean clone of de248b8 and 2ced06a (runs/gated_signoff_2.rst) | open (release 1.2: not signed off) |
| Antennas | no violation | antenna 1 of 1; stricter deck (check-antenna-strict): 0 gates over 200, where the trunk flow had one at 200.33 | sign-off run, stricter deck in the same run (runs/antenna_strict.rst) | closed |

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
checks, runs/antenna_signoff.rst). Since the merge of the branch
antenna-diode, main's flow scripts, constraints and RTL are the same as
that commit's; its make rules now compare content rather than dates, and
its testbench catches two more mutants. `signoff run signoff/ddc_pool.toml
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

## Release 1.2, in progress

Release 1.2 recovers power: at most 41.0 mW on the same workload, period and
corner, 20% below release 1.1, with every other target held. The work is on
the branch r12, and main keeps release 1.1's flow until release 1.2 is signed
off. runs/power_baseline.rst splits release 1.1's 51.27 mW by cell kind and
unit: the flip-flops (22.35 mW) and the clock network (15.44 mW) take 73%.

On r12, synthesis puts every set of eight or more registers that share a load
enable behind a register gate (`sg13g2_slgcp_1`, test enable on `scan_en`),
with the enable that synthesis extracts from the unchanged RTL: 61 gates over
2,955 flip-flops. `make r11-synth` rebuilds release 1.1's netlist byte for
byte, and sign-off's equivalence check proves the gated netlist against it
(`make equiv-r11`; passed on the placed and routed databases). The clock tree
stage builds each gate's subtree itself and hangs the gate from its parent
tree at the arrival that lines its registers up, and every timing report
gives each gate's offset. The first routed database measured 37.08 mW before
its ECO rounds, and a trial sign-off on it passed 21 checks, the bench on the
final netlist, gatesim, equivalence, crossings, power and IR among them
(runs/register_gates.rst). That trial also found the die sized from the
smaller netlist, one gate's registers at 188 ps of clock slew at typical,
and port registers 0.6 ns off the mean. A second run keeps the frozen
outline and corrects the taps in three passes: port skew then passed and the
route database measured 37.15 mW, with two clock pins still over 150 ps at
typical. The first ECO round of the first run stopped on two router markers
against a history RAM.

Also on r12, each with its record: spare cell groups on a 150 um grid in the
place stage (doc/integration.rst on r12), hand-off SDCs that name resolved
reference pins and read in plain OpenSTA, the third attempt at the upper
macro channel (runs/macro_channels.rst, not kept), and the clock trunks
routed by the route stage itself, before the signals and held while they
route (runs/route_trunks.rst).

The ECO now routes its changed nets with only the trunks held, as the route
stage routes the signals, and the trunk stage, its second ECO round and the
held-net ECO scripts are out of the flow (runs/gated_signoff.rst). A clean
clone of r12 (1dfbb84, then c9965c7 from the ECO on, in the same build
folder) ran to GDS and through `make signoff THREADS=4
SIGNOFF_ARGS=--record`: the post-route work took 20 minutes, against 148 in
release 1.1. The sign-off command passed 27 checks and failed slack alone,
setup -0.274 ns on 16 paths from engine 1's mix_slot register into its CIC
integrators; power was 37.18 mW, under the goal of 41.0 mW, which the
command passed. Every own check passed except check-clock-slew (23 clock
pins over 0.3 ns at the slow corner, worst 0.385 ns at tap buffers hung on
tree nets up to 745 um away); check-trunks passed on that final database
without the trunk stage, the stricter antenna deck found no gate over 200,
and the timing models and hand-off SDCs were within 0.001 ns of the block
at both corners. The setup repair had stalled on an unrepairable path that
only the flow times (scan_en to scan_out[7] in the functional mode); r12
sets that path false in the flow's branch of the functional SDC and keeps
taps within 300 um on nets that feed no clock gate.

A second clean-clone run (runs/gated_signoff_2.rst; r12 at de248b8 to the
route stage, then 2ced06a from the ECO on, in the same build folder) passed
27 checks of the sign-off command and failed clocks alone: port skew at the
slow corner was 0.566 ns against 0.5 ns, on three registers behind
register_gate_2. Setup was +0.149 ns, hold +0.036 ns, power 37.215 mW
(27.4% below release 1.1, under the goal of 41.0 mW, which the command
passed), and DRC, LVS, electrical, gatesim, equivalence and the rest
passed. Trials of the earlier fixes on the first run's route database had
found three more faults, each fixed on r12 before this run: a gate left
1.5 ns early by the tap reach (delay chains at the tree stage), a RAM
enable at 1.425 ns of slew behind a buffer that the ECO's repair had judged
by wire-load model (new ECO buffers on long nets get the drive of
sg13g2_buf_8), and a setup repair that read +0.2 ns on wire-load estimates
where the routed database read -0.31 ns (the ECO now reads the routed
parasitics again after sizing, and clocks each capture register still short
of its margin later through one cell on its leaf net). The port skew is the
other side of the tap reach: gates whose arrival lies on the tree's upper
levels, 500 to 900 um away, stayed up to 0.77 ns late. Taps on far tree
nets through repeaters of their own, tried on the run's placement through
the route stage (branch r12-far-taps), brought those gates within 0.2 ns
but left register_gate_60 0.59 ns early and three clock pins over 0.3 ns of
slew, so that change is not on r12. In the same run check-final-floorplan,
check-scan and check-scan-test failed on their own clock trace, which did
not pass through the ECO's delay cells; with the trace fixed (2a93b2d) all
three passed on the same database. Left before release: a tree stage that
keeps every gate within the port skew limit at the route stage, then a
clean-clone run of one commit, `make signoff`, the release run and the
views.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout,
Python 3.11 with numpy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.
Only SIGNOFF PASS from `signoff` is signed off.

## Use

| Command | What it does |
|---|---|
| `.ci/run` | the test command, run by CI: `make test` |
| `make test` | lock, NCO table and vectors up to date, model tests, `signoff --only lock,design,bench`, mutants, coverage, the four-state reset simulation and the clock gate check with their bad cases, the flow through placement with its checks, `signoff --early` on the placed database, the floorplan and scan check |
| `make vectors` | expected outputs of every scenario from the reference model |
| `make tables` | the scheduling tables in doc/scheduling_tables.rst |
| `make place` | synthesis, floorplan, scan replacement, power grid, placement, stitching |
| `make final` | clock tree, routing (the clock trunks first, on Metal4 and Metal5, then the signals with the trunks held), one ECO round whose routing holds the trunks, fill and GDS (`build/flow/final/`) |
| `make signoff` | every stage to GDS, `signoff run` on the result, then the project's own checks and each of them on a bad input |
| `make views` | hand-off views from the final database into `build/views/`: GDS, abstract LEF, Liberty at the slow and fast corners, netlist with supplies, SPEF per corner, SDC of each mode, and doc/pin_order.rst |
| `make r11-synth` | release 1.1's synthesized netlist, byte for byte, from the same script without register gates (`build/r11/synth/`) |
| `make equiv-r11` | sign-off's equivalence check of the final netlist against release 1.1's synthesized netlist |
| `make spare-table` | the table of spare cell groups in doc/integration.rst, from the placed database |
| `make add-drop` | every bench run on the RTL and the final netlist with per-output records, and the add and drop report (runs/add_drop.rst) |

The project's own checks cover what `signoff` does not measure:

| Check | Make target | Bad input |
|---|---|---|
| scan shift through all eight chains on the final netlist | `check-scan` | `check-scan-test` (a chain cut, a flop held in reset) |
| four-state reset simulation of the RTL and of the final netlist, no control output unknown | `check-reset-x`, `check-reset-x-netlist` | `check-reset-x-test`, `check-reset-x-netlist-test` |
| clock gates: in every bench run and an idle-drop scenario, no edge of an engine's or MAC unit's gated clock while its positions are neither live nor armed (from a reset, or 32 samples after STATUS shows it) and an edge in every clock while a position is live or scan_en is high | `check-clock-gates` | `check-clock-gates-test` (engine 0's enable stuck at 1, scan_en inverted at engine 1's gate, the MAC pipeline count stuck, engine 1's mixer busy stuck) |
| clock slew at every tree pin, 0.3 ns, each corner and mode | `check-clock-slew` | `check-clock-slew-test` |
| clock trunks on Metal4 and Metal5 at double width | `check-trunks` | `check-trunks-test` |
| antenna ratios of the GDS with a stricter copy of the kit's deck, which counts a diode only where it joins the net at or below the layer judged | `check-antenna-strict` | `check-antenna-strict-test` (a ratio over 200, a rule that is not a metal ratio, an item without its ratio, a report cut short) |
| floorplan, outline, utilization, pins, chains | `check-floorplan`, `check-final-floorplan` | `check-floorplan-test` |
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
| signoff/ | sign-off configuration and the locked limits |
| runs/ | table of runs and a record of each run that decided something |

## Open items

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
- Clock slew passes by 22 ps (0.278 ns against 0.3 ns). A clock tree that
  moves far leaves behind their own buffers ends at 0.254 ns at the route
  stage, but 0.28 ns worse in setup before the ECO; it is on the branch
  cts-far-leaves and not yet run through the ECO (runs/clock_tree_slew.rst).
- Release 1.2's plan keeps registers joined by short paths under one gate.
  The gated flow does not: synthesis gives one gate to each load enable,
  and the clock tree stage lines each gate's registers up with its parent
  tree instead, with skew read per gate at the tree stage and after
  extraction. Hold passed at sign-off in the second gated run (+0.036 ns),
  but the grouping itself is not built.
- The gated flow's ECO clocks capture registers that sizing leaves short
  later through a buffer or delay cell on their leaf net (82 registers in
  the second gated run), which takes hold margin from the paths into
  them; the ECO repairs hold after it, and sign-off's worst hold in that
  run was +0.036 ns.
- The specification's cell limit of 68,000 is a ceiling on synthesis. The
  planned size is given against the requirements' estimate in the
  specification (Planned size) and in the table above.
