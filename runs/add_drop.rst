Carrier add and drop runs
=========================

Every bench run switches carriers at a frame strobe, so all twelve were run
again with ``make add-drop`` on the RTL and on the final netlist, and every
checked output was printed with its latency. Both views pass every run, with
the same 30,163 outputs, all bit-exact against the reference model and all
exactly 28 clocks after their reference sample.

Four netlists were run, with the same figures in every row below:

- the netlist of release 1.1, build/flow/final/ddc_pool.v of the trunk flow
  with the antenna diode (sha256 2affbf388ec9e677...), in the own checks of
  the ``make signoff`` of runs/antenna_signoff.rst (clean clone of b0d8922,
  SIGNOFF PASS), and again by ``make add-drop`` on main at 86cf2ac with
  the testbench that catches two more mutants (runs/mutant_survivors.rst),
  which changed the command groups of odd_positions and resets_minimum and
  moved resets_minimum's last switch from sample 1910 to 1970, but no output
  count, latency or switch count;
- the signed-off netlist of the trunk flow, build/flow/final/ddc_pool.v of
  the second ECO round (sha256 1bba97356d076109...), in the own checks of
  the ``make signoff`` of runs/trunk_signoff.rst (clean clone of 9cf212f,
  SIGNOFF PASS);
- the netlist signed off before it, build/flow/final/ddc_pool.v of the ECO of 0b6b979
  (sha256 75d2e35dede1b20a...), in the own checks of the ``make signoff``
  of runs/eco_signoff.rst (clean clone of ffa44d0, SIGNOFF PASS);
- the netlist of the first full sign-off run, flow of 4b23123 (sha256
  a5dd4784afa24a76...), with 52,934 logic cells and macros and 109,083 fill,
  decap and antenna cells, from which the bench lines below are taken.

Method
------

The testbench is built with Verilator 5.046 and the options of the sign-off
bench. The plusarg ``+records`` makes it print one ``record output`` line for
each output that it checks (segment, reference sample, output edge, latency,
tag, I, Q and whether the three fields equal the expected ones) and one
``record strobe`` line for each sample that carries ``rx_frame``. Without
the plusarg the testbench prints and checks exactly what it did before.

The netlist runs on cell models derived from the kit's Liberty functions
(scripts/liberty_cells.py, typical corner file, no delays), as the sign-off
gate-level simulation does, and on the kit's own SRAM models with
``FUNCTIONAL`` defined. The kit's Verilog cell models were not used, because
their flip-flops take clock and data through nets that only the specify
blocks drive, which Verilator ignores, so they did not clock in a trial.
The netlist starts from random register and memory contents
(``+verilator+rand+reset+2``, seed 1), and the RTL starts from zeros.

scripts/add_drop_report.py reads each log and replays the scenario in the
reference model to learn which carriers are live on each side of every
accepted strobe. It fails on a missing log, an unparsed line, a bench
failure, a record that is not the model's output in the same place, a value
that differs from the model, or a latency other than 28. For every strobe it
counts the outputs of the carriers that are live on both sides whose
reference sample lies within 360 raw samples (five periods of 72) before the
strobe sample, or within 360 from it on, and requires all of them to be
bit-exact at 28 clocks.

Bench output
------------

From the netlist run of the add_drop scenario, around the switch that adds
the 5 MHz carrier on position 0 (tag 4) while positions 1 to 3 run on:

::

   scenario tests/cases/add_drop: 1 segments, 11 command groups, 2441 outputs to check
   record strobe 0 6300 12637
   record strobe 0 6301 12639
   record strobe 0 6302 12641
   record output 0 6296 12657 28 1 280 -97 1
   record output 0 6298 12661 28 2 311 35 1
   record output 0 6302 12669 28 3 -1060 -335 1
   record output 0 6304 12673 28 1 -215 -1835 1
   record output 0 6306 12677 28 2 -808 -49 1
   record output 0 6307 12679 28 4 1 6 1
   checked 2441 outputs and 685 transfers
   FIGURE latency_clocks 28
   BENCH PASS

The outputs of tags 1 to 3 run on through the strobe at 28 clocks, and the
first output of tag 4 follows at sample 6307, after settling. The report for
that strobe:

