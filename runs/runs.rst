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
