ECO database at sign-off
========================

The ECO stage repairs what the route database leaves at sign-off: setup at
the slow corner, data slew, and capacitance at the RAM outputs. It changes
only the nets whose pins changed, routes them in a scratch session with
every other net held as a special net, and releases held nets that the
router's markers name, pass by pass, until no marker is left (at most five
passes). This record covers the first sign-off run of an ECO database made
that way, and the fixes that followed it.

First run: the five-pass ECO of 7596ad8
---------------------------------------

``make final THREADS=4`` on the route database of e26e44f (flow unchanged
since 7596ad8) and ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` from a
clean clone of 821e969, with its build folder a copy of those stages.

The repair changed 66 cells and 281 nets. The held-net routing ended in four
passes, and the splice kept every held net as it was:

::

   eco: 205 markers left, 92 held nets named in them
   eco: 20 markers left, 10 held nets named in them
   eco: 4 markers left, 2 held nets named in them
   eco: 0 markers left, 0 held nets named in them
   eco_splice: 52218 held nets with wires, 0 changed, 0 missing, 772 nets routed again

Sign-off:

::

   PASS  drc          3 of 3 items passed, 3194 s
   FAIL  routing      6 of 7 items passed, 691 s
           fail opens: 2 of 53237 signal nets open: scan_en (input22426/A on Metal1 at 947.120 17.218 um does not reach port scan_en), net22426 (input22426/X on Metal1 at 948.410 17.990 um does not reach scan_out_gate_7/B)
   FAIL  electrical   17 of 20 items passed, 258 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_mac[2].u_mac.u_history.u_macro/B_DOUT[5] 65.53 fF (at most 64)
   SIGNOFF FAIL ddc_pool (not signed off): 23 passed; failed: routing, lvs, parasitics, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Slack failed only on the pending row for setup, which no longer had a miss
under it, and electrical also on the pending row for slew.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route database of e26e44f
     - Five-pass ECO database
   * - Setup, func, slow (ns)
     - -0.124 (16 endpoints)
     - +0.038 (CIC engine 1, ``comb_slot_reg`` to ``delay3[51]``)
   * - Hold, worst of both modes and three corners (ns)
     - +0.016
     - +0.039 (fast, ``cic_i[3]_reg`` to a history RAM's ``A_DIN[19]``)
   * - Data slew over 0.6 ns, slow
     - 13 pins, worst 0.80 ns
     - none, worst 0.581 ns
   * - Capacitance over 64 fF, slow
     - 1 pin, 65.5 fF
     - 1 pin, 65.53 fF (unchanged)
   * - Routing opens
     - none
     - 2 nets
   * - DRC
     - pass
     - pass
   * - Clock slew, slow (check-clock-slew)
     - 4 pins over 0.3 ns, worst 0.305
     - none, worst 0.297 ns
   * - Trunk shapes below Metal4 more than 5 um from a pin
     - 115
     - 115
   * - Power (typical, workload)
     - 51.3 mW
     - 51.33 mW
   * - Cell area
     - 826,210 um2
     - 826,510 um2

Causes and fixes
----------------

Open nets. The two nets are the scan_en port's net and the net of its input
buffer. Neither is among the changed nets, yet both had lost their wires in
the repaired database. The ECO's timing repair tried to rebuffer the input
buffer's net and failed (``RSZ-0075 makeBufferedNet failed for driver
input22426/X``), and the incremental global route then dropped the detailed
wires of both nets although their pins ended as they were. Since the nets
were neither changed nor routed, the held-net routing did not route them and
nothing held them. flow/eco.tcl now adds every net that had a wire before
the repair and has none after it to the nets routed again, and
flow/eco_merge.tcl fails if any signal net of two pins or more has no wire.
That check failed on the spliced DEF of this run (``eco: 2 nets without
wires: scan_en net22426``).

Capacitance. ``report_check_types`` in the ECO session read the same pin over
its limit (B_DOUT[4] and [5] of the unit 2 history RAM), but repair_design
left both. flow/eco.tcl now puts a buf_4 at each RAM read output over its
limit, on the pin side of the macro, driving the old net, and keeps it
through the timing repair. On the route database this adds two buffers.

Project checks. Four of the project's own checks or their bad cases stopped
on this database, none of them on a design fault. check-final-floorplan read
the block's routing layer setting, which a database read back from DEF does
not keep, and now judges the layers of the signal wires there. The bad cases
of check-trunks and of the ECO held-net comparison named or picked nets that
the entry chain of dsp_clk had renamed or made port nets. The bad case of
check-clock-slew weakened the tree's first buffer by a master swap that
moved its output pin off its wire, so extraction dropped the net and the
check passed it. It now feeds dsp_clk with a 1 ns edge, which the check
fails at ``clock_entry_0/A`` (1.004 ns). Each fixed check was run again on
this database and on its bad case.

Second run: the ECO of 0b6b979
------------------------------

``make final THREADS=4`` with both fixes on the same route database. The
repair buffered the two RAM outputs and routed the two nets again:

::

   eco: 2 RAM outputs over their capacitance limit buffered at the pin
   eco: 2 unchanged nets lost their wires
   eco: 287 nets to route again
   eco: 210 markers left, 94 held nets named in them
   eco: 18 markers left, 9 held nets named in them
   eco: 4 markers left, 2 held nets named in them
   eco: 0 markers left, 0 held nets named in them
   eco_splice: 52201 held nets with wires, 0 changed, 0 missing, 793 nets routed again

There was no time in this session for a full sign-off run, whose DRC alone
takes 53 minutes. ``signoff run signoff/ddc_pool.toml --only
routing,lvs,parasitics,electrical,slack -j 8`` on a clean clone of f6d7244
read the new database:

::

   PASS  parasitics   3 of 3 items passed, 175 s
   FAIL  electrical   19 of 20 items passed, 175 s
           fail pending/capacitance/*: nothing fails under the pending row ddc_pool:electrical:capacitance/*: remove the row
   PASS  slack        36 of 36 items passed, 176 s
   PASS  routing      7 of 7 items passed, 401 s
   PASS  lvs          11 of 11 items passed, 776 s

Electrical failed only on its pending row, which has since been removed.
Setup is +0.032 ns at the slow corner (the same CIC engine 1 path), hold
+0.039 ns at the fast corner, the worst data slew 0.581 ns, and the worst
RAM output 62.54 fF (``g_mac[3].u_mac.u_coefficient.u_macro/B_DOUT[10]``).
No net is open. On the same database check-clock-slew reads 0.297 ns in
func mode at the slow corner, and check-trunks still finds 115 shapes below
Metal4 more than 5 um from a pin.

Full run on the ECO of 0b6b979
------------------------------

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` from a clean clone of
ffa44d0, with its build folder a copy of the stages above (every stage's
input stamp current, so no stage of the flow ran again; the route reports
and eco_repair, whose rules compare dates, ran again and gave the same
repaired DEF, so the held-net routing, the splice and the final stage were
kept). The sign-off command's lines:

::

   PASS  parasitics   3 of 3 items passed, 220 s
   PASS  electrical   19 of 19 items passed, 222 s
   PASS  slack        36 of 36 items passed, 234 s
   PASS  routing      7 of 7 items passed, 634 s
   PASS  lvs          11 of 11 items passed, 1216 s
   PASS  drc          3 of 3 items passed, 3353 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... cell_area_um2=8.2654e+05 wire_length_um=2.313e+06 power_mw=51.327
            period_ns=7.234 setup_slack_ns=0.032396 hold_slack_ns=0.03919 timed_endpoints=27582 ...
   SIGNOFF PASS ddc_pool: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check of the command passed: the block is signed off by the command.
runs/signoff.csv is the file that this run wrote. Record does not apply to a
run that writes the record, and levels, faults, frozen and rebuilt have
nothing to judge here.

The project's own checks on the same database, each also on its bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the final database
     - Bad input
   * - check-trunks
     - FAIL: 280 trunk nets, all with CLOCK_TRUNK and double width, but 115
       shapes below Metal4 more than 5 um from a pin, worst 138.3 um
     - fails on every fault
   * - check-clock-slew
     - pass: worst 0.297 ns (slow) and 0.183 ns (fast) in both modes, at
       ``clkbuf_leaf_164_g_engine[0].engine_clk/A``
     - fails at ``clock_entry_0/A`` (1.004 ns)
   * - check-final-floorplan
     - pass: utilization 53.0%, die 2046.72 x 1364.58 um
     - (check-floorplan-test, in CI)
   * - check-scan
     - pass: 8 chains, 712 to 714 and 84 cells
     - fails on a cut chain
   * - check-reset-x, check-reset-x-netlist
     - pass
     - fail as they must
   * - check-abstract
     - pass: 174 signal ports, 2 supply ports
     - fails on each of its three faults
   * - check-timing-model
     - pass: 298 arcs, within +0.014 ns (slow) and -0.006 ns (fast)
     - fails on the altered arc (+0.043 ns)
   * - add-drop
     - pass: 24 of 24 runs
     - fails on every bad input
   * - check-eco-held-test
     - (bad input only)
     - the moved trunk is found

The only miss left is the clock trunk rule of the specification (Clock
distribution), measured by check-trunks and listed in signoff/pending. Its
record is runs/clock_trunks.rst.

Release run
-----------

``signoff run signoff/ddc_pool.toml --release -j 7 --out
build/signoff/release`` on the same clean clone of ffa44d0 and the same
build, after the run above had recorded runs/signoff.csv:

::

   PASS  slack        36 of 36 items passed, 269 s
   PASS  routing      7 of 7 items passed, 657 s
   PASS  lvs          11 of 11 items passed, 1224 s
   PASS  drc          3 of 3 items passed, 1247 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ddc_pool: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The release bars pass. Lock is not applicable in a clone outside the
project's own folder; ``signoff lock`` in the project gives LOCK PASS. The
command does not read the project's own checks, so the clock trunk rule,
which check-trunks fails on this database, is not among its 29 checks.

``make views THREADS=4`` on the same build then wrote every view into
build/views (first 16 hex digits of each file's sha256):

.. list-table::
   :header-rows: 1

   * - View
     - File
     - sha256
   * - GDS
     - ddc_pool.gds
     - 7bbb20a88e36cea6
   * - Abstract LEF
     - ddc_pool.lef
     - a4897414a5635f44
   * - Netlist with supplies
     - ddc_pool.v
     - ee671f4e7c858c60
   * - Liberty, slow corner (aging and OCV)
     - ddc_pool_slow.lib
     - bed32d973fb9c050
   * - Liberty, fast corner
     - ddc_pool_fast.lib
     - 1e04ec092f467a59
   * - SPEF, slow and fast
     - ddc_pool.slow.spef, ddc_pool.fast.spef
     - 86360ee1bfb6080f, f1dad1d499f97158
   * - SDC, func and shift
     - ddc_pool.func.sdc, ddc_pool.shift.sdc
     - 7dba693e19144ad0, 28b0e8da43325a8b

doc/pin_order.rst, which the same target regenerates from the final DEF,
came out unchanged (174 signal pins: west 35, south 102, east 37).
check-abstract and check-timing-model had passed on these views in the
run above.