::

   strobe segment 0 sample 6300 edge 12637: switch
     live before: p1 tag 1 10 MHz, p2 tag 2 5 MHz, p3 tag 3 5 MHz
     live after:  p0 tag 4 5 MHz, p1 tag 1 10 MHz, p2 tag 2 5 MHz, p3 tag 3 5 MHz
     3 staying, bit-exact at 28 clocks: 160 of 160 in the 360 samples before, 160 of 160 from the strobe sample on

Results
-------

The figures are the same on the RTL and on the netlist, record for record.
"Across" counts the distinct outputs of staying carriers inside the windows
of the switching strobes.

.. list-table:: Runs, RTL and netlist
   :header-rows: 1

   * - Run
     - Strobes
     - Switches
     - Outputs, bit-exact
     - Across
     - Latency (clocks)
     - RTL
     - Netlist
   * - workload
     - 1
     - 1
     - 1199 of 1199
     - 0
     - 28 to 28
     - pass
     - pass
   * - single_carrier
     - 3
     - 3
     - 327 of 327
     - 0
     - 28 to 28
     - pass
     - pass
   * - four_carriers
     - 2
     - 2
     - 3465 of 3465
     - 0
     - 28 to 28
     - pass
     - pass
   * - two_replacements
     - 2
     - 2
     - 2997 of 2997
     - 0
     - 28 to 28
     - pass
     - pass
   * - add_drop
     - 12
     - 4
     - 2441 of 2441
     - 960
     - 28 to 28
     - pass
     - pass
   * - refusals
     - 2
     - 2
     - 2864 of 2864
     - 240
     - 28 to 28
     - pass
     - pass
   * - backlog
     - 7
     - 7
     - 9750 of 9750
     - 0
     - 28 to 28
     - pass
     - pass
   * - odd_positions
     - 3
     - 3
     - 3245 of 3245
     - 320
     - 28 to 28
     - pass
     - pass
   * - resets_traffic
     - 2
     - 2
     - 382 of 382
     - 0
     - 28 to 28
     - pass
     - pass
   * - resets_minimum
     - 3
     - 3
     - 259 of 259
     - 0
     - 28 to 28
     - pass
     - pass
   * - engine_drop
     - 6
     - 6
     - 2401 of 2401
     - 800
     - 28 to 28
     - pass
     - pass
   * - overload
     - 2
     - 2
     - 833 of 833
     - 0
     - 28 to 28
     - pass
     - pass

The table below lists every strobe that switched, with the live carriers as
position/tag/bandwidth in MHz and the outputs of the staying carriers that
were compared. The add_drop run has eight more strobes that switched nothing
and left its three or four carriers bit-exact: samples 5170 to 5175 come
while position 0 is armed but not yet primed, and 6301 and 6302 follow the
switch back to back. The two_replacements, four_carriers and backlog runs
replace every live carrier at once, so no carrier stays across their
switches, and they show the latency and the bit-exact outputs of the new
sets only.

