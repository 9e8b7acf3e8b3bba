Antenna ratios with the stricter deck
=====================================

The sign-off command runs the kit's antenna deck, which takes a gate as
protected when a diode joins its net anywhere, even through a metal above
the one being judged. During manufacture such a gate is not yet protected
while the lower metals are etched. scripts/antenna_strict.sh makes a copy of
the kit's deck at run time (under build/, not committed) in which a diode
counts only where it joins the gate's net at or below the judged layer, and
in which no net counts as protected for the 20,000 ratio, and judges every
cumulative metal ratio against the kit's 200 (``make check-antenna-strict``).
Its report reader fails on a ratio over 200, on any other rule's item, on an
item without its ratio and on a report cut short
(``make check-antenna-strict-test``, also in the test command).

Signed-off database (ECO of 0b6b979)
------------------------------------

``GDS=<signed-off build>/flow/final/ddc_pool.gds scripts/antenna_strict.sh``
on the GDS of the clean clone of ffa44d0 (sha256 7bbb20a88e36cea6...), one
thread, 27 minutes:

::

   antenna_strict: gate polygon: (1169.34,318.12;1169.34,318.96;1169.47,318.96;1169.47,318.12): Metal4 200.58, Metal5 200.58, TopMetal1 200.58, TopMetal2 200.58
   antenna_strict: gate polygon: (1169.34,319.99;1169.34,320.54;1169.47,320.54;1169.47,319.99): Metal4 200.58, Metal5 200.58, TopMetal1 200.58, TopMetal2 200.58
   antenna_strict: gate polygon: (295.875,930.76;295.875,931.6;296.005,931.6;296.005,930.76): Metal4 200.33, Metal5 200.33, TopMetal1 200.33, TopMetal2 200.33
   antenna_strict: gate polygon: (296.385,930.76;296.385,931.6;296.515,931.6;296.515,930.76): Metal4 200.33, Metal5 200.33, TopMetal1 200.33, TopMetal2 200.33
   antenna_strict: gate polygon: (296.385,932.33;296.385,933.07;296.515,933.07;296.515,932.33): Metal4 200.33, Metal5 200.33, TopMetal1 200.33, TopMetal2 200.33
   antenna_strict: 5 gate shapes over the kit's limit of 200, worst cumulative ratio 200.58, allowance 200
   ...
   antenna_strict: FAIL 20 items

Each gate is reported on Metal4 and on every layer above, with the same
cumulative ratio, since nothing is added above Metal4 before the driver
joins. The five gate shapes belong to two input pins, found in the final
DEF by their places:

.. list-table::
   :header-rows: 1

   * - Gate
     - Net
     - Driver
     - Metal4 ratio alone
     - Cumulative ratio
   * - ``clkbuf_leaf_48_g_engine[0].engine_clk/A`` (sg13g2_buf_4, three gate shapes)
     - ``clknet_5_11_0_g_engine[0].engine_clk`` (a clock trunk)
     - ``clkbuf_5_11_0_g_engine[0].engine_clk`` (sg13g2_buf_16)
     - 197.56
     - 200.33
   * - ``place17021/A`` (sg13g2_buf_1, two gate shapes)
     - ``net17037``
     - ``place17037`` (sg13g2_buf_4)
     - 198.24
     - 200.58

Cause: on both nets the Metal4 wire that reaches these gates joins the
driver only through Metal5, so while Metal4 is etched the gate carries the
whole Metal4 island with no diffusion on it (the copy's ratio on Metal5
alone is 0, the sign that a diffusion joins there). The kit's deck counts
that diffusion as protection wherever it joins, and the sign-off command's
antenna check passed both nets (runs/eco_signoff.rst); the flow's antenna
repair added no diode to them. Each is 0.2 to 0.3% over the limit.

Not yet fixed. The fix is a diode (sg13g2_antennanp) beside each of the two
gates, joined to the net below Metal4, added by a scripted ECO on the routed
database; the trunk net's diode pin counts as one of its pins for the clock
trunk rule.

Database of the trunk stage and its second ECO round (branch)
-------------------------------------------------------------

``GDS=build/flow/final/ddc_pool.gds WORK=build/flow/antenna_strict
scripts/antenna_strict.sh`` in a clean clone of e5f1a74 (branch
trunk-reroute) with a copy of its build, one thread, 20 minutes:

::

   antenna_strict: gate polygon: (295.875,930.76;295.875,931.6;296.005,931.6;296.005,930.76): Metal4 200.33, Metal5 200.33, TopMetal1 200.33, TopMetal2 200.33
   antenna_strict: gate polygon: (296.385,930.76;296.385,931.6;296.515,931.6;296.515,930.76): Metal4 200.33, Metal5 200.33, TopMetal1 200.33, TopMetal2 200.33
   antenna_strict: gate polygon: (296.385,932.33;296.385,933.07;296.515,933.07;296.515,932.33): Metal4 200.33, Metal5 200.33, TopMetal1 200.33, TopMetal2 200.33
   antenna_strict: 3 gate shapes over the kit's limit of 200, worst cumulative ratio 200.33, allowance 200
   antenna_strict: FAIL 12 items

