First routed database under sign-off
====================================

The route stage of the 5647f76 flow ran to the end: trunk rule with Metal1
to Metal3 entries, 497 antenna diodes at the RAMs, global route without
overflow, detailed route to zero markers without the crash of the first routing, antenna repair to zero violations
and fill. Its clock tree was the one with 1,193 hold cells
(runs/clock_tree_hold.rst), so setup was far from met. The database was
streamed to GDS and read by the whole sign-off command before the ECO stage,
to find what the later stages and the configuration still lacked. The
run used a copy of signoff/ddc_pool.toml pointing at that database, with
``-j 4``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first failure
   * - lock, design, bench, coverage, size, structure, crossings, equiv, rtl
     - pass
     - bench 16 of 16, crossings 9 of 9
   * - gatesim
     - pass
     - 24 of 24 items, 42 minutes of the run
   * - placement, macros, grid, routing, antenna
     - pass
     - zero router markers, no antenna violation
   * - power, ir
     - pass
     - 61.4 mW on the workload, worst static drop 0.38% (4.6 mV)
   * - lvs, drc
     - pass
     - 11 of 11 and 3 of 3 items, the DRC decks in 53 minutes
   * - goals
     - pass
     - 46.08 Msps and 28 clocks from the bench
   * - parasitics, corners, sdc, constrained, exceptions
     - pass
     -
   * - electrical
     - fail
     - 59 pins over the slew limit at the slow corner, worst 0.94 ns at a
       coefficient RAM's B_ADDR[6]; 72 fF on a history RAM's B_DOUT[1]
       (64 fF); 90 ports meeting logic with no buffer
   * - slack
     - fail
     - setup -1.3 ns (shadow NCO adder); hold -0.08 ns at a history RAM
       input at the slow corner; in shift, -1.28 ns from scan_en to the
       scan enables and -1.45 ns from scan_en to scan_out[1]
   * - clocks
     - fail
     - 351 ps of clock slew at the typical corner (150 ps) at
       cic_i[28]_reg/CLK and one more pin
   * - record
     - error
     - runs/signoff.csv did not exist yet

The verdict was SIGNOFF FAIL with 26 checks passed. Placement gave a
utilization of 54.0% (cells and macros over the core, fill aside), 852,986
um2 of cells and 615,149 um2 of macros. Sign-off's wire capacitance at the
slow corner was 12% above the typical one and 12% below it at the fast one,
close to the 11% by which flow/report.tcl scales its own extraction.

The routed database also ran the project's own checks. The scan shift
simulation passed on all eight chains (lengths 712 to 714 and 84, no
mismatch) once the chain trace followed scan_en through its buffers to the
gates at the chain ends. The clock slew check failed with 15 pins over
0.3 ns at the slow corner, worst 0.437 ns at an engine 1 leaf buffer input.
The trunk check failed: 111 of 382 trunk nets have Metal3 segments longer
than the 5 um allowed for pin access (up to 11.2 um).

Fixes that followed
-------------------

- Ports: flow/place.tcl buffers every switching port (89 inputs, 79
  outputs) before repair.
- scan_en in shift: constraints/shift.sdc gave scan_en a budget from each
  domain's mean clock arrival, and each was timed into the other domain too,
  whose tree is about 1.8 ns shorter or longer. The cross-domain scan_en
  paths now keep a bound of one shift period without a hold check.
- Clock pins far out on tree nets: flow/route.tcl gives every clock pin that
  hangs more than 100 um from the buffer driving its tree net a buffer of
  its own (29 on the next database).
- The macro pin slews and the RAM output load are left to the repair of
  the ECO stage, which reads the extracted parasitics. This database had no
  ECO.

Not fixed here: the Metal3 jogs of the trunk nets and the clock slew over
0.3 ns at the slow corner.