.. list-table:: Switches
   :header-rows: 1

   * - Run
     - Strobe sample
     - Live before
     - Live after
     - Staying outputs, before
     - Staying outputs, after
   * - workload
     - 4000
     - none
     - 0/1/20, 3/2/10
     - 0 of 0
     - 0 of 0
   * - single_carrier
     - 2000
     - none
     - 1/7/5
     - 0 of 0
     - 0 of 0
   * - single_carrier
     - 3750
     - 1/7/5
     - none
     - 0 of 0
     - 0 of 0
   * - single_carrier
     - 5300
     - none
     - 0/8/10
     - 0 of 0
     - 0 of 0
   * - four_carriers
     - 6100
     - none
     - 0/1/5, 1/2/10, 2/3/10, 3/4/5
     - 0 of 0
     - 0 of 0
   * - four_carriers
     - 10900
     - 0/1/5, 1/2/10, 2/3/10, 3/4/5
     - 0/5/5, 1/6/5, 2/7/5, 3/8/5
     - 0 of 0
     - 0 of 0
   * - two_replacements
     - 4000
     - none
     - 0/1/10, 2/2/20
     - 0 of 0
     - 0 of 0
   * - two_replacements
     - 7400
     - 0/1/10, 2/2/20
     - 0/3/15, 2/4/15
     - 0 of 0
     - 0 of 0
   * - add_drop
     - 5000
     - none
     - 1/1/10, 2/2/5, 3/3/5
     - 0 of 0
     - 0 of 0
   * - add_drop
     - 6300
     - 1/1/10, 2/2/5, 3/3/5
     - 0/4/5, 1/1/10, 2/2/5, 3/3/5
     - 160 of 160
     - 160 of 160
   * - add_drop
     - 7724
     - 0/4/5, 1/1/10, 2/2/5, 3/3/5
     - 0/5/10, 1/1/10, 2/2/5, 3/3/5
     - 160 of 160
     - 160 of 160
   * - add_drop
     - 9000
     - 0/5/10, 1/1/10, 2/2/5, 3/3/5
     - 1/1/10, 2/2/5, 3/3/5
     - 160 of 160
     - 160 of 160
   * - refusals
     - 4000
     - none
     - 0/1/5, 1/2/10
     - 0 of 0
     - 0 of 0
   * - refusals
     - 11800
     - 0/1/5, 1/2/10
     - 0/1/5, 1/2/10, 3/4/5
     - 120 of 120
     - 120 of 120
   * - backlog
     - 3960
     - none
     - 0/1/20, 2/2/10
     - 0 of 0
     - 0 of 0
   * - backlog
     - 6336
     - 0/1/20, 2/2/10
     - 0/3/15, 2/4/15
     - 0 of 0
     - 0 of 0
   * - backlog
     - 8642
     - 0/3/15, 2/4/15
     - 0/6/20, 2/5/10
     - 0 of 0
     - 0 of 0
   * - backlog
     - 10944
     - 0/6/20, 2/5/10
     - 0/7/15, 2/8/15
     - 0 of 0
     - 0 of 0
   * - backlog
     - 13250
     - 0/7/15, 2/8/15
     - 0/10/20, 2/9/10
     - 0 of 0
     - 0 of 0
   * - backlog
     - 15696
     - 0/10/20, 2/9/10
     - 0/11/15, 2/12/15
     - 0 of 0
     - 0 of 0
   * - backlog
     - 18073
     - 0/11/15, 2/12/15
     - 0/14/20, 2/13/10
     - 0 of 0
     - 0 of 0
   * - odd_positions
     - 2900
     - none
     - 3/15/20
     - 0 of 0
     - 0 of 0
   * - odd_positions
     - 4185
     - 3/15/20
     - 1/0/10, 3/15/20
     - 160 of 160
     - 160 of 160
   * - odd_positions
     - 7415
     - 1/0/10, 3/15/20
     - 1/10/15, 3/5/15
     - 0 of 0
     - 0 of 0
   * - resets_traffic
     - 3100
     - none
     - 0/1/20, 3/2/5
     - 0 of 0
     - 0 of 0
   * - resets_traffic
     - 1300 (segment 1)
     - none
     - 1/3/10
     - 0 of 0
     - 0 of 0
   * - resets_minimum
     - 2250
     - none
     - 2/9/5
     - 0 of 0
     - 0 of 0
   * - resets_minimum
     - 1300 (segment 1)
     - none
     - 0/10/5
     - 0 of 0
     - 0 of 0
   * - resets_minimum
     - 1970 (segment 12; 1910 with the earlier testbench)
     - none
     - 3/11/10
     - 0 of 0
     - 0 of 0
   * - engine_drop
     - 2900
     - none
     - 0/1/5
     - 0 of 0
     - 0 of 0
   * - engine_drop
     - 4200
     - 0/1/5
     - 0/1/5, 1/2/5
     - 40 of 40
     - 40 of 40
   * - engine_drop
     - 5500
     - 0/1/5, 1/2/5
     - 0/1/5, 1/2/5, 2/3/5
     - 80 of 80
     - 80 of 80
   * - engine_drop
     - 6800
     - 0/1/5, 1/2/5, 2/3/5
     - 0/1/5, 1/2/5, 2/3/5, 3/4/5
     - 120 of 120
     - 120 of 120
   * - engine_drop
     - 9012
     - 0/1/5, 1/2/5, 2/3/5, 3/4/5
     - 0/1/5, 1/2/5
     - 80 of 80
     - 80 of 80
   * - engine_drop
     - 10300
     - 0/1/5, 1/2/5
     - 0/1/5, 1/2/5, 3/5/10
     - 80 of 80
     - 80 of 80
   * - overload
     - 6100
     - none
     - 0/1/5, 1/2/10, 2/3/10, 3/4/5
     - 0 of 0
     - 0 of 0
   * - overload
     - 1300 (segment 1)
     - none
     - 2/5/10
     - 0 of 0
     - 0 of 0

