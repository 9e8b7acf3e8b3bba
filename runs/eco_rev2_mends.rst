Revision 2 mends
================

Two faults of the frozen RTL, and so of the first revision 2 ECO
(runs/eco_rev2.rst), are mended in revision 2's RTL patch and in its change
in metal only on release 1.2's spare cells. The ECO was made again on
release 1.2's final database, with the refusal flag and both mends, and
release 1.2 and revision 2 were signed off from clean clones.

Faults and their tests
----------------------

A disarm that executes in the ``dsp_clk`` clock of a position's last
priming write was undone at the next edge. prime_ctrl registers
``prime_done`` a clock after that write, and context_banks set
``primed[position]`` on it without checking that the position was still
armed. Re-armed, the position was never primed again, because prime_ctrl
leaves primed positions out, and it read ``PRIMED`` as soon as its check
accepted. rtl.patch sets ``primed`` only on ``prime_done && armed``. A
read of every RTL file for other places where a registered completion sets
state that a clear in the clock before has removed found none. It found a
fault of another kind instead: an ``ARM`` write in the clock of a strobe
that switches the same position weighs the bank going live. That fault is
in both revisions and is not mended (design review row 24).

tests.patch adds the scenario disarm_primed, chained after single_carrier
(``+then=disarm_primed``). With 10 MHz live on position 0 and 5 MHz on
position 1, it arms position 3 and disarms it while it is primed, in
sixteen rounds that place the disarm 40 or 42 clocks after the acceptance,
around the last of the 32 priming writes. Each re-arming with the bank
unchanged is read in ``STATUS`` 12 clocks after its acceptance, and the
last is read again once primed and switched at a strobe. The copies before
the mend were made with ``eco/rev2_copy.py --patches`` from a folder outside
the tree and judged by ``signoff run --only lock,design,bench`` with a
configuration naming their design.json.

=================================================== ================================================
RTL of the copy                                     Sign-off bench, run single_carrier, disarm_primed
=================================================== ================================================
rtl.patch of f3913aa, before the mend               BENCH FAIL (3 errors)
rtl.patch with only ``&& armed[position]`` removed  BENCH FAIL (3 errors), the same lines
rtl.patch with the mend (``make rev2-bench``)       BENCH PASS, 6,159 outputs and 321 transfers checked
=================================================== ================================================

The three failures are the rounds whose disarm met the last priming write
in its clock::

  ERROR 163120.001 ns: scenario line 53: read 0x004 gave 0x00310883, expected 0x00310083 under mask 0xffffffff
  ERROR 269460.001 ns: scenario line 109: read 0x004 gave 0x00310883, expected 0x00310083 under mask 0xffffffff
  ERROR 299840.001 ns: scenario line 125: read 0x004 gave 0x00310883, expected 0x00310083 under mask 0xffffffff

Which rounds meet that clock depends on the phase of ``apb_clk``, so the
count of rounds that reach it is not fixed: 3 of 16 in the chained run, 2
when the scenario runs alone. The reference model already clears the primed
words at a disarm and at every acceptance, and model.patch adds a test of a
disarm one clock before, in and after the clock of the last priming write.
In the ECO's sign-off, gatesim ran the chained run on the patched copy's
synthesized netlist and on the ECO netlist, each from four initial states,
and it passed on both.

The flip-flops that drive port A's address and data of every coefficient
RAM were cleared by the synchronized ``dsp_clk`` reset. A reset that falls
in the clock of a coefficient write reaches them at different times, so
the write can land on another profile's word. rtl.patch moves
``coef_a_addr`` and ``coef_a_wdata`` into a block without reset, loaded with
every coefficient transfer. The write enables keep their reset. The history
RAMs' write port keeps its reset too, because every region is primed before
a carrier reads it. Zero-delay simulation cannot show this fault, so
scripts/check_port_a_reset.tcl traces every A_ADDR and A_DIN pin of the
coefficient RAMs back through combinational cells, by their Liberty arcs,
and fails on a flip-flop whose asynchronous clear or set is not held
inactive by a tie cell:

======================================== ======================================================
Netlist                                  Port A of the four coefficient RAMs (96 pins)
======================================== ======================================================
release 1.2, synthesized and final       FAIL, 24 flip-flops with a live clear (``coef_a_addr``, ``coef_a_wdata`` on the dsp_clk reset)
revision 2's copy, synthesized           pass, 24 flip-flops, none with a live clear
revision 2 ECO, final                    pass, 24 flip-flops, none with a live clear
======================================== ======================================================

The history RAMs' 160 port A pins come from 90 flip-flops, 11 of them with
a live clear, in every netlist. rev2-check-port-a-reset-test also edits
release 1.2's netlist: with the 24 resets held active, or one address net
undriven, the check fails, and with the resets on a tie-high net and a
tie-low inverter it passes.

First mapping
-------------

