Revision 2: ARM in the clock of a switching strobe
==================================================

Revision 2 as signed off at 17d2c13 weighed the wrong bank when an ``ARM``
executed in the ``dsp_clk`` clock of the strobe that switches the same
position. admission captured ``own_enable`` and ``own_plan`` from the
shadow bank of the command position in the ARM's clock, while the strobe
of that clock swapped the position's banks, so the check weighed the bank
going live and wrote its phases into the bank left in the shadow. The
mend is in revision 2's RTL patch and in its change in metal only on
release 1.2's final database. The ECO was made again on that database and
signed off.

Test
----

tests.patch adds the scenario arm_at_switch, chained after four_carriers
(``+then=arm_at_switch``). Position 0 carries 10 MHz and position 1 carries
5 MHz. In sixteen rounds an ``ARM`` of position 1 is written 6 to 9 clocks
ahead of the strobe sample that switches it. Odd rounds drop the carrier at
that strobe and even rounds bring it back. After the check ``CONFIG[1]`` is
read, a second ``ARM`` follows once ``BUSY`` falls, and the next strobe
switches again, with every output of both carriers checked. An ``ARM`` that
lands before the strobe gives ``ARMED`` and the second one is accepted,
while one that lands in or after the strobe's clock is accepted and the
second gives ``ARMED``. Both paths end with the same bank armed, so only
``RESULT`` differs and is read as either value. The model finds the same
outputs and responses at both of its APB timing corners.

=========================================================== ==================================================
RTL of the copy                                             Sign-off bench, run four_carriers, arm_at_switch
=========================================================== ==================================================
rtl.patch of 17d2c13, before the mend                       BENCH FAIL (2,132 errors), 9,698 of 10,169 outputs checked, latency up to 37 clocks
mend taking the live bank when the position switches        BENCH PASS
mend of d96b91d, the check reading the bank after the ARM   BENCH PASS, 3,465 and 10,169 outputs, 865 and 490 transfers, latency 28
=========================================================== ==================================================

The first failures before the mend, in a round of each kind::

  scenario line 105: read 0x118 gave 0x00017230, expected 0x00007230
  scenario line 144: read 0x118 gave 0x00007231, expected 0x00017231
  output of sample 20044: tag 7 I 196 Q -16, expected tag 1 I -503 Q -1404

In the second line the 5 MHz carrier was armed with phases 0 for a drop,
and at the next strobe it went live on decimation phase 0 beside the
10 MHz carrier, which then lost outputs with ``ERROR.LATE`` clear.

Whether a round meets the clock depends on the phase of ``apb_clk``, which
places the ARM 6 to 9 clocks after its anchor. tests/cases/arm_at_switch/run_probe.sh
builds the patched copy's bench under Verilator with a monitor that counts
the clocks in which admission sees ``arm_start`` with
``switch_now[command_position]``. The counts are the same before and after
the mend:

=============================== ======= ===========================================
Run                             Meets   Rounds
=============================== ======= ===========================================
four_carriers, arm_at_switch    4       4 and 10 (carrier made live), 7 and 13 (drop)
arm_at_switch alone             8       1, 5, 7, 11 (drop), 4, 8, 10, 14 (carrier)
=============================== ======= ===========================================

``make rev2-check-arm-at-switch`` runs the probe on both and fails when a
run has no meet. Its test, single_carrier alone, fails with 0 of 3 ARMs
meeting. model.patch adds test_arm_switch, an ARM one clock before, in and
after the strobe for both cases. A copy of the model changed to act like
the faulty RTL failed exactly the two cases in the strobe's clock.

Mend
----

The check no longer holds its own enable and plan in registers loaded in
the ARM's clock. It reads them from the shadow bank of ``check_position``,
from the clock after the ARM, when a strobe in the ARM's clock has already
swapped the banks. The bank cannot change while they are read: writes to
the bank under check are refused, and only an armed position switches,
which the check answers with ``ARMED`` before it reads them. The other
values captured in the ARM's clock already follow the strobe:
``already_armed`` takes ``armed & ~switch_now``, and the resulting set takes
an armed position's shadow bank, which is the one that a switch makes live.