.. list-table:: Latency per carrier
   :header-rows: 1

   * - Run
     - Carrier
     - From sample
     - Outputs
     - Min
     - Max
   * - workload
     - 0/1/20
     - 4000
     - 799
     - 28
     - 28
   * - workload
     - 3/2/10
     - 4000
     - 400
     - 28
     - 28
   * - single_carrier
     - 1/7/5
     - 2000
     - 194
     - 28
     - 28
   * - single_carrier
     - 0/8/10
     - 5300
     - 133
     - 28
     - 28
   * - four_carriers
     - 1/2/10
     - 6100
     - 1067
     - 28
     - 28
   * - four_carriers
     - 2/3/10
     - 6100
     - 1067
     - 28
     - 28
   * - four_carriers
     - 0/1/5
     - 6100
     - 533
     - 28
     - 28
   * - four_carriers
     - 3/4/5
     - 6100
     - 532
     - 28
     - 28
   * - four_carriers
     - 0/5/5
     - 10900
     - 66
     - 28
     - 28
   * - four_carriers
     - 1/6/5
     - 10900
     - 67
     - 28
     - 28
   * - four_carriers
     - 2/7/5
     - 10900
     - 67
     - 28
     - 28
   * - four_carriers
     - 3/8/5
     - 10900
     - 66
     - 28
     - 28
   * - two_replacements
     - 0/1/10
     - 4000
     - 755
     - 28
     - 28
   * - two_replacements
     - 2/2/20
     - 4000
     - 1510
     - 28
     - 28
   * - two_replacements
     - 2/4/15
     - 7400
     - 366
     - 28
     - 28
   * - two_replacements
     - 0/3/15
     - 7400
     - 366
     - 28
     - 28
   * - add_drop
     - 1/1/10
     - 5000
     - 1000
     - 28
     - 28
   * - add_drop
     - 2/2/5
     - 5000
     - 501
     - 28
     - 28
   * - add_drop
     - 3/3/5
     - 5000
     - 500
     - 28
     - 28
   * - add_drop
     - 0/4/5
     - 6300
     - 158
     - 28
     - 28
   * - add_drop
     - 0/5/10
     - 7724
     - 282
     - 28
     - 28
   * - refusals
     - 1/2/10
     - 4000
     - 1867
     - 28
     - 28
   * - refusals
     - 0/1/5
     - 4000
     - 932
     - 28
     - 28
   * - refusals
     - 3/4/5
     - 11800
     - 65
     - 28
     - 28
   * - backlog
     - 2/2/10
     - 3960
     - 528
     - 28
     - 28
   * - backlog
     - 0/1/20
     - 3960
     - 1056
     - 28
     - 28
   * - backlog
     - 2/4/15
     - 6336
     - 768
     - 28
     - 28
   * - backlog
     - 0/3/15
     - 6336
     - 767
     - 28
     - 28
   * - backlog
     - 2/5/10
     - 8642
     - 512
     - 28
     - 28
   * - backlog
     - 0/6/20
     - 8642
     - 1022
     - 28
     - 28
   * - backlog
     - 2/8/15
     - 10944
     - 768
     - 28
     - 28
   * - backlog
     - 0/7/15
     - 10944
     - 767
     - 28
     - 28
   * - backlog
     - 2/9/10
     - 13250
     - 544
     - 28
     - 28
   * - backlog
     - 0/10/20
     - 13250
     - 1086
     - 28
     - 28
   * - backlog
     - 2/12/15
     - 15696
     - 792
     - 28
     - 28
   * - backlog
     - 0/11/15
     - 15696
     - 791
     - 28
     - 28
   * - backlog
     - 2/13/10
     - 18073
     - 117
     - 28
     - 28
   * - backlog
     - 0/14/20
     - 18073
     - 232
     - 28
     - 28
   * - odd_positions
     - 3/15/20
     - 2900
     - 2008
     - 28
     - 28
   * - odd_positions
     - 1/0/10
     - 4185
     - 716
     - 28
     - 28
   * - odd_positions
     - 1/10/15
     - 7415
     - 261
     - 28
     - 28
   * - odd_positions
     - 3/5/15
     - 7415
     - 260
     - 28
     - 28
   * - resets_traffic
     - 0/1/20
     - 3100
     - 216
     - 28
     - 28
   * - resets_traffic
     - 3/2/5
     - 3100
     - 55
     - 28
     - 28
   * - resets_traffic
     - 1/3/10
     - 1300 (segment 1)
     - 111
     - 28
     - 28
   * - resets_minimum
     - 2/9/5
     - 2250
     - 149
     - 28
     - 28
   * - resets_minimum
     - 0/10/5
     - 1300 (segment 1)
     - 21
     - 28
     - 28
   * - resets_minimum
     - 3/11/10
     - 1910 (segment 12)
     - 89
     - 28
     - 28
   * - engine_drop
     - 0/1/5
     - 2900
     - 889
     - 28
     - 28
   * - engine_drop
     - 1/2/5
     - 4200
     - 744
     - 28
     - 28
   * - engine_drop
     - 2/3/5
     - 5500
     - 390
     - 28
     - 28
   * - engine_drop
     - 3/4/5
     - 6800
     - 244
     - 28
     - 28
   * - engine_drop
     - 3/5/10
     - 10300
     - 134
     - 28
     - 28
   * - overload
     - 1/2/10
     - 6100
     - 241
     - 28
     - 28
   * - overload
     - 2/3/10
     - 6100
     - 241
     - 28
     - 28
   * - overload
     - 0/1/5
     - 6100
     - 120
     - 28
     - 28
   * - overload
     - 3/4/5
     - 6100
     - 120
     - 28
     - 28
   * - overload
     - 2/5/10
     - 1300 (segment 1)
     - 111
     - 28
     - 28

