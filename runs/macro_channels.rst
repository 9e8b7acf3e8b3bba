Placement: MAC units in their macro channels
============================================

The macro stack holds one row per MAC unit. Rows 0 and 1 face each other across
the upper channel, and rows 2 and 3 across the lower one. In the placement of
the first sign-off run, the upper channel held few cells and most of unit 0's
logic sat east of the stack.

Cause
-----

The halos, cut rows and channel sizes of both channels are the same. Each
channel is 1142.8 x 190.0 um with 44 rows over 87.5% of its area, and the halo
blockages take 11,428 um2 of each. The channels differ in what pulls cells into
them.

Units 0 and 1 take the in-phase half of each history word (``B_DOUT[31:16]``),
whose pins lie in the east half of the history RAM. Every read pin of these
units is therefore east of x = 1065 um, and the west third of the upper channel
has no pins that they use. The datapath between the capture registers and the
partial sums has no other anchor, so the placer moved it east towards the sum
tree. Unit 3's datapath left its channel in the same way. The lower channel lies
at the height of the core's centre, next to the mixers and CICs, and CIC engine
1 (275 registers) and the scheduler (216 registers) filled it instead.

Cells by region in the placed database of the first sign-off run:

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - Cell area (um2)
     - Unit 0
     - Unit 1
     - Unit 2
     - Unit 3
   * - upper channel
     - 3,861
     - 53,060 (24.4%)
     - 1,168
     - 2,467
     - 0
     - 0
   * - lower channel
     - 6,705
     - 108,439 (49.9%)
     - 104
     - 32
     - 2,314
     - 64
   * - east of the stack
     - 5,778
     - 92,072 (26.0%)
     - 1,451
     - 150
     - 264
     - 2,542

A unit's cells are its named registers and the logic that feeds only that
unit's registers. The distribution at global placement was the same (1,162 and
2,457 unit cells in the upper channel), so detailed placement plays no part.

First attempt: fences at global placement
-----------------------------------------

This attempt is not in the flow, whose placement is unchanged. A trial copy
of flow/global_place.tcl fenced each unit into the half of its channel in front of
its own RAM pins during global placement, and removed the fences afterwards so
that later buffers could be legalized anywhere. The read-back register of unit
0 is named after the port, so it was found from its RAM. The halo blockages
were taken away during global placement and put back afterwards, because the
placer counts them against each fence's free area and diverged (GPL-0305) with
them in place.

Buffers that the timing-driven passes keep join no fence. With them kept, they
were placed outside the channels, and unit 0's product path read -5.04 ns at
global placement. The repairs of those passes were therefore made virtual
(``-keep_resize_below_overflow 0``), and place.tcl buffered the legal
placement.

Results
-------

Slow corner, placement parasitics, ideal clocks (flow/place.tcl and the same
settings for each RAM). Read is the worst path from a RAM's clock pins, write
the worst path to its other inputs. RAM nets are the half-perimeter lengths of
every signal net on the unit's two RAMs, clocks and tie cells aside.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - cells in upper, lower channel
     - 3,861, 6,705
     - 5,656, 5,587
   * - unit cells inside their channel (units 0 to 3)
     - 1,168, 2,467, 2,314, 64
     - 2,708, 2,620, 2,570, 2,591
   * - capture register to RAM pin, mean (um)
     - 81 to 137
     - 18 to 40
   * - RAM nets, total and longest (um), unit 0
     - 42,920, 679
     - 41,851, 802
   * - unit 1
     - 40,560, 731
     - 41,180, 802
   * - unit 2
     - 39,237, 743
     - 41,928, 802
   * - unit 3
     - 33,224, 743
     - 35,790, 802
   * - RAM read slack (ns), units 0 to 3
     - 0.156, 0.735, 0.402, 0.376
     - 0.813, 0.813, 0.718, 0.773
   * - RAM write slack (ns), units 0 to 3
     - 4.085, 4.101, 4.381, 4.392
     - 3.711, 3.720, 3.957, 4.261
   * - WNS, TNS (ns)
     - -0.30, -6.27
     - -4.12, -1831.70
   * - design area, share of the core
     - 1,383,513 um2, 50.9%
     - 1,404,436 um2, 51.6%
   * - global placement overflow, routing congestion
     - 0.099, 1.0618
     - 0.0998, 1.0400

Before, unit 0's worst read path ran to the read-back register
``coef_a_rdata[15]_reg``. After the fix every read path ends at a capture
register.

What is open
------------

The fences were not kept. Without the kept timing-driven buffers, the
mixers, CIC engine 1 and the scheduler fail setup by up to 4.12 ns:

::

   g_engine[0].u_mixer.cosine_magnitude[6]_reg/D (sg13g2_sdfrbpq_1)    6.57   10.69   -4.12 (VIOLATED)
   g_engine[1].u_cic.g_component[0].integrator2[24]_reg/D (sg13g2_sdfrbpq_1)    6.63   10.75   -4.12 (VIOLATED)

The worst path is the select of engine 1's shared positions through a fanout
tree of ten small buffers built by repair_design after placement. The kept
timing-driven buffers must come back, with the buffers on a unit's own nets put
inside its fence. This was not tried.

The longest RAM input net grew from 743 to 802 um, because the scheduler and
write logic no longer sit in the channels. flow/report.tcl at the placement
stage propagates the unbuffered dsp_clk net (24 ns of latency), so its read
path slacks (-21.38 ns before, -24.33 ns after) say nothing about placement
and were not used. Clock tree, routing and sign-off were not run on this
placement.

Second attempt: timing-driven buffers in the fences
---------------------------------------------------

This attempt is not in the flow either. A second trial copy of
flow/global_place.tcl fences the units as the first attempt did, with the
halo blockages lifted during global placement, but keeps the buffers of the
timing-driven passes. The placer gives those buffers no group and keeps them
out of every fence. Once global placement ends, each new buffer is traced up
to the original driver of its net and down to the original loads, and it
joins the unit that holds more than half of those pins. A joined buffer is
moved to the middle of the pins that it connects, clamped into its fence, and
the legalization in flow/place.tcl does the rest. The fences are then removed
as before.

::

   global_place: 8395 new buffers, 311 in unit 1, 333 in unit 2, 318 in unit 3, 338 in unit 0 join a fence

The joined buffers were first placed by an incremental global placement
(``global_placement -incremental``), with the joined buffers unplaced and every
other cell held. The overflow stayed at 0.32 while the other cells were held,
and the pass that followed moved every cell and raised the HPWL from 1,760,000
to 2,337,000 um. That placement failed setup by 3.06 ns (TNS -283.00 ns) on the
units' product registers, and it was not kept.

Results
~~~~~~~

The baseline is the placed database of the flow before this change, measured
with the same script as this attempt. The first attempt's figures are those
of the table above. This measurement does not reproduce that table's baseline
capture distances (81 to 137 um) or write slacks (4.085 to 4.392 ns), so the
first attempt's figures for these two rows are left out. Capture distance is the mean
distance from a RAM output pin to each register that it loads, through
buffers where there are any. Write slack is the worst path to any RAM input
other than the clocks (the enables bind).

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline
     - First attempt
     - Second attempt
   * - cells in upper, lower channel
     - 3,928, 6,824
     - 5,656, 5,587
     - 5,678, 5,534
   * - unit cells inside their channel (units 0 to 3)
     - 1,197, 2,484, 2,330, 68
     - 2,708, 2,620, 2,570, 2,591
     - 2,786, 2,676, 2,650, 2,654
   * - capture register to RAM pin, mean (um), units 0 to 3
     - 159, 96, 96, 308
     -
     - 75, 84, 55, 73
   * - RAM nets, total and longest (um), unit 0
     - 42,932, 679
     - 41,851, 802
     - 48,305, 894
   * - unit 1
     - 40,560, 731
     - 41,180, 802
     - 49,614, 894
   * - unit 2
     - 39,237, 743
     - 41,928, 802
     - 46,706, 830
   * - unit 3
     - 33,224, 743
     - 35,790, 802
     - 40,027, 781
   * - RAM read slack (ns), units 0 to 3
     - 0.156, 0.735, 0.402, 0.376
     - 0.813, 0.813, 0.718, 0.773
     - 0.777, 0.733, 0.717, 0.724
   * - RAM write slack (ns), units 0 to 3
     - 2.109, 2.125, 2.380, 2.391
     -
     - 1.569, 1.336, 1.234, 1.212
   * - WNS, TNS (ns)
     - -0.30, -6.21
     - -4.12, -1831.70
     - -0.55, -33.20
   * - design area, share of the core
     - 1,387,323 um2, 51.0%
     - 1,404,436 um2, 51.6%
     - 1,404,373 um2, 51.6%
   * - global placement overflow, routing congestion
     - 0.0990, 1.0618
     - 0.0998, 1.0400
     - 0.0991, 1.0617
   * - legalized HPWL (um)
     - 1,793,944
     -
     - 2,052,720

Every unit now sits in its channel, and the read slacks are those of the
first attempt. Setup at placement is 0.25 ns short of the baseline. The worst
paths are no longer the mixers but the select of CIC engine 0, which runs from
``g_engine[0].mix_slot_reg`` through a tree of five buffers (1.81 ns to its
mux), and the units' product registers:

::

   g_engine[0].u_cic.g_component[1].integrator1[46]_reg/D (sg13g2_sdfrbpq_1)    6.64    7.19   -0.55 (VIOLATED)
   coef_raddr_old[1]_reg/D (sg13g2_sdfrbpq_2)    6.67    7.15   -0.48 (VIOLATED)
   g_mac[3].u_mac.product_lower[22]_reg/D (sg13g2_sdfrbpq_1)    6.68    7.13   -0.45 (VIOLATED)

The clock tree stage was run on this placement. Its timing repair leaves one
endpoint 1 ps short, where the baseline has 46 ps to spare. The baseline
column is flow/report.tcl on the clock tree database of the baseline
placement.

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - Baseline
     - Second attempt
   * - worst setup slack, TNS at the slow corner (ns)
     - +0.046, 0
     - -0.001, -0.001
   * - worst setup endpoint at the slow corner
     - CIC engine 0 (``comb_output[21]_reg``)
     - ``g_mac[2].u_mac.product_upper[23]_reg``, the only one below zero
   * - hold at the slow, fast corner (ns)
     - +0.070, +0.05
     - +0.124, +0.05
   * - macro input hold, worst at slow, fast (ns), negative pins
     - 0.07, 0.05, none of 353
     - 0.12, 0.06, none of 353

What is open
~~~~~~~~~~~~

TNS at placement is -33.20 ns against -6.21 ns, and the legalized HPWL is 14%
longer. Most of the TNS lies on the integrators of CIC engine 0 (20.17 ns over
82 endpoints) and on the coefficient read addresses (5.30 ns over 16), which
carry 0.04 ns and nothing in the baseline. The units' product registers add
3.13 ns over 15 endpoints, against 0.55 ns over 6. Why engine 0 and the read
addresses lost most was not isolated.

As in the first attempt, the RAM nets are longer than before (longest 894 um
against 743 um), and the write slacks are about 0.8 ns lower, though still
positive.

The units gather in the middle of their fences. The west third of the upper
channel holds 396 of its 5,678 cells and that of the lower channel 900 of
5,534, against 67 and 2,411 in the baseline.

Routing and sign-off were not run on this placement, and the flow keeps
its unfenced placement, because this one trades 27 ns of TNS at placement and
longer RAM nets for the read slack that the unfenced flow already meets after
routing.

Third attempt: turned and swapped RAMs
--------------------------------------

This attempt changes the floorplan alone. Placement runs unchanged and
without fences, by ``make place THREADS=4`` on the netlist with
register-level clock gating. That netlist is smaller than the one of the first
two attempts, so the die is 2018.40 x 1345.68 um, the stack spans x = 630.2 to
1773.1 um, the upper channel lies between y = 1007.4 and 1197.4 um and the
lower one between y = 533.4 and 723.4 um.

Where the logic lands
~~~~~~~~~~~~~~~~~~~~~

In the placement of the unchanged floorplan, unit 1 sits in the middle and the
east of the upper channel, and unit 0 along the north side of its east half
and beyond the stack, with 1,086 of its 2,665 cells east of it. The west third
of the upper channel holds 115 cells. Unit 2 fills the east half of the lower
channel. Unit 3 sits east of the stack beside row 3, because CIC engine 1 and
part of the scheduler take the west half of the lower channel.

Variants
~~~~~~~~

The bits of a data bus lie in order along the south edge of a RAM, bit 0 at
the west end of an unturned RAM. Units 0 and 1 read bits 31 to 16 of the
history word, so the pins that they read are the east half of the history RAM
and the whole coefficient RAM (x = 980 to 1773 um). Two variants bring such
pins to the west of the channel. Rows 2 and 3 are unchanged in both.

* Turned. The history RAMs of units 0 and 1 are turned east for west (MY in
  row 0, R180 in row 1). Bits 31 to 16 then lie between x = 630 and 980 um.
* Swapped. In rows 0 and 1 the coefficient RAM stands west and the turned
  history RAM east of it, so every pin that the two units read lies between
  x = 630 and 1418 um.

A small change of the floorplan moves the placement a long way. The unchanged
and the turned floorplans were therefore each placed a second time with the
whole stack one site (0.48 um) further east, and the two placements of the
unchanged floorplan give the scatter against which a difference is judged.

Measurement
~~~~~~~~~~~

Every figure comes from the placed database of its run
(build/flow/place/ddc_pool.odb after ``make place``).