``net17037`` was routed again by the trunk stage and is no longer over the
limit; the leaf clock buffer on ``clknet_5_11_0_g_engine[0].engine_clk``,
a trunk that the trunk stage kept, still is. An earlier run of the check
from make, with relative paths, ran 27 minutes and then could not save its
report (klayout: "Unable to open file", since the deck opens it relative to
the GDS's folder), so no report was written, which the reader fails on; the
script now passes absolute paths (e5f1a74).

Database of the signed-off trunk flow
-------------------------------------

check-antenna-strict, which ``make signoff`` runs beside the command, in the
sign-off run of runs/trunk_signoff.rst (clean clone of 9cf212f), 21
minutes:

::

   antenna_strict: gate polygon: (295.875,930.76;295.875,931.6;296.005,931.6;296.005,930.76): Metal4 200.33, Metal5 200.33, TopMetal1 200.33, TopMetal2 200.33
   antenna_strict: gate polygon: (296.385,930.76;296.385,931.6;296.515,931.6;296.515,930.76): Metal4 200.33, Metal5 200.33, TopMetal1 200.33, TopMetal2 200.33
   antenna_strict: gate polygon: (296.385,932.33;296.385,933.07;296.515,933.07;296.515,932.33): Metal4 200.33, Metal5 200.33, TopMetal1 200.33, TopMetal2 200.33
   antenna_strict: 3 gate shapes over the kit's limit of 200, worst cumulative ratio 200.33, allowance 200
   antenna_strict: FAIL 12 items

The same single gate is left, the leaf clock buffer on the trunk
``clknet_5_11_0_g_engine[0].engine_clk``, 0.17% over the limit. The
command's antenna check passes it. The sign-off command's own notes
('signoff help closing', ihp-sg13g2) say of this stricter deck that a ratio
up to 220 against the limit of 200 may stand. The project's check still
judges against 200, so the item stays open in signoff/pending. The fix is
still a diode beside the gate by ECO. A diode on a trunk net also means
routing that trunk again, which the held-net sessions do not do.

Attempt 1: a diode beside the gate in the second ECO round (trial)
------------------------------------------------------------------

Branch antenna-diode, a48d3d9. flow/antenna_gates.txt names the gate
(``clkbuf_leaf_48_g_engine[0].engine_clk`` pin A). The second ECO round
(trunk_eco.tcl) places an sg13g2_antennanp at the gate, joins it to the
pin's net, and legalises it with the round's other new cells. The trunk
net's pins have changed, so the round's routing routes it again, with
every other net held as before. Run: ``make final THREADS=4`` in the
branch's work tree, with a copy of the signed-off build, so that only the
second round and the final stage ran:

::

   eco: diode antenna_gate_0 beside clkbuf_leaf_48_g_engine\[0\].engine_clk/A on clknet_5_11_0_g_engine\[0\].engine_clk
   eco: 1 diodes beside gates of the stricter antenna deck
   eco: 66 markers left, 31 held nets named in them
   route_check: 7 markers on both grids, 5 naming nets that may be routed again (5 nets)
   route_check: 2 markers on both grids, 0 naming nets that may be routed again (0 nets)
   eco_splice: 52589 held nets with wires, 0 changed, 0 missing, 413 nets routed again

The checks run on its final database:

::

   antenna_strict: 0 gate shapes over the kit's limit of 200, worst cumulative ratio 0.00, allowance 200
   antenna_strict: PASS

   pass  282 trunk nets found of 1126 clock nets
   trunk wire: 81736 um on Metal4 and Metal5, 429 um below them, at most 3.9 um from a pin
   check_trunks: every trunk is on Metal4 or Metal5 at double width

   (signoff run --only slack,electrical,routing --out build/signoff/trial)
   PASS  electrical   19 of 19 items passed, 231 s
   PASS  slack        36 of 36 items passed, 232 s
   PASS  routing      7 of 7 items passed, 252 s
   figures: wire_length_um=2.3098e+06 period_ns=7.234 setup_slack_ns=0.071278 hold_slack_ns=0.029929

check_trunks.tcl here is main's version, which no longer counts a diode as
a load that is not a buffer. Its version on the branch still did, found
279 trunk nets, and left out this very net.

Attempt 1 signed off
--------------------

The branch then took main's check_trunks.tcl and records (b0d8922), and
``make signoff THREADS=4 SIGNOFF_ARGS=--record`` ran on a clean clone of it
with a copy of the trial's build, in which no stage ran again
(runs/antenna_signoff.rst). The command gave SIGNOFF PASS with 29 checks,
DRC and LVS included, and the stricter deck, run beside it from make, passed
on the same GDS:

::

   own check: check-antenna-strict
   antenna_strict: 0 gate shapes over the kit's limit of 200, worst cumulative ratio 0.00, allowance 200
   antenna_strict: PASS

The reader prints the worst ratio only for shapes over the limit, hence
0.00. check-trunks passed in the same run (282 trunk nets, worst 3.9 um
from a pin), as did every other own check. Main merged the branch
(3b04409), and the item left signoff/pending.

.. list-table::
   :header-rows: 1

   * - Database
     - Gate shapes over 200
     - Worst cumulative ratio
   * - ECO of 0b6b979 (ffa44d0)
     - 5 (two gates)
     - 200.58
   * - trunk flow (9cf212f)
     - 3 (one gate)
     - 200.33
   * - trunk flow with the diode (b0d8922)
     - 0
     - at most 200
