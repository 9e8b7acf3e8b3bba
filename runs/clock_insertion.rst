Clock insertion delay in the timing models
==========================================

The timing models of release 1.0 give ``dsp_clk`` an insertion delay of 1.28
to 2.62 ns at the slow corner, where the integration notes had earlier given
0.96 to 2.33 ns. The earlier figures were measured on the final database of
the flow of 4b23123 and were not measured again when the clock tree changed.

Measurement
-----------

Three databases were timed as flow/views_timing.tcl times them, one corner
in each OpenROAD session: the derated Liberty copies of the views, the views
SDC and extraction with the kit's rules scaled by 1.11 (slow) or 0.89
(fast). The SDC's timing derates were unset, since write_timing_model does
not apply them. Arrivals were read at
the clock pins of every ``dsp_clk`` register and SRAM (5,006 pins), and the
paths of the first and last pins were expanded stage by stage.

* 4b23123: the copy of its final database that check-clock-slew-test keeps
  (build/flow/bad_clock_slew), with the root buffer that the test swaps to
  sg13g2_buf_1 set back to sg13g2_buf_16 in memory
* the first ECO of the signed-off build (build/flow/eco)
* the signed-off final database (build/flow/final)

.. list-table::
   :header-rows: 1

   * - Database
     - Slow (ns)
     - Fast (ns)
     - Port capacitance (pF)
   * - 4b23123, final
     - 0.963 to 2.334
     - 0.437 to 1.085
     - 0.176
   * - trunk flow, first ECO
     - 1.271 to 2.614
     - 0.568 to 1.184
     - 0.020
   * - trunk flow, final (release 1.0)
     - 1.281 to 2.622
     - 0.575 to 1.189
     - 0.020

The first and last rows equal the two models' figures to the picosecond,
port capacitance included.

Cause
-----

The rise comes from the clock tree of 7d1385b (runs/clock_tree_slew.rst),
which was built to meet the clock slew limit:

* Four sg13g2_buf_16 (``clock_entry_0`` to ``clock_entry_3``) now carry
  ``dsp_clk`` from the west port to the tree root, where the port drove a
  1,287 um wire of 0.176 pF before. With the port undriven in the views
  SDC that wire had cost 0.03 to 0.06 ns. The chain adds 0.455 ns (early)
  to 0.539 ns (late) to every pin and lowers the port capacitance to 0.020 pF.
* The leaves are now sg13g2_buf_4 (411 buf_16 and 680 buf_4 in the tree,
  against 1,069 and 29), with far leaves moved to a nearer branch. On the
  path of ``g_mac[0].u_mac.sample_capture[11]_reg`` the leaf buffer's fall
  delay went from 0.145 to 0.275 ns, and its input net now has 0.134 ns of
  wire where it had none.
* The tree builder balanced with fewer delay buffers on the shortest branch
  (four fewer, -0.422 ns) and more tree buffers (+0.232 ns).

Pin by pin, from 4b23123 to release 1.0, the slow arrival rose by +368 ps at
the median (+31 to +841 ps). The trunk stage and the second ECO round moved
it by a median of +7 ps (-164 to +32 ps per pin, +10 ps at the first pin,
+8 ps at the last). They left the tree's cells, masters and places as they
were. Of the 282 trunk nets, 128 have new wires, whose summed worst wire
delay on ``dsp_clk`` fell from 3.508 to 3.467 ns. Only the entry chain's
wires grew on the measured paths (+8 ps, ``clock_entry_0_net`` from 355 to
372 um).

The views SDC, the Liberty copies and views_timing.tcl are the same in both
model runs (no change to them between cde0a2a and 9cf212f).

Not measured
------------

The first ECO of ffa44d0's own build is no longer on disk, so the trunk
flow's first ECO stands in for it. Its flow differs from ffa44d0's only in
how eco_merge and eco_splice take their arguments. The root buffer's master
in the 4b23123 copy is taken from that commit's clock tree script. The
slew-driven rebalancing of delay buffers was not split branch by branch.