* Unit cells are counted as in the first attempt, each cell at its centre.
* RAM nets of a unit are the half-perimeter lengths of every signal net on its
  two RAMs, clocks and tie cells aside, as in the tables above. A write bus
  net that reaches several RAMs counts in each of their units. The RAM nets are
  also summed with each net once, as half-perimeter and as global route.
* Slack is taken at the slow corner with placement parasitics and ideal clocks,
  under the functional SDC with the test inputs free, as flow/place.tcl times
  it. Read is the worst path from the clock pins of a unit's RAMs. Write is the
  worst path from a register to their other inputs. The paths from the
  scan_en port bind the enables at 0.9 to 3.0 ns in every run, with no pattern,
  and are left out.
* Total wire is the HPWL after detailed placement (DPL-0022 in the place log)
  and the length (GRT-0018) of ``global_route`` on the placed database with
  the layer settings of flow/route.tcl. The clock nets are not yet buffered
  and are part of both.
* Power is an estimate by OpenSTA ``report_power`` at the typical corner with
  placement parasitics and ideal clocks, under the same SDC, and with an
  activity of 0.1 per clock and a duty of 0.5 on every net that is not a
  clock, the test inputs included. It counts the flip-flops, the logic, the
  clock gates with the unbuffered clock nets, and the RAMs with their typical
  model. The clock tree is not yet built, so its buffers are missing. The
  figure compares floorplans and is not the power of the block.

These figures were taken by scripts run on the databases, which are not kept
in the repository.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Unchanged
     - Unchanged, one site east
     - Turned
     - Turned, one site east
     - Swapped
   * - unit cells in the upper channel, units 0 and 1
     - 1,502, 2,507
     - 1,371, 2,432
     - 2,136, 2,620
     - 2,074, 2,650
     - 2,585, 2,652
   * - unit 0 cells east of the stack
     - 1,086
     - 1,197
     - 523
     - 544
     - 67
   * - cells in the west third of the upper channel
     - 115
     - 91
     - 467
     - 439
     - 669
   * - unit cells in the lower channel, units 2 and 3
     - 2,585, 206
     - 2,514, 221
     - 2,559, 219
     - 2,569, 205
     - 1,922, 104
   * - RAM nets (um), units 0 to 3
     - 41,430, 41,692, 41,459, 33,259
     - 42,852, 40,605, 41,848, 31,224
     - 41,442, 46,374, 44,087, 35,329
     - 42,072, 44,151, 42,788, 35,025
     - 32,582, 48,774, 40,906, 42,576
   * - longest RAM net (um), units 0 to 3
     - 680, 727, 727, 727
     - 673, 698, 698, 698
     - 930, 930, 886, 741
     - 933, 933, 905, 851
     - 814, 884, 1,008, 1,001
   * - all RAM nets once, HPWL and global route (um)
     - 87,008, 160,654
     - 86,379, 156,355
     - 107,579, 173,268
     - 104,540, 168,746
     - 115,131, 187,639
   * - of these, history write data
     - 22,739, 35,712
     - 23,430, 37,577
     - 38,455, 49,219
     - 38,475, 49,694
     - 33,887, 52,589
   * - RAM read slack (ns), units 0 to 3
     - 0.169, 0.743, 0.351, 0.210
     - 0.191, 0.780, 0.405, 0.186
     - 0.168, 0.658, 0.371, 0.091
     - 0.277, 0.666, 0.406, 0.140
     - 0.693, 0.771, 0.153, 0.116
   * - RAM write slack (ns), units 0 to 3
     - 4.654, 4.755, 4.839, 4.484
     - 4.426, 4.434, 4.185, 4.172
     - 4.383, 4.400, 4.133, 3.927
     - 4.069, 4.206, 4.475, 4.414
     - 4.072, 4.082, 4.440, 4.778
   * - WNS, TNS at placement (ns)
     - -1.05, -65.59
     - -0.84, -34.69
     - -0.84, -22.36
     - -0.51, -20.49
     - -1.28, -49.21
   * - HPWL after detailed placement (um)
     - 1,772,330
     - 1,713,753
     - 1,744,185
     - 1,732,207
     - 1,785,961
   * - global route (um), overflow
     - 2,921,011, 0
     - 2,851,588, 0
     - 2,878,322, 0
     - 2,864,980, 0
     - 2,979,979, 0
   * - power estimate, of it logic (mW)
     - 68.98, 9.21
     - 68.76, 8.99
     - 68.88, 9.11
     - 68.83, 9.06
     - 68.96, 9.16

Unit 0's worst read path ends at the read-back register (``coef_a_rdata``)
in every run. The placer puts that register in the lower channel, on its way
to the register file. The turned floorplan was placed a third time and gave
the same HPWL and TNS to the last digit.

