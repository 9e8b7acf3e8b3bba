RTL freeze
==========

The RTL is frozen at commit 2c6fc7e, the last change to rtl/ and
design.json. The first full sign-off run (runs/first_signoff.rst) found no
fault in the RTL: bench, gate-level simulation, equivalence, the RTL
comparison and crossings passed, and coverage stands at 99.3% of lines and
99.1% of branches. Later RTL changes need a reason from a report, a review or
a failing test, and coverage runs in CI from this freeze on.

Area and outline
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Synthesized cell area
     - 648,702 um2
     - build/flow/reports/synth_stat.txt, 4b23123
   * - Placed cell area, with scan, ties, port buffers and repair
     - 768,364 um2
     - flow/place.tcl report (1,383,513 um2 with the macros), 4b23123
   * - Final cell area, with the clock tree, hold cells and diodes
     - 849,038 um2
     - sign-off placement figures, 4b23123
   * - Macro area, eight RAMs
     - 615,149 um2
     - sign-off placement figures
   * - Core
     - 2026.56 x 1341.90 um, 2,719,441 um2
     - sign-off placement figures
   * - Die
     - 2046.72 x 1364.58 um, 2,792,913 um2, ratio 1.4999
     - sign-off placement figures
   * - Utilization, cells and macros over the core
     - 50.9% placed, 53.8% final
     - check-floorplan and sign-off placement figures

The floorplan sizes the core from the synthesized cells, each flip-flop
counted as its scan twin, with 15% for the clock tree and repair, plus the
macros, at 53% utilization. The die is 3:2, with margins of 21 sites and
3 rows around the core for the pins and the routing grid. The placed design
fills 50.9% of the core, within the floorplan check's five points of 53%.