The first ECO with the mends (46e6bd5) gave the primed AND as a nand2 and a
mux2 at each primed flop's next state, and let each gate take the free
spare of its kind nearest the cells it joins. It took 21 spares in ten
groups, and the route needed three sessions (78 nets, 8 of them held nets
released). In the clean clone's ``make signoff`` (under Sign-off), the
ECO's sign-off failed one check::

   FAIL  electrical   17 of 19 items passed, 137 s
           fail slew/func/slow_1p08V_125C: 10 pins over; worst spare_x1275_y0075_mux2/A0 0.6318 ns (at most 0.6), spare_x1425_y0225_nand2/Y 0.6318 ns (at most 0.6)
   SIGNOFF FAIL ddc_pool-rev2 (not signed off): 29 passed; failed: electrical

Every own check passed on that database. The greedy mapping had spread
each position's two gates over groups up to 300 um apart, since each group
holds one nand2 and one mux2. The slowest nets were weak outputs or flop
taps driving those wires:

=================================== ======================================= ============= ============
Net                                 Driver, far load                        Placement     Routed
=================================== ======================================= ============= ============
``done_armed_low_2``                nand2 x1425_y0225, mux2 x1275_y0075     0.54 ns       0.63 ns
``_11674_`` (read data bit 2)       ``_47436_`` a221oi_1, mux2 x1125_y0225  0.54 ns       0.62 ns
``u_sched.prime_done[3]``           flop, nand2 x1275_y0075                 0.52 ns       0.61 ns
``flag_set``                        nor2 x1425_y0225, mux2 x1275_y0225      0.45 ns       0.61 ns
``u_sched.primed[3]``               flop, mux2 x1125_y0075                  0.56 ns       0.57 ns
=================================== ======================================= ============= ============

``_11674_`` and ``flag_set`` belong to the first ECO, whose sign-off read
them below 0.593 ns. Routed beside the new nets they lost the rest of
their margin. Slews are the slow corner's, on placement parasitics in the
patch stage and on sign-off's SPEF routed.

Fix
---

- Each position's nor2 of ``prime_done`` and ``primed`` feeds both the
  primed flop's next state and the priming's waiting term. It now takes
  ``prime_done && armed`` at its input, which is the mend for the flop and
  leaves the waiting term as it was, since that term holds ``armed``. The
  AND is one mux2 with A0 on its tie, or a nand2 and an inverter.
- The patch names the spare of each gate near the register file and the
  scheduler (``pinned`` in eco/rev2/patch.tcl). The inverters that tie the
  resets high still take the nearest free spare.
- Spare buffers repeat ``flag_set`` and ``_11674_`` next to their drivers,
  and ``prime_done[3]`` next to its flop.
- The patch stage writes the slew of every pin of the changed nets at the
  slow corner on placement parasitics (slew_placement.txt) and stops over
  0.44 ns, the limit less the largest rise seen above. Constant nets are
  held to the limit, 0.6 ns. The first mapping fails this bound
  (``u_sched.primed[3]`` at 0.56 ns). The second reads at most 0.37 ns on a
  switching net and 0.52 ns on a constant one.

Second mapping
--------------

