Hold repair at global route and the route database at sign-off
=============================================================

The first full run repaired all timing in the ECO stage on the routed
database, which changed 470 nets and 182 cells and then routed them again.
Hold in particular was left to the ECO: the route stage read -0.14 ns at the
slow corner and -0.07 ns at the fast corner after detailed routing. This
run moves hold repair ahead of detailed routing and checks the route
stage's own database with the sign-off command.

Changes
-------

Three commits change the stages behind the route database.

.. list-table::
   :header-rows: 1

   * - Commit
     - Stage
     - Change
   * - 7d1385b
     - clock tree
     - dsp_clk carried from the port to the tree root by buffers, clock gates
       moved to the middle of their registers, buf_4 leaf buffers, far leaves
       moved to a nearer branch point (clock_tree_slew.rst)
   * - ff1ccfb
     - placement
     - a tie cell's run of pins ends 50 um from its first pin, so that no run
       spans two macro rows
   * - e26e44f
     - route
     - antenna diodes ahead of the repair, hold repaired at global route with
       a margin of 0.06 ns, the electrical repair run again behind the hold
       cells, no pin buffer in front of a clock gate

In the first attempt the electrical repair ran only ahead of the hold repair.
The hold cells then drove the RAMs' long enable nets, and the global route
estimate read 1.79 ns of slew at g_mac[0].u_mac.u_history.u_macro/B_REN. With
the second repair pass the estimate showed no slew, capacitance or fanout
violation before detailed routing.

The shared tie cells were found through the same estimate: tielo_49 drove 16
pins of the coefficient RAMs of units 2 and 3, 330 um apart, with 1.16 ns of
slew at B_BM[0].

Route stage
-----------

The whole flow from placement ran with ``make route THREADS=4`` at e26e44f
(build/flow, the placement, clock tree and route stages). From the route
log:

::

   route: global route
   wns max -0.97
   tns max -92.38
   worst slack min -0.10
   [INFO RSZ-0034] Found 192 slew violations.
   [INFO RSZ-0038] Inserted 189 buffers in 158 nets.
   [INFO RSZ-0046] Found 287 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   route: global route after repair
   wns max -0.97
   tns max -85.65
   worst slack min 0.02

The hold repair reached its margin mostly by resizing (287 endpoints, area up
0.3%, three hold cells). Global routing had no overflow (usage 20.5%).
Detailed routing ended at 0 markers.

Sign-off on the route database
------------------------------

The route database, which already holds its fill, was streamed out without
the ECO (final.tcl and stream.py in a clean clone of 54e5634 whose
build/flow/eco held a copy of the route checkpoint) and read by
``signoff run signoff/ddc_pool.toml -j 8`` in that clone:

::

   FAIL  parasitics   3 of 4 items passed
           fail pending/*: nothing fails under the pending row ddc_pool:parasitics:*: remove the row
   FAIL  electrical   15 of 20 items passed
           fail slew/func/slow_1p08V_125C: 13 pins over; worst _57806_/B 0.8024 ns (at most 0.6)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_mac[2].u_mac.u_history.u_macro/B_DOUT[5] 65.51 fF (at most 64)
   FAIL  slack        35 of 37 items passed
           fail setup/func/slow_1p08V_125C: -0.12382 ns (at least 0), g_engine[1].mix_slot_reg/Q to g_engine[1].u_cic.g_component[0].integrator3[22]_reg/D; 16 of 10506 endpoints miss, by 0.8274 ns in all
           fail pending/hold/*: nothing fails under the pending row ddc_pool:slack:hold/*: remove the row
   FAIL  routing      7 of 9 items passed
           fail pending/opens: nothing fails under the pending row ddc_pool:routing:opens: remove the row
           fail pending/rules/*: nothing fails under the pending row ddc_pool:routing:rules/*: remove the row
   FAIL  lvs          11 of 12 items passed
           fail pending/opens: nothing fails under the pending row ddc_pool:lvs:opens: remove the row
   FAIL  drc          3 of 4 items passed
           fail pending/rule/*: nothing fails under the pending row ddc_pool:drc:rule/*: remove the row
   SIGNOFF FAIL ddc_pool (not signed off): 22 passed; failed: routing, drc, lvs, parasitics, slack, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

The failures under routing, DRC, LVS, parasitics and hold are pending rows
of the first run that no longer fail: this database has no open, router
marker, DRC error or hold miss in either mode at any corner. The record
check compares with runs/signoff.csv of the first run, which this run, made
without ``--record``, does not replace. Hold slack at the worst endpoint in
the sign-off reports is +0.069 ns (shift, fast corner).

.. list-table::
   :header-rows: 1

   * - Check
     - First full run (ECO database of 4b23123)
     - Route database of e26e44f, no ECO
   * - setup, slow corner
     - +0.064 ns
     - -0.124 ns, 16 endpoints
   * - hold, slow, typical, fast
     - -0.128, -0.168, -0.176 ns
     - met in both modes at every corner
   * - slew, slow corner
     - 25 pins, worst 1.10 ns
     - 13 pins, worst 0.80 ns
   * - capacitance, slow corner
     - 79.7 fF
     - 65.5 fF
   * - fanout
     - 16 at clkbuf_0_apb_clk
     - none
   * - routing, LVS, parasitics
     - 64 open clock nets, 128 markers
     - pass
   * - DRC
     - 128 errors on Metal4 and Metal5
     - pass (the one failing item is the pending row of the first run)

ECO on the route database
-------------------------

``make final THREADS=4`` at 54e5634 ran the ECO stage on this database. The
repair session resized 54 cells and added 43 hold cells and one buffer (107
cells new, resized or moved, 363 nets changed), and the routing stage
released 580 neighbours and held 52,335 nets. The held-net routing ran its
three passes:

.. list-table::
   :header-rows: 1

   * - Pass
     - Nets released from markers
     - Markers after 16 iterations
     - Markers at the end of the pass
   * - 1
     - none
     - 118
     - 234 after the antenna rounds
   * - 2
     - 107
     - 20
     - 20
   * - 3
     - 10
     - 4
     - 4

The last four markers are two Metal2 spacing places of net _25649_ against
the held nets net21387 and _25654_, and the stage failed as its rule says.
The 43 hold cells come from the margin of 0.06 ns on endpoints that sign-off
passes. With hold repaired only where it is missed (7596ad8) the repair
session on the same database changes 66 cells and 281 nets, with two hold
cells. The stage now runs up to five passes while the marker count falls.

What is left
------------

No sign-off run has read an ECO database of this flow. Setup at the slow
corner and the slew and capacitance misses are what the ECO stage repairs.
The clock trunks still drop to Metal3 away from their pins, and the upper
macro channel is still empty (macro_channels.rst).
