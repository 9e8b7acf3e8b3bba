# Tikopia-DDC carrier down-converter pool

`ddc_pool` takes one antenna's complex band at 69.12 Msps and delivers up to
four carriers of 5, 10, 15 or 20 MHz at LTE and NR rates, each mixed to
baseband by its own NCO, decimated by a third-order CIC and resampled by a
polyphase FIR filter shared over four MAC units with eight SRAM macros. It is
one flat block on IHP SG13G2, clocked by `dsp_clk` at 138.24 MHz, with APB3
registers on `apb_clk` at 50 MHz. Carriers are added and dropped at a frame
strobe without disturbing the others, and every output leaves exactly 28
clocks after its newest input sample.

![placed block](runs/placed.png)

The block is **not signed off**. The design is placed on its floorplan and
has a clock tree; routing, GDS and the first full sign-off run are still to
come.

## Targets and results

Figures come from the commit and run named in each row. "Open" means not
yet met or not yet measured.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Function, bit-exact to the reference model | every output | 12 bench runs, every output checked | `make bench`, 012390a | closed at RTL |
| Latency | at most 28 clocks, same for every carrier | 28 on every output | `make bench`, 012390a | closed at RTL |
| Aggregate throughput | at least 46.08 Msps | 46.08 Msps (20 + 10 MHz at full load) | bench run workload, 012390a | closed at RTL |
| Coverage | 90% of lines and branches | 99.1% of lines, 97.4% of branches | `make coverage`, 012390a | closed |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30 (3 proved equal), 17 of 20 in control | `make mutants`, see the commit adding the engine_drop and overload runs | closed |
| Size | about 34,000 instances | 42,669 logic cells, 2,212 buffers, 334 shared tie cells | runs/synthesis_count.rst, 012390a | recorded, see below |
| Setup at the slow corner, aging and OCV | slack not negative at 7.234 ns | placed, ideal clocks: -0.30 ns WNS, -6.27 ns TNS (012390a); after the clock tree: -0.16 ns, -0.70 ns (800d84c) | runs/ | open |
| Hold at the slow and fast corners | slack not negative | -0.02 ns slow, +0.02 ns fast after the clock tree; every macro input met | runs/runs.rst, first clock tree, 800d84c | open |
| Outline | 3:2 at 53% | die 2046.72 x 1364.58 um (1.4999), 50.8% placed | check-floorplan, 012390a | floorplan closed, freeze open |
| Max transition, fanout | 0.6 ns data, 0.3 ns clock, 16 | none after placement; up to 0.84 ns on the scan enable tree after the clock tree | place 012390a, cts 800d84c | open |
| Scan | 8 chains, 7 dsp_clk and 1 apb_clk | 7 chains of 712 to 714 and one of 84 flip-flops | check-floorplan, 012390a | stitched, shift simulation open |
| Clock trunks | Metal4 and Metal5 at double width | rule in the kit copy, tree not built | | open |
| Static IR drop | 3% per rail | not yet measured | | open |
| DRC, LVS, antennas | no violation | not yet run | | open |

The logic cell count sets `MAC_UNITS`. Each MAC unit adds about 2,325 logic
cells, so U = 3 would come nearest 34,000 (about 40,300), but three units give
a capacity of 9 weight units, 34.56 Msps, which cannot carry one 20 MHz and one
10 MHz carrier and misses the specification's 46.08 Msps. U = 4 is therefore
kept, the smallest count that meets the throughput. The count is 25% above the
requirements' estimate, mostly in the mixers (13,232) and CICs (11,701), whose
state and shared-position selects are larger than planned.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout,
Python 3.11 with numpy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.
Only SIGNOFF PASS from `signoff` is signed off.

## Use

| Command | What it does |
|---|---|
| `.ci/run` | the test command, run by CI: `make test` |
| `make test` | lock, NCO table and vectors up to date, model tests, `signoff --only lock,design,bench`, mutants, coverage, the four-state reset simulation and its bad case, the flow through placement with its checks, `signoff --early` on the placed database, the floorplan and scan check |
| `make vectors` | expected outputs of every scenario from the reference model |
| `make tables` | the scheduling tables in doc/scheduling_tables.rst |
| `make place` | synthesis, floorplan, scan replacement, power grid, placement, stitching |
| `make final` | clock tree, routing, ECO, fill and GDS (`build/flow/final/`) |
| `make signoff` | every stage to GDS, `signoff run` on the result, then the project's own checks and each of them on a bad input |

The project's own checks cover what `signoff` does not measure:

| Check | Make target | Bad input |
|---|---|---|
| scan shift through all eight chains on the final netlist | `check-scan` | `check-scan-test` (a chain cut, a flop held in reset) |
| four-state reset simulation of the RTL and of the final netlist, no control output unknown | `check-reset-x`, `check-reset-x-netlist` | `check-reset-x-test`, `check-reset-x-netlist-test` |
| clock slew at every tree pin, 0.3 ns, each corner and mode | `check-clock-slew` | `check-clock-slew-test` |
| clock trunks on Metal4 and Metal5 at double width | `check-trunks` | `check-trunks-test` |
| floorplan, outline, utilization, pins, chains | `check-floorplan`, `check-final-floorplan` | `check-floorplan-test` |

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

- Routing, fill, GDS, ECO and a full `signoff run` in both modes. The stages and `make signoff` are written. Detailed routing reached zero markers but crashed while writing the routes, because the clock trunk rule lacks entries for Metal1 to Metal3 (runs/runs.rst, first routing).
- Crossing entries for signoff (synchronizers, held data, the raw dsp_clk reset clearing the APB end).
- Gate-level simulation, scan shift simulation through every chain, four-state
  simulation of the control outputs after reset, clock slew at every tree pin
  and the trunk layer check.
- The locked limits give the planned size as 68,000 cells, twice the
  requirements' estimate of about 34,000. The project holds the count to the
  requirements' figure in its own records above, and the size check of the
  locked file is listed as a project item in signoff/pending.
