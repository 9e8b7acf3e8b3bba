ECO routing with the unchanged nets held
========================================

The first full sign-off run (first_signoff.rst) lost 64 clock trunk nets in
the ECO stage. Their pins had not changed, yet the ECO's detailed route
ripped them up and routed them again (``clknet_0_dsp_clk_regs``: same three
pins, 26 shapes before and 34 after) and left them open, with 128 Metal4 and
Metal5 markers on the same nets. The route stage's own database passes
routing 7 of 7. An earlier trial that kept the trunk rule on during the ECO
and held the tree in place gave the same 64 opens.

Cause
-----

OpenROAD's detailed router rips up neighbouring nets while it clears the
markers of the nets that it must route, and it takes the clock trunks too. A
wire of type FIXED and ``dont_touch`` do not hold a net, and the router has no
option to route a named set of nets only. The old ECO destroyed the wires of
791 nets and routed the whole block again, so every net near a repaired cell
was open to rip-up.

Fix
---

The ECO is split in three sessions.

1. Repair (flow/eco.tcl) repairs slew, setup and hold as before, legalises
   only new and resized cells with every other cell locked, destroys the wires
   of the nets whose pins changed or moved, and writes the DEF, the changed
   nets and the new, resized and moved cells.
2. Routing (flow/eco_route.tcl) is a scratch session from that DEF. Every
   unchanged net becomes a special net with its wires as special wires, which
   the router treats as fixed. A net whose Metal1 to Metal3 wires cross a
   changed cell (its box grown by 1 um) is routed again instead, since its
   wire may cover a new pin; a trunk net is never released and is reported.
   Only the changed nets are then routed, with antenna repair.
3. Merge (flow/eco_splice.py, flow/eco_merge.tcl) splices the routed nets'
   entries, the via definitions and the components into the repaired DEF,
   reads it back, adds fill and saves the ECO database. Every held net of the
   final DEF is then compared with the repaired DEF, entry by entry.
   tests/cases/eco/bad_held.sh moves one trunk and sees the comparison fail.

Results on the route database of 4b23123
----------------------------------------

The repair session read setup -0.958 ns (the path to ``scan_out[7]`` through
its ``scan_en`` gate, which the flow times with ``scan_en`` free and sign-off's
functional mode holds low), hold -0.144 ns and 60 slew violations. It
inserted 6 buffers and resized 18 cells in electrical repair and inserted 113
hold buffers, which left 182 cells new, resized or moved (largest move 159 um
with the other cells locked) and 470 changed nets.

::

   eco: 470 nets to route again
   eco: 182 cells new, resized or moved
   eco: trunk net clknet_2_3_0_g_engine\[1\].engine_clk crosses a changed cell and is held
   eco: trunk net g_engine\[0\].engine_clk crosses a changed cell and is held
   eco: 895 nets over changed cells routed again
   eco: 51638 nets held with 784438 shapes, 1365 nets to route
   [INFO GRT-0302] Inserted 12 jumpers for 5 nets.
   [INFO GRT-0012] Found 0 antenna violations.

.. list-table::
   :header-rows: 1

   * - Trial
     - Nets routed
     - Markers after detailed routing iterations 1 to 9
     - Later
   * - changed nets only
     - 470
     - 1046, 505, 429, 176, 157, 150, 150, 150
     - stopped at the ninth iteration
   * - with the 895 neighbours
     - 1,365
     - 3765, 1372, 1230, 288, 213, 201, 192, 182, 178
     - 137 to 227 up to the 35th iteration, all on Metal2 (spacing and shorts)

Global routing of the 1,365 nets had no overflow. The splice, merge and
comparison were run on the repaired layout without detailed routing: 108,582
fill cells placed and all 51,393 held nets with wires equal, entry by entry,
to the repaired DEF.

Markers against held nets
-------------------------

The report of the five-iteration run was read against the routing session's
DEF, in which the 1,365 released nets are the routed ones and the 51,640
others special. Every marker has a released net on one side, and none lies
between two held nets, so the special wires stand for their wires exactly.

.. list-table::
   :header-rows: 1

   * - Marker
     - Layer
     - Nets
     - Count
   * - spacing
     - Metal2
     - released and held
     - 181
   * - short
     - Metal2
     - released and held
     - 21
   * - spacing
     - Metal2
     - one released net
     - 6
   * - short
     - Metal3
     - released and held
     - 4
   * - spacing
     - Metal3
     - released and held
     - 1

A held net next to a pin of a released net leaves the router no track it
may use, and it cannot move the held net. The routing stage now runs in up
to five passes. Each pass writes the held nets named in its markers, and
the next pass starts again from the repaired DEF with those nets released
too (trunk nets and supplies never). A pass that leaves no fewer markers
than the one before, markers that name no held net, or markers after the
fifth pass fail the stage. On the route database of e26e44f three passes
left 234, 20 and 4 markers (route_stage_repair.rst). An attempt to release the
named nets within one session, with an incremental global route, crashed
the global router (a net that was special when it started has no entry).

Open
----

Detailed routing of the changed nets does not reach zero markers. A second
run of the same stage, stopped after five iterations, gave the same marker
counts (3765 to 213) and wrote its marker report. All 213 markers are on
Metal2 (188 spacing, 25 shorts). In 143 of them neither net is one of the 470
changed nets, so each is a released neighbour or a held net, and 156 lie more
than 15 um from every changed cell, for example:

::

   violation type: Short
       srcs: net:clknet_leaf_42_g_engine\[1\].engine_clk net:net16120
       bbox = (287.9000, 482.0600) - (288.1000, 482.2600) on Layer Metal2

Markers between two held nets would mean that the special wires differ from
the wires they stand for, which the router cannot repair. The stage does not
yet write the list of released neighbours, so the two cases were not told
apart. The next steps are to write that list, classify the markers, and then
correct the conversion or release the nets named in them (the trunks
excepted), and rerun. No sign-off run has read an ECO database made
this way, so routing, DRC, LVS and parasitics stay open.
