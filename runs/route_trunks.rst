Clock trunks routed by the route stage
======================================

The route stage now meets the trunk rule itself. It routes the clock trunks
before any signal, on Metal4 and Metal5 at double width, and holds them as
fixed wires while the signals are routed. In release 1.1 the rule was met
only by the trunk stage and a second ECO round after the first ECO
(runs/clock_trunks.rst), which took 86 of the flow's 240 minutes.

Route stage
-----------

The stage runs in two sessions.

1. flow/route_trunks.tcl reads the clock tree checkpoint, gives the trunk
   rule to every trunk net, routes globally and repairs slew, capacitance and
   hold as before. Every other net is then made a special net without wires,
   with its global route guides kept aside, and the router's lowest layer is
   set to Metal4. The trunks are detailed-routed alone, so that each reaches
   its pins by a via stack while no signal wire covers them. Antenna diodes
   follow (see below), and the guides are put back (their count is
   compared). The session saves the checkpoint route_trunks.
2. flow/route.tcl reads that checkpoint. Each trunk becomes a special net
   with special wires over its own wires, and its own wire is detached and
   kept aside. The signals are routed with their antenna rounds, and the
   trunks are then made plain nets again with their own wires. The whole
   layout is checked with the router's checker, and signal nets named in a
   marker are routed again with the trunks held, up to three times. Every
   trunk's shapes are compared with those that left the first session, and
   a difference stops the stage.

A trunk is a clock net whose loads are all buffers, inverters and clock gate
clock pins (sg13g2_slgcp_1 CLK). The tree stage gives the rule only to nets
that drive buffers and inverters, so the route stage gives it to the nets
into clock gates and to the tree nets that its far-pin buffers leave without
a register. check-trunks counts a gate's clock pin as a tree load in the
same way.

Three faults of the tools shaped the sessions:

.. list-table::
   :header-rows: 1

   * - Fault
     - Seen on
     - Change
   * - With the lowest layer at Metal4, the router still reads the hidden
       nets' guides and stops on those cut off below it (``[ERROR DRT-0218]
       Guide is not connected to design``).
     - release 1.1's clock tree database, first trunk session
     - hidden nets' guides kept aside and put back
   * - Within one session the router keeps the nets that it read as special,
       so the signal route stopped on every signal net's guides (DRT-0218).
     - r12 netlist, af34608
     - signals routed in a session of their own
   * - The router reads a held trunk's guides (DRT-0218 on 108 of the 572
       trunks), rewrites a held trunk's own wire from its special wires (572
       of 572 changed), and crashes writing access points over those that
       the first session saved (``dbITerm::setAccessPoint``, after 36
       minutes of routing to 0 markers).
     - r12 netlist, bf2bdfd and 78a4485
     - held trunks lose their guides and their wire is detached while held;
       access points cleared at the start of the signal session

The last two changes were tried on the route_trunks checkpoint with only 300
signal nets routed before the full run: the router finished, put no wire on
a held trunk, and all 572 trunks came out unchanged.

Antenna ratios on trunk nets
----------------------------

The stricter deck (scripts/antenna_strict.sh) found one gate over the limit
in release 1.1's trunk flow, the leaf buffer
``clkbuf_leaf_48_g_engine[0].engine_clk`` at 200.33, which release 1.1 fixed
by naming it in flow/antenna_gates.txt. OpenROAD's antenna checker, run on
that trunk stage database (``check_antennas -net
clknet_5_11_0_g_engine\[0\].engine_clk -verbose``), gives for the same pin:

::

   Layer: Metal4
     Partial area ratio:  197.56
     Cumulative area ratio:  199.74
     Required ratio:  200.00 (Cumulative area)

The partial ratio on Metal4 equals the deck's, but the checker starts its
cumulative sum at Via1 and leaves out the gate's own Metal1 pin, which the
deck counts. For sg13g2_buf_4 input A that pin is 0.1845 um2 of Metal1 over
0.3146 um2 of gate, 0.59 of the ratio, which is exactly the gap between
199.74 and 200.33. The largest such share among the library's input pins is
5.26 (sg13g2_sdfbbp_1 SET_B, from the cell LEF). A gate that the checker
puts within 5.3 of the limit can therefore fail the deck, and on a trunk
this happens where the Metal4 that reaches a buffer joins its driver only
through Metal5. flow/antenna_gates.txt is gone, and no gate is named by
hand.