Random start of the RTL
-----------------------

The RTL was first run from random contents as well, and failed 3 of 4 seeds
of the workload run (seeds 1, 2 and 7), with outputs appearing before any
carrier was live. A trace of seed 1 shows the cause:

::

   u_dsp_reset.released        0 at time 0, 1 at 104.9 ns
   g_mac[0].u_mac.start_delay  00001001 from time 0 until the unit's gate opens at 39,935 ns

The reset synchronizer's output started low, so the initial reset gave the
asynchronous resets no falling edge. Registers on the free-running clock are
cleared at their next clock edge, but the MAC start pipeline sits behind a
clock gate that stays closed during reset and kept its random start. This is
an artifact of two-state simulation, because the hardware reset is level
sensitive. The RTL runs of this record therefore start from zeros, as the
sign-off bench does. The netlist passes seeds 1, 2, 3 and 7 of the same run.

Checks of the check
-------------------

``make add-drop-test`` builds the RTL bench, runs it, and gives the report
three bad inputs made from the single_carrier log by the files in
tests/cases/add_drop. Each is rejected for its own reason:

::

   run_bad: late_output rejected: FAIL output of segment 0 sample 5305 (tag 8) came 29 clocks after its capture, expected 28
   run_bad: unparsed rejected: FAIL build/add_drop/bad/unparsed.log:5: unparsed line: record output 0 2003
   run_bad: missing rejected: FAIL build/add_drop/bad/netlist/single_carrier.log: no such file
   run_bad: pass, the report failed on every bad input

To confirm that the netlist view simulates the cells, the add_drop run was
built once with the XOR2 model inverted. It failed with
``BENCH FAIL (2794 errors)``, the first being a wrong ``STATUS`` read at
scenario line 17.

Not checked
-----------

The simulations have no delays, so they say nothing about timing. The
netlist is the logical netlist of the database, so the 64 clock tree nets
left open by the ECO route are connected here, and the figures hold for the
layout only once those opens are repaired. The netlist was run from one
random start, against four in the sign-off gate-level simulation. The live
carriers on each side of a strobe are taken from the reference model, and
the testbench confirms them only through the ``STATUS`` reads of each
scenario and the tags of the outputs. The overload run is the only one in
test mode, as in the sign-off bench.

Commands
--------

::

   make add-drop          # 29 s RTL build, 149 s netlist build, 3 min 11 s in all
   make add-drop-test     # 33 s

The netlist runs took 7.5 s together (1.4 s for backlog), the RTL runs 1.8 s.
The report is build/add_drop/report.txt.