A first mend took the live bank when ``switch_now`` of the command position
was set. It passed the same bench, but in metal it needs a mux2 for each
position and bit, twelve in all. Each spare group holds one mux2, and the
free ones nearest the banks lie 200 to 400 um from them. The greedy
mapping of that patch read 1.14 ns of slew on placement parasitics and
stopped at the patch stage's bound.

Mapping
-------

The mend takes no spare cell. eco/rev2/patch.tcl moves 25 pins between
existing nets, and the patch stage checks each one on the net that it
names before it moves it:

- The three ``mux4_1`` cells that loaded ``own_enable`` and ``own_plan``
  take ``check_position[0]`` and the inverse of ``check_position[1]`` as
  selects, in place of the command position. ``check_position[1]`` already
  drives 8 loads, so its inverter drives the selects, and the data pins of
  positions 0 and 1 are swapped with those of 2 and 3.
- The seven functional loads of the own registers move to the mux4
  outputs. The registers stay in place with their scan hops.

Before routing the paths through the moved pins held +1.088 ns of setup at
the slow corner (``_57143_/S1``), and the worst hold of the patch stayed at
+0.190 ns (the refusal flag). The inverter's net read 0.41 ns of slew,
under the bound of 0.44 ns. The patch joins 87 existing nets, none over 8
loads.

Route
-----

The first route of this patch stopped in its second session on a short
between ``flag_next`` and VDD on Metal1, at the output of the flag's mux2,
which stayed from the tenth of the session's 16 iterations on. The changed
net found no way to its pin among held wires, and the marker named no held
net to release. A route with 40 iterations was stopped in its first
session, whose markers had stopped falling, so more iterations were not
judged. flow/eco_spares_route.tcl now also releases the held signal
nets with a wire within 2 um of a marker against a supply net alone. Clock
nets stay held. The route then took four sessions:

======== =========== =============================================================
Session  Nets routed Result
======== =========== =============================================================
1        87          7 markers, one against VDD alone, 16 held nets released
2        103         2 markers, ``_11681_`` and ``_31550_`` in the way
3        105         1 marker, ``_31551_`` in the way
4        106         0 markers, 0 in the whole-layout check, 0 antenna violations
======== =========== =============================================================

19 held nets were routed again, and the other 50,192 came out unchanged.
The cell count stayed at 160,748.

Sign-off
--------

``make rev2-signoff THREADS=4`` on main's build at 4a6e714, with a copy of
release 1.2's final database from the clean clone of d09be56
(runs/eco_rev2_mends.rst), gave::

   PASS  equiv        6 of 6 items passed, 125 s
   PASS  gatesim      24 of 24 items passed, 382 s
   PASS  frozen       5 of 5 items passed, 242 s
   PASS  drc          3 of 3 items passed, 1734 s
   PASS  goals        8 of 8 items passed, 0 s
           note: nets_rerouted = 106, with no bound
   SIGNOFF PASS ddc_pool-rev2: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed on the ECO database, rev2-check-arm-at-switch among
them, and each bad input failed as it must. equiv proves the ECO netlist
against the patched copy's synthesis, which has no own enable and plan
registers, and gatesim ran the chained run on both netlists. The figures
against revision 2 of 17d2c13:

===================================== ========================== ==========================
Figure                                Revision 2 at 17d2c13      With the third mend
===================================== ========================== ==========================
setup, func, slow                     +0.2201 ns                 +0.1681 ns
hold, fast                            +0.0304 ns                 +0.0304 ns
data slew, slow                       0.593 ns                   0.593 ns (same pin)
clock slew, typical                   141.42 ps                  141.42 ps
port skew, func, slow, dsp_clk        0.3081 ns                  0.3081 ns
power, workload                       37.142 mW                  37.141 mW
IR drop, VDD                          0.45%                      0.45%
wire                                  2,297,280 um               2,297,561 um
spare cells taken                     22                         22
pins moved onto existing nets         2                          27
nets rerouted                         70                         106
cells added, removed, moved           0, 0, 0                    0, 0, 0
synthesized cells of the copy         40,795                     40,725
===================================== ========================== ==========================

