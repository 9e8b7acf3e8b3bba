Clock tree and hold repair
==========================

The second routing attempt (flow of c164ccc) reached the clock tree stage
with setup at -1.26 ns at the slow corner, against 0.00 ns for the same
stage one run earlier. Only the placement had moved slightly (the scan_out
gates), yet hold repair inserted 1,193 delay cells instead of 204. The
worst setup path ran through two of them:

::

   g_engine[1].u_mixer.shadow_freq[0]_reg/Q  0.46  3.25
   hold23078/X (sg13g2_dlygate4sd3_1)        0.83  4.07
   _38694_/Y (sg13g2_a22oi_1)                0.16  4.23
   hold23303/X (sg13g2_dlygate4sd3_1)        0.73  4.96
   ...
   g_engine[1].u_mixer.shadow_next[31]_reg/D        10.45   slack -1.26

Cause
-----

The tree's insertion delay was 2.69 ns at the slow corner. With the late
derate of 1.113 (aging and OCV) and the early derate of 0.95, two registers
that share only the root of the tree see about 0.4 ns of clock pessimism
that CRPR cannot remove. The shadow NCO adders take ``shadow_freq`` from the
free-running tree and capture ``shadow_next`` under the engine's clock gate,
so their short low-order bits need hold cells while their carry paths need
every picosecond. Hold repair puts the cells at the driver, where they
delay both. The worst hold path without repair was an input port straight
into a mixer register (rx_i[11], -0.54 ns), with the register's clock 0.88 ns
after the port's budget reference.

Arrivals at the slow corner without hold repair (variant B below) ran from
2.67 to 3.24 ns: free-running registers at the west edge 3.08 to 3.24 ns,
the MAC units' gated registers 3.03 to 3.19 ns, the engines' 2.76 to
3.06 ns and the rest about 2.8 ns.

Trials
------

Each variant rebuilt the tree from the same placed database (flow of
5647f76, which took the slew repair out again) and was read by flow/report.tcl,
one corner a session, with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Variant
     - Buffer distance (um)
     - Hold repair
     - Insertion, slow (ns)
     - Setup WNS, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
     - Hold cells
   * - stage as committed
     - 100
     - 0.05 ns margin
     - 2.69
     - -1.26
     - +0.04
     - -0.01
     - 1,193
   * - A
     - 100
     - 0.05, with -setup_margin 0.05
     - 2.69
     - -1.26
     - +0.04
     - -0.01
     - 1,192
   * - B
     - 100
     - none
     - 2.69
     - +0.03
     - -0.54
     - -0.46
     - 0
   * - C
     - 100
     - 0.00
     - 2.69
     - -0.65
     - 0.00
     - -0.11
     - 852
   * - D
     - 200
     - 0.05
     - 2.27
     - -0.45
     - +0.06
     - +0.05
     - 941
   * - E
     - 200
     - none
     - 2.27
     - +0.04
     - -0.28
     - -0.31
     - 0
   * - F
     - 150
     - 0.05
     - 2.51
     - -0.65
     - +0.05
     - -0.01
     - 1,055
   * - G
     - 200
     - 0.05, no dlygate4sd2 or sd3
     - 2.27
     - -0.29
     - +0.07
     - +0.05
     - 1,395
   * - H
     - 300
     - 0.05
     - 2.14
     - -0.26
     - +0.06
     - -0.06
     - 746
   * - I
     - 200
     - 0.00, no dlygate4sd3
     - 2.27
     - -0.16
     - +0.03
     - 0.00
     - 619
   * - J
     - 200
     - 0.05, then setup repair keeping the hold cells
     - 2.27
     - -0.06
     - +0.06
     - -0.03
     - 941
   * - K
     - 300
     - as J, then a hold pass at 0.02
     - 2.14
     - -0.05
     - +0.06
     - -0.06
     - 746
   * - L
     - 200
     - as J, then a hold pass at 0.02
     - 2.27
     - -0.06
     - +0.06
     - +0.05
     - 943

Fix
---

Variant L is the committed stage (0342ba6): buffers every 200 um, hold
repair, a second setup repair with ``-skip_buffer_removal`` so that the hold
cells stay, the removal of chained rebuffer cells, and a last hold pass at
0.02 ns. K had the shorter tree but left -0.06 ns of hold at the fast
corner. Setup repair at the tree also strings single-fanout rebuffer cells
(17 buf_1 in a row, 1.9 ns, on a CIC path of the first tree), which
flow/repair.tcl removes after each pass. That alone took the first tree from
-0.16 to -0.07 ns.

A slew repair placed after setup repair at this stage (c164ccc) was taken
out again. It was not the cause of the hold cells, as variant A and the
committed stage show, and the route stage repairs slew at global route.

Not tried: moving the port registers and the MAC units' clock gates to
earlier taps of the tree, or registering ``shadow_freq`` under the engine
clock in the RTL. Both would shorten the clock paths that the registers do
not share.
