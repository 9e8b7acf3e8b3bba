ddc_pool integration notes
==========================

``ddc_pool`` is one flat hardened block on IHP SG13G2. It takes one antenna's
samples from the decimator on its west edge, delivers carriers to the framer on
its east edge, and has its APB3 registers, resets and scan ports on the south
edge. It runs on ``dsp_clk`` at 138.24 MHz and ``apb_clk`` at 50 MHz, which are
asynchronous, and uses Metal1 to Metal5 for signals and TopMetal1 for its supply
pins. TopMetal2 belongs to the chip.

Every figure below comes from the final database ``build/flow/final/ddc_pool.odb``
of release 1.2, the flow with register clock gates, which the sign-off
command signed off (SIGNOFF PASS with 29 checks, ``make signoff`` from a
clean clone of b66b72d, run record "Release 1.2 sign-off"). Every target of the
specification is met on it, the clock trunk rule included.
Figures taken from a run record, a flow report or the sign-off report say so,
and figures of release 1.1 or of a trial are marked as such. The others were
measured on the views that the same run built for its view checks, which are
the files of ``make views``.

Hand-off views
--------------

``make views`` builds the views into ``build/views`` from the final database
as it stands, without rerunning any stage of the flow.

.. list-table:: Views
   :header-rows: 1

   * - View
     - File
     - Made by
   * - Layout
     - ``ddc_pool.gds``
     - copy of the final GDS
   * - Abstract
     - ``ddc_pool.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` (flow/views_abstract.tcl)
   * - Netlist with supplies
     - ``ddc_pool.v``
     - ``write_verilog -include_pwr_gnd`` (flow/views_abstract.tcl)
   * - Timing models
     - ``ddc_pool_slow.lib``, ``ddc_pool_fast.lib``, and for hold
       ``ddc_pool_slow_early.lib``, ``ddc_pool_fast_early.lib``
     - ``write_timing_model``, one session for each corner (flow/views_timing.tcl),
       with the block's own figures put in by flow/views_model.py
   * - Parasitics
     - ``ddc_pool.slow.spef``, ``ddc_pool.fast.spef``
     - ``extract_parasitics`` with the kit's rules, capacitance scaled by 1.12
       (slow) and 0.88 (fast) as sign-off scales it
   * - Constraints
     - ``ddc_pool.func.sdc``, ``ddc_pool.shift.sdc``
     - generated from the mode SDCs by flow/views_sdc.py

The netlist contains every physical cell of the layout, fillers and antenna
diodes included, so that it can be compared with the GDS. The SDCs read in
plain OpenSTA and need nothing from the sign-off installation, as described
under Hand-off constraints.

Outline and pin sides
---------------------

The die is 2046.72 x 1364.58 um with its origin at the lower left corner. The
core is inset by 10.08 um on the west and east edges and by 11.34 um on the
south and north edges. The eight SRAMs stand in a stack along the north edge of
the core.

.. list-table:: Pin sides
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Pins
   * - West
     - ``dsp_clk``, ``rx_valid``, ``rx_frame``, ``rx_i``, ``rx_q``
     - Metal3
     - 35
   * - East
     - ``cx_valid``, ``cx_tag``, ``cx_i``, ``cx_q``
     - Metal3
     - 37
   * - South
     - APB, resets, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - Metal2
     - 102
   * - North
     - none
     -
     - 0

Pin order
---------

.. include:: pin_order.rst

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period, functional
     - Period, shift
     - Insertion delay, slow (ns)
     - Insertion delay, fast (ns)
     - Port capacitance, slow (pF)
   * - ``dsp_clk``
     - 7.234 ns
     - 50 ns
     - 1.76 to 3.43
     - 0.79 to 1.54
     - 0.019
   * - ``apb_clk``
     - 20 ns
     - 50 ns
     - 0.25 to 1.01
     - 0.11 to 0.44
     - 0.037

The insertion delays are the minimum and maximum clock tree path arcs of the
timing models, with the derates applied, and the port capacitance is the
model's at the slow corner. In the first clock tree run (run table) the SRAMs
were clocked 0.3 to 0.5 ns ahead of their registers. This was not measured on
this database. The clocks are asynchronous to each other. Clock uncertainty
is 0.22 ns for setup and 0.05 ns for hold.

Each domain has an active-low reset, ``dsp_rst_n`` and ``apb_rst_n``, asserted
asynchronously and released through a two-flop synchronizer of its own domain.
Each reset must be held low for at least 60 ns (three ``apb_clk`` periods), so
that the other domain's view of it and both ends of the crossing are cleared
before release. A ``dsp_clk`` reset keeps the coefficient RAM contents, and an
APB transfer during it completes with PSLVERR. A coefficient write that the
reset cuts may still change the word it addressed. In revision 1 it can change
another word, so there the coefficients must be loaded again after a
``dsp_clk`` reset that may have met a coefficient write.

Port timing budgets
-------------------

The functional SDC sets the budgets below. Every delay counts from the clock's
arrival at the register nearest the mean clock latency of its domain, so the
chip launches and captures against the block's clock at its registers, not at
its clock port. Every input is driven by ``sg13g2_buf_4``.

The slack columns are the worst setup slack of the group in the block
session of ``make check-timing-model``, which reads the functional SDC as
sign-off does but times the cells with the kit's Liberty. Sign-off reads the
ORFS platform's standard cell Liberty, an earlier revision. Sign-off's own
slack records from its run on this database hold a setup path from or to
each of the 149 ports that have one, at each corner. Port by port, against
the block session, they give the outputs 2 ps less to 29 ps more and the
inputs 35 to 63 ps more at slow (1 ps less to 15 ps more, and 20 to 43 ps
more, at fast). An input's record is the worst path of the register that it
reaches, which need not be the worst path of the input.

.. list-table:: Port budgets, functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Max delay (ns)
     - Min delay (ns)
     - Load (pF)
     - Setup slack, slow (ns)
     - Setup slack, fast (ns)
   * - ``rx_valid``
     - ``dsp_clk``
     - 3.3 (input)
     - 0.0
     -
     - 1.235
     - 2.669
   * - ``rx_frame``
     - ``dsp_clk``
     - 3.3 (input)
     - 0.0
     -
     - 1.488
     - 2.793
   * - ``rx_i``
     - ``dsp_clk``
     - 3.3 (input)
     - 0.0
     -
     - 1.532
     - 2.748
   * - ``rx_q``
     - ``dsp_clk``
     - 3.3 (input)
     - 0.0
     -
     - 1.485
     - 2.733
   * - ``cx_valid``
     - ``dsp_clk``
     - 3.6 (output)
     - 0.0
     - 0.050
     - 2.718
     - 3.125
   * - ``cx_tag``
     - ``dsp_clk``
     - 3.6 (output)
     - 0.0
     - 0.050
     - 2.717
     - 3.125
   * - ``cx_i``
     - ``dsp_clk``
     - 3.6 (output)
     - 0.0
     - 0.050
     - 2.595
     - 3.089
   * - ``cx_q``
     - ``dsp_clk``
     - 3.6 (output)
     - 0.0
     - 0.050
     - 2.654
     - 3.106
   * - ``apb_psel``
     - ``apb_clk``
     - 8.0 (input)
     - 0.0
     -
     - 9.576
     - 10.919
   * - ``apb_paddr[11:2]``
     - ``apb_clk``
     - 8.0 (input)
     - 0.0
     -
     - 10.381
     - 11.201
   * - ``apb_pwrite``
     - ``apb_clk``
     - 8.0 (input)
     - 0.0
     -
     - 10.444
     - 11.223
   * - ``apb_pwdata``
     - ``apb_clk``
     - 8.0 (input)
     - 0.0
     -
     - 10.281
     - 11.166
   * - ``apb_prdata``
     - ``apb_clk``
     - 8.0 (output)
     - 0.0
     - 0.020
     - 10.282
     - 11.230
   * - ``apb_pready``
     - ``apb_clk``
     - 8.0 (output)
     - 0.0
     - 0.020
     - 10.878
     - 11.432
   * - ``apb_pslverr``
     - ``apb_clk``
     - 8.0 (output)
     - 0.0
     - 0.020
     - 10.258
     - 11.219
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``dsp_clk``
     - 1.447 (20% of the period)
     - 0.0
     - 0.020 (outputs)
     - not measured
     - not measured
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``apb_clk``
     - 4.0 (20% of the period)
     - 0.0
     - 0.020 (outputs)
     - not measured
     - not measured
   * - ``dsp_rst_n``, ``apb_rst_n``
     - none
     - one period of the own domain
     - no hold check
     -
     - not measured
     - not measured

``apb_paddr[1:0]`` and ``apb_penable`` are not read, because registers are
32-bit words and a transfer starts on PSEL. In shift mode every data port has
20% of the 50 ns shift period.

Hand-off constraints
--------------------

Each port budget of the mode SDCs counts from ``at_mean_arrival``, which the
sign-off installation resolves to the register clock pin nearest the mean
clock arrival of the domain. ``make views`` writes SDCs that name that pin
themselves, so that they read in plain OpenSTA. flow/views_reference.tcl
resolves the pins in one session for each mode and corner, which reads what
sign-off reads: the ORFS platform's standard cell Liberty, the PDK's SRAM
Liberty, the corner's SPEF and then the mode SDC. flow/views_sdc.py writes
the mode SDC again with each budget as ``-clock CLOCK -reference_pin
[get_pins {INSTANCE/CLK}]``. The rest of the SDC, the reasons for its
exceptions included, is unchanged, and its first lines say that it was
generated and by which script.

The pin nearest the mean is a different register at each corner, so both
files hold the pins of both corners and take the one named by the Tcl
variable ``corner`` (``slow`` or ``fast``). The variable must be set before
the file is read, and the file stops with an error without it, because a
budget counted from the other corner's pin would be off by the difference of
the two pins' arrival. One corner is timed in each session. The clocks are
propagated by the file itself.

.. list-table:: Reference pins, both modes
   :header-rows: 1

   * - Corner
     - Clock
     - Reference pin
     - Arrival, late and early (ns)
   * - slow
     - ``dsp_clk``
     - ``u_sched.u_queue.count[2]_reg/CLK``
     - 2.731, 2.293
   * - slow
     - ``apb_clk``
     - ``reg_wdata[15]_reg/CLK``
     - 0.948, 0.784
   * - fast
     - ``dsp_clk``
     - ``u_sched.live_plan[1]_reg/CLK``
     - 1.235, 1.027
   * - fast
     - ``apb_clk``
     - ``reg_wdata[15]_reg/CLK``
     - 0.418, 0.343

The pins are those of the effective SDCs that sign-off wrote in its run on
this database, the same in the functional and the shift mode, and both
hand-off SDCs name exactly these pins. The arrival is the pin's clock arrival
with the clock ports undriven, as in the timing models.

The netlist is read with the SPEF of the same corner::

    read_liberty sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
    read_liberty RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
    read_verilog ddc_pool.v
    link_design ddc_pool
    read_spef ddc_pool.slow.spef
    set corner slow
    read_sdc ddc_pool.func.sdc

OpenSTA links no supply pins and warns once for every ``VDD`` and ``VSS``
connection of the netlist (warning 201), which ``suppress_msg 201`` hides.

The functional SDC also reads with the timing model in place of the netlist,
under a top that holds one ``ddc_pool`` instance with its ports wired to the
top's ports of the same names. Both model files of the corner are read, the
early one with ``read_liberty -min``. The SDC then finds no reference pin
and a Liberty cell ``ddc_pool``, and counts each budget from the clock port,
moved by the reference pin's arrival in the table above (late for ``-max``,
early for ``-min``). With the model it leaves the inputs undriven, because the
model's input arcs already hold the ``sg13g2_buf_4`` driver, and it sets the
cell derates of the model to 1, because its delays carry them. The shift SDC
reads with the netlist only.

Timing models
-------------

Each model is written by ``write_timing_model`` in a session that loads one
corner only, from the routed parasitics of that corner and from the functional
SDC with the driving cell taken off the two clock ports. The chip times its own
clock driver, and a driving cell in the SDC would be counted into every arc.
``write_timing_model`` sets every derate of the SDC aside, so the session reads
Liberty copies whose cell delays are scaled by the SDC's cell derates instead
(1.113 on late paths, which holds the 6% aging derate, and 0.95 on early
paths). It also writes the late clock-to-output delay only.

flow/views_figures.tcl therefore times the block once more, with the kit's
Liberty, every derate of the SDC and the clock ports undriven, and
flow/views_model.py puts the block's figures into the model. Each setup and
hold value becomes the block's, and each clock-to-output table is moved so
that it gives the block's delay at the port capacitance plus the SDC load. An
early copy of the model, read with ``read_liberty -min``, holds the minimum
clock-to-output delays for hold, with the load-dependent part of each table
scaled by 0.95/1.113. Without the early copy the model's output hold slacks
were up to 1.17 ns higher than the block's at slow (``apb_prdata[6]``), on an
earlier database, which was not measured again on this one. The
recovery arcs of ``dsp_rst_n`` and ``apb_rst_n``, which the block bounds with
``set_max_delay``, keep the values of ``write_timing_model``. The models
describe the functional mode only.

Checks of the hand-off timing views
-----------------------------------

``make check-timing-model`` compares, at each corner, the setup arc of every
``rx_`` and ``apb_`` input and the clock-to-output arc of every ``cx_`` and
``apb_`` output with the worst path that the block reports for that port, with
the clock ports undriven. The model's output tables are read at the port's
capacitance plus the SDC load. An arc may differ from the block by at most
20 ps. Since the model takes its values from a session of the same kind, this
part mainly guards the figures that flow/views_model.py puts in.

The check then times the hand-off views against the block, one session for
each corner, mode and view. The block session reads the final database, the
kit's Liberty, the corner's SPEF and the project's SDC through the sign-off
installation, as sign-off does. Plain OpenSTA (``sta``) then reads the
hand-off SDC with the netlist and SPEF, and, in the functional mode, with the
timing model. The worst setup and hold slack of every ``rx_``, ``cx_`` and
``apb_`` port, over both edges and every clock, must agree with the block's
within the tolerance given under Checks of the views. Its bad input, in
``make check-timing-model-test``, is the functional SDC with the slow
``dsp_clk`` reference pin replaced by the ``dsp_clk`` port, which is a budget
counted from the clock port.

The figures below are from ``make check-timing-model`` in the sign-off run
named at the top, which built the views from its final database first.

.. list-table:: Timing view checks, from the named database
   :header-rows: 1

   * - Corner
     - Mode
     - Compared
     - Slacks or arcs
     - Largest difference (ns)
     - Result
   * - slow
     - func
     - model arcs
     - 298
     - +0.000
     - pass
   * - slow
     - func
     - netlist
     - 298
     - +0.000
     - pass
   * - slow
     - func
     - model
     - 298
     - -0.000
     - pass
   * - slow
     - shift
     - netlist
     - 298
     - +0.000
     - pass
   * - fast
     - func
     - model arcs
     - 298
     - -0.000
     - pass
   * - fast
     - func
     - netlist
     - 298
     - +0.000
     - pass
   * - fast
     - func
     - model
     - 298
     - +0.000
     - pass
   * - fast
     - shift
     - netlist
     - 298
     - +0.000
     - pass

Six of the 304 slacks of each session have no path (``apb_paddr[1:0]`` and
``apb_penable``, setup and hold) in the block and in the view alike.

The model is held to the block timed from the views' SDC, whose clock ports
are undriven as the model's are, because the chip times its own clock driver.
The netlist is held to the block as sign-off times it, with ``sg13g2_buf_4`` on
the clock ports. Against that block the model's input slacks, setup and hold
alike, are about 11.6 ps higher for ``dsp_clk`` and 15.7 ps higher for
``apb_clk`` at slow (4.5 and 5.5 ps at fast), and its output slacks are the
same. The difference is that between the driver's late and early delay at the
reference pin, 59 and 48 ps for ``dsp_clk`` and 95 and 79 ps for ``apb_clk``
at slow. A port path gets no common path credit, so sign-off counts that
difference against every input check, and a chip that drives the clock ports
with that cell sees it too. The driver's delays were measured once on this
database, from the reference pins' arrival with and without the driver.

With the ORFS platform's Liberty in place of the kit's, plain OpenSTA with
the hand-off netlist, SPEF and SDC gave exactly the setup slacks of
sign-off's own records for every path from or to a data port (154 paths of
149 ports at each corner, none apart by 0.01 ps), in a session run once on
this database for this comparison. Hold slacks were not compared there.

Power grid
----------

The standard cells take their supply from Metal1 rails (0.44 um) under
TopMetal1 straps. The SRAMs' supply pins run upright on Metal4 and are crossed
by Metal5 straps (2.0 um wide, 20 um pitch), which carry the current up to
TopMetal1. The TopMetal1 straps are the block's supply pins.

.. list-table:: Supply pins
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width
     - Pitch
     - First strap (left edge)
   * - ``VDD``
     - TopMetal1
     - 27
     - 4.0 um
     - 75.6 um
     - x = 65.88 um
   * - ``VSS``
     - TopMetal1
     - 27
     - 4.0 um
     - 75.6 um
     - x = 28.08 um

The straps run upright over the full height of the die. The chip connects to
them from TopMetal2 straps that cross them, through TopVia2, as a macro grid
with ``add_pdn_connect`` to the block's pins. The abstract obstructs TopMetal1
over the whole block, so the chip reaches the supply pins from above only.

The block's own static drop at sign-off was 0.45% (5.44 mV) on ``VDD`` and
0.34% (4.13 mV) on ``VSS``. The drops of the two levels add, so the chip's
grid down to these pins can take at most the rest of the 3% rail budget,
2.54% on ``VDD`` and 2.65% on ``VSS``.

Scan and clock gates
--------------------

Every flip-flop outside the spare cells is a scan flip-flop (5074 in all,
from the final floorplan check of this run), stitched by placement into eight
chains. Chains 0 to 6 hold ``dsp_clk`` flip-flops and chain 7 the
``apb_clk`` flip-flops. No chain ends on the first stage of a synchronizer, and
no chain needs a lockup latch. The head and the tail of each chain are
flip-flops behind no clock gate, taken nearest the chain's scan ports, so
that the registers timed from ``scan_in`` and into ``scan_out`` arrive with
the tree's own balance rather than a gate's offset. Each ``scan_out`` passes
through an AND with ``scan_en``, so it is 0 outside shift.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Clock
     - Length
   * - 0
     - ``dsp_clk``
     - 712
   * - 1
     - ``dsp_clk``
     - 713
   * - 2
     - ``dsp_clk``
     - 712
   * - 3
     - ``dsp_clk``
     - 714
   * - 4
     - ``dsp_clk``
     - 713
   * - 5
     - ``dsp_clk``
     - 713
   * - 6
     - ``dsp_clk``
     - 713
   * - 7
     - ``apb_clk``
     - 84

The lengths are those of the flow's scan report of this run, and the scan
shift check of the same run passed on every chain.

Shift runs at 20 MHz on both clocks with ``test_mode`` and ``scan_en`` high.
With ``test_mode`` high each reset synchronizer passes its port straight
through, and the chip must hold both resets high during shift, so a shifted 0
can never reset a domain. While ``scan_en`` is high every clock gate is held
open and every memory enable is held low. ``test_mode`` and ``scan_en`` must be
0 in functional use.

.. list-table:: Clock gates (``sg13g2_slgcp_1``)
   :header-rows: 1

   * - Instance
     - Closes
   * - ``g_engine[0].u_gate.u_clock_gate``, ``g_engine[1].u_gate.u_clock_gate``
     - a mixer engine, while neither of its positions is live or armed and
       its pipeline holds no valid sample
   * - ``g_mac[0..3].u_gate.u_clock_gate``
     - the MAC logic of a unit, while no position is live or armed and no
       output is queued or in its pipeline
   * - ``register_gate_0`` to ``register_gate_60``
     - a group of registers, while none of them loads a new value

Besides the six coarse gates, synthesis puts in 61 register gates from the
unchanged RTL. The enable of each is the load condition of its own registers
as synthesis extracts it, so a gated register holds exactly the value that it
would hold ungated. Their test enable is on ``scan_en``, as for the coarse
gates. On the final netlist 2,958 flip-flops are behind a register gate,
1,531 behind a coarse gate alone and 585 behind no gate.

The SRAMs and their write paths run on the ungated ``dsp_clk``.

Spare cells
-----------

The block carries spare cells for later metal-only changes. They stand in
groups near the points of a 150 um grid, which lie at 75 um plus a multiple
of 150 um in x and in y from the die origin. A point gets a group if a group
centred on it would clear every macro and keep-out by 20 um. A group is one
row of eight cells, listed below from west to east. Each cell is named after
its group's grid point in um, for example ``spare_x0675_y0225_nand2``.

.. list-table:: Cells of a spare group
   :header-rows: 1

   * - Instance suffix
     - Cell
     - Inputs
   * - ``_tie_0``
     - ``sg13g2_tielo``
     - drives net ``_low_0``
   * - ``_flop``
     - ``sg13g2_sdfrbpq_1``
     - ``CLK``, ``RESET_B``, ``D``, ``SCD`` and ``SCE`` on ``_low_0``
   * - ``_inv``
     - ``sg13g2_inv_1``
     - ``A`` on ``_low_0``
   * - ``_buf``
     - ``sg13g2_buf_1``
     - ``A`` on ``_low_0``
   * - ``_tie_1``
     - ``sg13g2_tielo``
     - drives net ``_low_1``
   * - ``_nand2``
     - ``sg13g2_nand2_1``
     - ``A`` and ``B`` on ``_low_1``
   * - ``_nor2``
     - ``sg13g2_nor2_1``
     - ``A`` and ``B`` on ``_low_1``
   * - ``_mux2``
     - ``sg13g2_mux2_1``
     - ``A0``, ``A1`` and ``S`` on ``_low_1``

Every output is left open. Each tie net has seven loads, under the kit's
fanout limit of 8. The spare flip-flop is held in reset with its clock
stopped, so it never toggles, and it is on no scan chain. No spare net
switches, and the leakage of all 680 spare cells at the typical corner is
0.12 uW in the power report of sign-off.

The spares are added at the end of the place stage by ``flow/spares.tcl``,
after placement has put in its own tie cells and stitched the chains, so
they keep their own ties and stay off the chains. Each group is set where it
covers the least cell area within five rows and 40 um of its grid point, and
is fixed there. The cells that it covers move to the nearest free sites.
Placement's mirroring is run again afterwards, because legalizing resets
every cell to its row's orientation. The later stages move only cells that
are not fixed.

On this database the place stage made 85 groups of 680 cells and
10,487 um2, which is 0.39% of the core (spares log of the run). The step fails
if the spares take one percent of the core or more. The spares moved 145
cells aside by at most 9.0 um, and the wire length estimate went from
1,741,364 um at the end of placement to 1,744,309 um, 0.17% more.

A trial on an earlier release 1.2 netlist, which got 77 groups of 616 cells,
ran the clock tree stage with two threads with and without the spares. The
spares stayed where they were placed, and the results are below. No path
passes through a spare, whose outputs are open. The worst paths end at the
same engine 1 integrator registers in both runs, through a select net that
repair buffered differently, so the loss comes from repair's response to the
moved cells. Routing was not run in that trial.

.. list-table:: Timing at the slow corner with and without spares (trial, 77 groups)
   :header-rows: 1

   * - Stage
     - Without spares
     - With spares
   * - Placement, ideal clocks (WNS, TNS)
     - -1.05 ns, -65.59 ns
     - -1.05 ns, -65.83 ns
   * - Clock tree (WNS, TNS)
     - -0.11 ns, -1.46 ns
     - -0.16 ns, -2.51 ns
   * - Clock tree, worst hold slack at the fast corner
     - +0.05 ns
     - +0.05 ns

The sign-off configuration needs no entry for the spares. Their inputs are
driven and their outputs drive nothing, so the structure check finds no
undriven pin, unread input or constant output among them, and the
equivalence checks compare only registers that an output or a macro can see.
With the configuration unchanged, sign-off passed structure, equivalence
(5074 of 5074 registers), the RTL comparison, crossings and the gate-level
bench on this database with its 85 groups, and the scan shift check passed
too. On release 1.1's final database with 85 groups added, the structure
check failed when one spare input was left open. The floorplan check and the
scan trace fail a ``spare_*`` flip-flop whose clock, reset or scan enable is
not tied, or that is on a chain.

A change that takes a spare moves the inputs that it needs from the tie net
to their new nets and connects the output. Spares keep their names, and the
change writes a list of the spares that it took, one cell a line as
``INSTANCE MASTER USE`` with ``#`` starting a comment, for example::

   spare_x0375_y0525_flop sg13g2_sdfrbpq_1 refusal_seen

Given that list (``TAKEN=file``), the scan trace and the floorplan check hold
each spare flip-flop on it to the rules of a working register, as below, and
every other spare to the spare rules. With a list, every untaken spare cell
must also have each input on a tie cell and each output open, and an untaken
tie cell may drive only cells of its own group. A list that cannot be read,
a line with fewer than three fields, and a name that is no cell, no spare,
under another master or listed twice fail both checks.

.. list-table:: Rules for a taken spare flip-flop
   :header-rows: 1

   * - Pin or property
     - Rule
   * - CLK
     - from ``dsp_clk`` through buffers, inverters and delay cells only, so
       behind no clock gate
   * - RESET_B
     - through buffers on the output of the test mode multiplexer of
       ``u_dsp_reset`` (``dsp_reset_n``)
   * - SCE
     - from ``scan_en`` through buffers
   * - SCD and Q
     - on one of chains 0 to 6, never on chain 7 (``apb_clk``), and the
       scan shift simulation passes through it, so its chain is one stage
       longer

The table below gives the west end of each group's row, that is the lower
left corner of its ``_tie_0`` cell, and the row's orientation.

.. spare table, generated by scripts/spare_table.py (make spare-table)

85 groups, 680 cells, from ``build/flow/place/ddc_pool.def``.

=================  ===============  ==========  ===========
Group              West end x (um)  Row y (um)  Orientation
=================  ===============  ==========  ===========
spare_x0075_y0075  59.04            71.82       N
spare_x0225_y0075  208.80           71.82       N
spare_x0375_y0075  359.04           71.82       N
spare_x0525_y0075  508.80           71.82       N
spare_x0675_y0075  659.04           71.82       N
spare_x0825_y0075  808.80           71.82       N
spare_x0975_y0075  948.48           71.82       N
spare_x1125_y0075  1084.80          71.82       N
spare_x1275_y0075  1259.04          75.60       FS
spare_x1425_y0075  1446.24          75.60       FS
spare_x1575_y0075  1559.04          71.82       N
spare_x1725_y0075  1708.80          71.82       N
spare_x1875_y0075  1859.04          71.82       N
spare_x0075_y0225  59.04            223.02      N
spare_x0225_y0225  204.96           211.68      FS
spare_x0375_y0225  355.20           211.68      FS
spare_x0525_y0225  482.88           223.02      N
spare_x0675_y0225  697.44           226.80      FS
spare_x0825_y0225  777.12           238.14      N
spare_x0975_y0225  932.16           223.02      N
spare_x1125_y0225  1107.84          207.90      N
spare_x1275_y0225  1236.00          204.12      FS
spare_x1425_y0225  1390.56          234.36      FS
spare_x1575_y0225  1559.04          223.02      N
spare_x1725_y0225  1679.04          234.36      FS
spare_x1875_y0225  1859.04          223.02      N
spare_x0075_y0375  64.80            362.88      FS
spare_x0225_y0375  190.56           381.78      N
spare_x0375_y0375  371.52           393.12      FS
spare_x0525_y0375  517.44           362.88      FS
spare_x0675_y0375  659.04           359.10      N
spare_x0825_y0375  796.32           355.32      FS
spare_x0975_y0375  918.72           389.34      N
spare_x1125_y0375  1091.52          359.10      N
spare_x1275_y0375  1296.48          378.00      FS
spare_x1425_y0375  1408.80          393.12      FS
spare_x1575_y0375  1559.04          374.22      N
spare_x1725_y0375  1708.80          374.22      N
spare_x1875_y0375  1859.04          374.22      N
spare_x0075_y0525  61.92            525.42      N
spare_x0225_y0525  212.64           536.76      FS
spare_x0375_y0525  358.08           506.52      FS
spare_x0525_y0525  534.72           525.42      N
spare_x1875_y0525  1892.64          540.54      N
spare_x0075_y0675  56.16            672.84      FS
spare_x0225_y0675  231.84           680.40      FS
spare_x0375_y0675  385.92           691.74      N
spare_x0525_y0675  545.28           672.84      FS
spare_x0675_y0675  631.20           665.28      FS
spare_x0825_y0675  793.44           672.84      FS
spare_x0975_y0675  987.84           680.40      FS
spare_x1125_y0675  1108.80          684.18      N
spare_x1275_y0675  1280.16          661.50      N
spare_x1425_y0675  1380.96          665.28      FS
spare_x1575_y0675  1584.00          684.18      N
spare_x1725_y0675  1733.76          680.40      FS
spare_x1875_y0675  1868.64          653.94      N
spare_x0075_y0825  59.04            824.04      FS
spare_x0225_y0825  208.80           835.38      N
spare_x0375_y0825  354.24           839.16      FS
spare_x0525_y0825  476.16           831.60      FS
spare_x1875_y0825  1859.04          827.82      N
spare_x0075_y0975  58.08            979.02      N
spare_x0225_y0975  197.28           963.90      N
spare_x0375_y0975  357.12           986.58      N
spare_x0525_y0975  480.96           975.24      FS
spare_x1875_y0975  1859.04          971.46      N
spare_x0075_y1125  59.04            1122.66     N
spare_x0225_y1125  208.80           1122.66     N
spare_x0375_y1125  359.04           1130.22     N
spare_x0525_y1125  508.80           1122.66     N
spare_x0675_y1125  659.04           1122.66     N
spare_x0825_y1125  808.80           1122.66     N
spare_x0975_y1125  959.04           1122.66     N
spare_x1125_y1125  1108.80          1122.66     N
spare_x1275_y1125  1235.04          1107.54     N
spare_x1425_y1125  1399.20          1115.10     N
spare_x1575_y1125  1589.76          1130.22     N
spare_x1725_y1125  1704.00          1111.32     FS
spare_x1875_y1125  1858.08          1137.78     N
spare_x0075_y1275  59.04            1273.86     N
spare_x0225_y1275  208.80           1273.86     N
spare_x0375_y1275  359.04           1273.86     N
spare_x0525_y1275  508.80           1273.86     N
spare_x1875_y1275  1859.04          1273.86     N
=================  ===============  ==========  ===========

.. end of spare table

SDC exceptions
--------------

Every exception of the two mode SDCs has its reason written beside it. The
reasons are restated here.

.. list-table:: Exceptions
   :header-rows: 1

   * - Mode
     - Exception
     - Reason
   * - func
     - ``set_case_analysis 0`` on ``scan_en`` and ``test_mode``
     - In functional operation shift is off and each reset synchronizer drives
       its domain. The flow leaves both free instead, so that the shift paths
       get hold repair, and times them on ``dsp_clk``.
   * - func
     - ``set_max_delay`` of one own period from ``dsp_rst_n`` and from
       ``apb_rst_n``, ``set_false_path -hold`` from both
     - A reset asserts at any time and is released through a two-flop
       synchronizer of its own domain, so it has no clock. The bound keeps the
       assertion within one period of its domain.
   * - func
     - ``set_max_delay`` of one ``dsp_clk`` period between ``apb_clk`` and
       ``dsp_clk`` both ways, ``set_false_path -hold`` both ways
     - The only paths between the domains are the request and acknowledge
       handshakes, whose data is held from request to acknowledge, and the
       first stages of the synchronizers. The bound keeps the held data settled
       before the synchronized request can use it.
   * - shift
     - ``set_case_analysis 1`` on ``test_mode``, ``dsp_rst_n`` and ``apb_rst_n``
     - Shift runs with ``test_mode`` set, which passes each reset port to its
       domain, and both resets are held inactive, so a shifted 0 never resets a
       register.
   * - shift
     - ``set_max_delay`` of one shift period and ``set_false_path -hold`` from
       each clock through ``scan_en`` to the other clock
     - ``scan_en`` has one budget in each domain, from that domain's mean clock
       arrival. Timed against the other domain's tree, about 1.8 ns apart, it
       would ask for hold that no tester edge gives.
   * - shift
     - ``set_max_delay`` of one period and ``set_false_path -hold`` between the
       registers of the two clocks, both ways
     - Both clocks run at the shift period from separate tester pins, so the
       handshake and synchronizer paths have no fixed relation. ``scan_en`` is
       left out and keeps its hold checks.

Antenna diodes at the RAMs
--------------------------

The SRAMs' LEF gives their pins no antenna area, so the router's antenna check
sees no risk on the nets that reach them. Each logic-driven RAM input therefore
has an ``sg13g2_antennanp`` diode placed just off its pin, and each gate that a
RAM output drives has one beside it. Tied inputs have short nets and have none.
The final database holds 497 such diodes (route stage log), beside the 23 of
the router's own antenna repair.

The kit's antenna deck counts a diode joined at any layer, while the block's
stricter check counts one only where it joins at or below the layer being
judged. On release 1.1's database this needed one more diode beside the input
of the leaf clock buffer ``clkbuf_leaf_48_g_engine[0].engine_clk``, whose
clock trunk reached it on Metal4 and joined its driver only through Metal5.
Without it the stricter check found that gate at a ratio of 200.33 against
200. On this database four of the router's diodes stand on clock tree nets,
and the stricter check of the sign-off run found no gate over 200.

Revision 2
----------

Revision 2 adds ``ERROR.REFUSED``, reads 0x0DDC0204 in ``ID``
(doc/interface.rst) and mends three faults of revision 1 (Revisions in the
specification). It is release 1.2's final database changed in metal only:
every cell, filler and pin stays where release 1.2 placed it, and the
change is wired on spare cells. Its views (``make rev2-views``, into
``build/rev2/views/``) have the same outline, pins, pin order and supply
grid as release 1.2's, so the chip's floorplan and pin plan stand.

The ECO took 22 spare cells in eight groups near the register file and the
scheduler, listed by ``build/rev2/eco/patch/spares_taken.txt``:

.. list-table:: Spare cells taken by revision 2
   :header-rows: 1

   * - Cell
     - Use
   * - ``spare_x1275_y0225_flop``
     - the ``REFUSED`` flag, on chain 4 between ``u_sched.shadow_rphase[3]_reg``
       and ``u_sched.shadow_rphase[2]_reg``, on the ungated leaf
       ``clknet_leaf_123_clock_entry_4_net_regs``
   * - ``spare_x1425_y0225_inv``, ``spare_x1425_y0225_nor2``,
       ``spare_x1425_y0225_buf``
     - the set term, a judged transfer that is refused, repeated towards the
       flag
   * - ``spare_x1275_y0225_nand2``, ``spare_x1275_y0225_mux2``
     - the flag's next state, kept unless ``ERROR`` is written with bit 2
   * - ``spare_x1275_y0225_inv``, ``spare_x1275_y0225_nor2``,
       ``spare_x1275_y0225_buf``, ``spare_x1125_y0225_nand2``,
       ``spare_x1125_y0225_mux2``
     - bit 2 of the read data for ``ERROR``
   * - ``spare_x1425_y0225_mux2``
     - the revision, moved from bit 8 to bit 9 of the read data (with two
       inputs of the bit 8 and bit 9 read cells moved to existing nets)
   * - ``spare_x1125_y0375_nand2`` and ``_inv`` (position 0),
       ``spare_x1275_y0375_mux2`` (1), ``spare_x1125_y0375_mux2`` (2),
       ``spare_x1125_y0375_buf``, ``spare_x1275_y0375_nand2`` and ``_inv`` (3)
     - each position's completed priming counted only while it is armed
   * - ``spare_x1425_y0375_inv``, ``spare_x1575_y0375_inv``,
       ``spare_x1575_y0225_inv``
     - a constant high, each input left on its group's tie, on the reset
       pins of eight of the 24 port A address and data flip-flops

Every other spare cell is free, with its inputs tied as before: 84
flip-flops, 78 ``inv_1``, 81 ``nand2_1``, 83 ``nor2_1``, 80 ``mux2_1`` and
82 ``buf_1``. Chain 4 is one stage longer (714), and the scan ports and
chain ends are unchanged. A further change takes its spares from this list
onward.

The mend of an ``ARM`` in the clock of a switching strobe takes no spare cell.
The three ``mux4_1`` cells that loaded the check's own enable and plan
registers with the shadow bank of the ARM's position select by
``check_position`` instead, and drive those registers' loads. The registers
stay in their places on their scan chains and now feed only the next stage of
their chain.

What the chip provides
----------------------

* TopMetal2 over the block, which the block leaves empty, and the supply
  connection from TopMetal2 to the TopMetal1 supply pins.
* The clock drivers of ``dsp_clk`` and ``apb_clk``, timed by the chip against
  the port capacitance and insertion delays above.
* Antenna protection on its own nets into the block. The abstract has no
  antenna data, so a long chip net into a block input is not seen by the chip's
  antenna check. A diode beside each such input, or a flat antenna check of the
  chip's GDS, covers it.
* Metal fill and density over the block. The block contains filler cells but
  no metal or Activ fill, and its density was not checked.
* Both resets held high and ``test_mode`` high during scan shift, and
  ``test_mode`` and ``scan_en`` at 0 in functional use.

Checks of the views
-------------------

.. list-table:: View checks
   :header-rows: 1

   * - Target
     - Checks
     - Bad input that must fail
   * - ``check-abstract``
     - The abstract read back with the kit's technology LEF against the final
       database: size equal to the die, every port with the same rectangles on
       the same layers, obstructions over the whole block on Metal1 to Metal5,
       nothing on TopMetal2, ``VDD`` and ``VSS`` on TopMetal1 only
     - ``check-abstract-test``: a pin moved by one track, a pin left out, an
       obstruction on TopMetal2
   * - ``check-timing-model``
     - The model arcs, and the port slacks of the hand-off views, against
       the block at each corner
     - ``check-timing-model-test``: the slow model with the setup arc of
       ``rx_i[7]`` made 50 ps longer, and the functional SDC with the
       ``dsp_clk`` reference pin at the slow corner replaced by the clock port

.. list-table:: Tolerances of the view checks
   :header-rows: 1

   * - Check
     - Tolerance
   * - Port slacks of the hand-off views
     - 10 ps

In the sign-off run named at the top, every check passed on this database and
every bad input failed for the expected reason and no other.
The altered ``rx_i[7]`` arc was found 50 ps off, and the budgets counted from
the ``dsp_clk`` port moved the port slacks by up to 2.79 ns.