The patch of bdfcdd6 takes 22 spares in eight groups, 19 of them pinned
(build/rev2/eco/patch/spares_taken.txt), and joins 64 existing nets, none
over 8 loads. Before routing the new paths hold +0.190 ns at the fast
corner (the flag, as before) and +1.376 ns of setup at the slow corner
(position 0's AND). The route took three sessions:

======== ================ ============================================
Session  Nets routed      Result
======== ================ ============================================
1        64               8 markers, five held nets in the way
2        69               1 marker, ``_11681_`` in the way
3        70               0 markers, 0 in the whole-layout check, 0 antenna violations
======== ================ ============================================

The held nets routed again were ``_11664_``, ``net14735``, ``net15747``,
``net4570``, ``net15884`` and ``_11681_``. The other 50,228 held nets came out
unchanged, and the cell count stayed at 160,748. On sign-off's SPEF at the
slow corner the changed nets now read at most 0.41 ns (``bank_wdata[2]``)
and the constant nets at most 0.47 ns.

Sign-off
--------

On a clean clone with an empty build folder, ``make final THREADS=4`` at
f3913aa built release 1.2 in 63 minutes. The clone was then moved on to
46e6bd5, which changes no input of release 1.2, and ``make signoff THREADS=4
SIGNOFF_ARGS=--record`` found release 1.2's stages current and signed it off
with SIGNOFF PASS (29 checks), every own check passed and every release 1.2
figure of runs/signoff.csv the same as before. Its ECO lane failed as
above. ``signoff run signoff/ddc_pool.toml --release`` on that
build gave SIGNOFF PASS with 30 checks, record 19 of 19.

``make kit rev2-signoff THREADS=4 SIGNOFF_ARGS=--record`` on a clean clone
of bdfcdd6, given that build's release 1.2 final database, made the copy,
both syntheses, the ECO and its GDS, and signed it off in 36 minutes::

   PASS  electrical   19 of 19 items passed, 149 s
   PASS  frozen       5 of 5 items passed, 166 s
   PASS  drc          3 of 3 items passed, 1235 s
   PASS  goals        8 of 8 items passed, 0 s
           note: nets_rerouted = 70, with no bound
   SIGNOFF PASS ddc_pool-rev2: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check passed on the ECO database, rev2-check-port-a-reset on the
ECO netlist among them, and each bad input failed as it must. The figures
against the first revision 2 ECO:

===================================== ======================== ========================
Figure                                First ECO (flag only)    ECO with the mends
===================================== ======================== ========================
setup, func, slow                     +0.2201 ns               +0.2201 ns
hold, fast                            +0.0302 ns               +0.0304 ns
data slew, slow                       0.593 ns                 0.593 ns (same pin)
clock slew, typical                   141.42 ps                141.42 ps
port skew, func, slow, dsp_clk        0.3080 ns                0.3081 ns
power, workload                       37.141 mW                37.142 mW
IR drop, VDD                          0.45%                    0.45%
wire                                  2,295,633 um             2,297,280 um
spare cells taken                     10                       22
nets rerouted                         36                       70
cells added, removed, moved           0, 0, 0                  0, 0, 0
synthesized cells of the copy         40,688                   40,795
===================================== ======================== ========================

``signoff run signoff/ddc_pool_rev2.toml --release -j 6`` on the same build
at cfc8eb5, whose runs/signoff.csv holds the figures that the run above
recorded, gave SIGNOFF PASS with 31 checks in 9 minutes, record 19 of 19
among them (coverage 99.55% of lines and 99.42% of branches, mutants 93.3%
of all and 90.0% in control).

One invocation
--------------

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` on a clean clone of
d09be56 with an empty build folder then built both releases and signed
off both in 115 minutes. Release 1.2's final database and netlist, and the
ECO's DEF, netlist, list of taken spares and patched synthesis, came out
byte for byte those of the two clones above. Both verdicts were SIGNOFF
PASS, release 1.2 with 29 checks and revision 2 with 30, and every own
check of both passed, each bad input failing as it must. On the same build,
with the runs/signoff.csv that the run wrote (the file of cfc8eb5):

- ``signoff run signoff/ddc_pool.toml --release -j 5``: SIGNOFF PASS with
  30 checks, record 19 of 19, in 13 minutes,
- ``signoff run signoff/ddc_pool_rev2.toml --release -j 6``: SIGNOFF PASS
  with 31 checks, record 19 of 19, in 14 minutes,
- ``make rev2-views THREADS=4``: every view current, as the own checks
  had built them.

These are release 1.3's hand-off views. The GDS and the SPEF files carry
the date of the run, and the rest equal those of the clone of bdfcdd6:

============================= ================================================================
View                          SHA-256
============================= ================================================================
ddc_pool.gds                  854b5c1b11120d328300c10e45d61bccc292579700e1be3b11451325c9e8705d
ddc_pool.lef                  a34300e7b956ca6e2c7fb31775f0d965be0bd0c0650d0926e6aefd3bc7eb47bf
ddc_pool.v                    7b3528a8b4f17687fd3b7d026262f923d1e419769769725cdfde1b969d879719
ddc_pool_slow.lib             7a98b54248551412ddc3b00e6bd0976f6ab5aa933f26c5376fcc91bd01d8dd05
ddc_pool_slow_early.lib       3258ace97692ec11cae3d36b5704c72c59dac45e42b72ef2393988e66a5367ba
ddc_pool_fast.lib             5594b51c8649a136150f1813201e138816de00eaa165a0b34605ec0b7933498e
ddc_pool_fast_early.lib       7873bf3804542a39d9d6742bee0f8941196140478ae8590d1c2260ea1b18da27
ddc_pool.slow.spef            773c8ed8b40fc02b0ce44c51e2e3584bfa407652b51b202a7e64f20f87971b65
ddc_pool.fast.spef            8fb70fbf74d5165ac99f35cc80f54cd1514a9b2efa92b137ea965626dab5e0eb
ddc_pool.func.sdc             2d1a96c0aa7d56bc54d4c201dafd7c00b24d4a635e3ed846aca55bbcce448718
ddc_pool.shift.sdc            b1dea67d2dcb77a91358843e67493a5f9d849b521ad9cda241f4292a259c920d
============================= ================================================================

The abstract LEF is the same file as release 1.2's and the first ECO's.

Left open
---------

- An ``ARM`` write in the clock of a strobe that switches the same position
  (design review row 24) is not mended in this ECO and has no committed
  test. runs/eco_rev2_arm.rst mends and tests it.
- disarm_primed reaches the critical clock in 3 of its 16 rounds in the
  chained run, by the phase of ``apb_clk``, not by construction.
- The slew bound of the patch stage rests on the rise from placement to
  route seen on one database.
- The handover of a full net's load to a spare buffer has still not run.
