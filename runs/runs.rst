Runs
====

One row per run that reached a stage. Slack is at the slow corner with the
aging and OCV derates and 0.22 ns of setup uncertainty. Area is standard
cell area without macros (macros add 615,149 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first placement
     - before the first commit
     - placement
     - -4.06
     - -1609.44
     - not run
     - not run
     - not run
     - 686,300 (estimate at floorplan)
     - placement_adders.rst
   * - balanced adder mapping
     - 33cd2f2
     - placement
     - -0.35
     - -3.68
     - not run
     - not run
     - not run
     - 686,300 (estimate at floorplan)
     - placement_adders.rst
   * - recorded placement
     - 012390a
     - placement
     - -0.30
     - -6.27
     - not run
     - not run
     - not run
     - 705,999 (estimate at floorplan)
     - placement_adders.rst
   * - first clock tree
     - 800d84c (flow), RTL of 676d1d5
     - clock tree and repair
     - -0.16
     - -0.70
     - -0.02 slow, +0.02 fast
     - not run
     - not run
     - not measured
     - below

First clock tree
----------------

flow/cts.tcl built the tree, sourced the SDC again with the tree built,
and repaired setup and hold at both corners. Timing was then read in one
session per corner (flow/report.tcl).

::

   slow: wns max -0.16   tns max -0.70   worst slack min -0.02
   fast: wns max 0.00    tns max 0.00    worst slack min 0.02
   macro input hold: 353 pins with a check of 1936, worst 0.04 ns, 0 negative

Hold at every macro input is met at the fast corner without delay cells
(review finding 7). The slow-corner report still lists slew violations of
up to 0.84 ns against 0.6 ns on the scan enable tree (SCE pins and the
clock gates' GATE pins of the MAC units), which repair has to clear before
routing is judged. Routing of this checkpoint was started and had not
finished when this record was written.