The rule tried first was antenna repair with ``-ratio_margin 5`` in every
round on detailed wires. It does not reach the cumulative ratio. The stricter
deck on the GDS of the route_trunks checkpoint (r12 netlist, signals not yet
routed; ``scripts/antenna_strict.sh``, 3 minutes) finds one trunk gate:

::

   antenna_strict: 3 gate shapes over the kit's limit of 200, worst cumulative ratio 200.37, allowance 200
   antenna_strict: FAIL 12 items

The shapes are the input of ``clkbuf_leaf_42_clock_entry_4_net_regs``
(sg13g2_buf_4) on the trunk ``clknet_5_29_0_clock_entry_4_net_regs``, for
which the checker gives a cumulative ratio of 199.78 on Metal4 (again 0.59
below the deck). The trunk session's repair found no violation there, and
``repair_antennas -ratio_margin 5`` and ``-ratio_margin 10`` on the saved
checkpoint both found the same 9 signal nets and no trunk.
``check_antennas -net ... -verbose`` over all 572 trunks on that checkpoint
gives the cumulative ratio of each of their 1,657 load pins:

.. list-table::
   :header-rows: 1

   * - Cumulative ratio above
     - Trunk load pins
   * - 150
     - 7
   * - 180
     - 3
   * - 190
     - 2 (199.78, 194.90)
   * - 195
     - 1

A diode beside each trunk load pin whose cumulative ratio exceeds 190 (the
limit less the largest Metal1 share, rounded) takes these two, where a diode
at every gate that a trunk reaches through Metal4 and Metal5 would take all
1,657. A trial of that rule in the trunk session (each report read from
``check_antennas -net ... -verbose -report_file``, the diode placed at the
gate and legalised with every other cell locked, the trunk routed again)
gave:

::

   route: diode trunk_diode_0 beside clkbuf_leaf_42_clock_entry_4_net_regs/A, cumulative ratio 199.78
   route: diode trunk_diode_1 beside clkbuf_leaf_11_clock_entry_4_net/A, cumulative ratio 194.90
   route: 572 trunks routed first, 0 markers

check-trunks still passed (0 um below Metal4), but the stricter deck read the
same three gate shapes at 200.37. The router joins the diode with Metal4 as
its lowest layer, and the deck counts a diode only where it joins the gate
below the judged layer's island, so the diode must reach the gate's pin
below Metal4 (a Metal1 or Metal2 strap from the diode to the pin). That was
not tried, and the trial is not in the flow.

The deck lists only gates over the limit, so its reader now prints no ratio
when the report lists none, and says that no gate is over the limit.

Results
-------

check-trunks with gate clock pins counted as tree loads, on release 1.1's
final database (sig6 build), where the nets into the six coarse gates had no
trunk rule:

::

   pass  286 trunk nets found of 1126 clock nets
   clock gates: 4 trunk nets drive gate clock pins, 0 leaf nets drive gate clock pins beside registers
   FAIL  every trunk net carries CLOCK_TRUNK (4 without)
   FAIL  trunk wires on Metal4 and Metal5 are at double width (43 narrower)

