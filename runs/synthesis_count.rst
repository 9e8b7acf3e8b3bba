Synthesis count and the number of MAC units
===========================================

Flat synthesis of commit 012390a by flow/synth.tcl, counted by
flow/cell_report.py. Logic cells leave out tie cells, buffers and macros.
Every SRAM has about 390 inputs tied off (bit masks, BIST inputs, the unused
data inputs of the read ports), which gave 5,326 tie loads. Shared at the
fanout limit of 16 they need 334 tie cells, against 5,326 if each had its own.

::

   all cells                                   44891
   logic cells (no ties, buffers, macros)      42669
   buffers                                      2212
   tie loads                                    5326
   tie cells at fanout 16                        334
   macros                                          8

.. list-table:: Logic cells by unit
   :header-rows: 1

   * - Unit
     - Instances
     - Logic cells
     - Buffers
   * - mixer
     - 2
     - 13,232
     - 679
   * - cic
     - 2
     - 11,701
     - 562
   * - mac (with its RAM wrappers)
     - 4
     - 9,394
     - 438
   * - sched (context banks, queue, admission, shadow scheduler, register
       file, priming)
     - 1
     - 6,790
     - 444
   * - out_align
     - 1
     - 635
     - 42
   * - sum_tree
     - 1
     - 583
     - 6
   * - apb_regs and crossing
     - 1
     - 174
     - 7
   * - rx_port
     - 1
     - 105
     - 18
   * - clock gates, synchronizers, top
     -
     - 55
     - 16

Against the requirements' estimate, the mixers and CICs come to 24,933 logic
cells (16,000 estimated), the MAC units to 9,394 (13,000) and the scheduler,
aligner and registers to 8,342 (5,000).

Each MAC unit costs about 2,350 logic cells. U = 3 would give about 40,300,
nearer the estimate of 34,000 than U = 4, but its capacity of 9 weight units
(34.56 Msps) cannot carry one 20 MHz and one 10 MHz carrier and misses the
specification's 46.08 Msps. U = 5 would give about 45,000. U = 4 is kept.