With the history RAMs turned, unit 1 moves west into the free half of the
channel and unit 0 follows into the room that it leaves. The channel then
holds 77 to 78% of unit 0 (52 to 56% before) and 98% of unit 1 (91 to 93%).
The total wire and the power estimate lie between the two placements of the
unchanged floorplan. Taken over each pair, the HPWL is 0.3% lower, the global
route 0.5% lower and the power estimate 0.01 mW lower, well inside the 3.3% by
which the two unchanged placements differ in HPWL. TNS at placement falls from
-65.6 and -34.7 ns to -22.4 and -20.5 ns.

The RAM nets grow by about 19,000 um of half-perimeter and 12,500 um of global
route, mostly on the history write bus. A write data bit now reaches its pin at
mirrored places in rows 0 and 1 and in rows 2 and 3, so the longest such net
spans 930 um (``hist_wdata[25]``). The write slack is 0.24 ns lower on average
and stays above 3.9 ns. Unit 1's read slack drops by about 0.1 ns to 0.66 ns.

The swapped floorplan puts units 0 and 1 almost whole into the channel, but
its HPWL and global route lie above both unchanged placements, its RAM nets
are the longest, WNS falls to -1.28 ns, and the lower channel loses unit 2
(661 cells east of the stack) while unit 3 moves south of row 3 (1,906 cells).

Clock tree stage
~~~~~~~~~~~~~~~~

flow/cts.tcl and then flow/report.tcl at each corner were run on the four
placements of the unchanged and the turned floorplans, the first turned one
by ``make cts THREADS=4``. The power estimate is made as at placement, with
the built tree and propagated clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Unchanged
     - Unchanged, one site east
     - Turned
     - Turned, one site east
   * - setup WNS, TNS at the slow corner (ns)
     - -0.11, -1.46
     - -0.13, -0.32
     - -0.47, -6.32
     - -0.38, -4.01
   * - worst setup endpoints
     - CIC engine 1 integrators
     - CIC engine 0 and mixer 0
     - CIC engine 1 integrators
     - CIC engine 1 integrators
   * - hold at the slow, fast corner (ns)
     - +0.08, +0.05
     - +0.09, +0.05
     - +0.09, 0.00
     - +0.10, -0.03
   * - macro input hold, worst at slow, fast (ns)
     - 0.10, 0.05
     - 0.09, 0.05
     - 0.13, 0.05
     - 0.17, 0.05
   * - power estimate, of it clock (mW)
     - 109.63, 43.47
     - 107.21, 41.31
     - 108.36, 42.34
     - 109.68, 43.58

The advantage at placement is gone after the tree stage's repair. Both turned
runs end 0.25 to 0.36 ns worse in setup than both unchanged ones, and every
listed endpoint of theirs (the 20 worst) is an integrator of CIC engine 1. Why
that engine loses was not isolated. The turned placements put 275 and 371 of
its cells south of the stack, against 16 and 23. The power estimates of the
turned runs differ from the unchanged ones by less than the 2.4 mW between
those two, and are 0.6 mW higher on average.

flow/cts.tcl takes only MX as facing north, so it dropped the clock buffer of
unit 1's history RAM, which is R180, 8 um inside the RAM. The legalizer moved
it to y = 1020.6 um, the height of the buffer of the MX coefficient RAM beside
it, so the tree came to no harm.

Verdict
~~~~~~~

Neither variant is kept, and flow/floorplan.tcl keeps the unturned RAMs. The
turned floorplan moves most of unit 0 into the upper channel with no change of
the wire or the power estimate beyond the scatter. It leaves a fifth of unit 0
east of the stack, and at the clock tree stage it costs about 0.3 ns of setup
and up to 0.08 ns of hold at the fast corner. The swapped floorplan raises the
wire. The upper channel stays open after this third attempt.

What is open
~~~~~~~~~~~~

Unit 3 sits outside the lower channel in every run, because CIC engine 1 and
part of the scheduler fill its west half. None of the attempts changed the
lower pair of rows.

If a turned RAM is taken up again, the clock tree, route and ECO stages
(flow/cts.tcl, flow/route.tcl, flow/eco.tcl, flow/trunk_eco.tcl) must count
R180 as facing north, and the specification's floorplan section must give
the turned orientations.

Routing and sign-off were not run on these floorplans. The scatter rests on two
placements of each floorplan. The die of these runs was sized from the gated
netlist, 2.7% smaller in area than the outline frozen with the RTL, to
which the flow has since returned (runs/register_gates.rst), so the channels
of the final floorplan are slightly wider than measured here.