The worst setup path now runs from ``u_sched.check_position[1]_reg`` to
``g_engine[0].u_mixer.shadow_phase[47]_reg``, through the register file's
write protection, whose inverter of ``check_position[1]`` carries three
more loads. Coverage was 99.54% of lines and 99.42% of branches, and
mutants 93.3% of all and 90.0% in control.

One invocation
--------------

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` on a clean clone of
1ca8a8a with an empty build folder then built both releases and signed off
both in 149 minutes, beside other runs on the machine. Release 1.2's final
database and netlist, and the ECO's DEF, netlist, list of taken spares and
patched synthesis, came out byte for byte those of main's build above.
Both verdicts were SIGNOFF PASS, release 1.2 with 29 checks and revision 2
with 30, and every own check of both passed, each bad input failing as it
must. On the same build at 9c5ba3e, which adds the runs/signoff.csv that
the run wrote:

- ``signoff run signoff/ddc_pool.toml --release -j 5``: SIGNOFF PASS with
  30 checks, record 19 of 19, in 14 minutes,
- ``signoff run signoff/ddc_pool_rev2.toml --release -j 6``: SIGNOFF PASS
  with 31 checks, record 19 of 19, in 13 minutes (coverage 99.54% of lines
  and 99.42% of branches, mutants 93.3% of all and 90.0% in control),
- ``make rev2-views THREADS=4``: every view current, as the own checks had
  built them.

These are release 1.3's hand-off views. The abstract LEF and both SDCs are
the files of the earlier revision 2 layouts, and the LEF is release 1.2's:

============================= ================================================================
View                          SHA-256
============================= ================================================================
ddc_pool.gds                  cc0b16c1c6fba095f7491703ac2ada7af2f8f2c0a1e81d50cc650fb04eca8e19
ddc_pool.lef                  a34300e7b956ca6e2c7fb31775f0d965be0bd0c0650d0926e6aefd3bc7eb47bf
ddc_pool.v                    d711da6c44e87f9a43ea4bddf5e34e2e4910d3876868d583bb1f1e87dec896e3
ddc_pool_slow.lib             922b9cca4f437c617846ac077fb66030136ae40135b33808ea880d732b4b2873
ddc_pool_slow_early.lib       4f7850938678829316f196e46eb4a67b8cf03fff604545d2ce45480aa229b5eb
ddc_pool_fast.lib             ffdda6701d2f2642c5a665be869bf3ed393a1585dfc3d934eda951c1e2c0d4f3
ddc_pool_fast_early.lib       a00464c323d2eb9e25a3af79b9c7c7a7f5026619ceca6cdbcaad5e5a430b2352
ddc_pool.slow.spef            7e0dda1874ce02eab1db21d051cf92e4798e6ab90b10c4a48900a1d1622ce386
ddc_pool.fast.spef            9e5cab7a97916e600937077a4f4056f024036c73eb9421da636ffe0a94106f29
ddc_pool.func.sdc             2d1a96c0aa7d56bc54d4c201dafd7c00b24d4a635e3ed846aca55bbcce448718
ddc_pool.shift.sdc            b1dea67d2dcb77a91358843e67493a5f9d849b521ad9cda241f4292a259c920d
============================= ================================================================

The GDS and the SPEF files carry the date of the run.

Left open
---------

- The reference model leaves a dropped bank's phases as they were when the
  drop is armed, where the specification and the RTL give phases 0. No
  scenario reads ``CONFIG`` or ``LIVE`` after arming a drop over a bank with
  other phases, so the bench does not compare them.
- The own enable and plan registers stay in the ECO's netlist with a scan
  hop as their only load. The patched copy's synthesis has none.
