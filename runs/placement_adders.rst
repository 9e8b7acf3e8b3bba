Placement: adder mapping and supply connections
===============================================

Flat synthesis of the full pool at MAC_UNITS = 4, then floorplan, power
grid, scan replacement, global placement, scan stitching, electrical repair
and legalization, timed at the slow corner with the 1.113 late cell derate,
5% early and late OCV, 0.22 ns of setup uncertainty and ideal clocks. No
repair_timing runs before the clock tree.

First run
---------

ABC's stock delay script left the 32-bit phase accumulators of the mixers
as ripple carries. The placed report started with the accumulator:

::

   wns max -4.06
   tns max -1609.44
   g_engine[1].u_mixer.phase_next[63]_reg/D (sg13g2_sdfrbpq_1)    6.64   10.70   -4.06 (VIOLATED)

The path ran from ``u_sched.armed`` through the switch select into the
accumulator and then down 20 NAND3 stages of carry. The CI check of the
same run also found 22,770 supply pins of placement buffers on no net.

Fixes
-----

- flow/synth.tcl balances the logic before mapping (``&syn2; &if -g``)
  ahead of ``&nf``, which turns the carry chains into shallow trees for about
  7% more cells.
- flow/global_place.tcl and place.tcl run ``global_connect`` after every
  step that adds cells.
- The mixer sums a switching position's first phase step a clock ahead, so
  the late switch select only picks between two registered results.
- Legalization pushed two history write-bus pins to 0.62 ns against the
  0.6 ns limit, so place.tcl repairs and legalizes a second time.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Logic cells
     - Slew, cap, fanout
   * - stock ABC script
     - -4.06
     - -1609.44
     - 37,590
     - not judged
   * - balanced mapping, second repair
     - -0.35
     - -3.68
     - 41,080
     - 0 violations

The remaining paths are MAC product registers and CIC comb and integrator
registers, where the slot select of the two shared positions fans out to
every state bit. They are within 5% of the period (0.36 ns) and were left
for timing repair after the clock tree. Hold, routing and extraction were
not run here.

Layout
------

runs/placed.png shows the placed block of commit 012390a's RTL. The macro
stack sits flush with the north edge, rows 0 and 1 facing each other across
the upper channel and rows 2 and 3 across the lower one. The lower channel is
filled with logic, but the upper channel holds only a few cells, so most of
units 0 and 1's MAC logic was placed outside its channel, east and west of
the stack. Nothing in the timing report points at those units yet, and the
placement of the MAC logic against its own macros is to be looked at before
routing is judged.