Route stage on the r12 netlist (61 register gates; clock tree checkpoint of
/var/cache/ddc_pool/r12_build copied into this build, synthesis stamp
rewritten for this checkout's synth.tcl, which gives the same netlist):

::

   route: 572 trunk nets, 38 of them into clock gates, 56 given the trunk rule here
   Metal4          424417         52563           12.38%             0 /  0 /  0
   Metal5          532871         65092           12.22%             0 /  0 /  0
   route: global route after repair
   wns max -2.22
   tns max -132.64
   worst slack min -0.07
   route: 572 trunks routed first, 0 markers
   route: 406673 of 406673 guides of 50354 nets restored

The trunk session routed 118,462 um of trunk wire, 47,996 um on Metal4 and
70,466 um on Metal5, with none on Metal1 to Metal3 and 9,578 vias, in two
router iterations to 0 markers, and its antenna round added one diode.

check-trunks on that checkpoint (``ODB=build/flow/route_trunks/ddc_pool.odb
openroad ... scripts/check_trunks.tcl``), where the trunks are routed and
the signals not yet:

::

   pass  572 trunk nets found of 1697 clock nets
   clock gates: 38 trunk nets drive gate clock pins, 0 leaf nets drive gate clock pins beside registers
   trunk wire: 120325 um on Metal4 and Metal5, 0 um below them, at most 0.1 um from a pin
   pass  every trunk net carries CLOCK_TRUNK (0 without)
   pass  every trunk net is routed (0 without wires)
   pass  trunk wires run on Metal4 and Metal5 only (0 shapes below reach over 5.0 um from a pin)
   pass  trunk wires on Metal4 and Metal5 are at double width (0 narrower)
   check_trunks: every trunk is on Metal4 or Metal5 at double width

Its bad input (tests/cases/trunks/bad_trunks.tcl, with the same checkpoint as
its final database) takes the rule off ``clknet_1_1_0_clock_entry_4_net``
and runs ``clknet_1_1_0_g_engine\[0\].engine_clk``, a trunk into clock
gates, on 50.2 um of Metal2. The check fails on both, as it must.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, final database (sig6 build)
     - r12 netlist, route_trunks checkpoint
   * - Trunk nets
     - 282 (286 with gate clock pins counted)
     - 572
   * - Trunk nets into clock gates
     - 4, without the trunk rule
     - 38
   * - Trunk wire on Metal4 and Metal5
     - 81,736 um
     - 120,325 um
   * - Trunk wire below Metal4
     - 429 um, at most 3.9 um from a pin
     - 0 um, at most 0.1 um from a pin
   * - Stages that route trunks
     - route, trunk stage, second ECO round
     - route stage only

Signal session
~~~~~~~~~~~~~~

With the routers at THREADS (4) in place of the 8 of release 1.1, the signal
route reached 0 markers after seven iterations in 36 minutes, twice, with
the same lines:

::

   [INFO DRT-0199]   Number of violations = 16177.
   [INFO DRT-0199]   Number of violations = 2904.
   [INFO DRT-0199]   Number of violations = 2517.
   [INFO DRT-0199]   Number of violations = 71.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 2249903 um.

Release 1.1's route stage needed 17,426, 3,236, 2,917 and 52 markers in its
first four iterations. The first of the two runs crashed writing access
points (above). The second (58cd335) was stopped from outside during the
router's post processing (``make: *** [flow/flow.mk:92:
build/flow/route/ddc_pool.odb] Terminated``), so no route checkpoint exists
yet.

Whole route stage on the gated design
-------------------------------------

``make route THREADS=4`` ran both sessions to the end on the tree stage
database of d9d822b (branch r12, outline kept, spare cells, taps in three
passes), with the route stage of this record (c1ee57b, branch r12t). The
trunk session took 12 minutes and the signal session 86, beside
two other runs of 4 threads.

::

   route: 395 trunks routed first, 0 markers
   route: 399047 of 399047 guides of 49691 nets restored
   route: 395 trunks held with 15327 shapes
   route: the router wrote over 0 held trunks, whose own wires are put back
   route: check 1, 0 markers, 0 signal nets named, 0 markers on trunks or supplies only
   route: 395 of 395 trunks unchanged by the signal route

check_trunks.tcl on that route database (``ODB=build/flow/route/ddc_pool.odb``)
passed:

::

   pass  395 trunk nets found of 1347 clock nets
   clock gates: 64 trunk nets drive gate clock pins, 0 leaf nets drive gate clock pins beside registers
   trunk wire: 113422 um on Metal4 and Metal5, 0 um below them, at most 0.1 um from a pin

The route database's timing, before the ECO rounds, was -0.55 ns of setup
(TNS -30.85 ns) and -0.01 ns of hold at the slow corner, and -0.03 ns of hold
at the fast corner (flow/report.tcl).
``signoff run signoff/ddc_pool.toml --only power,clocks -D stage=route`` on
it gave 37.111 mW (power passes) and clocks 14 of 16 items: port skew passes,
and two register clock pins of a CIC integrator's register gate have 176 ps
of slew at the typical corner against 150 ps.

Not yet run
-----------

- The ECO on the new route database, so the number of nets that it changes
  is not known, and no repair was moved ahead of the detailed route beyond
  release 1.1's.
- The antenna rule for trunk gates above, and the stricter deck on a fully
  routed layout.
- check-trunks on a final database without the trunk stage. The trunk
  stage, its second ECO round and flow/trunk_eco.tcl therefore stay in the
  flow, as does the held-net code that flow/eco_route.tcl copies.
