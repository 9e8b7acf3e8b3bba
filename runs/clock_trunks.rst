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

Where it stands
---------------

Three attempts, each recorded here. The rule holds for every trunk once
routed with Metal4 as its lowest layer; what is left is one place near
(1127, 325) um where a trunk's via stack, a grid via and two signal nets do
not fit together in the held-net routing. The next step is local to that
place: let the one trunk pin there step aside on Metal2 within the 5 um
that the rule allows (or move its buffer by a site), and run the stage
through the final database and a full sign-off, since about 1,300 nets
change. The item stays in signoff/pending with the figures of the signed-off
database: 115 shapes, worst 138.3 um.
